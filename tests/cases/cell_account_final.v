module account_case (core_clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input data_in;
 output data_out;
 input scan_in;
 output scan_out;

 wire clk_tree;
 wire root_clk;
 wire stage_clk;
 wire leaf_clk;
 wire enable;
 wire stage_q;
 wire data_buffered;
 wire data_held;
 wire _000001_;
 wire _000002_;
 wire spare_y;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLER_ASAP7_75t_L FILLER_0_1 ();
 BUFx2_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clk_tree));
 ICGx1_ASAP7_75t_L \u_read_clock_gate.u_icg  (.CLK(clk_tree),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(root_clk));
 ICGx1_ASAP7_75t_L \u_stage.u_gather_gate.u_icg  (.CLK(root_clk),
    .ENA(stage_q),
    .SE(scan_en),
    .GCLK(stage_clk));
 ICGx1_ASAP7_75t_L clockgate_1 (.CLK(stage_clk),
    .ENA(_000001_),
    .SE(scan_en),
    .GCLK(leaf_clk));
 BUFx2_ASAP7_75t_L input1 (.A(data_in),
    .Y(data_buffered));
 HB1xp67_ASAP7_75t_L hold1 (.A(data_buffered),
    .Y(data_held));
 SDFHx1_ASAP7_75t_L \read_enable$_DFF_P_  (.CLK(clk_tree),
    .D(data_held),
    .SE(scan_en),
    .SI(scan_in),
    .QN(enable));
 SDFHx1_ASAP7_75t_L \u_stage.g_data[0]$_DFFE_PP_  (.CLK(leaf_clk),
    .D(_000002_),
    .SE(scan_en),
    .SI(enable),
    .QN(stage_q));
 AND2x2_ASAP7_75t_L _000003_ (.A(data_buffered),
    .B(stage_q),
    .Y(_000001_));
 INVx2_ASAP7_75t_L _000004_ (.A(stage_q),
    .Y(_000002_));
 BUFx2_ASAP7_75t_L _000005_ (.A(stage_q),
    .Y(data_out));
 assign scan_out = stage_q;

 // a cell of no function under a name that no stage gives, so it has no role
 AND2x2_ASAP7_75t_L spare_1 (.A(stage_q),
    .B(data_buffered),
    .Y(spare_y));
endmodule
