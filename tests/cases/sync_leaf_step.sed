# the reset synchronizer's second stage on another leaf net than its first
/^    - clknet_leaf_1_core_clk /s/ ( u_core_reset_sync.stage2\$_DFF_P_ CLK )//
/^    - clknet_leaf_2_core_clk /s/ ( u_link.second_q CLK )/ ( u_link.second_q CLK ) ( u_core_reset_sync.stage2$_DFF_P_ CLK )/
