set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# layers, capacities, default vias, incremental routes and antenna repair
source $::env(MMT_ROOT)/flow/grt_settings.tcl

# readout bus band
source $::env(MMT_ROOT)/flow/bus_band.tcl

# Detailed routing moves wires off the global route's estimate, and once the rows are filled ahead
# of detailed routing no diode can be added in this stage (route.mk), so the stage's repair keeps a
# margin of 30% below each antenna ratio limit. In run route9, without one, 219 nets broke the rule
# after detailed routing.
set ::mmt_antenna_margin 30

# routes lost after antenna repair
# In run route9 the flow's repair_antennas took three rounds (556, 38 and 1 diodes) and left the
# global router with no routes, so the stage's next estimate_parasitics -global_routing stopped
# it with EST-0005 before the guides were written. That repair ran without -allow_congestion,
# which grt_settings.tcl now adds; the likely cause, not shown by a run yet. Should the routes be
# lost again, the nets are routed again with the stage's own settings and the estimate is
# repeated; any other error still stops the stage.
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
