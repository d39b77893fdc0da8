# u_stage_0 enabled in every cycle
/) u_stage_0 (/,/);/s/\.ce(a_ce)/.ce(1'b1)/
