# usage: MMT_CHECK_ODB=FILE openroad -no_init -exit scripts/check_floorplan.tcl

# The common file is sourced on the same line as a proc, because revision_b.tcl evals only the
# proc commands of this file and needs result and microns from it.
proc common_file {} {return [file join [file dirname [file normalize [info script]]] check_common.tcl]}; source [common_file]

read_check_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# targets
set target_utilization 60.0
set utilization_tolerance 3.0
set target_aspect 1.6
set aspect_tolerance 0.05
set hit_gap_target 150.0
set map_passage_target 100.0
set band_hit_target 80.0
set band_south_east_target 95.0
set scan_chain_target 6
set chain_balance 0.05
set signal_layers {Metal2 Metal5}
set supply_layer TopMetal1
set reserved_layer TopMetal2
set macro_names {u_hit_buf_up u_hit_buf_dn u_tower_buf u_strip_mask u_map_bank0 u_map_bank1 u_map_bank2 u_map_bank3}

# utilization and outline
lassign [placed_cells] cell_area macros
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core, cells and macros (target %.0f +- %.0f)" $utilization $target_utilization $utilization_tolerance]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target_aspect) <= $target_aspect * $aspect_tolerance}] "aspect ratio" \
  [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1 +- %.0f%%)" $core_width $core_height $aspect $target_aspect [expr {100 * $aspect_tolerance}]]

# macros
set named {}
set missing {}
foreach name $macro_names {
  set found [lmap inst $macros {expr {[string match "*${name}?u_macro" [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] == 1} {
    dict set named $name [lindex $found 0]
  } else {
    lappend missing "$name ([llength $found])"
  }
}
result [expr {[llength $missing] == 0 && [llength $macros] == [llength $macro_names]}] "macro count" \
  "[llength $macros] macros[expr {[llength $missing] ? ", not found once: [join $missing {, }]" : ""}]"

# Legal: fixed, on the manufacturing grid, inside the core, apart from every other macro.
set grid [$tech getManufacturingGrid]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
result [expr {[llength $faults] == 0}] "macro legality" \
  [expr {[llength $faults] ? [join $faults {; }] : "placed, fixed, on grid, inside the core, no overlap"}]

# Orientation: never turned by 90 degrees, and the pin edge faces the core's horizontal middle.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set faults {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 R180 MX MY}} {
    lappend faults "[$inst getName] is $orient"
    continue
  }
  set pin_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_y [expr {$pin_y + $y}]
      incr count
    }
  }
  set box [$inst getBBox]
  set pins_north [expr {$pin_y / max($count, 1) > ([$box yMin] + [$box yMax]) / 2.0}]
  set above [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle}]
  if {$pins_north == $above} {
    lappend faults "[$inst getName] ($orient) has its pins [expr {$pins_north ? "north" : "south"}], away from the logic"
  }
}
result [expr {[llength $faults] == 0}] "macro orientation" \
  [expr {[llength $faults] ? [join $faults {; }] : "no macro turned by 90 degrees, every pin edge faces the logic"}]

