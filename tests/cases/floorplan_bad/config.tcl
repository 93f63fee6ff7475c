set capture_master RM_IHPSG13_1P_256x32_c2_bm_bist
set histogram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set signal_layers Metal2-Metal5
set histogram_order {u_hist_s1_l0 u_hist_s1_l1 u_hist_s2_l0 u_hist_s2_l1 u_hist_s3_l0 u_hist_s3_l1}
set histogram_channel 100.0
set capture_channel 90.0
set macro_gap 15.0
set macro_halo 5.0
set adc_pins {clk_adc raw_code0*}
set adc_pin_span {0 300}
set corr_pins {corr_valid}
set corr_pin_span {40 260}
set apb_pins {psel}
set apb_pin_margin 10.0
set test_pins {scan_en}
set test_pin_span {320 720}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}
set region_density_limit 0.70
