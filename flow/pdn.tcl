source [file join [file dirname [info script]] settings.tcl]
read_db $flow_dir/2_tapcell.odb
load_wire_rc

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid; the block's supply pins are its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0

# M8 and M9 are as resistive as M7 (0.4 ohm a square), so they take the kit's widest strap (2 um) at its least
# spacing for that width (1 um). The bump pads' feed points in the sign-off configuration follow these straps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M6 break the kit's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

set single_port {}
set two_port {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    lappend two_port [$inst getName]
  } elseif {[string match fakeram* $master]} {
    lappend single_port [$inst getName]
  }
}

# single-port SRAMs; M6 and M7 are twice as dense as the core's, since few signals cross the macros
define_pdn_grid -name single_port -voltage_domains CORE -macro -instances $single_port -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid single_port -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid single_port -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid single_port -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid single_port -layers {M4 M5}
add_pdn_connect -grid single_port -layers {M5 M6}
add_pdn_connect -grid single_port -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid single_port -layers {M7 M8} -cut_pitch 0.114

# Two-port regfiles draw 5 mW on about 100 um2, nineteen times the density of a 64x256, so they get a dense
# local grid with stacked vias up to M8. Its halo stays 1 um inside the placement keep-out, because the core's
# M5 straps end at its edge and would otherwise stop short of the first row's rail.
define_pdn_grid -name two_port -voltage_domains CORE -macro -instances $two_port -halo {4.0 4.0 4.0 4.0} -grid_over_boundary
add_pdn_stripe -grid two_port -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -offset 0.4
add_pdn_stripe -grid two_port -layer M6 -width 0.288 -spacing 0.096 -pitch 2.0 -offset 0.5
add_pdn_stripe -grid two_port -layer M7 -width 0.288 -spacing 0.128 -pitch 2.0 -offset 0.5
add_pdn_connect -grid two_port -layers {M4 M5}
add_pdn_connect -grid two_port -layers {M5 M6}
add_pdn_connect -grid two_port -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid two_port -layers {M7 M8} -cut_pitch 0.114

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