# Flush: a macro touches the core edge, or packs within two halos against one that does, or is a
# map bank across the passage from one that does.
set flush {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax] || [$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    lappend flush $inst
  }
}
set pack [expr {round(10.0 * [$tech getDbUnitsPerMicron])}]
set passage [expr {round($map_passage_target * [$tech getDbUnitsPerMicron])}]
set slack_passage [expr {round(1.0 * [$tech getDbUnitsPerMicron])}]
set grown 1
while {$grown} {
  set grown 0
  foreach inst $macros {
    if {$inst in $flush} {
      continue
    }
    set box [$inst getBBox]
    foreach other $flush {
      set obox [$other getBBox]
      set apart_x [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
      set apart_y [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
      set banks [expr {[string match u_map_bank* [$inst getName]] && [string match u_map_bank* [$other getName]]}]
      if {($apart_x <= $pack && $apart_y < 0) || ($apart_y <= $pack && $apart_x < 0)
          || ($banks && abs($apart_x - $passage) <= $slack_passage && $apart_y < 0)} {
        lappend flush $inst
        set grown 1
        break
      }
    }
  }
}
set loose [lmap inst $macros {expr {$inst in $flush ? [continue] : [$inst getName]}}]
result [expr {[llength $loose] == 0}] "macro flush" \
  [expr {[llength $loose] ? "apart from the core edge: [join $loose {, }]" : "every macro on the core edge, packed against one that is or across the map passage from one"}]

set passages {}
foreach {west east} {u_map_bank0 u_map_bank1 u_map_bank2 u_map_bank3} {
  if {[dict exists $named $west] && [dict exists $named $east]} {
    set east_box [[dict get $named $east] getBBox]
    set west_box [[dict get $named $west] getBBox]
    lappend passages [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  }
}
result [expr {[llength $passages] == 2 && [tcl::mathfunc::min {*}$passages] >= $map_passage_target}] "map passage" \
  [format "%s um between the map bank columns (target %.0f)" [join [lmap gap $passages {format %.2f $gap}] { and }] $map_passage_target]

if {[dict exists $named u_hit_buf_up] && [dict exists $named u_hit_buf_dn]} {
  set up_box [[dict get $named u_hit_buf_up] getBBox]
  set dn_box [[dict get $named u_hit_buf_dn] getBBox]
  set gap [microns [expr {[$dn_box xMin] - [$up_box xMax]}]]
  result [expr {$gap >= $hit_gap_target && [$up_box yMin] == [$dn_box yMin]}] "hit buffer gap" \
    [format "%.2f um side by side (target %.0f)" $gap $hit_gap_target]
}

# keep-outs
set hard {}
set partial {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend partial $blockage
  } elseif {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
set halo [expr {round(3.78 * [$tech getDbUnitsPerMicron])}]
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set need [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  set covered 0
  foreach area $hard {
    if {[$area xMin] <= [lindex $need 0] && [$area yMin] <= [lindex $need 1] && [$area xMax] >= [lindex $need 2] && [$area yMax] >= [lindex $need 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
# Cells may sit in a halo only before legalisation, which is when they are still off the site grid.
set site [[lindex [$block getRows] 0] getSite]
set intruders 0
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {([$core xMin] - $x) % [$site getWidth] || ([$core yMin] - $y) % [$site getHeight]} {
    set legal 0
  }
  set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
  foreach area $hard {
    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
      incr intruders
      break
    }
  }
}
result [expr {[llength $bare] == 0 && (!$legal || $intruders == 0)}] "macro keep-outs" \
  "[expr {[llength $macros] - [llength $bare]}] of [llength $macros] macros inside a halo of 3.78 um or more, $intruders cells inside one[expr {$legal ? "" : " before legalisation"}]"
set band_b 0
foreach blockage $partial {
  set box [$blockage getBBox]
  if {[$box yMax] == [$core yMax] && [$box xMax] == [$core xMax]} {
    set band_b 1
  }
}
result $band_b "revision B band" [expr {$band_b ? "partial blockage along the north edge to the east corner" : "no partial blockage along the north edge to the east corner"}]

# readout stages: stage 1 in the gap between the hit buffers, stage 2 east of them
# A stage's flip-flops are found from the bus ports through the port buffers.
proc port_flops {bus pin} {
  set flops {}
  set seen {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string first "$bus\[" [$bterm getName]] != 0 || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq $pin} {
            lappend flops $inst
          }
        } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

if {[dict exists $named u_hit_buf_up] && [dict exists $named u_hit_buf_dn]} {
  set up_box [[dict get $named u_hit_buf_up] getBBox]
  set dn_box [[dict get $named u_hit_buf_dn] getBBox]
  set areas [list \
    "readout stage 1" {ro_in D} [list [$up_box xMax] [$core yMin] [$dn_box xMin] [$dn_box yMax]] \
    "readout stage 2" {ro_out Q} [list [$dn_box xMax] [$core yMin] [$core xMax] [$dn_box yMax]]]
  foreach {name bus area} $areas {
    lassign $area x0 y0 x1 y1
    set members [port_flops {*}$bus]
    set outside 0
    foreach inst $members {
      set box [$inst getBBox]
      if {![$inst isPlaced] || [$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        incr outside
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
      }
    }
    set density [expr {100.0 * $used / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]
    result [expr {[llength $members] == 136 && $outside == 0}] $name \
      [format "%d flip-flops, %d outside the %.0f x %.0f um beside the hit buffers, which is %.0f%% full" \
        [llength $members] $outside [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $density]
  }
}

set bus_span [check_pin_sides Metal5]

# routing layers
# Wiring is read when the database has any, which is from detailed routing on.
set faults {}
set settings [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set layer [$tech findRoutingLayer $level]
  expr {$layer eq "NULL" ? "none" : [$layer getName]}
}]
lassign $settings min_layer max_layer
if {$settings ne $signal_layers} {
  lappend faults "signals set to $min_layer-$max_layer"
}
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set low_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend faults "[$bterm getName] pin on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      } elseif {$level > $top_level || $level < $low_level} {
        lappend faults "[$bterm getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[catch {signal_wiring {*}$signal_layers $reserved_layer} found]} {
  result 0 "routing layers" "routed wiring could not be read: $found"
} else {
  set reported {}
  foreach fault [dict get $found faults] {
    lassign $fault net layer special
    if {$special} {
      lappend faults "[$net getName] on $layer"
    } elseif {![dict exists $reported $net]} {
      dict set reported $net 1
      lappend faults "[$net getName] routed on $layer"
    }
  }
  set routed [dict size [dict get $found wiring]]
  set wiring [expr {$routed ? "routed wiring of $routed nets on [join [wiring_lengths $found] {, }]" : "no routed wiring yet"}]
  result [expr {[llength $faults] == 0 && $supply_pins > 0}] "routing layers" \
    [expr {[llength $faults] ? "[join [lrange $faults 0 5] {; }] ($wiring)" : "signals $min_layer-$max_layer, $supply_pins supply pins on $supply_layer, nothing on $reserved_layer, $wiring"}]
}

# Readout bus band: the strap-free stretch of Metal5 around the bus pins over each hit buffer
# and over the south-east stretch.
proc free_band {x0 x1 low high} {
  set bottom -1
  set top 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
          continue
        }
        if {[$box yMin] < $high && [$box yMax] > $low} {
          return 0
        }
        if {[$box yMax] <= $low} {
          set bottom [expr {max($bottom, [$box yMax])}]
        } else {
          set top [expr {min($top, [$box yMin])}]
        }
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  if {$bottom < 0} {
    set bottom [$core yMin]
  }
  set top [expr {min($top, [$core yMax])}]
  return [expr {$top - $bottom}]
}
if {[dict exists $bus_span ro_in] && [dict exists $bus_span ro_ou] && [dict exists $named u_hit_buf_dn]} {
  set in_low [tcl::mathfunc::min {*}[dict get $bus_span ro_in]]
  set in_high [tcl::mathfunc::max {*}[dict get $bus_span ro_in]]
  set out_low [tcl::mathfunc::min {*}[dict get $bus_span ro_ou]]
  set out_high [tcl::mathfunc::max {*}[dict get $bus_span ro_ou]]
  set bands {}
  set short {}
  foreach name {u_hit_buf_up u_hit_buf_dn} {
    set box [[dict get $named $name] getBBox]
    set free [microns [free_band [$box xMin] [$box xMax] $in_low $in_high]]
    lappend bands [format "%s %.1f um" $name $free]
    if {$free < $band_hit_target} {
      lappend short $name
    }
  }
  set stretch_x0 [[[dict get $named u_hit_buf_dn] getBBox] xMax]
  set free [microns [free_band $stretch_x0 [$core xMax] $out_low $out_high]]
  lappend bands [format "south-east %.1f um" $free]
  if {$free < $band_south_east_target} {
    lappend short south-east
  }
  result [expr {[llength $short] == 0}] "readout bus band" \
    "Metal5 free of straps: [join $bands {, }] (targets $band_hit_target and $band_south_east_target)"
} else {
  result 0 "readout bus band" "readout bus pins or hit buffers not found"
}

# scan
set plain {}
set scan {}
foreach inst [$block getInsts] {
  set pins [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]
  if {"CLK" ni $pins || "Q" ni $pins} {
    continue
  }
  if {"SCD" in $pins} {
    lappend scan $inst
  } elseif {"D" in $pins} {
    lappend plain [$inst getName]
  }
}
set stitched 0
foreach inst $scan {
  set net [[$inst findITerm SCD] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {$driven || [llength [$net getBTerms]]} {
      incr stitched
    }
  }
}
result [expr {[llength $plain] == 0 && [llength $scan] > 0}] "scan flip-flops" \
  "[llength $scan] scan flip-flops, [llength $plain] plain[expr {[llength $plain] ? ": [join [lrange $plain 0 3] {, }]" : ""}]"

# A chain runs from a scan_in port to a scan_out port through SCD pins, and through the buffers
# and lockup latches between them.
proc chain_next {net depth} {
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set pins [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]
    set latch [expr {[[$iterm getMTerm] getName] eq "D" && ("GATE" in $pins || "GATE_N" in $pins)}]
    if {[llength $pins] != 2 && !$latch} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [chain_next [$out getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return {}
}

# The first stage of a reset synchroniser samples its pin, through port buffers at most.
proc reset_first_stages {} {
  set stages {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match rst_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend stages $inst
        } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
  }
  return $stages
}

if {$stitched > 0} {
  set first_stages [reset_first_stages]
  set sync_ends {}
  set lengths {}
  set ends {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set length 0
    set step [chain_next [$bterm getNet] 0]
    set last ""
    while {[lindex $step 0] eq "flop" && $length <= [llength $scan]} {
      incr length
      set last [lindex $step 1]
      set q [$last findITerm Q]
      set step [expr {$q eq "NULL" || [$q getNet] eq "NULL" ? {} : [chain_next [$q getNet] 0]}]
    }
    lappend lengths $length
    lappend ends [expr {[lindex $step 0] eq "port"}]
    if {$last ne "" && $last in $first_stages} {
      lappend sync_ends [$last getName]
    }
  }
  set chains [llength [lsearch -all $ends 1]]
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set shortest [tcl::mathfunc::min {*}[concat $lengths $longest]]
  set balanced [expr {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest}]
  set total [tcl::mathop::+ 0 {*}$lengths]
  result [expr {$chains == $scan_chain_target && $balanced && $total == [llength $scan]}] "scan chains" \
    "$chains chains from scan_in to scan_out of $shortest to $longest flip-flops, $total of [llength $scan] on a chain (target $scan_chain_target, within [expr {round(100 * $chain_balance)}]%)"
  result [expr {[llength $sync_ends] == 0 && [llength $first_stages] > 0}] "scan chain ends" \
    [expr {[llength $sync_ends] ? "on a synchroniser's first stage: [join $sync_ends {, }]" : "no chain ends on one of the [llength $first_stages] synchroniser first stages"}]
} else {
  puts "NOTE scan chains: not stitched at this stage, every SCD pin is open; counted once chains exist"
}

finish
