# usage: MMT_CHECK_ODB=FILE [MMT_REVB_ODB=FILE] [MMT_REVB_VARIANT=moved|sram|strap|pin|order|budget]
#   openroad -no_init -exit scripts/revision_b.tcl

# procs of the floorplan check (result, microns), read without running its checks
set floorplan_check [open [file join [file dirname [file normalize [info script]]] check_floorplan.tcl]]
set command ""
while {[gets $floorplan_check line] >= 0} {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $floorplan_check

set passed 0
set failed 0
proc stop {name detail} {
  global passed failed
  puts "FAIL $name: $detail"
  puts "$passed passed, [expr {$failed + 1}] failed"
  exit 1
}

if {![info exists ::env(MMT_CHECK_ODB)] || ![file readable $::env(MMT_CHECK_ODB)]} {
  stop database "no readable database in MMT_CHECK_ODB"
}
set variant [expr {[info exists ::env(MMT_REVB_VARIANT)] ? $::env(MMT_REVB_VARIANT) : ""}]
if {$variant ni {"" moved sram strap pin order budget}} {
  stop variant "unknown MMT_REVB_VARIANT $variant"
}
set revision_b [expr {[info exists ::env(MMT_REVB_ODB)] ? $::env(MMT_REVB_ODB) : ""}]
if {$variant ni {"" moved} && $revision_b eq ""} {
  stop variant "MMT_REVB_VARIANT $variant needs MMT_REVB_ODB"
}
if {$revision_b ne "" && ![file readable $revision_b]} {
  stop database "no readable database in MMT_REVB_ODB"
}
read_db $::env(MMT_CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Buffers and hold delay cells pass a signal on unchanged, and the flow puts them at the ports.
proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dly* [$master getName]]}]
}

# registers behind ports
# An input must reach the D pins of flip-flops through repeaters only, and an output must be
# driven from a Q pin the same way. Anything else is logic at the port and is returned as a fault.
proc input_registers {bterm} {
  set flops {}
  set faults {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend faults "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  return [list $flops $faults]
}

proc output_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return [list {} "[llength $drivers] drivers on [$net getName]"]
    }
    set inst [[lindex $drivers 0] getInst]
    if {[$inst findITerm CLK] ne "NULL" && [[[lindex $drivers 0] getMTerm] getName] eq "Q"} {
      return [list $inst {}]
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {![is_repeater $inst] || [llength $inputs] != 1} {
      return [list {} "[$inst getName] ([[$inst getMaster] getName])"]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list {} "more than 8 repeaters behind [$bterm getName]"]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# manhattan distance to a segment
proc to_segment {point x0 y0 x1 y1} {
  lassign $point x y
  set dx [expr {max(0.0, min($x0, $x1) - $x, $x - max($x0, $x1))}]
  set dy [expr {max(0.0, min($y0, $y1) - $y, $y - max($y0, $y1))}]
  return [expr {$dx + $dy}]
}

# tower input registers
set tower_registers {}
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ne "tower_valid" && ![string match {tower_data\[*\]} $name]} {
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    lappend faults "$name unconnected"
    continue
  }
  lassign [input_registers $bterm] flops logic
  if {[llength $flops] == 0} {
    lappend faults "$name reaches no flip-flop"
  }
  foreach inst $logic {
    lappend faults "$name reaches $inst"
  }
  foreach inst $flops {
    dict set tower_registers $inst $name
  }
}
foreach inst [dict keys $tower_registers] {
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] not placed"
  }
}
set tower_inputs [llength [lsort -unique [dict values $tower_registers]]]
set ready [$block findBTerm tower_ready]
if {$ready eq "NULL" || [$ready getNet] eq "NULL"} {
  lappend faults "tower_ready not found"
} else {
  lassign [output_register $ready] inst fault
  if {$inst eq ""} {
    lappend faults "tower_ready driven by $fault"
  } elseif {![$inst isPlaced]} {
    lappend faults "[$inst getName] not placed"
  } else {
    dict set tower_registers $inst tower_ready
  }
}
if {$tower_inputs != 33 || [llength $faults] || [dict size $tower_registers] != 34} {
  stop "tower input registers" "[dict size $tower_registers] registers for $tower_inputs of 33 inputs and tower_ready[expr {[llength $faults] ? ": [join [lrange $faults 0 5] {; }]" : ""}]"
}

