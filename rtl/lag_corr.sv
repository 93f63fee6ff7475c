module lag_corr #(
  parameter int NUM_LAGS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [7:0]               in_h0,
  input  logic [7:0]               in_h1,
  // tag bit 3 is always 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]               in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     snap_valid,
  output logic                     snap_pass,
  output logic [NUM_LAGS*36-1:0]   snap_flat
);

  localparam int GROUPS = (NUM_LAGS + 3) / 4;
  localparam int SKIP_PAIRS = (NUM_LAGS + 6) / 2;
  localparam int COUNT_BITS = $clog2(SKIP_PAIRS + 1);

  logic signed [7:0]        near_h0 [GROUPS];
  logic signed [7:0]        near_h1 [GROUPS];
  logic signed [7:0]        history [2:NUM_LAGS];
  logic [COUNT_BITS-1:0]    pair_count;
  logic [COUNT_BITS-1:0]    count_next;
  logic [GROUPS-1:0]        use_products;
  logic                     operand_first;
  logic                     operand_last;
  logic                     operand_pass;
  logic signed [16:0]       product [NUM_LAGS];
  logic [GROUPS-1:0]        load_sums;
  logic                     product_last;
  logic                     product_pass;
  logic signed [35:0]       sum [NUM_LAGS];
  logic signed [35:0]       sum_next [NUM_LAGS];
  logic signed [35:0]       snapshot [NUM_LAGS];
  logic                     snap_clk;

  // pair position in the pass
  always_comb begin
    if (in_tag[1]) begin
      count_next = '0;
    end else if (pair_count == COUNT_BITS'(SKIP_PAIRS)) begin
      count_next = pair_count;
    end else begin
      count_next = pair_count + 1'b1;
    end
  end

  // operand stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
      use_products <= '0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_pass <= 1'b0;
    end else begin
      if (in_valid) begin
        pair_count <= count_next;
      end
      use_products <= {GROUPS{in_valid & (count_next == COUNT_BITS'(SKIP_PAIRS))}};
      operand_first <= in_valid & in_tag[1];
      operand_last <= in_valid & in_tag[2];
      operand_pass <= in_tag[0];
    end
  end

  // each group of four lags takes its own copy of the newest pair
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int g = 0; g < GROUPS; g++) begin
        near_h0[g] <= in_h0;
        near_h1[g] <= in_h1;
      end
      history[2] <= near_h1[0];
      history[3] <= near_h0[0];
      for (int i = 4; i <= NUM_LAGS; i++) begin
        history[i] <= history[i-2];
      end
    end
  end

  // product stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_sums <= '0;
      product_last <= 1'b0;
      product_pass <= 1'b0;
    end else begin
      load_sums <= {GROUPS{operand_first}};
      product_last <= operand_last;
      product_pass <= operand_pass;
    end
  end

  for (genvar k = 0; k < NUM_LAGS; k++) begin : g_lag
    localparam int G = k / 4;
    logic signed [7:0]  even_partner;
    logic signed [7:0]  odd_partner;
    logic signed [15:0] even_product;
    logic signed [15:0] odd_product;

    // samples k and k+1 places before the newest one
    if (k == 0) begin : g_first
      assign odd_partner = near_h1[G];
      assign even_partner = near_h0[G];
    end else if (k == 1) begin : g_second
      assign odd_partner = near_h0[G];
      assign even_partner = history[2];
    end else begin : g_other
      assign odd_partner = history[k];
      assign even_partner = history[k+1];
    end

    assign even_product = 16'(near_h0[G]) * 16'(even_partner);
    assign odd_product = 16'(near_h1[G]) * 16'(odd_partner);

    always_ff @(posedge clk) begin
      if (use_products[G]) begin
        product[k] <= 17'(even_product) + 17'(odd_product);
      end else begin
        product[k] <= '0;
      end
    end

    // accumulate stage
    assign sum_next[k] = (load_sums[G] ? 36'sd0 : sum[k]) + 36'(product[k]);

    always_ff @(posedge clk) begin
      sum[k] <= sum_next[k];
    end

    always_ff @(posedge snap_clk or negedge rst_n) begin
      if (!rst_n) begin
        snapshot[k] <= '0;
      end else begin
        snapshot[k] <= sum_next[k];
      end
    end

    assign snap_flat[36*k +: 36] = snapshot[k];
  end

  // snapshots at the last pair of a pass
  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (product_last),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pass <= 1'b0;
    end else begin
      snap_pass <= product_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= product_last;
    end
  end

endmodule
