module gain_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_en,
  input  logic [15:0] gain1_next,
  input  logic [15:0] gain2_next,
  input  logic [15:0] gain3_next,
  output logic [15:0] gain1,
  output logic [15:0] gain2,
  output logic [15:0] gain3
);

  // B1 adds the clip term to this enable with spare cells
  (* keep *) logic gain_load_en;
  logic gate_open;
  logic gated_clk;

  assign gain_load_en = load_en;

  // The gate also opens in reset. A simulation that starts with rst_n already low sees no
  // reset edge, and the registers would otherwise wait for a load to take their reset.
  assign gate_open = gain_load_en || !rst_n;

  clock_gate u_cg (
    .clk(clk),
    .enable(gate_open),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain1 <= 16'd16384;
      gain2 <= 16'd4096;
      gain3 <= 16'd1024;
    end else begin
      gain1 <= gain1_next;
      gain2 <= gain2_next;
      gain3 <= gain3_next;
    end
  end

endmodule
