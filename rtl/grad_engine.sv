module grad_engine #(
  parameter int NUM_LAGS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cal_en,
  input  logic                   corr_en,
  input  logic                   hist_en,
  input  logic [7:0]             trial_d,
  input  logic [7:0]             corr_step,
  input  logic [7:0]             hist_step,
  input  logic [2:0]             edge_bins_m1,
  input  logic                   discard,
  input  logic                   frame_full,
  input  logic [15:0]            gain1,
  input  logic [15:0]            gain2,
  input  logic [15:0]            gain3,
  input  logic                   snap_valid,
  input  logic                   snap_pass,
  input  logic [NUM_LAGS*36-1:0] snap_flat,
  input  logic                   clearing,
  input  logic [5:0]             hop_grant,
  input  logic [5:0]             hop_rvalid,
  input  logic [6*32-1:0]        hop_rdata_flat,
  (* keep *)
  output logic                   frame_start,
  output logic                   step_load,
  output logic [15:0]            gain1_new,
  output logic [15:0]            gain2_new,
  output logic [15:0]            gain3_new,
  output logic [15:0]            trial_p1,
  output logic [15:0]            trial_p2,
  output logic [15:0]            trial_p3,
  output logic [15:0]            trial_m1,
  output logic [15:0]            trial_m2,
  output logic [15:0]            trial_m3,
  output logic [5:0]             hop_req,
  output logic [6*8-1:0]         hop_index_flat,
  output logic                   step_busy,
  output logic                   hist_dropped,
  output logic [8:0]             last_dir,
  output logic [31:0]            last_imb1,
  output logic [31:0]            last_imb2,
  output logic [31:0]            last_imb3,
  output logic [15:0]            frame_count,
  output logic [15:0]            snap_interval
);

  // A holds up to NUM_LAGS-1 magnitudes of 36 bits
  localparam int SUM_WIDTH = 36 + $clog2(NUM_LAGS);
  localparam int LAG_WIDTH = $clog2(NUM_LAGS);
  localparam int MUL_COUNT_WIDTH = $clog2(SUM_WIDTH);
  localparam logic [LAG_WIDTH-1:0] LAST_LAG = LAG_WIDTH'(NUM_LAGS - 1);
  localparam logic [MUL_COUNT_WIDTH-1:0] LAST_MUL = MUL_COUNT_WIDTH'(SUM_WIDTH - 1);

  typedef enum logic [2:0] {
    HIST_IDLE,
    HIST_OPEN,
    HIST_WAIT,
    HIST_CLOSE,
    HIST_DONE
  } hist_state_t;

  typedef enum logic [2:0] {
    CORR_IDLE,
    CORR_WAIT0,
    CORR_SUM0,
    CORR_WAIT1,
    CORR_SUM1,
    CORR_MUL,
    CORR_DONE
  } corr_state_t;

  hist_state_t hist_state_q;
  corr_state_t corr_state_q;
  logic [15:0] gain [3];
  logic [15:0] w_q [3];
  logic [15:0] trial_p_q [3];
  logic [15:0] trial_m_q [3];
  logic [15:0] lfsr_q;
  logic [15:0] lfsr_next;
  logic        busy_q;
  logic        first_q;
  logic        pending_q;
  logic        discard_seen_q;
  logic [15:0] frame_count_q;
  logic [2:0]  edge_q;
  logic        result1_q;
  logic        result2_q;

  assign gain[0] = gain1;
  assign gain[1] = gain2;
  assign gain[2] = gain3;

  // frame start and step control

  assign frame_start = cal_en && frame_full && !busy_q;
  assign step_load = frame_start && pending_q;
  assign lfsr_next = {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      first_q <= 1'b0;
      pending_q <= 1'b0;
      discard_seen_q <= 1'b0;
      lfsr_q <= 16'hACE1;
      frame_count_q <= 16'd0;
      edge_q <= 3'd0;
    end else begin
      first_q <= frame_start;

      if (frame_start) begin
        busy_q <= 1'b1;
      end else if (result2_q) begin
        busy_q <= 1'b0;
      end

      // A result is discarded also when the discard came while the step was running,
      // because its W is then older than the gains that the host wrote or left.
      if (frame_start) begin
        discard_seen_q <= 1'b0;
      end else if (discard) begin
        discard_seen_q <= 1'b1;
      end

      if (frame_start || discard) begin
        pending_q <= 1'b0;
      end else if (result2_q) begin
        pending_q <= !discard_seen_q;
      end

      if (frame_start) begin
        lfsr_q <= lfsr_next;
        frame_count_q <= frame_count_q + 16'd1;
        edge_q <= edge_bins_m1;
      end
    end
  end

  // W is taken from the gain registers in the cycle after the frame start, so a load that
  // is blocked there leaves the step on the gains actually in use
  for (genvar stage = 0; stage < 3; stage++) begin : g_trial
    localparam int SHIFT = 2 * (2 - stage);
    logic [16:0] step_d;
    logic [16:0] up;
    logic [16:0] down;
    logic [15:0] up_sat;
    logic [15:0] down_sat;

    assign step_d = 17'(trial_d) << SHIFT;
    assign up = {1'b0, gain[stage]} + step_d;
    assign down = {1'b0, gain[stage]} - step_d;
    assign up_sat = up[16] ? 16'hFFFF : up[15:0];
    assign down_sat = down[16] ? 16'h0000 : down[15:0];

    always_ff @(posedge clk) begin
      if (first_q) begin
        trial_p_q[stage] <= lfsr_q[stage] ? up_sat : down_sat;
        trial_m_q[stage] <= lfsr_q[stage] ? down_sat : up_sat;
      end
    end
  end

  // histogram snapshots

  logic        seq_run_q;
  logic [2:0]  seq_bank_q;
  logic [1:0]  seq_range_q;
  logic [3:0]  seq_offset_q;
  logic [13:0] seq_index_q;
  logic        in_range;
  logic        bank_granted;
  logic        advance;
  logic        last_offset;
  logic        seq_start;
  logic        seq_end;
  logic [2:0]  next_bank;
  logic [1:0]  next_range;
  logic [11:0] position [3];
  logic [11:0] next_position;
  logic        seq_close_q;
  logic [13:0] next_base;
  logic        subtract;
  logic [2:0]  grant_pipe_q;
  logic [2:0]  subtract_pipe_q;
  logic [5:0]  read_hot_q;
  logic        read_subtract_q;
  logic [31:0] read_data_q;
  logic [31:0] read_data;
  logic [31:0] bin_sum [6];
  logic [31:0] bin_sum_selected;
  logic [31:0] bin_sum_next;
  logic        reads_draining;
  logic        clear_seen_q;
  logic        full_seen_q;
  logic        close_ready;

  // the opening snapshot starts in the cycle that latches W, so it takes W from the gains
  assign position[0] = first_q ? {4'd0, gain1[15:8]} : {4'd0, w_q[0][15:8]};
  assign position[1] = first_q ? {2'd0, gain2[15:6]} : {2'd0, w_q[1][15:6]};
  assign position[2] = first_q ? gain3[15:4] : w_q[2][15:4];

  assign in_range = (seq_index_q[13:8] == 6'd0);
  assign bank_granted = |(hop_grant & (6'd1 << seq_bank_q));
  assign advance = seq_run_q && (!in_range || bank_granted);
  assign last_offset = (seq_offset_q == {edge_q, 1'b1});
  assign seq_end = advance && last_offset && (seq_range_q == 2'd2) && (seq_bank_q == 3'd5);
  assign close_ready = (hist_state_q == HIST_WAIT) && (corr_state_q == CORR_SUM1 || corr_state_q == CORR_MUL || corr_state_q == CORR_DONE);
  assign seq_start = first_q || close_ready;

  always_comb begin
    next_bank = seq_bank_q;
    next_range = seq_range_q + 2'd1;
    if (seq_start) begin
      next_bank = 3'd0;
      next_range = 2'd0;
    end else if (seq_range_q == 2'd2) begin
      next_bank = seq_bank_q + 3'd1;
      next_range = 2'd0;
    end
  end

  // ranges: lower edge, upper edge, centre
  always_comb begin
    case (next_bank[2:1])
      2'd0:    next_position = position[0];
      2'd1:    next_position = position[1];
      default: next_position = position[2];
    endcase
    case (next_range)
      2'd0:    next_base = 14'd127 - 14'(edge_q) - 14'(next_position);
      2'd1:    next_base = 14'd127 - 14'(edge_q) + 14'(next_position);
      default: next_base = 14'd127 - 14'(edge_q);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_state_q <= HIST_IDLE;
      seq_run_q <= 1'b0;
      seq_bank_q <= 3'd0;
      seq_range_q <= 2'd0;
      seq_offset_q <= 4'd0;
      seq_index_q <= 14'd0;
      seq_close_q <= 1'b0;
    end else begin
      if (seq_start) begin
        seq_run_q <= 1'b1;
        seq_close_q <= close_ready;
        seq_bank_q <= next_bank;
        seq_range_q <= next_range;
        seq_offset_q <= 4'd0;
        seq_index_q <= next_base;
      end else if (seq_end) begin
        seq_run_q <= 1'b0;
      end else if (advance && last_offset) begin
        seq_bank_q <= next_bank;
        seq_range_q <= next_range;
        seq_offset_q <= 4'd0;
        seq_index_q <= next_base;
      end else if (advance) begin
        seq_offset_q <= seq_offset_q + 4'd1;
        seq_index_q <= seq_index_q + 14'd1;
      end

      case (hist_state_q)
        HIST_IDLE: begin
          if (first_q) begin
            hist_state_q <= HIST_OPEN;
          end
        end
        HIST_OPEN: begin
          if (!seq_run_q && !reads_draining) begin
            hist_state_q <= HIST_WAIT;
          end
        end
        HIST_WAIT: begin
          if (close_ready) begin
            hist_state_q <= HIST_CLOSE;
          end
        end
        HIST_CLOSE: begin
          if (!seq_run_q && !reads_draining) begin
            hist_state_q <= HIST_DONE;
          end
        end
        default: begin
          if (result2_q) begin
            hist_state_q <= HIST_IDLE;
          end
        end
      endcase
    end
  end

  for (genvar bank = 0; bank < 6; bank++) begin : g_request
    assign hop_req[bank] = seq_run_q && in_range && (seq_bank_q == 3'(bank));
    assign hop_index_flat[bank*8 +: 8] = seq_index_q[7:0];
  end

  // the opening snapshot counts negative, so the closing one leaves V_close - V_open
  assign subtract = (seq_range_q == 2'd2) ^ !seq_close_q;

  always_comb begin
    read_data = 32'd0;
    for (int bank = 0; bank < 6; bank++) begin
      read_data = read_data | (hop_rvalid[bank] ? hop_rdata_flat[bank*32 +: 32] : 32'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pipe_q <= 3'd0;
      read_hot_q <= 6'd0;
    end else begin
      // read data must come back exactly three cycles after each grant
      assert ((grant_pipe_q[2] ^ (|hop_rvalid)) !== 1'b1);
      grant_pipe_q <= {grant_pipe_q[1:0], seq_run_q && in_range && bank_granted};
      read_hot_q <= hop_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    subtract_pipe_q <= {subtract_pipe_q[1:0], subtract};
    read_subtract_q <= subtract_pipe_q[2];
    read_data_q <= read_data;
  end

  assign reads_draining = (|grant_pipe_q) || (|read_hot_q);

  always_comb begin
    bin_sum_selected = 32'd0;
    for (int bank = 0; bank < 6; bank++) begin
      bin_sum_selected = bin_sum_selected | (read_hot_q[bank] ? bin_sum[bank] : 32'd0);
    end
  end

  assign bin_sum_next = read_subtract_q ? bin_sum_selected - read_data_q : bin_sum_selected + read_data_q;

  for (genvar bank = 0; bank < 6; bank++) begin : g_bin_sum
    always_ff @(posedge clk) begin
      if (frame_start) begin
        bin_sum[bank] <= 32'd0;
      end else if (read_hot_q[bank]) begin
        bin_sum[bank] <= bin_sum_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
      full_seen_q <= 1'b0;
    end else if (frame_start) begin
      clear_seen_q <= 1'b0;
      full_seen_q <= 1'b0;
    end else begin
      if (clearing && (first_q || hist_state_q == HIST_OPEN || hist_state_q == HIST_WAIT || hist_state_q == HIST_CLOSE)) begin
        clear_seen_q <= 1'b1;
      end
      if ((|read_hot_q) && (&read_data_q)) begin
        full_seen_q <= 1'b1;
      end
    end
  end

  // correlation cost

  logic [35:0]                snap [NUM_LAGS];
  logic [LAG_WIDTH-1:0]       lag_q;
  logic [35:0]                lag_value;
  logic                       lag_negative;
  logic [SUM_WIDTH-1:0]       magnitude_sum;
  logic [SUM_WIDTH-1:0]       a_sum_q;
  logic [SUM_WIDTH-1:0]       a_plus_q;
  logic signed [35:0]         b_plus_q;
  logic signed [35:0]         b_minus;
  logic signed [38:0]         product_q;
  logic signed [39:0]         product_next;
  logic signed [36:0]         term_plus;
  logic signed [36:0]         term_minus;
  logic                       product_sticky_q;
  logic [MUL_COUNT_WIDTH-1:0] mul_count_q;
  logic [1:0]                 dir_q;
  logic [15:0]                interval_count_q;
  logic [15:0]                snap_interval_q;

  for (genvar lag = 0; lag < NUM_LAGS; lag++) begin : g_snap
    assign snap[lag] = snap_flat[lag*36 +: 36];
  end

  // the sum runs one cycle after the snapshot pulse, when every snapshot register holds
  always_comb begin
    lag_value = snap[0];
    for (int lag = 1; lag < NUM_LAGS; lag++) begin
      if (32'(lag_q) == lag) begin
        lag_value = snap[lag];
      end
    end
  end
  assign lag_negative = lag_value[35];
  assign magnitude_sum = a_sum_q + SUM_WIDTH'(lag_value ^ {36{lag_negative}}) + SUM_WIDTH'(lag_negative);

  // A+ * B- - A- * B+, one bit of each A a cycle, from the low end
  assign b_minus = snap[0];
  assign term_plus = a_plus_q[0] ? 37'(b_minus) : 37'd0;
  assign term_minus = a_sum_q[0] ? 37'(b_plus_q) : 37'd0;
  assign product_next = 40'(product_q) + 40'(term_plus) - 40'(term_minus);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_state_q <= CORR_IDLE;
      lag_q <= '0;
      mul_count_q <= '0;
      dir_q <= 2'b00;
      interval_count_q <= 16'd0;
      snap_interval_q <= 16'd0;
    end else begin
      case (corr_state_q)
        CORR_IDLE: begin
          if (frame_start) begin
            corr_state_q <= CORR_WAIT0;
          end
        end
        CORR_WAIT0: begin
          if (snap_valid && !snap_pass) begin
            corr_state_q <= CORR_SUM0;
            lag_q <= LAG_WIDTH'(1);
            interval_count_q <= 16'd1;
          end
        end
        CORR_SUM0: begin
          lag_q <= lag_q + 1'b1;
          interval_count_q <= interval_count_q + 16'd1;
          if (lag_q == LAST_LAG) begin
            corr_state_q <= CORR_WAIT1;
          end
        end
        CORR_WAIT1: begin
          interval_count_q <= interval_count_q + 16'd1;
          if (snap_valid && snap_pass) begin
            corr_state_q <= CORR_SUM1;
            lag_q <= LAG_WIDTH'(1);
            snap_interval_q <= interval_count_q;
          end
        end
        CORR_SUM1: begin
          lag_q <= lag_q + 1'b1;
          mul_count_q <= '0;
          if (lag_q == LAST_LAG) begin
            corr_state_q <= CORR_MUL;
          end
        end
        CORR_MUL: begin
          mul_count_q <= mul_count_q + 1'b1;
          if (mul_count_q == LAST_MUL) begin
            corr_state_q <= CORR_DONE;
            if (product_next[39]) begin
              dir_q <= 2'b01;
            end else if ((product_next != 40'd0) || product_sticky_q) begin
              dir_q <= 2'b11;
            end else begin
              dir_q <= 2'b00;
            end
          end
        end
        default: begin
          if (result2_q) begin
            corr_state_q <= CORR_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (corr_state_q)
      CORR_WAIT0: begin
        a_sum_q <= '0;
      end
      CORR_SUM0: begin
        b_plus_q <= snap[0];
        if (lag_q == LAST_LAG) begin
          a_plus_q <= magnitude_sum;
          a_sum_q <= '0;
        end else begin
          a_sum_q <= magnitude_sum;
        end
      end
      CORR_SUM1: begin
        a_sum_q <= magnitude_sum;
        product_q <= '0;
        product_sticky_q <= 1'b0;
      end
      CORR_MUL: begin
        a_plus_q <= a_plus_q >> 1;
        a_sum_q <= a_sum_q >> 1;
        product_q <= product_next[39:1];
        product_sticky_q <= product_sticky_q | product_next[0];
      end
      default: begin
      end
    endcase
  end

  // step result

  logic        result_ready;
  logic        dropped;
  logic        dropped_q;
  logic [8:0]  last_dir_q;
  logic [31:0] imb_q [3];

  assign result_ready = (hist_state_q == HIST_DONE) && (corr_state_q == CORR_DONE) && !result1_q && !result2_q;
  assign dropped = clear_seen_q || full_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result1_q <= 1'b0;
      result2_q <= 1'b0;
      dropped_q <= 1'b0;
      last_dir_q <= 9'd0;
    end else begin
      result1_q <= result_ready;
      result2_q <= result1_q;
      if (result1_q) begin
        dropped_q <= dropped;
        last_dir_q <= {hist_en && !dropped, 1'b0, lfsr_q[2:0], 2'b00, dir_q};
      end
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_result
    localparam int SHIFT = 2 * (2 - stage);
    logic [32:0] imbalance;
    logic [31:0] imbalance_sat;
    logic [11:0] corr_size;
    logic [11:0] hist_size;
    logic        corr_zero;
    logic        corr_negative;
    logic        hist_zero;
    logic [17:0] corr_term;
    logic [17:0] hist_term;
    logic [17:0] gain_sum;
    logic [15:0] gain_sat;

    // imbalance of both lanes, each difference taken modulo 2^32 first
    assign imbalance = {bin_sum[2*stage][31], bin_sum[2*stage]} + {bin_sum[2*stage+1][31], bin_sum[2*stage+1]};
    assign imbalance_sat = (imbalance[32] == imbalance[31]) ? imbalance[31:0] : {imbalance[32], {31{!imbalance[32]}}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        imb_q[stage] <= 32'd0;
      end else if (result1_q) begin
        imb_q[stage] <= dropped ? 32'd0 : imbalance_sat;
      end
    end

    // the saturated imbalance keeps the sign and zero of I, so the step reads it back
    assign corr_size = 12'(corr_step) << SHIFT;
    assign hist_size = 12'(hist_step) << SHIFT;
    assign corr_zero = !corr_en || (dir_q == 2'b00);
    assign corr_negative = dir_q[1] ^ !lfsr_q[stage];
    assign hist_zero = !hist_en || (imb_q[stage] == 32'd0);
    assign corr_term = corr_zero ? 18'd0 : corr_negative ? -18'(corr_size) : 18'(corr_size);
    assign hist_term = hist_zero ? 18'd0 : imb_q[stage][31] ? -18'(hist_size) : 18'(hist_size);
    assign gain_sum = 18'(w_q[stage]) + corr_term + hist_term;
    assign gain_sat = gain_sum[17] ? 16'h0000 : gain_sum[16] ? 16'hFFFF : gain_sum[15:0];

    always_ff @(posedge clk) begin
      if (first_q) begin
        w_q[stage] <= gain[stage];
      end else if (result2_q) begin
        w_q[stage] <= gain_sat;
      end
    end
  end

  assign gain1_new = w_q[0];
  assign gain2_new = w_q[1];
  assign gain3_new = w_q[2];
  assign trial_p1 = trial_p_q[0];
  assign trial_p2 = trial_p_q[1];
  assign trial_p3 = trial_p_q[2];
  assign trial_m1 = trial_m_q[0];
  assign trial_m2 = trial_m_q[1];
  assign trial_m3 = trial_m_q[2];
  assign step_busy = busy_q;
  assign hist_dropped = dropped_q;
  assign last_dir = last_dir_q;
  assign last_imb1 = imb_q[0];
  assign last_imb2 = imb_q[1];
  assign last_imb3 = imb_q[2];
  assign frame_count = frame_count_q;
  assign snap_interval = snap_interval_q;

endmodule