set tower_buffer ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_tower_buf?u_macro" [$inst getName]]} {
    lappend tower_buffer $inst
  }
}
if {[llength $tower_buffer] != 1} {
  stop "tower input registers" "[llength $tower_buffer] instances of u_tower_buf.u_macro"
}

# The variant moves one register 500 um west in this session only, so the placement check must
# fail on it.
if {$variant eq "moved"} {
  set moved [lindex [dict keys $tower_registers] 0]
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x - 500 * $dbu}] $y
  puts "NOTE variant moved: [$moved getName] 500 um west"
}

set buffer_box [$tower_buffer getBBox]
set east_edge [list [$buffer_box xMax] [$buffer_box yMin] [$buffer_box xMax] [$buffer_box yMax]]
set half_x0 [expr {([$die xMin] + [$die xMax]) / 2.0}]
set half_west_end [list $half_x0 [$die yMax] $half_x0 [$die yMax]]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set farthest 0.0
set lines {}
set by_port [lsort -dictionary -index 0 [lmap {inst name} $tower_registers {list $name $inst}]]
foreach {name inst} [concat {*}$by_port] {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  set from_buffer [microns [to_segment [centre $inst] {*}$east_edge]]
  set farthest [expr {max($farthest, $from_buffer)}]
  lappend lines [format "  %-14s %-52s %7.1f um from the buffer edge, %7.1f um from the east half's west end" \
    $name [$inst getName] $from_buffer [microns [to_segment [centre $inst] {*}$half_west_end]]]
}

# The rows take the 120 um west of the buffer's east edge and their far row lies about 45 um
# below it, so 200 um leaves room for the legaliser and repair but not for a register that left.
set tower_register_limit 200.0
result [expr {$farthest <= $tower_register_limit}] "tower input registers" \
  [format "34 registers in x %.1f to %.1f um, y %.1f to %.1f um, at most %.1f um from the east edge of %s (limit %.0f)" \
    [microns $x0] [microns $x1] [microns $y0] [microns $y1] $farthest [$tower_buffer getName] $tower_register_limit]
foreach line $lines {
  puts $line
}

# decision outputs
set decision {}
set faults {}
foreach bterm [$block getBTerms] {
  if {![string match decision_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getNet] eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend faults "[$bterm getName] without net or pin"
    continue
  }
  lassign [output_register $bterm] inst fault
  if {$inst eq ""} {
    lappend faults "[$bterm getName] driven by $fault"
  } elseif {![$inst isPlaced]} {
    lappend faults "[$inst getName] not placed"
  } else {
    dict set decision $bterm $inst
  }
}
if {[dict size $decision] != 41 || [llength $faults]} {
  stop "decision registers" "[dict size $decision] of 41 decision outputs traced[expr {[llength $faults] ? ": [join [lrange $faults 0 5] {; }]" : ""}]"
}

# north band
# Fill cells are free sites for the ECO's repeaters. Antenna diodes and taps stay, so they take
# sites without counting towards the band's density.
set pins_x1 [tcl::mathfunc::max {*}[lmap bterm [dict keys $decision] {[[lindex [$bterm getBPins] 0] getBBox] xMax}]]
set band_depth 30.24
set band_density_limit 25.0
lassign [list $pins_x1 [expr {[$core yMax] - round($band_depth * $dbu)}] [$core xMax] [$core yMax]] \
  band_x0 band_y0 band_x1 band_y1
