`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] GAIN1 = 12'h010;
  localparam logic [11:0] GAIN2 = 12'h014;
  localparam logic [11:0] GAIN3 = 12'h018;
  localparam logic [11:0] FRAME_COUNT = 12'h030;
  localparam logic [11:0] LAST_DIR = 12'h038;
  localparam logic [11:0] HIST_ADDR = 12'h040;
  localparam logic [11:0] HIST_DATA = 12'h044;
  localparam logic [11:0] CORR_ADDR = 12'h048;
  localparam logic [11:0] CORR_DATA_LO = 12'h04C;
  localparam logic [11:0] CORR_DATA_HI = 12'h050;
  localparam logic [11:0] LAST_IMB1 = 12'h060;

  // c1 = 3, c2 = 5, c3 = 3, b = 48: stage-1 residue in bin 190, an upper edge bin at nominal gains,
  // stage 2 in bin 120 and stage 3 in bin 96, outside every range that the engine reads
  localparam logic [15:0] EDGE_CODE = 16'h75B0;
  // every stage code 6 and b = 127: full scale, which clips under the trial that raises the gains
  localparam logic [15:0] CLIP_CODE = 16'hDB7F;
  localparam int CLIP_PAIRS = 64;

  real adc_period_ns = 7.2727;
  logic clk_adc = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", adc_period_ns));
    forever #(adc_period_ns / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #1.7;
    forever #10.0 pclk = ~pclk;
  end

  // inputs are driven known from the start, only the design's state is unknown
  logic rst_adc_n = 1'b1;
  logic presetn = 1'b1;
  logic raw_valid = 1'b0;
  logic [15:0] raw_code0 = '0;
  logic [15:0] raw_code1 = '0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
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

  bit rev_b1;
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

  // raw stream, the same code on both lanes

  bit stream_on = 1'b0;
  logic [15:0] stream_code = EDGE_CODE;
  int unsigned cycle = 0;

  always @(posedge clk_adc) begin
    cycle <= cycle + 1;
    raw_valid <= stream_on;
    raw_code0 <= stream_code;
    raw_code1 <= stream_code;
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
    paddr <= '0;
    pwrite <= 1'b0;
    pwdata <= '0;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, '0, value, error);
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

  task automatic read_listed();
    logic [31:0] value;
    foreach (listed[i]) read_reg(listed[i], value);
  endtask

  task automatic read_gains(output logic [15:0] gains [3]);
    logic [31:0] value;
    read_reg(GAIN1, value);
    gains[0] = value[15:0];
    read_reg(GAIN2, value);
    gains[1] = value[15:0];
    read_reg(GAIN3, value);
    gains[2] = value[15:0];
  endtask

  // Returns the cycle at which the read before the one that saw the count began, which no
  // frame start of that count can precede.
  task automatic wait_frame_count(input int count, output int unsigned not_before);
    logic [31:0] value;
    int unsigned started;
    int polls;
    polls = 0;
    not_before = cycle;
    do begin
      started = cycle;
      read_reg(FRAME_COUNT, value);
      if (value[15:0] < count) not_before = started;
      polls++;
    end while (value[15:0] < count && polls < 400);
    if (value[15:0] != count) fail($sformatf("FRAME_COUNT reads %0d, waiting for %0d", value[15:0], count));
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[0] !== 1'b0) fail($sformatf("CLEAR_BUSY never fell, STATUS %h", status));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] nominal [3];
    logic [15:0] loaded [3];
    logic [15:0] after [3];
    int num_lags;
    int polls;
    int nonzero;
    int unsigned not_before;
    int unsigned clip_end;
    int unsigned clip_span;
    int saturated;
    static logic [7:0] sat_bin [6] = '{8'd190, 8'd190, 8'd120, 8'd120, 8'd96, 8'd96};

    rev_b1 = $test$plusargs("rev=b1");

    // unknown start, then both resets for 100 ns with the clocks running
    #5.0;
    $display("note: clk_adc at %0.4f ns, before reset corr_valid %b, pready %b, pslverr %b", adc_period_ns,
             corr_valid, pready, pslverr);
    rst_adc_n = 1'b0;
    presetn = 1'b0;
    #1.0 watching = 1'b1;
    #100.0;

    // B1's clip flag and saturation status bits
    // The first frame start and the automatic clear rewrite these flops before any register or
    // gain can show them, so their reset values are checked inside the design at the end of reset.
`ifdef REV_B1
    if ($isunknown(dut.u_gains.clip_seen_q)) fail("clip flag u_gains.clip_seen_q unknown at the end of reset");
    foreach (dut.bank_sat[bank])
      if ($isunknown(dut.bank_sat[bank])) fail($sformatf("saturation status of bank %0d unknown at the end of reset", bank));
