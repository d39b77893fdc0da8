# Input pins near the slew limit on the routed layout, with wire resistance in the load slews. The layout tool's
# timer leaves it out and read half of sign-off's slew at the far end of a long net, so far_loads.txt beside this
# script, which the ECO stage reads, is kept from this report. On release 1.5's first layout it read 358.5 ps at the
# pin where sign-off read 347.5.
set corners slow
source [file join [file dirname [info script]] settings.tcl]
foreach lef $::env(FAR_LOADS_LEFS) {
  read_lef $lef
}
read_def $::env(FAR_LOADS_DEF)
read_sdc $::env(SDC_FILE)

# extraction as for the hand-off views
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $rc
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(FAR_LOADS_OUT).spef
write_spef $spef
read_spef $spef
set_delay_calculator arnoldi

# load pins within this margin of their limit, grouped by net
set margin [expr {[info exists ::env(FAR_LOADS_MARGIN)] ? $::env(FAR_LOADS_MARGIN) : 20}]
set groups [dict create]
set worst 0
set limit 320.0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew }
  if {$slew > $limit - $margin} {
    dict lappend groups [get_full_name $net] [list [get_full_name $pin] $slew]
  }
}
puts [format "far loads: worst input slew %.1f ps" $worst]
set out [open $::env(FAR_LOADS_OUT) w]
dict for {net pins} $groups {
  puts $out "$net [join [lmap item [lsort -real -decreasing -index 1 $pins] { format {%s %.1f} {*}$item }] { }]"
}
close $out
