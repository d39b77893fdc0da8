set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extract_spef.tcl]
read_db $flow_dir/10_cts.odb
read_modes
load_wire_rc
set_dont_use $dont_use
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set_routing_layers -signal $signal_layers -clock $clock_layers

# settings of the layout tool that have estimates foretell extraction
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

set report_dir $flow_dir/reports
file mkdir $report_dir

# global route
global_route -guide_file $flow_dir/11_route.guide -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
set routed_globally [timing_summary]
puts $routed_globally

# Repair on global routes, then reroute what the repair and legalization touched. Hold buffers are put in at the
# driver and may be left with a long wire to an SRAM pin, so each round of hold repair is followed by one of the
# slew and load limits. Hold is repaired to zero slack, as at the clock tree, and the ECO stage mends what
# extraction then shows.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup
set hold_options [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : {}}]
repair_timing -hold -hold_margin 0 {*}$hold_options
repair_design -slew_margin 30 -cap_margin 30
repair_timing -hold -hold_margin 0 {*}$hold_options
repair_design -slew_margin 30 -cap_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
set repaired [timing_summary]
puts $repaired

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair
repair_antennas
check_antennas

# detailed route, signals on M2 to M7
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fillers after routing; they carry only the M1 rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the router's own checker on the finished layout
drt::check_drc -output_file $report_dir/route_drc_final.rpt
set violations [regexp -all -line {^violation type} [read [set drc [open $report_dir/route_drc_final.rpt]]]]
close $drc
puts "router checker: $violations violations"

# written before extraction, which drops the router's patches
write_db $flow_dir/11_route.odb
write_def $flow_dir/11_route.def
write_verilog $flow_dir/11_route.v

# timing on extracted parasitics, one extraction model for both corners
extract_spef $flow_dir/11_route.def $flow_dir/11_route.spef
read_spef $flow_dir/11_route.spef
set extracted [timing_summary]
puts $extracted
lassign [vt_mix] slvt total
set mix [format "cells %d\nvt mix: %d of %d cells SLVT, %.1f%%" $total $slvt $total [expr {100.0 * $slvt / $total}]]
puts $mix
report_design_area

set report [open $report_dir/route.rpt w]
puts $report "global route\n$routed_globally\nafter repair on global routes\n$repaired\nextracted\n$extracted\n$mix\nrouter checker: $violations violations"
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report_dir/route.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report_dir/route.rpt
