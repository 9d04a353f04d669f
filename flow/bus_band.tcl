set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# routing blockages beside the bus band
# The global router does not know the band, and over a hit buffer Metal5 above and below it is
# as cheap as inside it, so bus guides left the band there and the detailed router followed them.
# Over each hit buffer Metal5 is therefore blocked outside the band, and Metal2 to Metal4 are
# blocked in the die margin below it. With Metal5 blocked only up to the buffer's top edge, 11 bus
# nets went round just above that edge instead (strip test band1), so the blockage goes on above
# the buffer. At 150 um the logic above the buffers kept only Metal3 for horizontal wires, and
# the stage's incremental routes after repair left 8 nets detoured (run route16). 80 um kept every
# bus guide in the band and halved those detours (run band3); 40 um let 3 bus nets out.
# The blockages stay in the database, so that the repair's incremental routes keep to the band too.
lassign $::env(MMT_BUS_BAND) band_low band_high
set band_y0 [expr {[$core yMin] + round($band_low * $dbu)}]
set band_y1 [expr {[$core yMin] + round($band_high * $dbu)}]
set blocked 0
foreach inst [$block getInsts] {
  if {![string match *u_hit_buf_up?u_macro [$inst getName]] && ![string match *u_hit_buf_dn?u_macro [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer Metal5] [$box xMin] [$die yMin] [$box xMax] $band_y0
  odb::dbObstruction_create $block [$tech findLayer Metal5] [$box xMin] $band_y1 [$box xMax] [expr {[$box yMax] + 80 * $dbu}]
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$die yMin] [$box xMax] [$box yMin]
  }
  incr blocked
}
if {$blocked != 2} {
  utl::error FLW 931 "readout bus band: found $blocked hit buffers, not 2"
}
puts "readout bus band: Metal5 blocked outside [join $::env(MMT_BUS_BAND) { to }] um over $blocked hit buffers"
