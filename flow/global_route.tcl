set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# layer capacity
# Crowding Metal2 and Metal3 slows detailed routing most, so they keep more of their tracks in
# reserve than the layers above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The global router takes its top layer as blocked over every macro, so Metal5 over the SRAMs,
# where the readout bus runs, would have no capacity. TopMetal1 is therefore named as the top
# layer and given no capacity; signals still end at Metal5, which detailed routing enforces.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 \
  -clock $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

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
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 5
    }
    ::mmt_global_route {*}$args
  }
}

# routes lost after antenna repair
# In run route9 the flow's repair_antennas took three rounds (556, 38 and 1 diodes) and left the
# global router with no routes, so the stage's next estimate_parasitics -global_routing stopped
# it with EST-0005 before the guides were written. When that happens the nets are routed again,
# with the stage's own settings, and the estimate is repeated; any other error still stops the
# stage.
if {[info commands ::mmt_estimate_parasitics] eq ""} {
  rename ::estimate_parasitics ::mmt_estimate_parasitics
  proc ::estimate_parasitics {args} {
    if {"-global_routing" ni $args} {
      return [::mmt_estimate_parasitics {*}$args]
    }
    if {![catch {::mmt_estimate_parasitics {*}$args} message]} {
      return
    }
    if {![string match *EST-0005* $message]} {
      error $message
    }
    puts "global routes lost after antenna repair, routing again"
    global_route -congestion_iterations 100 -allow_congestion -verbose
    ::mmt_estimate_parasitics {*}$args
  }
}

# readout input buffers
# An ro_in port buffer that the placer left above the upstream hit buffer can reach its pin only
# down the die edge, since the macro leaves no vertical layer, so every ro_in port buffer moves
# beside the stage 1 flip-flop that it drives and its net runs east along the bus band.
foreach bterm [$block getBTerms] {
  if {![string match ro_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    set output [$buffer findITerm X]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        $buffer setLocation {*}[[$load getInst] getLocation]
        break
      }
    }
  }
}

# antenna diodes at the SRAMs
# The GDS of a macro holds wiring between its pins and its gates that the router's antenna check
# does not see, so every SRAM input pin and every gate that an SRAM drives gets a diode beside it.
# Pins face the logic, so a pin's diode goes one row beyond the pin halo.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset [expr {round($::env(MMT_MACRO_HALO_PINS) * $dbu) + $row_height}]
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $offset : [$box yMax] + $offset - $row_height}]
      lappend targets [list $net $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          lappend targets [list $net $x $y]
        }
      }
    }
  }
}
set index 0
foreach target $targets {
  lassign $target net x y
  set inst [odb::dbInst_create $block $diode sram_antenna_[incr index]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
puts "sram antenna diodes: $index"
global_connect
detailed_placement
check_placement -verbose
