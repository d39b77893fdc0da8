source [file join [file dirname [info script]] settings.tcl]
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlists with and without taps and fillers
write_verilog $out/dru_physical.v
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_DECAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/dru.v

# abstract: every layer in use is blocked over the die; supply pins and the M8 and M9 blockage are redone below
write_abstract_lef -bloat_occupied_layers $out/abstract.lef
set file [open $out/abstract.lef]
set abstract [read $file]
close $file

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# supply straps on M8 and M9
set supply_layers {M8 M9}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} continue
      dict lappend straps $net [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# no signal wire or via may reach M8 or M9, or the abstract would need blockages there
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
    } else {
      continue
    }
    if {$layer in $supply_layers} {
      error "signal net [$net getName] reaches $layer"
    }
  }
}

# Bump feed points as the power check reads them. Each becomes a bump port of its net, a square of the strap's
# width on the strap under it.
set bumps {}
foreach {net layer x y} $::env(HANDOFF_BUMPS) {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set square {}
  foreach strap [dict get $straps $net] {
    lassign $strap strap_layer x0 y0 x1 y1
    if {$strap_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    if {$y1 - $y0 > $x1 - $x0} {
      set half [expr {($x1 - $x0) / 2}]
      set square [list $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    } else {
      set half [expr {($y1 - $y0) / 2}]
      set square [list $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
    }
    break
  }
  if {$square eq ""} {
    error "bump feed point of $net at [um $x] [um $y] lies on no $layer strap of $net"
  }
  dict lappend bumps $net $square
}

proc rects {shapes indent} {
  set text ""
  set current ""
  foreach shape [lsort -dictionary $shapes] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $current} {
      append text "$indent  LAYER $layer ;\n"
      set current $layer
    }
    append text "$indent    RECT [um $x0] [um $y0] [um $x1] [um $y1] ;\n"
  }
  return $text
}

set supply_pins ""
foreach net {VDD VSS} use {POWER GROUND} {
  append supply_pins "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  append supply_pins [rects [dict get $straps $net] "    "]
  append supply_pins "    END\n"
  foreach bump [dict get $bumps $net] {
    append supply_pins "    PORT\n      CLASS BUMP ;\n[rects [list $bump] {    }]    END\n"
  }
  append supply_pins "  END $net\n"
}

# the tool's own comment and supply pins go; blockages keep to the die and leave M8 and M9 to the supply pins
set die [$block getDieArea]
set lef "# abstract of block dru from its routed layout, written by make handoff (flow/handoff_views.tcl)\n"
set skip ""
set obstruction 0
foreach line [split [string trimright $abstract \n] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[string match #* [lindex $words 0]]} continue
  if {$skip ne ""} {
    if {$words eq [list END $skip]} { set skip "" }
    continue
  }
  if {[lindex $words 0] eq "PIN" && [lindex $words 1] in {VDD VSS}} {
    set skip [lindex $words 1]
    continue
  }
  if {$words eq "OBS"} {
    append lef $supply_pins
    set obstruction 1
  } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    if {$layer in $supply_layers} continue
  } elseif {$obstruction && [lindex $words 0] eq "RECT"} {
    if {$layer in $supply_layers} continue
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set line [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max($x0, [um [$die xMin]])}] [expr {max($y0, [um [$die yMin]])}] \
      [expr {min($x1, [um [$die xMax]])}] [expr {min($y1, [um [$die yMax]])}]]
  } elseif {[lindex $words 0] eq "END"} {
    set obstruction 0
  }
  append lef $line\n
}
if {![dict exists $straps VDD] || ![dict exists $straps VSS] || [string first "  PIN VDD" $lef] < 0} {
  error "abstract has no supply pins"
}
set file [open $out/dru.lef w]
puts -nonewline $file $lef
close $file
file delete $out/abstract.lef
