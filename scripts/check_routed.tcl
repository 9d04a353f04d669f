# usage: MMT_CHECK_ODB=FILE openroad -no_init -exit scripts/check_routed.tcl

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

read_check_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# targets
set target_aspect 1.6
set aspect_tolerance 0.05
set signal_layers {Metal2 Metal5}
set bus_layer Metal5
set reserved_layer TopMetal2
set outline [flow_setting MMT_OUTLINE]
lassign [flow_setting MMT_BUS_BAND] band_low band_high

# Routed: every signal net with more than one pin has wiring.
set open_nets {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  } else {
    incr routed
  }
}
if {$routed == 0} {
  stop routing "no signal net has wiring, so the database is from before detailed routing"
}
result [expr {[llength $open_nets] == 0}] routing \
  "$routed signal nets routed, [llength $open_nets] without wiring[expr {[llength $open_nets] ? ": [join [lrange $open_nets 0 4] {, }]" : ""}]"

# utilization and outline
lassign [placed_cells] cell_area macros
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "NOTE utilization: %.1f%% of the core, cells and macros without fill, decap and antenna cells" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target_aspect) <= $target_aspect * $aspect_tolerance}] "aspect ratio" \
  [format "core %.2f x %.2f um, %.3f:1, die %.2f x %.2f um (target %.1f:1 +- %.0f%%)" $core_width $core_height $aspect \
    [microns [$die dx]] [microns [$die dy]] $target_aspect [expr {100 * $aspect_tolerance}]]
if {$outline ne ""} {
  lassign $outline frozen_width frozen_height
  result [expr {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01}] outline \
    [format "core %.2f x %.2f um against the frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
} else {
  puts "NOTE outline: not frozen yet (MMT_OUTLINE is empty)"
}

check_pin_sides $bus_layer

# layers
set found [signal_wiring {*}$signal_layers $reserved_layer]
set wiring [dict get $found wiring]
set faults [lmap fault [dict get $found faults] {
  lassign $fault net layer
  format "%s on %s" [$net getName] $layer
}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend faults "pin [$bterm getName] on $reserved_layer"
      }
    }
  }
}
set lengths [wiring_lengths $found]
result [expr {[llength $faults] == 0}] "routing layers" \
  [expr {[llength $faults] ? "[llength $faults] shapes outside [join $signal_layers -] or on $reserved_layer: [join [lrange $faults 0 5] {; }]" : "signal wiring [join $lengths {, }], nothing on $reserved_layer"}]

# readout bus
# The bus nets run from the ro_in pins to stage 1, from stage 1 to stage 2 and on to the ro_out
# pins, through the buffers and hold delay cells that repair put on them.
proc through_repeaters {nets} {
  set reached {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $reached $net]} {
      continue
    }
    dict set reached $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
      if {[llength $signals] != 2 || [$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $reached]
}

proc flops_on {nets pin} {
  set flops {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return [lsort -unique $flops]
}

set ends {}
foreach side {ro_in ro_out} {
  set nets [lmap bterm [$block getBTerms] {expr {[string match "${side}*" [$bterm getName]] && [$bterm getNet] ne "NULL" ? [$bterm getNet] : [continue]}}]
  dict set ends $side [through_repeaters $nets]
}
set first [flops_on [dict get $ends ro_in] D]
set second [flops_on [dict get $ends ro_out] Q]
set between [through_repeaters [lmap inst $first {expr {[[$inst findITerm Q] getNet] eq "NULL" ? [continue] : [[$inst findITerm Q] getNet]}}]]
set bus {}
foreach net [concat [dict get $ends ro_in] [dict get $ends ro_out] $between] {
  dict set bus $net 1
}

# Over each hit buffer every bus net must cross on Metal5 inside the band. Elsewhere the nets
# leave it to reach their stage flip-flops.
set band_y0 [expr {[$core yMin] + round($band_low * [$tech getDbUnitsPerMicron])}]
set band_y1 [expr {[$core yMin] + round($band_high * [$tech getDbUnitsPerMicron])}]
set buffers {}
foreach inst $macros {
  if {[string match "*u_hit_buf_up?u_macro" [$inst getName]] || [string match "*u_hit_buf_dn?u_macro" [$inst getName]]} {
    dict set buffers $inst {}
  }
}
if {[dict size $buffers] != 2} {
  stop "readout bus wiring" "found [dict size $buffers] hit buffers, not 2"
}
set bus_length 0
set bus_top 0
set strays {}
set unrouted 0
foreach net [dict keys $bus] {
  if {![dict exists $wiring $net]} {
    incr unrouted
    continue
  }
  foreach segment [dict get $wiring $net] {
    lassign $segment layer x0 y0 x1 y1
    lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] x0 x1 y0 y1
    set run [expr {$x1 - $x0 + $y1 - $y0}]
    incr bus_length $run
    if {$layer eq $bus_layer} {
      incr bus_top $run
    }
    dict for {inst crossing} $buffers {
      set box [$inst getBBox]
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y0 >= [$box yMax]} {
        continue
      }
      if {$layer ne $bus_layer || $y0 < $band_y0 || $y1 > $band_y1} {
        lappend strays [format "%s on %s at y %.2f um" [$net getName] $layer [microns [expr {$y0 - [$core yMin]}]]]
      } else {
        set covered [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        dict set buffers $inst [dict incr crossing $net $covered]
      }
    }
  }
}
set crossings {}
set complete 1
dict for {inst crossing} $buffers {
  set width [[$inst getBBox] getDX]
  set across [llength [lmap covered [dict values $crossing] {expr {$covered >= $width ? 1 : [continue]}}]]
  lappend crossings "$across over [$inst getName]"
  if {$across < 136} {
    set complete 0
  }
}
result [expr {[llength $first] == 136 && [llength $second] == 136 && $unrouted == 0 && $complete && [llength $strays] == 0}] \
  "readout bus wiring" [format "%d nets from %d + %d stage flip-flops, %.1f of %.1f mm on %s, crossing on %s inside the band %s to %s um above the core: %s, %d wires over a hit buffer outside it%s" \
    [dict size $bus] [llength $first] [llength $second] [expr {[microns $bus_top] / 1000.0}] [expr {[microns $bus_length] / 1000.0}] \
    $bus_layer $bus_layer $band_low $band_high [join $crossings {, }] [llength $strays] [expr {$unrouted ? ", $unrouted unrouted" : ""}]]
if {[llength $strays]} {
  puts "  [join [lrange $strays 0 5] {; }]"
}

# Other nets' Metal5 wiring in the band is reported, since every track it takes is one the bus
# can't use.
set others {}
set other_length 0
dict for {net segments} $wiring {
  if {[dict exists $bus $net]} {
    continue
  }
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$layer eq $bus_layer && max($y0, $y1) > $band_y0 && min($y0, $y1) < $band_y1} {
      dict set others $net 1
      incr other_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
}
puts [format "NOTE readout bus band: %d other nets with %.1f mm of %s wiring inside it" [dict size $others] \
  [expr {[microns $other_length] / 1000.0}] $bus_layer]

finish
