# Scan chains by the clock tree, sourced by the tree stage once the tree and its SRAM buffers stand and before any
# hold repair. The chains of the placement are timed for each flop's clock arrival and clock-to-output, an order
# over the leaf nets is made from that, and the links that still lack hold get a lockup latch.

set block [ord::get_db_block]
set fast_shift [sta::find_scene shift_fast]
set slow_shift [sta::find_scene shift_slow]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Links under this hold slack at shift take a latch. The order prices one picosecond under it as 5 um of wire.
# The stitching's failing case raises the aim until a latch would follow a synchronizer's first stage.
set latch_aim [expr {[info exists ::env(SCAN_LATCH_AIM)] ? $::env(SCAN_LATCH_AIM) : 6}]
set order_weight 5000

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }
}

# cells of the tree from a flop's clock pin up to its port, leaf first
proc tree_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend path [[lindex [$net getBTerms] 0] getName]
      break
    }
    set cell [$driver getInst]
    lappend path [$cell getName]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return $path
}

# hold slack, start and capture clock of every scan input at shift FF
proc scan_links {pins} {
  set links {}
  foreach path [find_timing_paths -to $pins -path_delay min -scenes $::fast_shift -group_path_count [llength $pins] \
      -endpoint_path_count 1] {
    set capture [[sta::sta_to_db_inst [[$path pin] instance]] getName]
    set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    if {$start eq "NULL"} continue
    set launch [$start getName]
    dict set links $capture [list [expr {1e12 * [$path slack]}] $launch [expr {1e12 * [$path target_clk_arrival]}] \
      [expr {-1e12 * [$path check_crpr]}]]
  }
  return $links
}

