`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] HIST_ADDR = 12'h040;
  localparam logic [11:0] HIST_DATA = 12'h044;
  localparam logic [11:0] CORR_ADDR = 12'h048;
  localparam logic [11:0] CORR_DATA_LO = 12'h04C;
  localparam logic [11:0] CORR_DATA_HI = 12'h050;

  logic clk_adc = 1'b0;
  logic pclk = 1'b0;

  always #3.63635 clk_adc = ~clk_adc;

  initial begin
    #1.7;
    forever #10.0 pclk = ~pclk;
  end

  // every input starts unknown
  logic rst_adc_n = 1'bx;
  logic presetn = 1'bx;
  logic raw_valid = 1'bx;
  logic [15:0] raw_code0 = 'x;
  logic [15:0] raw_code1 = 'x;
  logic [11:0] paddr = 'x;
  logic psel = 1'bx;
  logic penable = 1'bx;
  logic pwrite = 1'bx;
  logic [31:0] pwdata = 'x;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire corr_valid;
  wire [13:0] corr_sample0;
  wire [13:0] corr_sample1;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [7:0] scan_out;

  adccal dut (
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .pclk(pclk),
    .presetn(presetn),
    .raw_valid(raw_valid),
    .raw_code0(raw_code0),
    .raw_code1(raw_code1),
    .corr_valid(corr_valid),
    .corr_sample0(corr_sample0),
    .corr_sample1(corr_sample1),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("RESET FAIL %0.1f ns %s", $realtime, message);
    if (errors >= 20) begin
      $display("RESET FAIL too many errors");
      $finish;
    end
  endtask

  // control outputs are checked at both clocks from the moment both resets are asserted
  bit watching = 1'b0;

  always @(posedge clk_adc) begin
    if (watching && $isunknown(corr_valid)) fail("corr_valid unknown");
    if (watching && corr_valid === 1'b1 && $isunknown({corr_sample1, corr_sample0}))
      fail($sformatf("corrected samples %h %h unknown while corr_valid is 1", corr_sample0, corr_sample1));
  end

  always @(posedge pclk) begin
    if (watching && $isunknown({pready, pslverr})) fail($sformatf("pready %b pslverr %b", pready, pslverr));
    if (watching && presetn === 1'b0 && pready !== 1'b0) fail("pready not 0 while presetn is asserted");
  end

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 200);
    if (pready !== 1'b1) fail($sformatf("no pready for the access at %h", address));
    rdata = prdata;
    error = pslverr;
    if ($isunknown(prdata)) fail($sformatf("prdata %h unknown at %h", prdata, address));
    psel <= 1'b0;
    penable <= 1'b0;
    paddr <= 'x;
    pwrite <= 1'bx;
    pwdata <= 'x;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, 'x, value, error);
    if (error) fail($sformatf("read of %h answered pslverr", address));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    if (error) fail($sformatf("write to %h answered pslverr", address));
  endtask

  logic [11:0] listed [21] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020,
                                12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h040, 12'h044, 12'h048,
                                12'h04C, 12'h050, 12'h060, 12'h064, 12'h068};

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    int num_lags;
    int polls;
    int nonzero;

    // unknown start, then both resets for 100 ns with the clocks running
    #5.0;
    $display("note: before reset corr_valid %b, pready %b, pslverr %b", corr_valid, pready, pslverr);
    rst_adc_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    #1.0 watching = 1'b1;
    #100.0;
    rst_adc_n = 1'b1;
    #4.1 presetn = 1'b1;
    raw_valid = 1'b0;

    // the automatic clear ends with every status bit known
    repeat (6) @(posedge pclk);
    polls = 0;
    do begin
      read_reg(STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[0] !== 1'b0) fail($sformatf("CLEAR_BUSY never fell, STATUS %h", status));

    // every listed register, then every lag of the snapshots
    foreach (listed[i]) begin
      read_reg(listed[i], value);
      if (listed[i] == 12'h000) num_lags = value[7:0];
    end
    read_reg(STATUS, status);
    if (status !== 32'h0) fail($sformatf("STATUS reads %h after the clear", status));
    for (int lag = 0; lag < num_lags; lag++) begin
      write_reg(CORR_ADDR, lag);
      read_reg(CORR_DATA_LO, value);
      read_reg(CORR_DATA_HI, value);
    end

    // every bin of every bank
    nonzero = 0;
    for (int bank = 0; bank < 6; bank++)
      for (int index = 0; index < 256; index++) begin
        write_reg(HIST_ADDR, 32'((bank << 8) | index));
        read_reg(HIST_DATA, value);
        if (value !== 32'h0) begin
          nonzero++;
          if (nonzero <= 5) fail($sformatf("bank %0d bin %0d reads %h after reset", bank, index, value));
        end
      end
    if (nonzero > 0) fail($sformatf("%0d bins not 0 after reset", nonzero));

    // a few valid pairs give known samples
    for (int i = 0; i < 16; i++) begin
      @(posedge clk_adc);
      raw_valid <= 1'b1;
      raw_code0 <= 16'(i * 4099);
      raw_code1 <= 16'(i * 7919 + 5);
    end
    @(posedge clk_adc);
    raw_valid <= 1'b0;
    repeat (10) @(posedge clk_adc);

    $display("note: %0d lags, 1536 bins read, end at %0.1f ns", num_lags, $realtime);
    if (errors == 0) $display("RESET PASS");
    else $display("RESET FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog after 2 ms");
    $finish;
  end

endmodule
