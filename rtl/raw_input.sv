module raw_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raw_valid,
  input  logic [15:0] raw_code0,
  input  logic [15:0] raw_code1,
  output logic        live_valid,
  output logic [15:0] live_code0,
  output logic [15:0] live_code1,
  output logic        cap_valid,
  output logic [15:0] cap_code0,
  output logic [15:0] cap_code1
);

  logic        pin_valid;
  logic [15:0] pin_code0;
  logic [15:0] pin_code1;

  // input registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_code0 <= raw_code0;
    pin_code1 <= raw_code1;
  end

  // one copy for the live lanes and one for capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      live_valid <= pin_valid;
      cap_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    live_code0 <= pin_code0;
    live_code1 <= pin_code1;
    cap_code0 <= pin_code0;
    cap_code1 <= pin_code1;
  end

endmodule
