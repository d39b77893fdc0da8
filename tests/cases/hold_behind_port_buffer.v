module hold_behind_port_buffer (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire data_buffered, data_held, flop_qn, flop_d, launch_qn, data_out_held;

  // an input port's buffer, then a hold cell that the ECO put after it: a port cell
  BUFx2_ASAP7_75t_L input1 (.A(data_in), .Y(data_buffered));
  HB1xp67_ASAP7_75t_L port_hold_1 (.A(data_buffered), .Y(data_held));
  SDFHx1_ASAP7_75t_L capture (.CLK(clk), .D(data_held), .SE(1'b0), .SI(1'b0), .QN(flop_qn));

  // a register path behind a repair buffer: a register cell
  SDFHx1_ASAP7_75t_L launch (.CLK(clk), .D(flop_qn), .SE(1'b0), .SI(1'b0), .QN(launch_qn));
  BUFx2_ASAP7_75t_L rebuffer1 (.A(launch_qn), .Y(flop_d));
  HB1xp67_ASAP7_75t_L hold1 (.A(flop_d), .Y(data_out_held));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(data_out_held), .SE(1'b0), .SI(1'b0), .QN(data_out));
endmodule
