module account_case (core_clk, scan_en, data_in, data_out);
  input core_clk;
  input scan_en;
  input data_in;
  output data_out;
  wire root_clk, stage_clk, leaf_clk, enable, stage_q, _000001_, _000002_;

  ICGx1_ASAP7_75t_L \u_read_clock_gate.u_icg  (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(root_clk));
  ICGx1_ASAP7_75t_L \u_stage.u_gather_gate.u_icg  (.CLK(root_clk), .ENA(stage_q), .SE(scan_en), .GCLK(stage_clk));
  ICGx1_ASAP7_75t_L clockgate_1 (.CLK(stage_clk), .ENA(_000001_), .SE(scan_en), .GCLK(leaf_clk));
  DFFHQNx1_ASAP7_75t_L \read_enable$_DFF_P_  (.CLK(core_clk), .D(data_in), .QN(enable));
  DFFHQNx1_ASAP7_75t_L \u_stage.g_data[0]$_DFFE_PP_  (.CLK(leaf_clk), .D(_000002_), .QN(stage_q));
  AND2x2_ASAP7_75t_L _000003_ (.A(data_in), .B(stage_q), .Y(_000001_));
  INVx1_ASAP7_75t_L _000004_ (.A(stage_q), .Y(_000002_));
  BUFx2_ASAP7_75t_L _000005_ (.A(stage_q), .Y(data_out));
endmodule
