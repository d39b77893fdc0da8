# B capture behind a gate of its own, opened by a register of the outstanding count
/^  \/\/ responses$/,/b_resp_q <= axi_bresp;/s/always_ff @(posedge clk)/always_ff @(posedge response_clk)/
/^  \/\/ responses$/a\
  logic response_open;\
  logic response_clk;\
\
  always_ff @(posedge clk) begin\
    response_open <= rst | (outstanding != 8'd0);\
  end\
\
  dru_clock_gate u_response_gate (\
    .clk(clk),\
    .enable(response_open),\
    .test_enable(scan_en),\
    .gclk(response_clk)\
  );\

