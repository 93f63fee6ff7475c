module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_valid,
  input  logic [15:0] cap_code0,
  input  logic [15:0] cap_code1,
  input  logic        frame_start,
  output logic        frame_full,
  output logic        replay_valid,
  output logic [15:0] replay_code0,
  output logic [15:0] replay_code1,
  output logic [3:0]  replay_tag
);

  logic        capture_frame;
  logic [9:0]  capture_word;
  logic        capture_write;
  logic        replay_active;
  logic [9:0]  replay_word;
  logic        replay_pass;
  logic [7:0]  frame_addr [2];
  logic [3:0]  sram_en [2];
  logic [31:0] sram_rdata [2][4];
  logic [31:0] pin_data [2][4];
  logic        fetch_valid;
  logic        fetch_frame;
  logic [1:0]  fetch_bank;
  logic [2:0]  fetch_tag;
  logic        pin_valid;
  logic        pin_frame;
  logic [1:0]  pin_bank;
  logic [2:0]  pin_tag;

  // capture into the frame that is not replayed
  assign capture_write = cap_valid & ~frame_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_frame <= 1'b0;
      capture_word <= '0;
      frame_full <= 1'b0;
    end else if (frame_start) begin
      capture_frame <= ~capture_frame;
      capture_word <= '0;
      frame_full <= 1'b0;
    end else if (!frame_full) begin
      if (cap_valid) begin
        capture_word <= capture_word + 10'd1;
        frame_full <= capture_word == 10'd1023;
      end else begin
        capture_word <= '0;
      end
    end
  end

  // replay, two passes over the other frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_word <= '0;
      replay_pass <= 1'b0;
    end else if (frame_start) begin
      replay_active <= 1'b1;
      replay_word <= '0;
      replay_pass <= 1'b0;
    end else if (replay_active) begin
      replay_word <= replay_word + 10'd1;
      if (replay_word == 10'd1023) begin
        replay_pass <= 1'b1;
        replay_active <= ~replay_pass;
      end
    end
  end

  // memory controls
  for (genvar f = 0; f < 2; f++) begin : g_frame
    logic capturing;

    assign capturing = capture_frame == f[0];
    assign frame_addr[f] = capturing ? capture_word[7:0] : replay_word[7:0];

    for (genvar n = 0; n < 4; n++) begin : g_bank
      logic write_here;
      logic read_here;

      assign write_here = capture_write & capturing & (capture_word[9:8] == n[1:0]);
      assign read_here = replay_active & ~capturing & (replay_word[9:8] == n[1:0]);
      assign sram_en[f][n] = write_here | read_here;
    end
  end

  sram_1p_256x32 u_sram_f0_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sram_en[0][0]),
    .we      (capture_frame == 1'b0),
    .addr    (frame_addr[0]),
    .wdata   ({cap_code1, cap_code0}),
    .rdata   (sram_rdata[0][0])
  );

  sram_1p_256x32 u_sram_f0_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sram_en[0][1]),
    .we      (capture_frame == 1'b0),
    .addr    (frame_addr[0]),
    .wdata   ({cap_code1, cap_code0}),
    .rdata   (sram_rdata[0][1])
  );

  sram_1p_256x32 u_sram_f0_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sram_en[0][2]),
    .we      (capture_frame == 1'b0),
    .addr    (frame_addr[0]),
    .wdata   ({cap_code1, cap_code0}),
    .rdata   (sram_rdata[0][2])
  );

  sram_1p_256x32 u_sram_f0_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sram_en[0][3]),
    .we      (capture_frame == 1'b0),
    .addr    (frame_addr[0]),
    .wdata   ({cap_code1, cap_code0}),
    .rdata   (sram_rdata[0][3])
  );

  sram_1p_256x32 u_sram_f1_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sram_en[1][0]),
    .we      (capture_frame == 1'b1),
    .addr    (frame_addr[1]),
    .wdata   ({cap_code1, cap_code0}),
    .rdata   (sram_rdata[1][0])
  );

  sram_1p_256x32 u_sram_f1_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sram_en[1][1]),
    .we      (capture_frame == 1'b1),
    .addr    (frame_addr[1]),
    .wdata   ({cap_code1, cap_code0}),
    .rdata   (sram_rdata[1][1])
  );

  sram_1p_256x32 u_sram_f1_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sram_en[1][2]),
    .we      (capture_frame == 1'b1),
    .addr    (frame_addr[1]),
    .wdata   ({cap_code1, cap_code0}),
    .rdata   (sram_rdata[1][2])
  );

  sram_1p_256x32 u_sram_f1_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (sram_en[1][3]),
    .we      (capture_frame == 1'b1),
    .addr    (frame_addr[1]),
    .wdata   ({cap_code1, cap_code0}),
    .rdata   (sram_rdata[1][3])
  );

  // read pipeline, the data is registered at every macro's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      pin_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      fetch_valid <= replay_active;
      pin_valid <= fetch_valid;
      replay_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_frame <= ~capture_frame;
    fetch_bank <= replay_word[9:8];
    fetch_tag <= {replay_word == 10'd1023, replay_word == 10'd0, replay_pass};
    pin_frame <= fetch_frame;
    pin_bank <= fetch_bank;
    pin_tag <= fetch_tag;
    pin_data <= sram_rdata;
    {replay_code1, replay_code0} <= pin_data[pin_frame][pin_bank];
    replay_tag <= {1'b0, pin_tag};
  end

endmodule
