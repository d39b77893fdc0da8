VERSION 5.8 ;
DESIGN account_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 14 ;
    - u_read_clock_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_stage.u_gather_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - clockgate_1 ICGx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - read_enable$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - u_stage.g_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 2160 ) FS ;
    - _000003_ AND2x2_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - _000004_ INVx2_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - _000005_ BUFx2_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_L + PLACED ( 6480 3240 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 6480 4320 ) N ;
    - spare_1 AND2x2_ASAP7_75t_L + PLACED ( 1080 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 2160 4320 ) N ;
END COMPONENTS
END DESIGN