set area [dict create logic 0.0 fill 0.0 tap 0.0 antenna 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {min([$box xMax], $band_x1) - max([$box xMin], $band_x0)}]
  set dy [expr {min([$box yMax], $band_y1) - max([$box yMin], $band_y0)}]
  if {$dx <= 0 || $dy <= 0} {
    continue
  }
  set kind logic
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    set kind fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind antenna
  }
  dict set area $kind [expr {[dict get $area $kind] + [microns $dx] * [microns $dy]}]
}
set band_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set dx [expr {min([$box xMax], $band_x1) - max([$box xMin], $band_x0)}]
  set dy [expr {min([$box yMax], $band_y1) - max([$box yMin], $band_y0)}]
  if {$dx > 0 && $dy > 0} {
    set band_area [expr {$band_area + [microns $dx] * [microns $dy]}]
  }
}
if {$band_area <= 0} {
  stop "north band" "no rows between x [microns $band_x0] and [microns $band_x1] um in the top $band_depth um"
}
set density [expr {100.0 * [dict get $area logic] / $band_area}]
set free [expr {$band_area - [dict get $area logic] - [dict get $area tap] - [dict get $area antenna]}]
result [expr {$density <= $band_density_limit}] "north band" \
  [format "x %.1f to %.1f um, %.2f um deep, %.0f um2 of sites: logic %.0f um2 (%.1f%%, limit %.0f%%), antenna %.0f um2, tap %.0f um2, fill %.0f um2, %.0f um2 free" \
    [microns $band_x0] [microns $band_x1] $band_depth $band_area [dict get $area logic] $density $band_density_limit \
    [dict get $area antenna] [dict get $area tap] [dict get $area fill] $free]

# port budgets
# Clock to output and setup are those of sg13g2_sdfrbpq_1 at the slow corner with 0.2 ns clock
# and data slews, the clock to output with the late derate.
set period 7.518
set uncertainty 0.2
set clock_to_output 0.45
set setup 0.35
set decision_budget [expr {$period - 3.8 - $uncertainty - $clock_to_output}]
set tower_input_budget [expr {$period - 3.4 - $uncertainty - $setup}]
set tower_ready_budget [expr {$period - 3.4 - $uncertainty - $clock_to_output}]

# A chain of sg13g2_buf_4 about 0.9 mm apart on the platform's mean signal wire is 0.61 ns per
# mm of Manhattan distance at the slow corner, or 0.64 ns with the late derate.
set ns_per_mm 0.65

set longest 0.0
set worst ""
foreach {bterm inst} $decision {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set point [list [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]]
  lassign [centre $inst] x y
  set distance [microns [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]]
  if {$distance > $longest} {
    set longest $distance
    set worst "[$bterm getName] from [$inst getName]"
  }
}
set reach [expr {1000.0 * $decision_budget / $ns_per_mm}]
result [expr {$longest <= $reach}] "decision reach" \
  [format "41 output registers, longest %.1f um (%s), reach %.0f um in %.3f ns at %.2f ns/mm" \
    $longest $worst $reach $decision_budget $ns_per_mm]

# The register box against the whole east half of the north edge, at the tighter of the
# stream's two budgets, which is tower_ready's.
set tower_budget [expr {min($tower_input_budget, $tower_ready_budget)}]
set reach [expr {1000.0 * $tower_budget / $ns_per_mm}]
set nearest [microns [expr {max(0.0, $half_x0 - $x1) + [$die yMax] - $y1}]]
set farthest [microns [expr {[$die xMax] - $x0 + [$die yMax] - $y0}]]
result [expr {$farthest <= $reach}] "tower reach" \
  [format "east half of the north edge %.1f to %.1f um from the register box, reach %.0f um in %.3f ns at %.2f ns/mm (inputs %.3f ns)" \
    $nearest $farthest $reach $tower_budget $ns_per_mm $tower_input_budget]

