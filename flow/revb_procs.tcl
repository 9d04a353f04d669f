# Procedures of revision B's stage (flow/revision_b.tcl) and its touch-up
# (flow/revision_b_touchup.tcl).

# frozen cells
# No register or cell of the clock tree may be sized, moved or removed. The resizer leaves clock
# nets alone, and the masters of registers and clock gates are made dont_use, so that no register
# can be swapped to another size. dont_touch is not used, because repair_design then stops on the
# first net that it must buffer in front of a register (RSZ-3006 in a trial of the stage). The
# tree's cells are the drivers of clock nets. ::mmt_frozen maps each frozen cell to its master
# and place, and ::mmt_frozen_masters lists the dont_use masters.
proc mmt_freeze {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [all_registers] {
    dict set registers [[sta::sta_to_db_inst $inst] getName] 1
  }
  set ::mmt_frozen {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {$clock_driver || [dict exists $registers [$inst getName]]} {
      dict set ::mmt_frozen [$inst getName] [list [$master getName] [$inst getLocation]]
    }
  }
  set ::mmt_frozen_masters [lsort -unique [lmap name [dict keys $::mmt_frozen] {
    set master [lindex [dict get $::mmt_frozen $name] 0]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ? [continue] : $master}
  }]]
  set_dont_use [get_lib_cells [lmap master $::mmt_frozen_masters {string cat */ $master}]]
  puts "revb: [dict size $::mmt_frozen] registers and clock tree cells frozen"
}

# The pass stops if a frozen cell has changed its master or place, or is gone.
proc mmt_check_frozen {pass} {
  set block [ord::get_db_block]
  set changed [lmap name [dict keys $::mmt_frozen] {
    set inst [$block findInst $name]
    expr {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation]] eq [dict get $::mmt_frozen $name] ? [continue] : $name}
  }]
  if {[llength $changed]} {
    error "revb: $pass changed [llength $changed] frozen cells, first [lindex $changed 0]"
  }
}
