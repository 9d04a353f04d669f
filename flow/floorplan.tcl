set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The flow sources this file twice: ahead of initialize_floorplan for the outline, and after it
# for macros, keep-outs, scan flip-flops and pins.
if {[llength [$block getRows]] == 0} {

  # outline
  # Each flip-flop is counted at the area of its scan twin, the synthesis buffers that the flow
  # removes are left out, and logic grows by MMT_PLACE_GROWTH in placement. Macros count too.
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set cell_area 0.0
  set macro_area 0.0
  dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {!$::env(REMOVE_ABC_BUFFERS) || ![string match sg13g2_buf_* $name]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set placed_area [expr {$cell_area * $::env(MMT_PLACE_GROWTH) + $macro_area}]
  set core_area [expr {$placed_area / ($::env(MMT_UTILIZATION) / 100.0)}]
  set site_width 0.48
  set row_height 3.78
  if {$::env(MMT_OUTLINE) ne ""} {
    lassign $::env(MMT_OUTLINE) core_width core_height
  } else {
    set core_width [expr {ceil(sqrt($core_area * $::env(MMT_ASPECT_RATIO)) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  }
  puts [format "outline: cells %.0f um2 (scan), macros %.0f um2, core %.2f x %.2f um, %.1f%% planned" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

  # The margin leaves room for the pins' escapes beside edge macros: 21 sites and 3 rows.
  set margin_x 10.08
  set margin_y 11.34
  set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
  return
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macro_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one macro inside $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc on_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# macros
# R0 puts a macro's pins on its south edge and MX on its north edge; nothing is turned by 90 degrees.
set hit_up [macro_instance u_hit_buf_up]
set hit_dn [macro_instance u_hit_buf_dn]
set tower [macro_instance u_tower_buf]
set mask [macro_instance u_strip_mask]
lassign [macro_size $hit_up] hit_width hit_height
lassign [macro_size $tower] tower_width tower_height
lassign [macro_size $mask] mask_width mask_height
lassign [macro_size [macro_instance u_map_bank0]] map_width map_height

# The hit buffers leave a gap for readout stage 1; side-by-side macros are two halos apart.
set hit_gap $::env(MMT_HIT_GAP)
set side_halo $::env(MMT_MACRO_HALO_SIDE)
set pin_halo $::env(MMT_MACRO_HALO_PINS)
set pair_gap [expr {2 * $side_halo}]
set map_channel $::env(MMT_MAP_CHANNEL)

# The bank columns stand apart, so that nets from the channel and from the areas above and below
# the banks cross the bank block upright between them instead of round its west end.
set map_passage [expr {max($pair_gap, $::env(MMT_MAP_PASSAGE))}]

set hit_dn_x [on_grid [expr {$core_x0 + $hit_width + $hit_gap}]]
set map_east_x [on_grid [expr {$core_x1 - $map_width}]]
set map_west_x [on_grid [expr {$map_east_x - $map_passage - $map_width}]]
set map_middle [expr {($core_y0 + $core_y1) / 2.0}]
set map_upper_y [on_grid [expr {$map_middle + $map_channel / 2.0}]]
set map_lower_y [on_grid [expr {$map_middle - $map_channel / 2.0 - $map_height}]]

set placements [list \
  u_hit_buf_up [list $core_x0 $core_y0 MX] \
  u_hit_buf_dn [list $hit_dn_x $core_y0 MX] \
  u_tower_buf [list $core_x0 [on_grid [expr {$core_y1 - $tower_height}]] R0] \
  u_strip_mask [list [on_grid [expr {$core_x0 + $tower_width + $pair_gap}]] [on_grid [expr {$core_y1 - $mask_height}]] R0] \
  u_map_bank0 [list $map_west_x $map_upper_y R0] \
  u_map_bank1 [list $map_east_x $map_upper_y R0] \
  u_map_bank2 [list $map_west_x $map_lower_y MX] \
  u_map_bank3 [list $map_east_x $map_lower_y MX]]

foreach {name place} $placements {
  lassign $place x y orientation
  set inst [macro_instance $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# keep-outs
# Each macro gets a wider halo on its pin edge for the pin escapes and capture registers' wiring.
foreach {name place} $placements {
  set box [[macro_instance $name] getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $side_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $side_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - ([lindex $place 2] eq "R0" ? $pin_halo : $side_halo)}]
  set y1 [expr {[$box yMax] / double($dbu) + ([lindex $place 2] eq "MX" ? $pin_halo : $side_halo)}]
  create_blockage -region [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

# Revision B's tower pins move to the east half of the north edge, and its repeaters need the
# north band east of the strip mask, so placement there is kept sparse.
set mask_box [$mask getBBox]
set band_b_x0 [expr {[$mask_box xMax] / double($dbu) + $side_halo + $::env(MMT_DECISION_SPAN)}]
create_blockage -region [list $band_b_x0 [expr {$core_y1 - $::env(MMT_BAND_B_DEPTH)}] $core_x1 $core_y1] \
  -max_density $::env(MMT_BAND_B_DENSITY)

# scan
# Flip-flops become scan flip-flops before the grid and placement, so that both see their size.
scan_replace

# pins
proc ports {args} {
  set names {}
  foreach pattern $args {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $glob [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {$matched eq ""} {
      utl::error FLW 902 "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Places pins in order along one edge, from low to high coordinate, centred on tracks of the
# layer and spread evenly from first to last.
proc place_edge {edge layer first last names} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
  set count [llength $names]
  set step [expr {$count > 1 ? max(1, int(($last - $first) / $pitch / ($count - 1))) * $pitch : 0}]
  set position [expr {ceil($first / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west {set location [list 0.5 $position]; set size {1.0 0.2}}
      east {set location [list [expr {[$die xMax] / double($dbu) - 0.5}] $position]; set size {1.0 0.2}}
      south {set location [list $position 0.5]; set size {0.2 1.0}}
      north {set location [list $position [expr {[$die yMax] / double($dbu) - 0.5}]]; set size {0.2 1.0}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# The readout bus runs east on Metal5 low over the south row, in the middle of its band.
set bus_middle [expr {$core_y0 + ([lindex $::env(MMT_BUS_BAND) 0] + [lindex $::env(MMT_BUS_BAND) 1]) / 2.0}]
set bus_ports [ports {ro_in[*]}]
set bus_half [expr {[llength $bus_ports] * 0.42 / 2.0}]
place_edge west Metal5 [expr {$bus_middle - $bus_half}] [expr {$bus_middle + $bus_half}] $bus_ports
place_edge east Metal5 [expr {$bus_middle - $bus_half}] [expr {$bus_middle + $bus_half}] [ports {ro_out[*]}]

# west: readout clock and reset above the upstream hit buffer, hit streams above them, the tower
# stream below the tower buffer
set west_low [expr {$core_y0 + $hit_height + $pin_halo + 5.0}]
set west_high [expr {$core_y1 - $tower_height - $pin_halo - 5.0}]
place_edge west Metal3 $west_low [expr {$west_low + 5.0}] [ports clk_ro rst_ro_n]
set stream_pitch 1.68
set hit_ports [ports hit_up_valid hit_up_ready {hit_up_data[*]} hit_dn_valid hit_dn_ready {hit_dn_data[*]}]
set hit_low [expr {$west_low + 15.0}]
place_edge west Metal3 $hit_low [expr {$hit_low + $stream_pitch * ([llength $hit_ports] - 1)}] $hit_ports
set tower_ports [ports tower_valid tower_ready {tower_data[*]}]
place_edge west Metal3 [expr {$west_high - $stream_pitch * ([llength $tower_ports] - 1)}] $west_high $tower_ports

# north: decision next to the strip mask, west of revision B's band
set decision_x0 [expr {[$mask_box xMax] / double($dbu) + $side_halo + 10.0}]
set decision_ports [ports decision_valid {decision_word[*]}]
place_edge north Metal2 $decision_x0 [expr {$decision_x0 + 1.44 * ([llength $decision_ports] - 1)}] $decision_ports

# south: clocks and resets nearest the middle of the block, then scan, sram bist and axi4-lite
set south_x0 [expr {[[$hit_dn getBBox] xMax] / double($dbu) + $side_halo + 10.0}]
set south_ports [ports clk_core clk_axi rst_core_n rst_axi_n \
  scan_en scan_mode {scan_in[*]} {scan_out[*]} \
  bist_en {bist_sel[*]} {bist_addr[*]} bist_men bist_wen bist_ren {bist_din[*]} {bist_bm[*]} {bist_dout[*]} \
  axi_awvalid axi_awready {axi_awaddr[*]} axi_wvalid axi_wready {axi_wdata[*]} {axi_wstrb[*]} \
  axi_bvalid axi_bready {axi_bresp[*]} axi_arvalid axi_arready {axi_araddr[*]} \
  axi_rvalid axi_rready {axi_rdata[*]} {axi_rresp[*]}]
place_edge south Metal2 $south_x0 [expr {$core_x1 - 10.0}] $south_ports

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 903 "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}
