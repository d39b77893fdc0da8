# Input port ends near hold in one mode at one corner, with that corner alone loaded, as sign-off times them. With
# both corners in one session the ports' reference register read up to 25 ps more hold at the AXI4 read data. The
# parasitics are read before the constraints, as in sign-off, because the reference register is chosen from the
# arrivals that the SDC sees; read after them, the list at FF came out up to 2.8 ps above sign-off.
set corners [list $::env(PORT_CORNER)]
source [file join [file dirname [info script]] settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $flow_dir/11_route.def
read_spef $flow_dir/11_route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set margin $::env(PORT_HOLD_MARGIN)
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_name $port }] {^scan_en$|_rst_n$}]
set ends {}
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $margin] {
  lappend ends [format "%s %.1f" [get_full_name [$path pin]] [get_property $path slack]]
}
set out [open $::env(PORT_HOLD_ENDS) w]
puts $out [join $ends \n]
close $out
puts "port hold ends: [llength $ends] under $margin ps at $::env(PORT_CORNER) in [file rootname [file tail $::env(SDC_FILE)]]"
