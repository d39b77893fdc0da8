module hold_no_end (clk, scan_en, scan_in, data_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output scan_out;
  wire data_held, first_qn, link_held, link_latched, lockup_q, second_si, second_d, second_qn, stray;

  HB1xp67_ASAP7_75t_L port_hold_1 (.A(data_in), .Y(data_held));
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data_held), .SE(scan_en), .SI(scan_in), .QN(first_qn));
  HB2xp67_ASAP7_75t_L hold1 (.A(first_qn), .Y(link_held));
  HB1xp67_ASAP7_75t_L hold2 (.A(link_held), .Y(link_latched));
  DLLx1_ASAP7_75t_L scan_lockup_0_1 (.CLK(clk), .D(link_latched), .Q(lockup_q));
  HB1xp67_ASAP7_75t_L hold3 (.A(lockup_q), .Y(second_si));
  HB1xp67_ASAP7_75t_L hold4 (.A(first_qn), .Y(second_d));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(second_d), .SE(scan_en), .SI(second_si), .QN(second_qn));
  BUFx2_ASAP7_75t_L output_buffer (.A(second_qn), .Y(scan_out));

  // left on a QN net by a restitch, with nothing to drive
  HB1xp67_ASAP7_75t_L hold5 (.A(second_qn), .Y(stray));
endmodule