# Synchronizer first stages and the other ends of crossings, as in the chain stitching at placement. A first
# stage whose output feeds one flop of its own clock is paired with it, and the pair shares a leaf net, so that
# no tree step and no latch follows a first stage.
set crossing_ends {}
set crossings {}
foreach {from to} {fabric_clk core_clk core_clk fabric_clk} {
  lappend crossings {*}[find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
lappend crossings {*}[find_timing_paths -from [get_ports {core_rst_n fabric_rst_n}] \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $crossings {
  dict set crossing_ends [[sta::sta_to_db_inst [[$path pin] instance]] getName] 1
}
set pairs {}
foreach name [dict keys $crossing_ends] {
  set first [$block findInst $name]
  set seconds {}
  set queue [list [list [[$first findITerm QN] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [$master getName]]} {
        lappend seconds $load
      } elseif {$depth < 3 && ![$master isBlock] && ![$master isSequential] && [$load findITerm Y] ne "NULL"} {
        lappend queue [list [[$load findITerm Y] getNet] [expr {$depth + 1}]]
      }
    }
  }
  if {[llength $seconds] != 1} continue
  set second [lindex $seconds 0]
  set gated 0
  foreach cell [concat [tree_path $first] [tree_path $second]] {
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} { set gated 1 }
  }
  if {$gated} continue
  set leaf [[$first findITerm CLK] getNet]
  if {[[$second findITerm CLK] getNet] ne $leaf} {
    [$second findITerm CLK] disconnect
    [$second findITerm CLK] connect $leaf
    puts "scan: [$second getName] moved to the leaf net [$leaf getName] of its first stage"
  }
  dict set pairs $name [$second getName]
}
puts "scan: [dict size $crossing_ends] crossing ends, [dict size $pairs] synchronizer pairs"
dict for {first second} $pairs {
  puts "scan: pair $first $second"
}

# the placement's chains, timed
estimate_parasitics -placement
set flops [scan_flops]
set si_pins [get_pins [lmap inst $flops { string cat [$inst getName] /SI }]]
set links [scan_links $si_pins]

set flop_list $flow_dir/scan_flops.txt
set out [open $flop_list w]
set nodes {}
foreach inst $flops {
  set name [$inst getName]
  set path [tree_path $inst]
  foreach cell [lrange $path 0 end-1] {
    if {[dict exists $nodes $cell]} continue
    set master [[[$block findInst $cell] getMaster] getName]
    set pin [get_pins $cell/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    dict set nodes $cell [get_property $pin arrival_min_rise]
  }
  set stage [lindex $path end]
  foreach cell $path {
    if {[string match *_gate.u_icg $cell]} {
      set stage $cell
      break
    }
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set early [get_property [get_pins $name/CLK] arrival_min_rise]
  set link [expr {[dict exists $links $name] ? [dict get $links $name] : {NA NA NA NA}}]
  lassign $link slack previous late crpr
  if {$late eq "NA"} { set late $early }
  puts $out [join [list flop $name [lindex $path end] $x $y [lindex $path 0] $stage $early $late $slack $previous $crpr \
    [join $path ,]] \t]
}
dict for {cell early} $nodes {
  puts $out "node\t$cell\t$early"
}
dict for {first second} $pairs {
  puts $out "sync\t$first\t$second"
}
foreach name [dict keys $crossing_ends] {
  if {![dict exists $pairs $name]} { puts $out "crossing\t$name" }
}
for {set index 0} {$index < 16} {incr index} {
  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found in_x in_y
  lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found out_x out_y
  puts $out "pin\t$index\t$in_x\t$in_y\t$out_x"
}
close $out

set order_file $flow_dir/scan_order.txt
set script [file join [file dirname [info script]] .. scripts scan_order.py]
puts [exec python3 $script $flop_list $order_file --aim $latch_aim --weight $order_weight]
set chains {}
set list [open $order_file]
foreach line [split [read $list] \n] {
  set words [split $line \t]
  if {[lindex $words 0] eq "chain"} { dict set chains [lindex $words 1] [lrange $words 2 end] }
}
close $list
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "scan: $order_file holds chains [dict keys $chains]"
}
set ordered 0
dict for {index names} $chains { incr ordered [llength $names] }
if {$ordered != [llength $flops]} {
  error "scan: $order_file orders $ordered of [llength $flops] scan flops"
}

# The input and output buffers of the scan ports stay; every scan input is taken off its net, and the buffers
# that fed only scan inputs, left without a load, go.
proc port_cell {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
  }
  error "scan: [$bterm getName] has no port buffer"
}

set entries {}
set exits {}
for {set index 0} {$index < 16} {incr index} {
  set input [port_cell [$block findBTerm "scan_in\[$index\]"]]
  dict set entries $index [[$input findITerm Y] getNet]
  set output [port_cell [$block findBTerm "scan_out\[$index\]"]]
  set pin [$output findITerm A]
  set old [$pin getNet]
  $pin disconnect
  dict set exits $index $pin
  lappend loose $old
}
foreach inst $flops {
  set pin [$inst findITerm SI]
  set net [$pin getNet]
  $pin disconnect
  if {$net ne "NULL"} { lappend loose $net }
}

proc remove_loose {net keep} {
  if {[llength [$net getBTerms]] || [dict exists $keep [$net getName]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set cell [$driver getInst]
  if {![string match BUF* [[$cell getMaster] getName]] && ![string match HB* [[$cell getMaster] getName]]} return
  set input [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { remove_loose $input $keep }
}

set keep {}
dict for {index net} $entries { dict set keep [$net getName] 1 }
set removed [llength [$block getInsts]]
foreach net [lsort -unique $loose] {
  if {[$block findNet [$net getName]] ne "NULL"} { remove_loose $net $keep }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "scan: $removed buffers that fed only scan inputs removed"

# stitching in the new order
dict for {index names} $chains {
  set previous [dict get $entries $index]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_${index}_[$inst getId]"]
  }
  [dict get $exits $index] connect $previous
}

# A link that lacks hold at the aim gets a latch beside its launching flop, clocked from the same leaf net and
# open while that clock is low, so that the next flop samples it half a shift cycle later.
proc link_kind {launch capture} {
  set a [tree_path $launch]
  set b [tree_path $capture]
  if {[lindex $a 0] eq [lindex $b 0]} { return "within a leaf" }
  set stage_a [lsearch -inline -glob $a *_gate.u_icg]
  set stage_b [lsearch -inline -glob $b *_gate.u_icg]
  if {$stage_a eq $stage_b} { return "between leaves" }
  return "between gates"
}

proc short_links {pins aim} {
  set found {}
  foreach scene [list $::fast_shift $::slow_shift] {
    foreach path [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count [llength $pins] \
        -endpoint_path_count 1 -slack_max $aim] {
      set end [sta::sta_to_db_inst [[$path pin] instance]]
      set slack [expr {1e12 * [$path slack]}]
      if {![dict exists $found $end] || [dict get $found $end] > $slack} { dict set found $end $slack }
    }
  }
  return $found
}

estimate_parasitics -placement
set short [short_links $si_pins $latch_aim]
set counted {}
set latches 0
set chain_of {}
dict for {index names} $chains {
  foreach name $names { dict set chain_of $name $index }
}
set misses {}
dict for {capture slack} $short {
  set launch [[driver_of [[$capture findITerm SI] getNet]] getInst]
  if {[dict exists $pairs [$launch getName]]} {
    lappend misses [format "%s (%.1f ps)" [$launch getName] $slack]
  }
}
if {[llength $misses]} {
  error "scan: a latch would follow synchronizer first stage [join $misses {, }]"
}
dict for {capture slack} $short {
  set source [[$capture findITerm SI] getNet]
  set launch [[driver_of $source] getInst]
  if {![string match SDFH* [[$launch getMaster] getName]]} continue
  set kind [link_kind $launch $capture]
  dict incr counted $kind
  if {[dict exists $crossing_ends [$launch getName]]} {
    puts "scan: no latch after crossing end [$launch getName], left to hold repair"
    continue
  }
  set chain [dict get $chain_of [$launch getName]]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$capture findITerm SI] disconnect
  [$latch findITerm D] connect $source
  set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
  [$latch findITerm Q] connect $net
  [$capture findITerm SI] connect $net
  incr latches
}
global_connect
foreach kind {"within a leaf" "between leaves" "between gates"} {
  puts [format "scan: %d links %s under %.1f ps at shift" [expr {[dict exists $counted $kind] ? [dict get $counted $kind] : 0}] \
    $kind $latch_aim]
}
puts "scan: $latches lockup latches"

estimate_parasitics -placement
set latch_pins [get_pins -quiet scan_lockup_*/D]
set still [short_links [concat $si_pins $latch_pins] $latch_aim]
puts [format "scan: %d scan inputs and latches under %.1f ps after the latches" [dict size $still] $latch_aim]
dict for {inst slack} $still {
  puts [format "scan: %s at %.1f ps" [$inst getName] $slack]
}

# chains as stitched, for the chain checks
set report [open $flow_dir/scan_chains_tree.txt w]
puts $report "chain clock length latches first last"
dict for {index names} $chains {
  set count 0
  foreach name $names {
    set net [[[$block findInst $name] findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      if {[string match scan_lockup_* [[$iterm getInst] getName]]} { incr count }
    }
  }
  set clock [expr {$index == 15 ? "fabric_clk" : "core_clk"}]
  puts $report "$index $clock [llength $names] $count [lindex $names 0] [lindex $names end]"
}
puts $report "\nsynchronizer first stages, never at a chain's end"
foreach name [lsort [dict keys $crossing_ends]] {
  puts $report $name
}
close $report
