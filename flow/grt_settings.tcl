# Global-route settings shared by the global-route stage (flow/global_route.tcl) and the repair on
# the routed database (flow/eco.tcl). Both source this file, so that a global route made in the
# repair sees the same layers, capacities and vias as the stage's.

# layer capacity
# Crowding Metal2 and Metal3 slows detailed routing most, so they keep more of their tracks in
# reserve than the layers above. Metal5 keeps none: the readout bus pins come one a track, 17 to a
# grid cell, and with 14 of them counted the band's overflow went round the north edge of the hit
# buffers (run band1). A region adjustment can't be used for the band alone, since it left Metal5
# with 14,200,164 derated against 1,653,484 tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0

# The global router takes its top layer as blocked over every macro, so Metal5 over the SRAMs,
# where the readout bus runs, would have no capacity. TopMetal1 is therefore named as the top
# layer and given no capacity; signals still end at Metal5, which detailed routing enforces
# (mmt_detail_layers below).
proc ::mmt_global_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 \
    -clock $::env(MIN_ROUTING_LAYER)-TopMetal1
  set_global_routing_layer_adjustment TopMetal1 1.0
}
proc ::mmt_detail_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
::mmt_global_layers

# default vias
# The global router halves a layer over a macro's obstructions on the layer below when the
# layer's default via is wider than 0.8 of its track pitch. Unmarked, Metal5's is TopVia1 (0.62 um
# against a 0.42 um pitch), which no signal takes, and the readout bus band over the hit buffers
# lost half its tracks. The single-cut vias up to Metal5 are therefore marked as the defaults.
set max_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set marked {}
foreach via [[ord::get_db_tech] getVias] {
  set bottom [$via getBottomLayer]
  set top [$via getTopLayer]
  if {$bottom eq "NULL" || $top eq "NULL" || [$top getRoutingLevel] > $max_level || ![$via isDefault]
      || [$bottom getName] in $marked} {
    continue
  }
  set cuts [llength [lmap box [$via getBoxes] {
    expr {[[$box getTechLayer] getType] eq "CUT" ? $box : [continue]}
  }]]
  if {$cuts == 1} {
    if {[odb::dbStringProperty_find $via OR_DEFAULT] eq "NULL"} {
      odb::dbStringProperty_create $via OR_DEFAULT 1
    }
    lappend marked [$bottom getName]
  }
}
puts "default vias marked above [join $marked {, }]"

# incremental global routes
# The flow's incremental routes after each repair pass neither -allow_congestion nor an
# iteration count, so each one repeated 50 congestion iterations on the ro_in overflow (over 45
# minutes after repair_design in run route5) and would stop the stage on any overflow left. They
# get the stage's leave to go on with congestion and five iterations; the detailed router, which
# sees every Metal5 track of the band, decides.
if {[info commands ::mmt_global_route] eq ""} {
  rename ::global_route ::mmt_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion -congestion_iterations 5
    }
    ::mmt_global_route {*}$args
  }
}

# antenna repair
# repair_antennas sets the global router's leave to go on with congestion anew at each call, and
# clears it unless given -allow_congestion, so its own incremental routes of the repaired nets
# stopped on the band's overflow with GRT-0232 in run eco6. Every call here gets the flag, and the
# ratio margin that the caller names in ::mmt_antenna_margin.
#
# Diodes count toward a clock net's fanout limit of 8 (one leaf net of run route9 had 12 loads),
# so a diode that the repair put on a clock net beyond that limit is taken off again and the net
# routed anew; such a net is listed, and its antenna, if the detailed route keeps it, is left to the
# check after detailed routing.
set ::mmt_antenna_margin 0
if {[info commands ::mmt_repair_antennas] eq ""} {
  rename ::repair_antennas ::mmt_repair_antennas
  proc ::repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-ratio_margin" ni $args && $::mmt_antenna_margin > 0} {
      lappend args -ratio_margin $::mmt_antenna_margin
    }
    set result [::mmt_repair_antennas {*}$args]
    ::mmt_clock_diodes
    return $result
  }
}

proc ::mmt_clock_diodes {} {
  set block [ord::get_db_block]
  set crowded {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set diodes [lmap iterm $loads {
      set inst [$iterm getInst]
      expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![string match sram_antenna_* [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $loads] > 8 && [llength $diodes]} {
      lappend crowded [list $net [llength $loads] $diodes]
    }
  }
  if {![llength $crowded]} {
    puts "antenna diodes on clock nets: none beyond the fanout limit"
    return
  }
  global_route -start_incremental
  set removed 0
  foreach entry $crowded {
    lassign $entry net count diodes
    set excess [expr {$count - 8}]
    foreach inst [lrange $diodes 0 [expr {$excess - 1}]] {
      puts "antenna diode [$inst getName] taken off clock net [$net getName]"
      odb::dbInst_destroy $inst
      incr excess -1
      incr removed
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$excess > 0} {
      puts "clock net [$net getName] keeps [expr {8 + $excess}] loads"
    }
  }
  ::mmt_close_diode_gaps
  global_route -end_incremental
  puts "antenna diodes on clock nets: $removed taken off"
}

# diode names
# The router names a session's diodes ANTENNA_<n> from one more than the number of ANTENNA_
# instances already in the block, and stops with signal 11 where such a name is taken. Taking
# diodes off clock nets leaves gaps in the numbering (run route22), so the highest-numbered
# diodes move into the gaps at once, and again before each repair of a later stage. A diode is
# moved by destroying it and making it again under the free name, in place and on its net,
# because the detailed router keeps its copy of the block from one call to the next and is not
# told of a rename: after renames, the detailed route of the first antenna round in run eco22d
# stopped with DRT-1231 on 105 diode pins. Closing the gaps where they arise also leaves
# revision A's final level without gaps, so that revision B's stages rename none of its diodes.
proc ::mmt_close_diode_gaps {} {
  set block [ord::get_db_block]
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set count [llength $numbers]
  set taken [dict create]
  foreach number $numbers {
    dict set taken $number 1
  }
  set free {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $taken $number]} {
      lappend free $number
    }
  }
  set high [lsort -integer [lmap number $numbers {expr {$number > $count ? $number : [continue]}}]]
  foreach number $high slot $free {
    set diode [$block findInst ANTENNA_$number]
    set master [$diode getMaster]
    set orient [$diode getOrient]
    lassign [$diode getLocation] x y
    set status [$diode getPlacementStatus]
    set net [[$diode findITerm A] getNet]
    odb::dbInst_destroy $diode
    set diode [odb::dbInst_create $block $master ANTENNA_$slot]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus $status
    if {$net ne "NULL"} {
      [$diode findITerm A] connect $net
    }
  }
  puts "diode names: [llength $high] of $count moved into gaps"
}