`endif

    rst_adc_n = 1'b1;
    #4.1 presetn = 1'b1;

    // the automatic clear ends with every status bit known
    repeat (6) @(posedge pclk);
    wait_clear();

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

    // first frame start, with no result pending
    stream_on = 1'b1;
    wait_frame_count(1, not_before);

    // Clip in the frame that step 2 replays. The burst must end within 1,024 pairs of the frame
    // start, or it falls after that frame is full.
    stream_code = CLIP_CODE;
    repeat (CLIP_PAIRS) @(posedge clk_adc);
    stream_code = EDGE_CODE;
    clip_end = cycle;
    clip_span = clip_end - not_before;
    if (clip_span > 1000) fail($sformatf("clip burst ends %0d cycles after the first frame start", clip_span));
    read_gains(nominal);
    if (nominal[0] != 16'd16384 || nominal[1] != 16'd4096 || nominal[2] != 16'd1024)
      fail($sformatf("gains %0d %0d %0d after the first frame start", nominal[0], nominal[1], nominal[2]));
    read_listed();

    // Step 1 replays a constant frame, so its costs are equal, and the live pairs raise the
    // upper edge of stage 1 only. The load is G1 + (HIST_STEP << 4) in both revisions.
    wait_frame_count(2, not_before);
    read_gains(loaded);
    if (loaded[0] != 16'd16416 || loaded[1] != 16'd4096 || loaded[2] != 16'd1024)
      fail($sformatf("gains %0d %0d %0d after the second frame start, expected 16416 4096 1024",
                     loaded[0], loaded[1], loaded[2]));
    read_reg(LAST_DIR, value);
    if (value[1:0] !== 2'b00) fail($sformatf("LAST_DIR %h after step 1, expected dir 0", value));
    read_reg(LAST_IMB1, value);
    if ($signed(value) <= 0) fail($sformatf("LAST_IMB1 %h after step 1, expected above 0", value));
    read_listed();

    // Step 2 clipped, so B1 keeps the gains. A0 loads, and G1 moves by the histogram term of 32
    // and a correlation term of 16, 0 or -16.
    wait_frame_count(3, not_before);
    read_gains(after);
    if (rev_b1 && (after[0] != loaded[0] || after[1] != loaded[1] || after[2] != loaded[2]))
      fail($sformatf("gains %0d %0d %0d after the third frame start, the clipped step's load was not blocked",
                     after[0], after[1], after[2]));
    if (!rev_b1 && !(after[0] - loaded[0] inside {16, 32, 48}))
      fail($sformatf("G1 %0d after the third frame start, A0 did not load step 2", after[0]));
    write_reg(CTRL, 32'h6);
    polls = 0;
    do begin
      read_reg(STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 400);
    if (status[1] !== 1'b0) fail($sformatf("STEP_BUSY never fell, STATUS %h", status));
    if (status[3] !== 1'b0) fail($sformatf("STATUS %h has HIST_SAT before any bin was full", status));
    read_listed();

    // A full bin in each bank in turn, with the stream still updating it, then a clear. B1 holds
    // the bin and sets HIST_SAT, A0 wraps.
    saturated = 0;
    for (int bank = 0; bank < 6; bank++) begin
      write_reg(HIST_ADDR, 32'((bank << 8) | sat_bin[bank]));
      write_reg(HIST_DATA, 32'hFFFF_FFFF);
      repeat (10) @(posedge pclk);
      read_reg(STATUS, status);
      read_reg(HIST_DATA, value);
      if (status[3] === 1'b1) saturated++;
      if (rev_b1 && (status[3] !== 1'b1 || value !== 32'hFFFF_FFFF))
        fail($sformatf("bank %0d: STATUS %h, bin %0d reads %h after a full bin was updated",
                       bank, status, sat_bin[bank], value));
      if (!rev_b1 && (status[3] !== 1'b0 || value >= 32'h1000))
        fail($sformatf("bank %0d: STATUS %h, bin %0d reads %h, expected a wrapped count",
                       bank, status, sat_bin[bank], value));
      write_reg(COMMAND, 32'h1);
      wait_clear();
      read_reg(STATUS, status);
      if (status !== 32'h0) fail($sformatf("STATUS reads %h after the clear of bank %0d", status, bank));
    end
    stream_on = 1'b0;
    repeat (10) @(posedge clk_adc);
    read_listed();

    $display("note: %0d lags, 1536 bins read, gains %0d %0d %0d after the second and %0d %0d %0d after the third frame start",
             num_lags, loaded[0], loaded[1], loaded[2], after[0], after[1], after[2]);
    $display("note: clip burst ended %0d cycles after the first frame start at most, HIST_SAT set by %0d of 6 banks, end at %0.1f ns",
             clip_span, saturated, $realtime);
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
