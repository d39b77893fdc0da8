# worst path of each scene and check on the final layout, with its extracted parasitics
set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
read_db $flow_dir/12_eco.odb
read_modes
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $flow_dir/12_eco.spef
}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -scenes [sta::find_scene $scene] -group_path_count 1 -sort_by_slack] {
      if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set path $worst
    puts [format "worst %-10s %-5s %7.1f  %s -> %s" $scene $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
