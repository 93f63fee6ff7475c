module hpf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [13:0] in_x0,
  input  logic [13:0] in_x1,
  input  logic [3:0]  in_tag,
  output logic        out_valid,
  output logic [7:0]  out_h0,
  output logic [7:0]  out_h1,
  output logic [3:0]  out_tag
);

  // cycles from in_valid to out_valid
  localparam int LATENCY = 2;

  logic signed [13:0] window [8];
  logic signed [13:0] past [2:7];
  logic signed [20:0] filtered0;
  logic signed [20:0] filtered1;
  logic signed [14:0] scaled0;
  logic signed [14:0] scaled1;
  logic [LATENCY-1:0] valid_pipe;
  logic [3:0]         scaled_tag;

  // window[i] is the sample i places before the newest one
  assign window[0] = $signed(in_x1);
  assign window[1] = $signed(in_x0);

  for (genvar i = 2; i < 8; i++) begin : g_window
    assign window[i] = past[i];
  end

  // taps move only on valid pairs
  always_ff @(posedge clk) begin
    if (in_valid) begin
      past[2] <= window[0];
      past[3] <= window[1];
      for (int i = 4; i < 8; i++) begin
        past[i] <= past[i-2];
      end
    end
  end

  // binomial high-pass, (1 - z^-1)^6
  function automatic logic signed [20:0] taps(input logic signed [13:0] x0, x1, x2, x3, x4, x5, x6);
    logic signed [20:0] outer;
    logic signed [20:0] middle;
    logic signed [20:0] inner;
    outer = 21'(x0) + 21'(x6);
    middle = 21'(x1) + 21'(x5);
    inner = 21'(x2) + 21'(x4);
    return outer - 21'sd6 * middle + 21'sd15 * inner - 21'sd20 * 21'(x3);
  endfunction

  assign filtered0 = taps(window[1], window[2], window[3], window[4], window[5], window[6], window[7]);
  assign filtered1 = taps(window[0], window[1], window[2], window[3], window[4], window[5], window[6]);

  // filter stage, the six dropped bits are never needed again
  always_ff @(posedge clk) begin
    scaled0 <= 15'(filtered0 >>> 6);
    scaled1 <= 15'(filtered1 >>> 6);
    scaled_tag <= in_tag;
  end

  // saturation stage
  function automatic logic [7:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd127) begin
      return 8'h7f;
    end else if (value < -15'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    out_h0 <= saturate(scaled0);
    out_h1 <= saturate(scaled1);
    out_tag <= scaled_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
