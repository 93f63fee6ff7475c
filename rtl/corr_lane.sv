module corr_lane #(
  parameter int LIVE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_code,
  input  logic [15:0] gain1,
  input  logic [15:0] gain2,
  input  logic [15:0] gain3,
  input  logic [3:0]  in_tag,
  output logic        out_valid,
  output logic [13:0] out_sample,
  output logic        out_clip,
  output logic [3:0]  out_tag,
  output logic        out_code7,
  output logic [2:0]  hist_valid,
  output logic [7:0]  hist_index1,
  output logic [7:0]  hist_index2,
  output logic [7:0]  hist_index3
);

  logic [2:0]         code [3];
  logic [15:0]        gain [3];
  logic [2:0]         is_seven;
  logic [2:0]         negative;
  logic signed [18:0] term [3];
  logic [2:0]         term_negative;
  logic [6:0]         back;
  logic signed [10:0] offset;
  logic               product_valid;
  logic [3:0]         product_tag;
  logic               product_code7;
  logic signed [20:0] total;
  logic [17:0]        rounded;
  logic               overflow;
  logic [13:0]        saturated;
  logic               sum_valid;
  logic [13:0]        sum_sample;
  logic               sum_clip;
  logic [3:0]         sum_tag;
  logic               sum_code7;

  (* keep *) logic clip_q;

  assign code[0] = in_code[15:13];
  assign code[1] = in_code[12:10];
  assign code[2] = in_code[9:7];
  assign gain[0] = gain1;
  assign gain[1] = gain2;
  assign gain[2] = gain3;

  // product stage
  // d is code - 3, and 0 for code 7. a negative product is kept in one's complement and the
  // missing ones are added in the sum stage
  for (genvar k = 0; k < 3; k++) begin : g_stage
    logic once;
    logic twice;
    logic [17:0] magnitude;

    always_comb begin
      case (code[k])
        3'd0: {negative[k], twice, once} = 3'b111;
        3'd1: {negative[k], twice, once} = 3'b110;
        3'd2: {negative[k], twice, once} = 3'b101;
        3'd4: {negative[k], twice, once} = 3'b001;
        3'd5: {negative[k], twice, once} = 3'b010;
        3'd6: {negative[k], twice, once} = 3'b011;
        default: {negative[k], twice, once} = 3'b000;
      endcase
    end

    assign is_seven[k] = code[k] == 3'd7;
    assign magnitude = ({18{twice}} & {1'b0, gain[k], 1'b0}) + ({18{once}} & {2'b00, gain[k]});

    always_ff @(posedge clk) begin
      term[k] <= $signed({1'b0, magnitude} ^ {19{negative[k]}});
    end
  end

  always_ff @(posedge clk) begin
    term_negative <= negative;
    back <= in_code[6:0];
    product_tag <= in_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_code7 <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_code7 <= in_valid & (|is_seven);
    end
  end

  // sum stage
  // 16*(b - 64) is the back-end code with its top bit inverted, shifted by four
  assign offset = $signed({~back[6], back[5:0], 4'b0000});

  assign total = 21'(term[0]) + 21'(term[1]) + 21'(term[2]) + 21'(offset)
               + 21'(term_negative[0]) + 21'(term_negative[1]) + 21'(term_negative[2])
               + 21'sd4;
  assign rounded = 18'(total >>> 3);
  assign overflow = (rounded[17:13] != 5'b00000) & (rounded[17:13] != 5'b11111);
  assign saturated = overflow ? {rounded[17], {13{~rounded[17]}}} : rounded[13:0];

  always_ff @(posedge clk) begin
    sum_sample <= saturated;
    sum_tag <= product_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_clip <= 1'b0;
      sum_code7 <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_clip <= overflow;
      sum_code7 <= product_code7;
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    out_sample <= sum_sample;
    out_tag <= sum_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      clip_q <= 1'b0;
      out_code7 <= 1'b0;
    end else begin
      out_valid <= sum_valid;
      clip_q <= sum_clip;
      out_code7 <= sum_code7;
    end
  end

  assign out_clip = clip_q;

  // histogram indexes from the residues of the later stages
  if (LIVE != 0) begin : g_hist
    logic [2:0]         update;
    logic [2:0]         product_update;
    logic signed [20:0] residue1;
    logic signed [20:0] residue2;
    logic [7:0]         index1;
    logic [7:0]         index2;
    logic [6:0]         index3_high;

    // a stage counts when its code is 1 to 5 and no later code is 7
    assign update[0] = (code[0] != 3'd0) & (code[0] < 3'd6) & ~is_seven[1] & ~is_seven[2];
    assign update[1] = (code[1] != 3'd0) & (code[1] < 3'd6) & ~is_seven[2];
    assign update[2] = (code[2] != 3'd0) & (code[2] < 3'd6);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_update <= '0;
      end else begin
        product_update <= {3{in_valid}} & update;
      end
    end

    // the +128 of the index is folded in before the shift
    assign residue1 = 21'(term[1]) + 21'(term[2]) + 21'(offset)
                    + 21'(term_negative[1]) + 21'(term_negative[2]) + 21'sd16384;
    assign residue2 = 21'(term[2]) + 21'(offset) + 21'(term_negative[2]) + 21'sd4096;

    always_comb begin
      if (residue1[20]) begin
        index1 = 8'd0;
      end else if (residue1[19:15] != 5'd0) begin
        index1 = 8'd255;
      end else begin
        index1 = 8'(residue1 >>> 7);
      end

      if (residue2[20]) begin
        index2 = 8'd0;
      end else if (residue2[19:13] != 7'd0) begin
        index2 = 8'd255;
      end else begin
        index2 = 8'(residue2 >>> 5);
      end
    end

    always_ff @(posedge clk) begin
      hist_index1 <= index1;
      hist_index2 <= index2;
      index3_high <= back;
    end

    // R3 >>> 3 plus 128 is twice the back-end code, so bit 0 is always 0
    assign hist_index3 = {index3_high, 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hist_valid <= '0;
      end else begin
        hist_valid <= product_update;
      end
    end
  end else begin : g_no_hist
    assign hist_valid = '0;
    assign hist_index1 = '0;
    assign hist_index2 = '0;
    assign hist_index3 = '0;
  end

endmodule
