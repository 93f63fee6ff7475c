module adccal #(
  parameter int NUM_LAGS = 16
) (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        raw_valid,
  input  logic [15:0] raw_code0,
  input  logic [15:0] raw_code1,
  output logic        corr_valid,
  output logic [13:0] corr_sample0,
  output logic [13:0] corr_sample1,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  // the scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Outputs left open here are kept by the units themselves or read only in B1.
  /* verilator lint_off PINCONNECTEMPTY */

  logic        adc_rst_n;
  logic        p_rst_n;

  logic        live_valid;
  logic [15:0] live_code0;
  logic [15:0] live_code1;
  logic        cap_valid;
  logic [15:0] cap_code0;
  logic [15:0] cap_code1;

  logic [15:0] gain1;
  logic [15:0] gain2;
  logic [15:0] gain3;
  logic        gain_load;
  logic [15:0] gain1_next;
  logic [15:0] gain2_next;
  logic [15:0] gain3_next;

  logic        live_code7_0;
  logic        live_code7_1;
  logic [2:0]  hist_valid [2];
  logic [7:0]  hist_index [2][3];

  logic        frame_full;
  logic        replay_valid;
  logic [15:0] replay_code0;
  logic [15:0] replay_code1;
  logic [3:0]  replay_tag;
  logic [15:0] cal_gain1;
  logic [15:0] cal_gain2;
  logic [15:0] cal_gain3;

  logic        cal_valid;
  logic [13:0] cal_sample0;
  logic [13:0] cal_sample1;
  logic [3:0]  cal_tag;

  logic        filter_valid;
  logic [7:0]  filter_h0;
  logic [7:0]  filter_h1;
  logic [3:0]  filter_tag;

  logic                   snap_valid;
  logic                   snap_pass;
  logic [NUM_LAGS*36-1:0] snap_flat;

  logic [5:0]     bank_op_req;
  logic [5:0]     bank_op_write;
  logic [6*8-1:0] bank_op_index_flat;
  logic [31:0]    bank_op_wdata;
  logic [5:0]     bank_op_grant;
  logic [5:0]     bank_op_rvalid;
  logic [6*32-1:0] bank_op_rdata_flat;
  logic [5:0]     bank_clearing;
  logic [5:0]     bank_sat;
  logic           clearing;
  logic           clear_start;

  logic           cal_en;
  logic           corr_en;
  logic           hist_en;
  logic [7:0]     trial_d;
  logic [7:0]     corr_step;
  logic [7:0]     hist_step;
  logic [2:0]     edge_bins_m1;
  logic           gain_write;
  logic [15:0]    gain1_write;
  logic [15:0]    gain2_write;
  logic [15:0]    gain3_write;
  logic           discard;

  logic           frame_start;
  logic           step_load;
  logic [15:0]    gain1_new;
  logic [15:0]    gain2_new;
  logic [15:0]    gain3_new;
  logic [15:0]    trial_p1;
  logic [15:0]    trial_p2;
  logic [15:0]    trial_p3;
  logic [15:0]    trial_m1;
  logic [15:0]    trial_m2;
  logic [15:0]    trial_m3;
  logic [5:0]     eng_op_req;
  logic [6*8-1:0] eng_op_index_flat;
  logic [5:0]     eng_op_grant;
  logic [5:0]     eng_op_rvalid;
  logic           step_busy;
  logic           hist_dropped;
  logic [8:0]     last_dir;
  logic [31:0]    last_imb1;
  logic [31:0]    last_imb2;
  logic [31:0]    last_imb3;
  logic [15:0]    frame_count;
  logic [15:0]    snap_interval;

  logic           acc_req;
  logic           acc_write;
  logic [11:0]    acc_addr;
  logic [31:0]    acc_wdata;
  logic           acc_done;
  logic [31:0]    acc_rdata;
  logic           acc_err;

  // resets

  reset_sync u_rst_adc_sync (
    .clk(clk_adc),
    .rst_in_n(rst_adc_n),
    .test_mode(test_mode),
    .rst_out_n(adc_rst_n)
  );

  reset_sync u_rst_p_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(p_rst_n)
  );

  // live path

  raw_input u_input (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .raw_valid(raw_valid),
    .raw_code0(raw_code0),
    .raw_code1(raw_code1),
    .live_valid(live_valid),
    .live_code0(live_code0),
    .live_code1(live_code1),
    .cap_valid(cap_valid),
    .cap_code0(cap_code0),
    .cap_code1(cap_code1)
  );

  corr_lane #(
    .LIVE(1)
  ) u_lane_live0 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .in_valid(live_valid),
    .in_code(live_code0),
    .gain1(gain1),
    .gain2(gain2),
    .gain3(gain3),
    .in_tag(4'd0),
    .out_valid(corr_valid),
    .out_sample(corr_sample0),
    .out_clip(),
    .out_tag(),
    .out_code7(live_code7_0),
    .hist_valid(hist_valid[0]),
    .hist_index1(hist_index[0][0]),
    .hist_index2(hist_index[0][1]),
    .hist_index3(hist_index[0][2])
  );

  corr_lane #(
    .LIVE(1)
  ) u_lane_live1 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .in_valid(live_valid),
    .in_code(live_code1),
    .gain1(gain1),
    .gain2(gain2),
    .gain3(gain3),
    .in_tag(4'd0),
    .out_valid(),
    .out_sample(corr_sample1),
    .out_clip(),
    .out_tag(),
    .out_code7(live_code7_1),
    .hist_valid(hist_valid[1]),
    .hist_index1(hist_index[1][0]),
    .hist_index2(hist_index[1][1]),
    .hist_index3(hist_index[1][2])
  );

  // gains

  assign gain_load = step_load || gain_write;
  assign gain1_next = gain_write ? gain1_write : gain1_new;
  assign gain2_next = gain_write ? gain2_write : gain2_new;
  assign gain3_next = gain_write ? gain3_write : gain3_new;

  gain_regs u_gains (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .load_en(gain_load),
    .gain1_next(gain1_next),
    .gain2_next(gain2_next),
    .gain3_next(gain3_next),
    .gain1(gain1),
    .gain2(gain2),
    .gain3(gain3)
  );

  // capture and evaluation

  capture u_capture (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .cap_valid(cap_valid),
    .cap_code0(cap_code0),
    .cap_code1(cap_code1),
    .frame_start(frame_start),
    .frame_full(frame_full),
    .replay_valid(replay_valid),
    .replay_code0(replay_code0),
    .replay_code1(replay_code1),
    .replay_tag(replay_tag)
  );

  // the first pass runs with T+, the second with T-
  assign cal_gain1 = replay_tag[0] ? trial_m1 : trial_p1;
  assign cal_gain2 = replay_tag[0] ? trial_m2 : trial_p2;
  assign cal_gain3 = replay_tag[0] ? trial_m3 : trial_p3;

  corr_lane #(
    .LIVE(0)
  ) u_lane_cal0 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .in_valid(replay_valid),
    .in_code(replay_code0),
    .gain1(cal_gain1),
    .gain2(cal_gain2),
    .gain3(cal_gain3),
    .in_tag(replay_tag),
    .out_valid(cal_valid),
    .out_sample(cal_sample0),
    .out_clip(),
    .out_tag(cal_tag),
    .out_code7(),
    .hist_valid(),
    .hist_index1(),
    .hist_index2(),
    .hist_index3()
  );

  corr_lane #(
    .LIVE(0)
  ) u_lane_cal1 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .in_valid(replay_valid),
    .in_code(replay_code1),
    .gain1(cal_gain1),
    .gain2(cal_gain2),
    .gain3(cal_gain3),
    .in_tag(replay_tag),
    .out_valid(),
    .out_sample(cal_sample1),
    .out_clip(),
    .out_tag(),
    .out_code7(),
    .hist_valid(),
    .hist_index1(),
    .hist_index2(),
    .hist_index3()
  );

  hpf u_hpf (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .in_valid(cal_valid),
    .in_x0(cal_sample0),
    .in_x1(cal_sample1),
    .in_tag(cal_tag),
    .out_valid(filter_valid),
    .out_h0(filter_h0),
    .out_h1(filter_h1),
    .out_tag(filter_tag)
  );

  lag_corr #(
    .NUM_LAGS(NUM_LAGS)
  ) u_corr (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .in_valid(filter_valid),
    .in_h0(filter_h0),
    .in_h1(filter_h1),
    .in_tag(filter_tag),
    .snap_valid(snap_valid),
    .snap_pass(snap_pass),
    .snap_flat(snap_flat)
  );

  // histograms, bank 2(k-1)+l for stage k and lane l

  hist_bank u_hist_s1_l0 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .upd_in_valid(hist_valid[0][0]),
    .upd_in_index(hist_index[0][0]),
    .clear_start(clear_start),
    .op_req(bank_op_req[0]),
    .op_write(bank_op_write[0]),
    .op_index(bank_op_index_flat[0*8 +: 8]),
    .op_wdata(bank_op_wdata),
    .op_grant(bank_op_grant[0]),
    .op_rvalid(bank_op_rvalid[0]),
    .op_rdata(bank_op_rdata_flat[0*32 +: 32]),
    .clearing(bank_clearing[0]),
    .sat_status(bank_sat[0])
  );

  hist_bank u_hist_s1_l1 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .upd_in_valid(hist_valid[1][0]),
    .upd_in_index(hist_index[1][0]),
    .clear_start(clear_start),
    .op_req(bank_op_req[1]),
    .op_write(bank_op_write[1]),
    .op_index(bank_op_index_flat[1*8 +: 8]),
    .op_wdata(bank_op_wdata),
    .op_grant(bank_op_grant[1]),
    .op_rvalid(bank_op_rvalid[1]),
    .op_rdata(bank_op_rdata_flat[1*32 +: 32]),
    .clearing(bank_clearing[1]),
    .sat_status(bank_sat[1])
  );

  hist_bank u_hist_s2_l0 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .upd_in_valid(hist_valid[0][1]),
    .upd_in_index(hist_index[0][1]),
    .clear_start(clear_start),
    .op_req(bank_op_req[2]),
    .op_write(bank_op_write[2]),
    .op_index(bank_op_index_flat[2*8 +: 8]),
    .op_wdata(bank_op_wdata),
    .op_grant(bank_op_grant[2]),
    .op_rvalid(bank_op_rvalid[2]),
    .op_rdata(bank_op_rdata_flat[2*32 +: 32]),
    .clearing(bank_clearing[2]),
    .sat_status(bank_sat[2])
  );

  hist_bank u_hist_s2_l1 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .upd_in_valid(hist_valid[1][1]),
    .upd_in_index(hist_index[1][1]),
    .clear_start(clear_start),
    .op_req(bank_op_req[3]),
    .op_write(bank_op_write[3]),
    .op_index(bank_op_index_flat[3*8 +: 8]),
    .op_wdata(bank_op_wdata),
    .op_grant(bank_op_grant[3]),
    .op_rvalid(bank_op_rvalid[3]),
    .op_rdata(bank_op_rdata_flat[3*32 +: 32]),
    .clearing(bank_clearing[3]),
    .sat_status(bank_sat[3])
  );

  hist_bank u_hist_s3_l0 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .upd_in_valid(hist_valid[0][2]),
    .upd_in_index(hist_index[0][2]),
    .clear_start(clear_start),
    .op_req(bank_op_req[4]),
    .op_write(bank_op_write[4]),
    .op_index(bank_op_index_flat[4*8 +: 8]),
    .op_wdata(bank_op_wdata),
    .op_grant(bank_op_grant[4]),
    .op_rvalid(bank_op_rvalid[4]),
    .op_rdata(bank_op_rdata_flat[4*32 +: 32]),
    .clearing(bank_clearing[4]),
    .sat_status(bank_sat[4])
  );

  hist_bank u_hist_s3_l1 (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .scan_en(scan_en),
    .upd_in_valid(hist_valid[1][2]),
    .upd_in_index(hist_index[1][2]),
    .clear_start(clear_start),
    .op_req(bank_op_req[5]),
    .op_write(bank_op_write[5]),
    .op_index(bank_op_index_flat[5*8 +: 8]),
    .op_wdata(bank_op_wdata),
    .op_grant(bank_op_grant[5]),
    .op_rvalid(bank_op_rvalid[5]),
    .op_rdata(bank_op_rdata_flat[5*32 +: 32]),
    .clearing(bank_clearing[5]),
    .sat_status(bank_sat[5])
  );

  assign clearing = |bank_clearing;

  // control

  grad_engine #(
    .NUM_LAGS(NUM_LAGS)
  ) u_engine (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .cal_en(cal_en),
    .corr_en(corr_en),
    .hist_en(hist_en),
    .trial_d(trial_d),
    .corr_step(corr_step),
    .hist_step(hist_step),
    .edge_bins_m1(edge_bins_m1),
    .discard(discard),
    .frame_full(frame_full),
    .gain1(gain1),
    .gain2(gain2),
    .gain3(gain3),
    .snap_valid(snap_valid),
    .snap_pass(snap_pass),
    .snap_flat(snap_flat),
    .clearing(clearing),
    .hop_grant(eng_op_grant),
    .hop_rvalid(eng_op_rvalid),
    .hop_rdata_flat(bank_op_rdata_flat),
    .frame_start(frame_start),
    .step_load(step_load),
    .gain1_new(gain1_new),
    .gain2_new(gain2_new),
    .gain3_new(gain3_new),
    .trial_p1(trial_p1),
    .trial_p2(trial_p2),
    .trial_p3(trial_p3),
    .trial_m1(trial_m1),
    .trial_m2(trial_m2),
    .trial_m3(trial_m3),
    .hop_req(eng_op_req),
    .hop_index_flat(eng_op_index_flat),
    .step_busy(step_busy),
    .hist_dropped(hist_dropped),
    .last_dir(last_dir),
    .last_imb1(last_imb1),
    .last_imb2(last_imb2),
    .last_imb3(last_imb3),
    .frame_count(frame_count),
    .snap_interval(snap_interval)
  );

  reg_file #(
    .NUM_LAGS(NUM_LAGS)
  ) u_regs (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_err(acc_err),
    .cal_en(cal_en),
    .corr_en(corr_en),
    .hist_en(hist_en),
    .trial_d(trial_d),
    .corr_step(corr_step),
    .hist_step(hist_step),
    .edge_bins_m1(edge_bins_m1),
    .clear_start(clear_start),
    .gain_write(gain_write),
    .gain1_write(gain1_write),
    .gain2_write(gain2_write),
    .gain3_write(gain3_write),
    .discard(discard),
    .gain1(gain1),
    .gain2(gain2),
    .gain3(gain3),
    .step_busy(step_busy),
    .hist_dropped(hist_dropped),
    .last_dir(last_dir),
    .last_imb1(last_imb1),
    .last_imb2(last_imb2),
    .last_imb3(last_imb3),
    .frame_count(frame_count),
    .snap_interval(snap_interval),
    .live_valid(corr_valid),
    .live_code7({live_code7_1, live_code7_0}),
    .clearing(clearing),
    .hist_sat(bank_sat),
    .snap_flat(snap_flat),
    .eng_op_req(eng_op_req),
    .eng_op_index_flat(eng_op_index_flat),
    .eng_op_grant(eng_op_grant),
    .eng_op_rvalid(eng_op_rvalid),
    .bank_op_req(bank_op_req),
    .bank_op_write(bank_op_write),
    .bank_op_index_flat(bank_op_index_flat),
    .bank_op_wdata(bank_op_wdata),
    .bank_op_grant(bank_op_grant),
    .bank_op_rvalid(bank_op_rvalid),
    .bank_op_rdata_flat(bank_op_rdata_flat)
  );

  apb_bridge u_apb (
    .pclk(pclk),
    .presetn_raw(presetn),
    .p_rst_n(p_rst_n),
    .clk_adc(clk_adc),
    .adc_rst_n(adc_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_err(acc_err)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out = 8'd0;

endmodule
