# readout stages
# They were held firm so that global placement worked around them; from here on the
# legaliser and timing repair may move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# scan chains
# Synthesis ties the scan outputs low while nothing drives them, so those tie cells go first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

# Six chains mix the clocks, so that they come out equal; they take the existing scan ports.
set_dft_config -max_chains 6 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_config
execute_dft_plan

# The stitcher changes nets under the placement parasitics, which are estimated again before
# any buffering.
estimate_parasitics -placement

# scan ports
# The chains reach ports that had no load when the ports were buffered, so they get their
# buffers here, beside their pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> side index]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.0}]]
  set options [list -buffer_cell sg13g2_buf_1 -location $location \
    -buffer_name scan_${side}${index}_buffer -net_name scan_${side}${index}_port]
  if {$side eq "in"} {
    insert_buffer -net [[$bterm getNet] getName] {*}$options
  } else {
    insert_buffer -net [[$bterm getNet] getName] -load_pins [get_ports [$bterm getName]] {*}$options
  }
}

# supplies
# Cells added since the grid was built (port, repair and scan buffers) join the supply nets.
global_connect
