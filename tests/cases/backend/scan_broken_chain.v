module adccal (clk_adc, pclk, rst_adc_n, presetn, test_mode, scan_en, scan_in, scan_out);
 input clk_adc;
 input pclk;
 input rst_adc_n;
 input presetn;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire p0;
 wire p1;
 wire low;

 sg13g2_tielo tie (.L_LO(low));
 sg13g2_sdfrbpq_1 adc_0 (.CLK(clk_adc), .D(low), .RESET_B(rst_adc_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 // the second flop shifts its own output, as before stitching, so chain 0 is cut here
 sg13g2_sdfrbpq_1 adc_1 (.CLK(clk_adc), .D(q0), .RESET_B(rst_adc_n), .SCD(q1), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 adc_2 (.CLK(clk_adc), .D(low), .RESET_B(rst_adc_n), .SCD(q1), .SCE(scan_en), .Q(q2));
 sg13g2_buf_2 out_0 (.A(q2), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 apb_0 (.CLK(pclk), .D(low), .RESET_B(presetn), .SCD(scan_in[1]), .SCE(scan_en), .Q(p0));
 sg13g2_sdfrbpq_1 apb_1 (.CLK(pclk), .D(p0), .RESET_B(presetn), .SCD(p0), .SCE(scan_en), .Q(p1));
 sg13g2_buf_2 out_1 (.A(p1), .X(scan_out[1]));
endmodule
