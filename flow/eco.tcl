set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extract_spef.tcl]
read_db $flow_dir/11_route.odb
read_modes
load_wire_rc
set_dont_use $dont_use
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# extracted parasitics of the routed layout; the kit has one extraction model, which serves every scene
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $flow_dir/11_route.spef
}
set before [timing_summary]
puts $before

# cells and connections before the repair
proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net
  }
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [signal_nets] {
  dict set nets_before [$net getName] [net_pins $net]
}

proc violations {check} {
  with_output_to_variable text { report_check_types $check -violators }
  regexp -all {VIOLATED} $text
}

proc worst {scene side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}

# repair, each step only where it has something to mend
remove_fillers
global_route -start_incremental

proc repair_limits {} {
  set misses [expr {[violations -max_slew] + [violations -max_capacitance]}]
  puts "eco: $misses pins over their slew or capacitance limit"
  if {$misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
}
repair_limits

# Far loads of a long net, listed in far_loads.txt beside this script with the buffer that is to drive them, get that
# buffer of their own at their centre. This stage reads no wire resistance into a load's slew, so on a long net it
# can read half of sign-off's slew at the far loads (165 against 347 ps at the scan enable pins of write issue's data
# register in record run 9, against a limit of 320 ps).
set far_loads [open [file join [file dirname [info script]] far_loads.txt]]
set far_index 0
foreach line [split [read $far_loads] \n] {
  if {[llength $line] < 2 || [string index $line 0] eq "#"} continue
  set pins [lrange $line 1 end]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
    if {!$found} { error "far load $pin has no place" }
    set x [expr {$x + $pin_x / 1000.0 / [llength $pins]}]
    set y [expr {$y + $pin_y / 1000.0 / [llength $pins]}]
  }
  insert_buffer -buffer_cell [lindex $line 0] -load_pins [get_pins [lmap pin $pins { string map {[ \\[ ] \\]} $pin }]] -location [list $x $y] \
    -buffer_name far_load_$far_index -net_name far_load_$far_index
  incr far_index
}
close $far_loads
puts "eco: $far_index groups of far loads buffered"

# the layout tool's own options for an ECO and for hold
set eco_options [expr {[info exists ::env(ECO_ARGS)] ? $::env(ECO_ARGS) : {}}]
set hold_options [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : {}}]

set setup_worst [tcl::mathfunc::min {*}[lmap scene {slow shift_slow} { worst $scene max }]]
puts [format "eco: worst setup slack %.1f ps" $setup_worst]
if {$setup_worst < 0} {
  repair_timing -setup {*}$eco_options
}

# Input ports. Their budgets count from a register at the mean clock arrival, which this session, with both
# corners loaded, places later than sign-off does, one corner at a time (up to 13 ps more hold at FF and 20 ps at
# SS here). Each port end under 4 ps of hold here, or in either mode at either corner alone on the routed layout,
# gets a delay cell before its register. The 4 ps cover the 1.3 ps by which a port end moved from the routed
# layout to this stage's, the layout tool's 1 ps at ports in the shift lists, and 1 ps more.
set port_hold_margin 4
set port_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_name $port }] {^scan_|_rst_n$}]
set port_ends {}
foreach scene {slow fast} {
  foreach path [find_timing_paths -from [get_ports $port_inputs] -path_delay min -scenes [sta::find_scene $scene] \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $port_hold_margin] {
    dict set port_ends [get_full_name [$path pin]] 1
  }
}
# the same ends judged with one corner loaded, listed before this stage
foreach file [expr {[info exists ::env(PORT_HOLD_FILES)] ? $::env(PORT_HOLD_FILES) : {}}] {
  set list [open $file]
  foreach line [split [read $list] \n] {
    if {[llength $line] == 2} { dict set port_ends [lindex $line 0] 1 }
  }
  close $list
}
puts "eco: [dict size $port_ends] input port ends under $port_hold_margin ps of hold"
# An end whose setup could not take the cell's 25 ps at SS is left to the hold repair below, which weighs setup.
set index 0
set tight 0
foreach pin [dict keys $port_ends] {
  if {[get_property [get_pins $pin] slack_max] < 40} {
    incr tight
    continue
  }
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name port_hold_$index -net_name port_hold_$index
  incr index
}
puts "eco: $index input port ends delayed, $tight left to hold repair for their setup"
if {$index > 0} {
  repair_limits
}

# On sign-off's parasitics this stage's timer reads hold at most 0.8 ps above sign-off at register, SRAM and scan
# ends (run record "Hold correlation of the ECO stage with sign-off", section Aim), so the aim is that and 1 ps
# more, rounded up to 2 ps.
set hold_margin 2
set hold_worst [tcl::mathfunc::min {*}[lmap scene {fast slow shift_fast shift_slow} { worst $scene min }]]
puts [format "eco: worst hold slack %.1f ps" $hold_worst]
if {$hold_worst < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options {*}$eco_options
  repair_limits
}

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, moved or are new lose their wires and are routed again
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set removed_cells 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { incr removed_cells }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set edits [format "eco: %d cells new, resized or moved, %d removed, %d nets to route again" \
  $changed_cells $removed_cells [dict size $touched]]
puts $edits

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

drt::check_drc -output_file $report_dir/eco_drc_final.rpt
set violations [regexp -all -line {^violation type} [read [set drc [open $report_dir/eco_drc_final.rpt]]]]
close $drc
puts "router checker: $violations violations"

write_db $flow_dir/12_eco.odb
write_def $flow_dir/12_eco.def
write_verilog $flow_dir/12_eco.v

extract_spef $flow_dir/12_eco.def $flow_dir/12_eco.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $flow_dir/12_eco.spef
}
set after [timing_summary]
puts $after
source [file join [file dirname [info script]] tree_report.tcl]
set tree_report_file $report_dir/tree_12_eco.rpt
tree_report 12_eco
lassign [vt_mix] slvt total
set mix [format "cells %d\nvt mix: %d of %d cells SLVT, %.1f%%" $total $slvt $total [expr {100.0 * $slvt / $total}]]
with_output_to_variable area { report_design_area }
append mix "\n[string trim $area]"
puts $mix

set report [open $report_dir/eco.rpt w]
puts $report "routed, before the eco\n$before\n$edits\n\nafter the eco, extracted\n$after\n$mix\nrouter checker: $violations violations"
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report_dir/eco.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report_dir/eco.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 20 -format end >> $report_dir/eco.rpt
