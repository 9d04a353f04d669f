# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps run the full height and are the block's supply pins; TopMetal2 stays free for
# the chip, whose straps cross these.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 17.8 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grids
# An SRAM's supplies are upright Metal4 stripes: VDD! beside the pins (the periphery), VDDARRAY!
# over the array and VSS! over both. Each part gets horizontal Metal5 pairs of its own, and on
# the south row none enters the readout bus band.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
lassign $::env(MMT_BUS_BAND) band_low band_high
set band_low [expr {$core_y0 + $band_low}]
set band_high [expr {$core_y0 + $band_high}]
set strap_width 3.0
set pair_height [expr {3 * $strap_width}]

# Each pair is a VDD and a VSS strap a strap width apart, kept a strap width clear of the ends
# of its part; pdngen takes a strap's offset at its centre.
proc free_pairs {low high band_low band_high pair_height} {
  set pairs {}
  set limit [expr {$high - $pair_height}]
  for {set y $low} {$y <= $limit} {set y [expr {$y + 2 * $pair_height}]} {
    if {$y + $pair_height > $band_low && $y < $band_high} {
      continue
    }
    lappend pairs $y
  }
  return $pairs
}

# The periphery's depth from the pin edge and the array's start, from the macro's own VDD! and
# VDDARRAY! stripes in its LEF.
proc supply_parts {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set periphery 0
  set array [$master getHeight]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$mterm getName] eq "VDD!" && [$box yMax] < [$master getHeight]} {
          set periphery [expr {max($periphery, [$box yMax])}]
        }
        if {[$mterm getName] eq "VDDARRAY!"} {
          set array [expr {min($array, [$box yMin])}]
        }
      }
    }
  }
  return [list [expr {$periphery / double($dbu)}] [expr {$array / double($dbu)}]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  lassign [supply_parts [$inst getMaster]] periphery array
  if {[$inst getOrient] in {MX R180}} {
    set parts [list [expr {$y1 - $periphery}] $y1 $y0 [expr {$y1 - $array}]]
  } else {
    set parts [list $y0 [expr {$y0 + $periphery}] [expr {$y0 + $array}] $y1]
  }
  set clear_low 0
  set clear_high 0
  if {$y0 < $band_high && $y1 > $band_low} {
    set clear_low $band_low
    set clear_high $band_high
  }

  set pattern "^[string map {. \\. [ \\[ ] \\] \\ \\\\} $name]\$"
  define_pdn_grid -name $name -macro -instances $pattern -grid_over_boundary -voltage_domains CORE
  set straps 0
  foreach {low high} $parts {
    foreach y [free_pairs [expr {$low + $strap_width}] [expr {$high - $strap_width}] \
                 $clear_low $clear_high $pair_height] {
      add_pdn_stripe -grid $name -layer Metal5 -width $strap_width -spacing $strap_width \
        -pitch [expr {2 * $pair_height}] -offset [expr {$y + $strap_width / 2.0 - $y0}] -number_of_straps 1 \
        -starts_with POWER
      incr straps
    }
  }
  if {$straps == 0} {
    utl::error FLW 911 "no room for Metal5 straps over $name"
  }
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