if {$revision_b ne ""} {

  # revision B against this database
  set other [odb::dbDatabase_create]
  odb::read_db $other $revision_b
  set block_b [[$other getChip] getBlock]
  set tech_b [$other getTech]
  set tower_order [concat tower_valid tower_ready [lmap index [lsort -integer [lmap bterm [$block getBTerms] {
    expr {[regexp {^tower_data\[([0-9]+)\]$} [$bterm getName] -> index] ? $index : [continue]}
  }]] {string cat "tower_data\[" $index "\]"}]]

  # The variants spoil revision B's database in this session only, each so that one item below
  # must fail.
  switch $variant {
    sram {
      foreach inst [$block_b getInsts] {
        if {[[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          $inst setPlacementStatus PLACED
          $inst setLocation [expr {$x + 10 * $dbu}] $y
          puts "NOTE variant sram: [$inst getName] 10 um east"
          break
        }
      }
    }
    strap {
      set net [$block_b findNet VDD]
      foreach swire [$net getSWires] {
        set box [lindex [lmap box [$swire getWires] {expr {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1" ? $box : [continue]}}] 0]
        if {$box ne ""} {
          set rect [list [expr {[$box xMin] + $dbu}] [$box yMin] [expr {[$box xMax] + $dbu}] [$box yMax]]
          set layer [$box getTechLayer]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer {*}$rect STRIPE
          puts "NOTE variant strap: a TopMetal1 strap of VDD 1 um east"
          break
        }
      }
    }
  }

  # pin shapes as {layer x0 y0 x1 y1} lists
  proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return [lsort $shapes]
  }
  proc move_pin {bterm dx} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$rect
      }
    }
  }
  switch $variant {
    pin {
      move_pin [$block_b findBTerm decision_valid] [expr {round(0.48 * $dbu)}]
      puts "NOTE variant pin: decision_valid one track east"
    }
    order {
      set first [$block_b findBTerm [lindex $tower_order 2]]
      set second [$block_b findBTerm [lindex $tower_order 3]]
      set dx [expr {[[[lindex [$second getBPins] 0] getBBox] xMin] - [[[lindex [$first getBPins] 0] getBBox] xMin]}]
      move_pin $first $dx
      move_pin $second [expr {-$dx}]
      puts "NOTE variant order: [$first getName] and [$second getName] swapped"
    }
  }

  # srams
  set faults {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set twin [$block_b findInst [$inst getName]]
    if {$twin eq "NULL"} {
      lappend faults "[$inst getName] missing"
    } elseif {[$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]
              || [[$twin getMaster] getName] ne [[$inst getMaster] getName]} {
      lappend faults "[$inst getName] at [$twin getLocation] [$twin getOrient], was [$inst getLocation] [$inst getOrient]"
    }
  }
  result [expr {$count == 8 && ![llength $faults]}] "revision B srams" \
    "$count SRAMs of revision A[expr {[llength $faults] ? ": [join $faults {; }]" : " in the same places and orientations"}]"

  # grid
  proc grid_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {Metal5 TopMetal1}} {
            lappend shapes [list [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    return [lsort $shapes]
  }
  set grid_a [grid_shapes $block]
  set grid_b [grid_shapes $block_b]
  set lost [lmap shape $grid_a {expr {$shape in $grid_b ? [continue] : $shape}}]
  set gained [lmap shape $grid_b {expr {$shape in $grid_a ? [continue] : $shape}}]
  result [expr {[llength $grid_a] > 0 && $grid_a eq $grid_b}] "revision B grid" \
    [format "%d Metal5 and TopMetal1 supply shapes in revision A, %d in B, %d not in B, %d new%s" \
      [llength $grid_a] [llength $grid_b] [llength $lost] [llength $gained] \
      [expr {[llength $lost] ? ", first lost: [lindex $lost 0]" : ""}]]

  # other pins
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $tower_order} {
      continue
    }
    incr count
    set twin [$block_b findBTerm $name]
    if {$twin eq "NULL"} {
      lappend faults "$name missing"
    } elseif {[pin_shapes $twin] ne [pin_shapes $bterm]} {
      lappend faults "$name at [pin_shapes $twin], was [pin_shapes $bterm]"
    }
  }
  result [expr {$count > 0 && ![llength $faults]}] "revision B other pins" \
    "$count pins besides the tower stream's[expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : " with revision A's shapes"}]"

  # tower pins
  # The order from west to east is the one that the specification's pin table gives.
  set die_b [$block_b getDieArea]
  set half [expr {([$die_b xMin] + [$die_b xMax]) / 2.0}]
  set faults {}
  set placed {}
  foreach name $tower_order {
    set bterm [$block_b findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      lappend faults "$name without one pin"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[$box yMax] != [$die_b yMax] || $x <= $half} {
      lappend faults [format "%s at x %.2f um, y %.2f um, off the east half of the north edge" $name [microns $x] [microns [$box yMax]]]
    }
    lappend placed [list $name $x]
  }
  set by_x [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
  if {$by_x ne $tower_order} {
    set index 0
    while {[lindex $by_x $index] eq [lindex $tower_order $index]} {
      incr index
    }
    lappend faults "position [expr {$index + 1}] from the west holds [lindex $by_x $index], not [lindex $tower_order $index]"
  }
  set xs [lmap entry [lsort -real -index 1 $placed] {lindex $entry 1}]
  result [expr {[llength $placed] == 34 && ![llength $faults]}] "revision B tower pins" \
    [format "%d tower pins%s" [llength $placed] [expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" :
      [format " on the north edge, x %.2f to %.2f um in the written order (the east half starts at %.2f um)" \
        [microns [lindex $xs 0]] [microns [lindex $xs end]] [microns $half]]}]]

  # port budgets
  # Both SDCs are read against this database's ports and written out again, so that the lines
  # can be compared. Revision B's may differ from A's only in the -max delays of the tower and hit
  # inputs, tower_ready and the decision outputs, which must carry B's numbers.
  foreach lib [concat [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
      [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_256x32_c2_bm_bist_slow_1p08V_125C.lib]] {
    read_liberty $lib
  }
  set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
  proc written_sdc {label} {
    set path [file join [pwd] build revision_b_$label.sdc]
    file mkdir [file dirname $path]
    write_sdc -no_timestamp $path
    set channel [open $path]
    set lines [lmap line [split [read $channel] "\n"] {expr {[string match #* $line] || $line eq "" ? [continue] : $line}}]
    close $channel
    return $lines
  }
  read_sdc [file join $constraints mmt_func.sdc]
  set lines_a [written_sdc a]
  read_sdc [file join $constraints mmt_b_func.sdc]
  if {$variant eq "budget"} {
    set_input_delay 3.0 -clock clk_core -max [get_ports {tower_data[7]}]
    puts "NOTE variant budget: tower_data\[7\] at 3.0 ns"
  }
  set lines_b [written_sdc b]
  set expected {}
  foreach {kind delay names} [list \
      input 3.4 [concat [lrange $tower_order 0 0] [lrange $tower_order 2 end]] \
      output 3.4 tower_ready \
      input 3.4 [lmap bterm [$block getBTerms] {expr {[string match hit_*_valid [$bterm getName]] || [string match hit_*_data* [$bterm getName]] ? [$bterm getName] : [continue]}}] \
      output 3.8 [lmap bterm [$block getBTerms] {expr {[string match decision_* [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
    foreach name $names {
      dict set expected "set_${kind}_delay [format %.4f $delay] -clock \[get_clocks {clk_core}\] -max -add_delay \[get_ports {$name}\]" $name
    }
  }
  set faults {}
  set replaced 0
  foreach line $lines_a {
    if {$line in $lines_b} {
      continue
    }
    if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{clk_core\}\] -max -add_delay \[get_ports \{([^\}]+)\}\]$} $line -> kind name]
        && $name in [dict values $expected]} {
      incr replaced
    } else {
      lappend faults "lost: $line"
    }
  }
  foreach line $lines_b {
    if {$line ni $lines_a && ![dict exists $expected $line]} {
      lappend faults "new: $line"
    }
  }
  dict for {line name} $expected {
    if {$line ni $lines_b} {
      lappend faults "missing: $line"
    }
  }
  result [expr {[dict size $expected] == 141 && $replaced == 141 && ![llength $faults]}] "revision B budgets" \
    [format "%d of %d port delays replaced (33 tower and 66 hit inputs at 3.4 ns, tower_ready at 3.4 ns, 41 decision outputs at 3.8 ns), %d other lines as revision A's%s" \
      $replaced [dict size $expected] [expr {[llength $lines_b] - [dict size $expected]}] [expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
