# Hold slack of every end of one mode at one corner, with that corner alone loaded, as sign-off times it. The
# parasitics are read before the constraints, because the port budgets take their reference register from the
# clock arrivals that the SDC sees.
set corners [list $::env(HOLD_CORNER)]
source [file join [file dirname [info script]] settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def [expr {[info exists ::env(HOLD_DEF)] ? $::env(HOLD_DEF) : "$flow_dir/12_eco.def"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$flow_dir/12_eco.spef"}]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "hold ends: cannot read the parasitic annotation report"
}
puts "hold ends: $unannotated drivers without parasitics in $spef"

# With scan_en at 1, OpenROAD's timer disables the unconditional CLK to GCLK arc of the kit's clock gates and
# keeps only the conditional falling one, so every register behind a gate loses its rising clock and its hold
# checks. Stop rather than write a short list.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] && [get_property $pin arrival_max_rise] eq "-INF"} {
    incr unclocked
  }
}
if {$unclocked} {
  error "hold ends: $unclocked register clock pins see no rising clock edge"
}

# one line an end: pin, slack in ps, start
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "hold ends: no hold end found"
}
set out [open $::env(HOLD_ENDS).new w]
foreach path $ends {
  puts $out [format "%s\t%.3f\t%s" [get_full_name [$path pin]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
close $out
file rename -force $::env(HOLD_ENDS).new $::env(HOLD_ENDS)
puts [format "hold ends: %d at %s, worst %.1f ps" [llength $ends] $::env(HOLD_CORNER) \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
