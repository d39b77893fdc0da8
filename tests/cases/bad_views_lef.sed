# axi_rvalid moved to the north edge
/^  PIN axi_rvalid$/,/^  END axi_rvalid$/s/RECT .*/RECT 90.000 253.446 90.024 253.530 ;/
# top bit of xlat_rsp_tag dropped
/^  PIN xlat_rsp_tag\[3\]$/,/^  END xlat_rsp_tag\[3\]$/d
