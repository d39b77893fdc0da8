source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design dru
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline was frozen with the RTL: cells and macros of the first synthesis at half the core, height 1.4 times
# width. Later netlists are placed in it unchanged.
set die_width 181.008
set die_height 253.53
set margin 1.08
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" $cell_area $macro_area \
  $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# the one instance of master whose name holds the given instance name
proc find_macro {master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $name"
  }
  return [lindex $found 0]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# Every macro has its pins on its west edge, so R0 faces west and MY faces east. The halo is a keep-out for
# rows, and the power grid over the macro covers it.
proc place_at {inst x y orient halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # The snap of the pins to the tracks may push a macro at the core's edge just outside it. Move it back by
  # whole pitches of M4, the layer of its pins.
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set pitch [ord::microns_to_dbu 0.048]
  set dx 0
  set dy 0
  if {[$box xMax] > [$core xMax]} { set dx [expr {-$pitch * int(ceil(([$box xMax] - [$core xMax]) / double($pitch)))}] }
  if {[$box xMin] < [$core xMin]} { set dx [expr {$pitch * int(ceil(([$core xMin] - [$box xMin]) / double($pitch)))}] }
  if {[$box yMax] > [$core yMax]} { set dy [expr {-$pitch * int(ceil(([$box yMax] - [$core yMax]) / double($pitch)))}] }
  if {[$box yMin] < [$core yMin]} { set dy [expr {$pitch * int(ceil(([$core yMin] - [$box yMin]) / double($pitch)))}] }
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$location_x + $dx}] [expr {$location_y + $dy}]
  }
  $inst setPlacementStatus LOCKED
  set distance [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $distance $distance $distance $distance
}
set single_port_halo 2.0
set two_port_halo 5.0

# Stacked macros keep a gap between them. Their lowest and highest pins lie within 0.2 um of their edges, and the
# router can't reach those pins beside a neighbour's obstruction on the same layer.
set stack_gap 0.96

# staging column against the east edge, pins west towards the spine, centred on the core's height
lassign [macro_size fakeram7_64x256] stage_width stage_height
set stage_pitch [expr {$stage_height + $stack_gap}]
set stage_x [expr {$core_x1 - $stage_width}]
set stage_y [expr {$core_y0 + ($core_height - 4 * $stage_pitch + $stack_gap) / 2}]
foreach index {0 1 2 3} {
  place_at [find_macro fakeram7_64x256 u_stage_$index] $stage_x [expr {$stage_y + $index * $stage_pitch}] R0 $single_port_halo
}

# datapath spine between the staging column and the held-line column
set spine_width 36.0
set spine_x [expr {$stage_x - $spine_width}]

# held-line column west of the spine in the northern half, mirrored so that the pins face the spine
set held_x [expr {$spine_x - $stage_width}]
set held_y [expr {$core_y0 + 0.75 * $core_height - $stage_height}]
place_at [find_macro fakeram7_64x256 u_held_data_lo] $held_x $held_y MY $single_port_halo
place_at [find_macro fakeram7_64x256 u_held_data_hi] $held_x [expr {$held_y + $stage_pitch}] MY $single_port_halo

# byte masks below them, against the spine; the gap absorbs the snap of the macros' pins to the tracks
lassign [macro_size fakeregfile_64x64] mask_width mask_height
set gap 1.0
place_at [find_macro fakeregfile_64x64 u_held_mask] [expr {$spine_x - $mask_width}] [expr {$held_y - $gap - $mask_height}] MY $two_port_halo

# descriptor cache at the north-west, pins west towards the intake registers behind the descriptor pins
lassign [macro_size fakeram_256x128] cache_width cache_height
set intake_width 24.0
place_at [find_macro fakeram_256x128 u_desc_cache] [expr {$core_x0 + $intake_width}] [expr {$core_y1 - $cache_height}] R0 $single_port_halo

# A checkpoint macro draws 10 mW for IR on 100 um2. Each stands on the south edge halfway between a VDD and a
# VSS bump of the first row, which runs every 50 um from x = 12.5 um, so that no two share a bump pair.
set bump_pitch 50.0
set bump_x0 12.5
lassign [macro_size fakeregfile_32x46] ckpt_width ckpt_height
foreach name {u_ckpt_count u_ckpt_dptr u_ckpt_poff} column {0 1 2} {
  set centre [expr {$bump_x0 + ($column + 0.5) * $bump_pitch}]
  place_at [find_macro fakeregfile_32x46 $name] [expr {$centre - $ckpt_width / 2}] $core_y0 R0 $two_port_halo
}

# no rows within the halos
cut_rows

# Pins by edge; the core clock and reset sit at the middle of the west edge. The middle is put on an M4 track
# (0.012 um plus whole pitches of 0.048 um), since a pin between tracks can't be routed.
set middle [expr {0.012 + 0.048 * round(($die_height / 2 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$middle - 0.48}]] -pin_size {0.096 0.024}
place_pin -pin_name core_rst_n -layer M4 -location [list 0 [expr {$middle + 0.48}]] -pin_size {0.096 0.024}
set_io_pin_constraint -region left:* -pin_names [get_ports {axi_* desc_*}]

# The translation pins face the channel between the descriptor cache and the held-line column, where their port
# registers stand. Over the cache they would leave those registers no room beneath them.
set xlat_x0 [expr {$core_x0 + $intake_width + $cache_width + $single_port_halo}]
set xlat_x1 [expr {$held_x - $single_port_halo}]
set_io_pin_constraint -region top:$xlat_x0-$xlat_x1 -pin_names [get_ports xlat_*]

set_io_pin_constraint -region bottom:* -pin_names [get_ports {prq_* ahb_* scan_* fabric_clk fabric_rst_n}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
