# readout stages
# Stage 1 fills the gap between the hit buffers and stage 2 the south-east corner, in bit order
# on the rows beside the bus pins. Both stay firm through global placement, so that the port
# buffers settle around them, and are released after it. Stage 1 takes ro_in, stage 2 drives
# ro_out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro_box {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 921 "no macro inside $name"
}

proc bus_flops {pattern pin} {
  set block [ord::get_db_block]
  set flops {}
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {![string match $pattern $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return $flops
}

proc place_stage {flops x0 x1 middle} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set pitch [expr {[[[lindex $flops 0] getMaster] getWidth] + $site_width}]
  set per_row [expr {int(($x1 - $x0) * $dbu / $pitch)}]
  set rows [expr {([llength $flops] + $per_row - 1) / $per_row}]
  set core [$block getCoreArea]
  set first [expr {[$core yMin] + round(($middle * $dbu - [$core yMin]) / $row_height - $rows / 2.0) * $row_height}]
  set left [expr {[$core xMin] + int(ceil(($x0 * $dbu - [$core xMin]) / double($site_width))) * $site_width}]
  set index 0
  foreach inst $flops {
    set y [expr {$first + ($index / $per_row) * $row_height}]
    set x [expr {$left + ($index % $per_row) * $pitch}]
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "readout stage: [llength $flops] flip-flops in $rows rows from [expr {$x0}] um"
}

set side_halo $::env(MMT_MACRO_HALO_SIDE)
set core_x1 [expr {[$core xMax] / double($dbu)}]
set bus_middle [expr {[$core yMin] / double($dbu) + ([lindex $::env(MMT_BUS_BAND) 0] + [lindex $::env(MMT_BUS_BAND) 1]) / 2.0}]
# Stage 1 drives about 1 mm east over the downstream hit buffer to its first repeaters. On
# route19's routed level, with sign-off's slow extraction, 8 of its outputs carried up to 0.32 pF
# against the 0.3 pF limit of sg13g2_sdfrbpq_1's Q; the repair and the touch-up then sized 24 of
# the 136 flip-flops up, legalisation moved them, and 12 of their nets were rerouted round the
# hit buffer instead of through the band. Stage 1 is therefore sg13g2_sdfrbpq_2 (Q up to 0.6 pF)
# from the start.
set stage1_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
foreach inst [bus_flops {ro_in\[*\]} D] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    utl::error FLW 922 "readout stage 1: [$inst getName] is [[$inst getMaster] getName], not sg13g2_sdfrbpq_1"
  }
  $inst swapMaster $stage1_master
}
place_stage [bus_flops {ro_in\[*\]} D] [expr {[[macro_box u_hit_buf_up] xMax] / double($dbu) + $side_halo}] \
  [expr {[[macro_box u_hit_buf_dn] xMin] / double($dbu) - $side_halo}] $bus_middle
place_stage [bus_flops {ro_out\[*\]} Q] [expr {$core_x1 - $::env(MMT_STAGE2_WIDTH)}] $core_x1 $bus_middle

# tower input registers
# They stand at the east end of the tower buffer, so that revision B's pins on the east half of
# the north edge reach them as well as revision A's west pins do.
set tower_box [macro_box u_tower_buf]
set tower_x1 [expr {[$tower_box xMax] / double($dbu)}]
set tower_row [expr {[$tower_box yMin] / double($dbu) - $::env(MMT_MACRO_HALO_PINS) - $::env(MMT_TOWER_INPUT_DEPTH)}]
place_stage [concat [bus_flops {tower_valid} D] [bus_flops {tower_data\[*\]} D] [bus_flops {tower_ready} Q]] \
  [expr {$tower_x1 - $::env(MMT_TOWER_INPUT_WIDTH)}] $tower_x1 $tower_row

# kick unit field registers
# No layer crosses a map bank upright, so a net from the channel between the bank rows to the area
# above them runs round the banks (route18: u_kick.field[2], 1,869 um routed against 233 um apart,
# 0.28 pF). The field registers take the map lookup's result from the banks' pins in that channel,
# so they are held there, at the west end of bank 1, through global placement.
set field_names {}
foreach inst [$block getInsts] {
  if {[regexp {^u_kick\.field\\?\[} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend field_names [$inst getName]
  }
}
set field_flops [lmap name [lsort -dictionary $field_names] {$block findInst $name}]
set upper_box [macro_box u_map_bank1]
set lower_box [macro_box u_map_bank3]
set field_middle [expr {([$upper_box yMin] + [$lower_box yMax]) / 2.0 / $dbu}]
set field_x [expr {[$upper_box xMin] / double($dbu)}]
place_stage $field_flops [expr {$field_x - 40}] [expr {$field_x + 40}] $field_middle

# kick unit input registers
# The kick unit's input registers are held at the channel's west end in the same way, so that the
# unit's arithmetic between them and the field registers stays in the channel. Once the park banks
# filled the core, the placer put the upstream best above the banks and half of the kick unit with
# it, and the global route of run place34 took the unit's interpolation round the banks' west end
# (-2.72 ns of setup).
set input_names {}
foreach inst [$block getInsts] {
  if {[regexp {^u_kick\.(pos_s1|slope_s1|found_s1)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend input_names [$inst getName]
  }
}
set input_flops [lmap name [lsort -dictionary $input_names] {$block findInst $name}]
set channel_west [expr {[[macro_box u_map_bank0] xMin] / double($dbu)}]
place_stage $input_flops [expr {$channel_west + 10}] [expr {$channel_west + 90}] $field_middle
