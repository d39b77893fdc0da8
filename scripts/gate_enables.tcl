# Worst setup path into the enable of every root and stage gate, at SS with extracted parasitics. Sign-off judges
# the slack; this lists it by gate. A gate without a timed enable path fails.
set corners slow
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
load_wire_rc
read_spef $::env(SPEF)

set gates 0
set missed 0
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![string match *_gate.u_icg $name]} continue
  incr gates
  set path [find_timing_paths -to [get_pins [get_full_name $inst]/ENA] -path_delay max]
  if {$path eq ""} {
    puts "FAIL gate enables: no timed path into $name/ENA"
    incr missed
    continue
  }
  set slack [get_property $path slack]
  puts [format "%-36s %8.1f  %s" $name $slack [string map {\\ {}} [get_full_name [get_property $path startpoint]]]]
}
if {$gates == 0} {
  puts "FAIL gate enables: no root or stage gate in the layout"
} elseif {$missed} {
  puts "FAIL gate enables: $missed of $gates gate enables are untimed"
} else {
  puts "gate enables: $gates gates timed"
}
