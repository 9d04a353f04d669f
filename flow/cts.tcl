set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Splits clock pins into groups of at most size neighbours, halving the longer side each time.
proc split_sinks {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] [split_sinks [lrange $sorted $half end] $size]]
}

# sram clock pins off the tree builder
# The same script serves as PRE_CTS_TCL, before the tree exists. The tree builder puts the SRAMs
# and the clock gates on a tree of their own and pads the register tree and every gated branch
# with delay buffers up to the slowest of them. The SRAM clock pins leave clk_core here and join
# the register tree beside their capture registers once it is built.
if {[$block findInst clkbuf_0_clk_core] eq "NULL"} {
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk_core"} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      }
    }
  }
  puts "sram clock pins taken off clk_core: [llength $::sram_clock_pins]"

  # clock gate copies
  # The hit table's and the crossbars' gates each clock 66 to 1,056 registers spread over up to
  # 1 mm, and the tree below such a gate took about 1 ns. A gate with more than 32 registers is
  # copied, one copy for each group of at most 32 neighbouring registers, so that the tree
  # builder reaches every group through a gate of its own.
  set copies 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 32 || [llength [lmap iterm $loads {expr {[[$iterm getInst] findITerm Q] eq "NULL" ? 1 : [continue]}}]]} {
      continue
    }
    foreach group [lrange [split_sinks $loads 32] 1 end] {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_[incr copies]]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$copy getName]_clock]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set x [expr {round([tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 2}]] / double([llength $group]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  puts "clock gate copies: $copies"
  return
}

proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# Late arrivals in ns at the clock pins of one clock's registers, and of the SRAMs for clk_core.
proc sink_arrivals {clock {macros 0}} {
  set pins [all_registers -clock $clock -clock_pins]
  if {$macros} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return [arrivals $pins]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_clock_tree {} {
  foreach clock {clk_core clk_axi clk_ro} {
    set registers [sink_arrivals $clock]
    puts [format "clock %s: %d registers, late arrival min %.3f mean %.3f max %.3f ns" $clock \
      [llength $registers] [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers]]
  }
  set all [sink_arrivals clk_core 1]
  puts [format "clock clk_core with SRAM pins: %d sinks, insertion %.3f ns, skew %.3f ns" [llength $all] \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins [get_pins [$inst getName]/*CLK]
    puts [format "  %s clock pins %s ns" [$inst getName] \
      [join [lmap time [arrivals $pins] {format %.3f $time}] " "]]
  }
}

# Registers that take an SRAM's read data, through at most three gates.
proc capture_registers {inst} {
  set registers {}
  set frontier [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach driver $frontier {
      foreach load [[$driver getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend registers [$cell getName]
        } else {
          lappend next {*}[lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $registers]
}

# Register clock pins below a clock net, each as the clock gate it sits behind ("" for none), its
# timing pin and its database pin.
proc register_sinks {net {gate ""}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[register_sinks $output $gate]
      }
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[register_sinks $output [$inst getName]]
      }
    } elseif {[$inst findITerm Q] ne "NULL"} {
      lappend sinks [list $gate [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $iterm]
    }
  }
  return $sinks
}

# Removes a clock net that drives nothing any more, with its driver.
proc remove_if_empty {net} {
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# The buffer that drives a clock net, or "" where a port, a gate or nothing drives it.
proc clock_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# Loads on a net, its driver left out.
proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# An SRAM's own clock buffer, driving net from the input net above; placed at that net's driver.
proc new_sram_buffer {above} {
  set block [ord::get_db_block]
  set name sram_clock_$::sram_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set driver [$above getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $above
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  incr ::sram_buffers
  return $net
}

# Moves an SRAM's clock pins one buffer level up the clock tree. Returns 0 where no buffer is
# left above them or where no net up there has room.
# - Pins behind the SRAM's own buffer: that buffer's input moves one level up, which takes one
#   load on the net above.
# - Pins on a shared net: they move to the input of the buffer that drives it where that net has
#   room for them; otherwise they go behind an own buffer whose input sits one level higher
#   still, which gives the same gain for one load (route11 had u_hit_buf_up's pins 23 ps late
#   when the pins alone were tried).
# An SRAM clock pin counts twice: the global-route hook puts an antenna diode beside it.
proc move_up {iterms} {
  set net [[lindex $iterms 0] getNet]
  set driver [clock_buffer $net]
  if {$driver eq ""} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  if {[string match sram_clock_* [$driver getName]] && [load_count $net] == [llength $iterms]} {
    set above [clock_buffer $upper]
    if {$above eq ""} {
      return 0
    }
    set top [[$above findITerm A] getNet]
    if {[load_count $top] + 1 > 8} {
      return 0
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $top
    remove_if_empty $upper
    return 1
  }
  set emptied [expr {[load_count $net] == [llength $iterms]}]
  if {[load_count $upper] + 2 * [llength $iterms] - $emptied <= 8} {
    set target $upper
  } else {
    set above [clock_buffer $upper]
    if {$above eq ""} {
      return 0
    }
    set top [[$above findITerm A] getNet]
    if {[load_count $top] + 1 > 8} {
      return 0
    }
    set target [new_sram_buffer $top]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $target
  }
  remove_if_empty $net
  return 1
}

# clock fanout
# With trunk buffers 500 um apart, the branch points of a small tree get no buffer, and its root
# drives more than Liberty's 8 loads (32 on clk_axi). Such loads are taken from west to east in
# groups of 8, each behind a buffer of its own.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
      break
    }
    set loads [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lmap entry [lrange $loads $first [expr {$first + 7}]] {lindex $entry 1}]
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 1}]] / [llength $group] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [$iterm getAvgXY] 2}]] / [llength $group] / double($dbu)}]
      set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name clock_split -net_name clock_split_net
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# far leaf buffers
# A few leaf buffers of the ungated tree sit at their registers, up to 1 mm from the branch
# point that drives them. Where such a leaf clocks the latest registers from more than 300 um
# away, it takes its clock instead from the nearest ungated tree buffer with room on its output
# whose arrival is within 50 ps of the old branch point's.
set latest [tcl::mathfunc::max {*}[lmap sink [register_sinks [[$block findBTerm clk_core] getNet]] {get_property [lindex $sink 1] arrival_max_rise}]]
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*_clk_core(_regs)?$} [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
    lappend branches $inst
  }
}
set moved {}
foreach sink [register_sinks [[$block findBTerm clk_core] getNet]] {
  if {[get_property [lindex $sink 1] arrival_max_rise] < $latest - 0.05} {
    continue
  }
  set leaf [[[lindex $sink 2] getNet] getFirstOutput]
  if {$leaf eq "NULL" || [[$leaf getInst] getName] in $moved || ![regexp {^clkbuf_leaf_.*_clk_core(_regs)?$} [[$leaf getInst] getName]]} {
    continue
  }
  set leaf [$leaf getInst]
  set branch [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$branch eq "NULL" || ![regexp {^clkbuf_.*_clk_core(_regs)?$} [[$branch getInst] getName]]} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [[$branch getInst] getLocation] branch_x branch_y
  if {abs($leaf_x - $branch_x) + abs($leaf_y - $branch_y) <= 300 * $dbu} {
    continue
  }
  set arrival [get_property [get_pins [[$branch getInst] getName]/X] arrival_max_rise]
  set nearest ""
  foreach inst $branches {
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 8} {
      continue
    }
    if {abs([get_property [get_pins [$inst getName]/X] arrival_max_rise] - $arrival) > 0.05} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $output]
    }
  }
  if {$nearest ne "" && [lindex $nearest 0] < abs($leaf_x - $branch_x) + abs($leaf_y - $branch_y)} {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [lindex $nearest 1]
    lappend moved [$leaf getName]
  }
}
estimate_parasitics -placement
puts "far leaf buffers moved to a nearer branch point: [llength $moved]"

# early registers
# Registers that the tree builder left on a branch net without a leaf buffer run a level early.
# Those more than 0.52 ns ahead of the latest register get a buffer of their own on that net.
set latest [tcl::mathfunc::max {*}[lmap sink [register_sinks [[$block findBTerm clk_core] getNet]] {get_property [lindex $sink 1] arrival_max_rise}]]
set early [dict create]
foreach sink [register_sinks [[$block findBTerm clk_core] getNet]] {
  if {[get_property [lindex $sink 1] arrival_max_rise] < $latest - 0.52} {
    dict lappend early [[[lindex $sink 2] getNet] getName] [lrange $sink 1 2]
  }
}
dict for {net sinks} $early {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [[lindex $sink 1] getAvgXY] 1}]] / double([llength $sinks] * $dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [[lindex $sink 1] getAvgXY] 2}]] / double([llength $sinks] * $dbu)}]
  insert_buffer -net $net -load_pins [lmap sink $sinks {lindex $sink 0}] -buffer_cell sg13g2_buf_16 \
    -location [list $x $y] -buffer_name clock_early -net_name clock_early_net
}
estimate_parasitics -placement
puts "early register nets buffered: [dict size $early]"

# far registers
# A register that the tree builder left on a branch net far from that net's driver takes the slew
# at the end of a long wire: u_ro_reset_sync.late_n, 632 um below its clk_ro driver, had 0.247 ns
# at the slow corner on run p44a's clock tree with a global route. Registers more than 300 um from
# their driver get a buffer of their own beside them.
set far [dict create]
foreach clock {clk_core clk_axi clk_ro} {
  foreach sink [register_sinks [[$block findBTerm $clock] getNet]] {
    set iterm [lindex $sink 2]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 300 * $dbu} {
      dict lappend far [[$iterm getNet] getName] [lrange $sink 1 2]
    }
  }
}
dict for {net sinks} $far {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [[lindex $sink 1] getAvgXY] 1}]] / double([llength $sinks] * $dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [[lindex $sink 1] getAvgXY] 2}]] / double([llength $sinks] * $dbu)}]
  insert_buffer -net $net -load_pins [lmap sink $sinks {lindex $sink 0}] -buffer_cell sg13g2_buf_16 \
    -location [list $x $y] -buffer_name clock_far -net_name clock_far_net
}
estimate_parasitics -placement
puts "far register nets buffered: [dict size $far]: [dict keys $far]"

# sram clock pins
# Each SRAM's clock pins join the register tree at the input of the leaf buffer that clocks its
# earliest capture register, behind a buffer of their own where that net has no room. They then
# move up the tree, one buffer at a time, until they lead that register by 50 ps.
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend sram_pins $name $pin
}
set ::sram_buffers 0
dict for {name pins} $sram_pins {
  set inst [$block findInst $name]
  set iterms [lmap pin $pins {$inst findITerm $pin}]
  set captures [lsort -real -index 0 [lmap register [capture_registers $inst] {list [get_property [get_pins $register/CLK] arrival_max_rise] $register}]]
  if {![llength $captures]} {
    utl::error FLW 942 "$name has no capture register on clk_core"
  }
  set net [[[$block findInst [lindex $captures 0 1]] findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  # The global-route hook puts an antenna diode beside each SRAM input pin, clock pins too, so
  # each pin takes two loads of the net's fanout limit of 8.
  if {[llength [$net getITerms]] - 1 + 2 * [llength $iterms] > 8} {
    # The SRAM's own buffer goes on the nearest net up the tree with room for one more load
    # (route10 put it on a full branch net, which then drove 9 loads).
    set driver [$net getFirstOutput]
    set net [[[$driver getInst] findITerm A] getNet]
    while {[llength [$net getITerms]] - 1 >= 8} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 943 "$name: no net up the clock tree has room for the SRAM's clock buffer"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set net [new_sram_buffer $net]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}
estimate_parasitics -placement
puts "sram clock pins back on the register tree, $::sram_buffers buffers added"

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lmap iterm [$inst getITerms] {expr {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  set captures [capture_registers $inst]
  if {![llength $pins] || ![llength $captures]} {
    continue
  }
  set clock_pins [lmap iterm $pins {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  set limit [expr {[tcl::mathfunc::min {*}[arrivals [lmap name $captures {get_pins $name/CLK}]]] - 0.05}]
  set moves 0
  while {[tcl::mathfunc::max {*}[arrivals $clock_pins]] > $limit && [move_up $pins]} {
    incr moves
    estimate_parasitics -placement
  }
  puts [format "%s: clock pins moved up %d buffers, %.3f ns against %.3f ns at its earliest capture register" \
    [$inst getName] $moves [tcl::mathfunc::max {*}[arrivals $clock_pins]] [expr {$limit + 0.05}]]
}

# far sram clock buffers
# The capture registers of an SRAM can sit up to 2 mm from the macro, and an SRAM's own buffer
# sits at the driver of the net above, so that buffer can drive a wire of that length (0.45 ns of
# slew at u_strip_mask in run route41). Where its clock pins are more than 400 um from their
# driver, they move behind a new buffer beside them, fed from the nearest clk_core tree buffer
# with room on its output whose arrival is 40 to 120 ps ahead of the pins'. Repeaters on the long
# wire instead made the strip mask's clock 0.65 ns late (run cts41a).
set far_srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterms [lmap iterm [$inst getITerms] {expr {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  if {![llength $iterms]} {
    continue
  }
  set pin_x [expr {round([tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]] / double([llength $iterms]))}]
  set pin_y [expr {round([tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]] / double([llength $iterms]))}]
  set net [[lindex $iterms 0] getNet]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= 400 * $dbu} {
    continue
  }
  set pins_arrival [tcl::mathfunc::max {*}[arrivals [lmap iterm $iterms {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]]]
  # taken again for each SRAM, since moving the pins of one can remove an emptied tree buffer
  set branches [lmap candidate [$block getInsts] {expr {[regexp {^clkbuf_.*_clk_core(_regs)?$} [$candidate getName]] ? $candidate : [continue]}}]
  set nearest ""
  foreach buffer $branches {
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 8} {
      continue
    }
    set lead [expr {$pins_arrival - [get_property [get_pins [$buffer getName]/X] arrival_max_rise]}]
    if {$lead < 0.04 || $lead > 0.12} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $output]
    }
  }
  if {$nearest eq "" || [lindex $nearest 0] >= abs($driver_x - $pin_x) + abs($driver_y - $pin_y)} {
    puts "[$inst getName]: no nearer tree buffer for its clock pins"
    continue
  }
  set name sram_clock_near_$far_srams
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $nearest 1]
  set near [odb::dbNet_create $block ${name}_net]
  $near setSigType CLOCK
  [$buffer findITerm X] connect $near
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $near
  }
  remove_if_empty $net
  incr far_srams
  puts [format "%s: clock pins behind %s, %.0f um from the tree buffer that feeds it" [$inst getName] $name [expr {[lindex $nearest 0] / double($dbu)}]]
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pins [get_pins [$inst getName]/*CLK]
    puts [format "  %s clock pins %s ns, slew %s ns" [$inst getName] \
      [join [lmap time [arrivals $pins] {format %.3f $time}] " "] \
      [join [lmap pin $pins {format %.3f [get_property $pin slew_max_rise]}] " "]]
  }
}

# clk_axi insertion
# The clk_axi tree is small and far earlier than clk_core's, so a chain of buffers at its port
# delays it. Both clocks share the edge of every second core cycle, and the specification matches
# their insertion delays within 0.3 ns. The placement estimate reads the chain slower and the core
# tree faster than sign-off's extraction does: on route13 the estimate put clk_axi's latest arrival
# 0.052 ns ahead of clk_core's, and sign-off's extraction of the repaired level 0.343 ns ahead
# (clock-tree script, run signoff14). So the chain ends with clk_axi at least 0.15 ns behind
# clk_core at the estimate, which aims at about 0.14 ns ahead on the extracted layout.
lassign [[$block findBTerm clk_axi] getFirstPinLocation] found pin_x pin_y
set core_latest [tcl::mathfunc::max {*}[sink_arrivals clk_core 1]]
set stages 0
while {$core_latest - [tcl::mathfunc::max {*}[sink_arrivals clk_axi]] > -0.15} {
  if {[incr stages] > 60} {
    utl::error FLW 941 "clk_axi stays less than 0.15 ns behind clk_core after 60 stages"
  }
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 12.0 + 4.0 * ($stages % 8)}]]
  insert_buffer -net clk_axi -buffer_cell sg13g2_buf_2 -location $location \
    -buffer_name clk_axi_delay -net_name clk_axi_delay_net
}
estimate_parasitics -placement
puts [format "clk_axi: %d delay stages at its port, latest arrival %.3f ns behind clk_core" $stages \
  [expr {[tcl::mathfunc::max {*}[sink_arrivals clk_axi]] - $core_latest}]]

# constraints on the built tree
# The port budgets count from the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
source $::env(MMT_SDC)
report_clock_tree

# timing repair
# The copied clock gates share their enable nets, which now reach over up to 1 mm, so those nets
# are buffered before timing is repaired.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
set holds 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr holds
  }
}
puts "hold buffers: $holds"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
  report_clock_latency -scenes $corner
}
report_tns -max
report_tns -min
report_clock_tree
