source [file join [file dirname [info script]] settings.tcl]
read_db $flow_dir/5_global_place.odb
read_sdc $::env(SDC_FILE)
load_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by the clock that reaches them
set domain {}
foreach clock {core_clk fabric_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}

# A synchronizer's first stage samples the other clock or an asynchronous reset. No chain may end on one,
# because its output would then reach scan_out in every mode. The registers at the end of any path between the
# clocks or from a reset port are taken as such, held words included.
set first_stages {}
set crossings {}
foreach {from to} {fabric_clk core_clk core_clk fabric_clk} {
  lappend crossings {*}[find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
lappend crossings {*}[find_timing_paths -from [get_ports {core_rst_n fabric_rst_n}] \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $crossings {
  set inst [$block findInst [get_full_name [[$path pin] instance]]]
  dict set first_stages [$inst getName] 1
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# Order a group of flops as a U: north along the west half of their stripe and back south along the east half,
# so that both ends of the chain lie at the south edge beside the scan pins.
proc order_chain {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -real -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $placed $half end]]
  lmap entry [concat $west $east] { lindex $entry 0 }
}

# the net on a pin, made if the pin has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low through a buffer. Once the port takes its chain, that buffer and its
# tie cell are left driving nothing, and sign-off would see a second driver on the port's net name.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {TIE*} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] on [$net getName] is neither a buffer nor a tie cell"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# one chain from scan_in[index] to scan_out[index], never ending on a first stage
proc stitch {index flops} {
  global first_stages
  set order [order_chain $flops]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [dict exists $first_stages [[lindex $order $last] getName]]} { incr last -1 }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_${index}_[$inst getId]"]
  }
  set out [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} { $out disconnect }
  $out connect $previous
  if {$tied ne "NULL"} { remove_unloaded $tied }
  return $order
}

# Fifteen chains on the core clock in stripes from west to east, in the order of their scan pins along the
# south edge, and one chain on the fabric clock.
set core_flops {}
set fabric_flops {}
dict for {name clock} $domain {
  if {$clock eq "core_clk"} {
    lappend core_flops [$block findInst $name]
  } else {
    lappend fabric_flops [$block findInst $name]
  }
}
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 0] }]]
set core_chains 15
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
set pins {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend pins [list $index [lindex [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]]
}
set report [open $flow_dir/scan_chains.txt w]
puts $report "chain clock length first last"
set stripe 0
foreach pin [lsort -integer -index 1 $pins] {
  set index [lindex $pin 0]
  set flops [lmap entry [lrange $by_x [expr {$stripe * $per_chain}] [expr {($stripe + 1) * $per_chain - 1}]] { lindex $entry 0 }]
  set order [stitch $index $flops]
  puts $report "$index core_clk [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr stripe
}
set order [stitch 15 $fabric_flops]
puts $report "15 fabric_clk [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
puts $report "\nsynchronizer first stages, never at a chain's end"
foreach name [lsort [dict keys $first_stages]] {
  puts $report $name
}
close $report

# one driver on each scan output
for {set index 0} {$index < 16} {incr index} {
  set drivers 0
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  if {$drivers != 1} {
    error "scan: scan_out\[$index\] has $drivers drivers"
  }
}

# Port buffers; scan_en is held by case analysis, which buffer_ports passes over, so it gets its root buffer
# here and repair_design builds the tree below it.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_root -net_name scan_en_tree

estimate_parasitics -placement
repair_design

global_connect
write_db $flow_dir/6_scan_stitch.odb
write_def $flow_dir/6_scan_stitch.def
