set check_root [file dirname [file dirname [file normalize [info script]]]]
set check_verdict ""
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed check_verdict
  puts "$passed passed, $failed failed"
  if {$check_verdict ne ""} {
    puts "$check_verdict [expr {$failed ? "FAIL" : "PASS"}]"
  }
  if {$failed} {
    exit 1
  }
}

proc stop {name detail} {
  global failed
  puts "FAIL $name: $detail"
  incr failed
  finish
}

# Settings of the flow, from the environment or else from the flow's make files.
proc flow_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  set flow [file join $::check_root flow]
  foreach file [lsort [glob -nocomplain -directory $flow *.mk]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -line "^export\[ \t\]+$name\[ \t\]*\\??=\[ \t\]*(.*)\$" $text -> value]} {
      return [string trim $value]
    }
  }
  stop settings "$name is set in none of the make files in $flow"
}

proc read_check_db {} {
  if {![info exists ::env(MMT_CHECK_ODB)] || ![file readable $::env(MMT_CHECK_ODB)]} {
    stop database "no readable database in MMT_CHECK_ODB"
  }
  read_db $::env(MMT_CHECK_ODB)
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# cell area and macros
# Fill, decap and antenna cells are left out, so the figure is the logic's own.
proc placed_cells {} {
  set cell_area 0.0
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]] \
          || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  return [list $cell_area $macros]
}

# pin sides
set pin_edges {
  west {hit_up_* hit_dn_* tower_* ro_in* clk_ro rst_ro_n}
  east {ro_out*}
  north {decision_*}
  south {axi_* bist_* scan_* clk_core clk_axi rst_core_n rst_axi_n}
}

# Returns the y spans of the readout bus pins, by the first five letters of their names.
proc check_pin_sides {bus_layer} {
  set die [[ord::get_db_block] getDieArea]
  set wrong {}
  set unplaced {}
  set bus_span {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    foreach {edge patterns} $::pin_edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced $name
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set at inside
    foreach {edge touching} [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
      if {$touching} {
        set at $edge
        break
      }
    }
    if {$side eq "" || $at ne $side} {
      lappend wrong "$name on $at"
    }
    if {[string match ro_* $name]} {
      set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
      if {$layer ne $bus_layer} {
        lappend wrong "$name on $layer"
      }
      dict lappend bus_span [string range $name 0 4] [$box yMin] [$box yMax]
    }
  }
  result [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] "pin sides" \
    [expr {[llength $wrong] + [llength $unplaced] ? "[join [lrange [concat $wrong $unplaced] 0 5] {, }] ([llength $wrong] misplaced, [llength $unplaced] without a pin)" : "every signal pin on its interface's edge, readout bus on $bus_layer"}]
  return $bus_span
}

# Layers of a routed net's segments, patches and via tops. A path that starts at a Metal1 pin
# and leaves it by a via has no Metal1 segment, so pin access is not counted as Metal1 wiring.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layers {}
  set last {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set last {}
      }
      4 - 5 {
        lassign [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        set layer [[$decoder getLayer] getName]
        if {[llength $last] && $last ne [list $x $y]} {
          lappend segments [list $layer {*}$last $x $y]
          dict set layers $layer 1
        }
        set last [list $x $y]
      }
      6 {
        dict set layers [[[$decoder getVia] getTopLayer] getName] 1
      }
      7 {
        dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
      }
      8 {
        dict set layers [[$decoder getLayer] getName] 1
      }
    }
  }
  return [list $segments [dict keys $layers]]
}

# Routed wiring of every net, as a dict of: wiring (each net's segments), length (segment length
# by layer) and faults. A fault is {net layer special}, for special wiring on the reserved layer
# or a routed layer outside low to high, in the order the nets are read.
proc signal_wiring {low high reserved} {
  set tech [ord::get_db_tech]
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set wiring {}
  set length {}
  set faults {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $reserved} {
          lappend faults [list $net $reserved 1]
          break
        }
      }
    }
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }

    lassign [wire_shapes $wire] segments layers
    dict set wiring $net $segments
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      dict incr length $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    foreach layer $layers {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level < $low_level || $level > $high_level} {
        lappend faults [list $net $layer 0]
      }
    }
  }
  return [dict create wiring $wiring length $length faults $faults]
}

proc wiring_lengths {found} {
  return [lmap {layer units} [lsort -stride 2 -index 0 [dict get $found length]] {format "%s %.0f mm" $layer [expr {[microns $units] / 1000.0}]}]
}
