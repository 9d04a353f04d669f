The coefficient clock gate change, routed
=========================================

Run ``route12`` routes the RTL of ``fc0f272`` with the flow files of
``41f5db5`` on twelve threads. Synthesis, floorplan and placement were taken
from ``route11``'s build folder, whose stage inputs hash the same; the clock
tree and every later stage ran again, since the clock-tree hook had changed
(``41f5db5``: an SRAM's clock pins move up behind a buffer of their own when a
net has no room).

Clock tree
----------

From the stage's log::

   sram clock pins back on the register tree, 7 buffers added
   u_hit_buf_up.u_macro: clock pins moved up 2 buffers, 2.024 ns against 2.156 ns at its earliest capture register
   clk_axi: 15 delay stages at its port, latest arrival 0.073 ns behind clk_core
   clock clk_core with SRAM pins: 18996 sinks, insertion 2.582 ns, skew 0.557 ns
   hold buffers: 880
       final | ... |   -0.081 | ... |      7 | u_config.g_coef_side\[0\].g_word\[29\].g_byte\[0\].u_gate.u_cell/GATE

Every SRAM now leads its earliest capture register (route11: ``u_hit_buf_up``
23 ps late). The two earliest sinks of ``clk_core`` are SRAM clock pins
(``u_hit_buf_up`` at 2.024 ns, ``u_tower_buf`` at 2.044 ns); the earliest
register is at 2.117 ns (probe of ``4_cts.odb``, placement parasitics). The
same probe read a clock slew of 1.008 ns at ``u_hit_buf_up``'s clock pins:
once the pins had moved up two levels, their own buffer stood at the driver
of the tree net above, about 2 mm from the SRAM. Run ``cts13`` tried the
buffer beside the SRAM instead and made the tree worse.

Global route
------------

No overflow (``Total 3517330 1228923 34.94% 0 / 0 / 0``). The stage's
repair ended at -0.072 ns on one endpoint for setup and took 55 minutes to
bring hold to its 0.03 ns margin with 573 buffers. The antenna repair found
499 violations and took five rounds (106 and 2 jumpers, 553, 27, 3, 1 and 1
diodes, 585 in all) and left one net. The stage's metrics after it: setup WNS -0.257 ns,
TNS -0.55 ns, hold +0.023 ns, utilization 56.2%.

Detailed route and final report
-------------------------------

Detailed routing took 57 minutes on twelve threads and ended with 0
violations at its seventh pass (42,659, 9,255, 7,824, 325, 133, 76, 0), 8,856
mm of wire. 43 nets break an antenna rule after it (route10: 40); the repair
on the routed database repairs them. The flow's final report on its own
extraction: setup WNS -0.580 ns, TNS -1.47 ns, hold -0.051 ns; 48 slew, 28
capacitance and 38 fanout pins over their limits; utilization 56.2%; IR drop
1.01%. ``make eco`` later merged the GDS of this variant once more, since the
flow copies the technology LEF again and so renews the merge's inputs; the
file came out the same size.

The project's checks on the routed database (``6_final.odb``; the clock
script on sign-off's extraction of it, slow corner):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_routed.tcl``
     - 4 of 5: routing, outline, pin sides, layers pass; the readout bus
       crosses on Metal5 inside the band 110 of 136 times over
       ``u_hit_buf_up`` and 82 over ``u_hit_buf_dn``, 82 wires outside it
       (route10: 106, 87 and 130)
   * - ``scripts/clock_tree.tcl``
     - 8 of 9: insertion 2.428 ns, clk_axi 0.067 ns apart, largest fanout 8,
       every SRAM ahead of its capture registers; skew 0.804 ns fails, with
       ``u_hit_buf_up``'s clock pins at 1.624 ns, 0.417 ns ahead of their
       earliest capture register
   * - ``scripts/revision_b.tcl``
     - 4 of 4 (tower registers at most 163.1 um from the tower buffer's east
       edge, the north band free of logic, decision registers at most 538.4 um
       from their pins)

On sign-off's extraction ``u_hit_buf_up``'s clock arrives 0.4 ns earlier
than the placement estimate had it, since the 2 mm wire from its buffer is
routed on the upper layers. The repair on the routed database therefore puts
delay buffers in front of that buffer (run ``eco8``).

Sign-off before the repair (signoff12)
--------------------------------------

``signoff run signoff/mmt.toml -D variant=base -j 6`` on route12's routed
level, beside the repair run ``eco8``. It judges the level as routed, so its
misses are those that the repair on the routed database is there to take.
From its log::

   FAIL  antenna      0 of 1 items passed
           fail nets: 43 nets break an antenna rule: net42035 on Metal4 at place42035/A (ratio 418.93, at most 200.00), ...
   OPEN  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 89 pins over; worst place34967/A 2.935 ns (at most 2.507), ...
           fail capacitance/func/slow_1p08V_125C: 49 pins over; worst u_map_bank3.q[27]$_DFF_P_/Q 395.7 fF (at most 300), ...
           fail capacitance/func/fast_1p32V_m40C: 11 pins over; worst u_map_bank2.u_macro/A_DOUT[19] 80.93 fF (at most 64), ...
   OPEN  slack        31 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.2381 ns (at least 0), u_bist.read_sel_d2[5]$_DFF_PN0_/Q to u_bist.bist_dout[7]$_DFF_PN0_/D; 71 of 40892 endpoints miss, by 14.9 ns in all
           fail hold/func/fast_1p32V_m40C: -0.02174 ns (at least 0), u_back_end.u_tower_ingest.tw_a_din[0]$_DFF_P_/Q to u_tower_buf.u_macro/A_DIN[0]; 9 of 40887 endpoints miss
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 260.11 ps (at most 150), u_config.coef_read[19]$_DFF_P_/CLK; 2 of 19426 pins over

   PASS  drc          3 of 3 items passed, 10278 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mmt: run once with --record, and commit it
   SIGNOFF FAIL mmt (not signed off): 25 passed; failed: antenna, clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

DRC passes on the GDS of route12, SRAMs as the kit's black boxes; its longest
deck part (``extra0``) took 8,870 s beside the repair run. ``record`` asks for
the figures of a run written with ``--record`` and committed, which ``make
signoff`` now does. Lock, design, size, structure (with the 20 listed unread inputs), bench,
placement, crossings, equiv, coverage, grid, parasitics, corners, macros,
power, exceptions, constrained, sdc, routing, LVS (11 of 11), IR, gatesim (24
of 24), rtl and mutants pass. The coefficient clock gate enables, eco7's
worst paths, are gone from the setup misses; the worst is now the BIST read
data select.

Repair on the routed database (eco8)
------------------------------------

``make eco`` on route12, eight threads, with the repair's parasitics source
named (``b457d3a``) and the SRAM clock delay step (``700c09b``). A first
start with the SRAM clock buffers moved beside their SRAMs was stopped before
its repair, once ``cts13`` had shown what that move does to the tree. From
the log::

   worst slack max -1.238
   worst slack min -0.022
   eco: 65 clock sinks moved to leaf nets
   eco: u_hit_buf_up.u_macro leads its capture registers by 0.436 ns, by 0.124 ns with sg13g2_buf_16 and 2 delay buffers
   eco: u_map_bank2.u_macro leads its capture registers by 0.157 ns, by 0.141 ns with sg13g2_buf_8 and 0 delay buffers
   eco: u_strip_mask.u_macro leads its capture registers by 0.227 ns, by 0.227 ns with sg13g2_buf_16 and 0 delay buffers
   eco: u_tower_buf.u_macro leads its capture registers by 0.293 ns, by 0.079 ns with sg13g2_buf_8 and 2 delay buffers
   [INFO RSZ-0038] Inserted 81 buffers in 109 nets.
       final | ... |    0.028 | ... |      1 | u_hit_front.u_loader_dn.stage_coefficients\[43\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 72 hold buffers.
   eco: after the repair, before rerouting
   worst slack max 0.028
   worst slack min 0.020
   eco: 171 cells added, 606 nets rerouted
   [INFO ANT-0002] Found 62 net violations.
   [INFO GRT-0015] Inserted 145 diodes.
   [INFO ANT-0002] Found 6 net violations.
   [INFO GRT-0015] Inserted 27 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 2 diodes.

With a source named, the repair's buffers see wire: setup went from -1.238
ns to +0.028 ns and hold from -0.022 ns to +0.020 ns on its mix of
sign-off's extraction and the placement estimate, where eco7 had ended at
-0.337 ns and made sign-off's setup worse. ``u_strip_mask`` stays 0.227 ns
ahead, since one more buffer would have put it behind its capture registers,
and ``u_map_bank3``'s pins share a tree net and were not looked at.
Detailed routing after the repair ended with 0 violations each time (5, 4
and 4 passes before the third antenna round). The repair's detailed routes took about 100 minutes on eight
threads beside the sign-off run, against about 60 for eco7 on twelve.

Repair on the routed database, repeated (eco9)
----------------------------------------------

eco8 was ended by the session's stop in its last antenna round, so ``make
eco`` ran again on twelve threads with the same files. Its repair came out
the same as eco8's line for line (the same 65 sink moves, SRAM delays, 81 and
72 buffers, +0.028 and +0.020 ns). Detailed routing ended with 0 violations
after the repair and after each of three antenna rounds (62, 6, 1 and 1 nets
found); one net is left. The script took 94 minutes, the final report and GDS
16 more. The flow's final report on its own nominal extraction: setup
+0.11 ns, hold -0.04 ns at the slow corner (``u_tower_buf`` data inputs), 4
slew pins (``u_hit_buf_up``'s clock pins, 0.40 ns against 0.38), 17
capacitance pins, utilization 56%.

Sign-off of the repaired level (signoff13)
------------------------------------------

``make signoff FLOW_CORES=8``: the flow and the repair were up to date, and
``signoff run signoff/mmt.toml -j 8 --record`` ran every check in both modes
on eco9's GDS. From its log::

   FAIL  antenna      0 of 1 items passed, 285 s
           fail nets: 1 nets break an antenna rule: net46698 on Metal3 at u_fit_core.g_lane[1].u_crossbar.u_gate.u_cell_copy_104/GATE (ratio 266.86, at most 200.00)
   OPEN  electrical   11 of 19 items passed, 773 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst u_hit_front.u_loader_up.u_premultiply.g_term[4].low_shifted[4]$_DFF_P_/SCD 2.544 ns (at most 2.507), ...
           fail capacitance/func/slow_1p08V_125C: 34 pins over; worst u_map_bank3.q[27]$_DFF_P_/Q 396.3 fF (at most 300), ...
           fail capacitance/func/fast_1p32V_m40C: 5 pins over; worst u_map_bank2.u_macro/A_DOUT[19] 80.98 fF (at most 64), ...
   OPEN  slack        31 of 36 items passed, 788 s
           fail setup/func/slow_1p08V_125C: -0.43669 ns (at least 0), u_bist.read_sel_d2[5]$_DFF_PN0_/Q to u_bist.bist_dout[10]$_DFF_PN0_/D; 30 of 40892 endpoints miss, by 3.207 ns in all
           fail hold/func/slow_1p08V_125C: -0.026194 ns (at least 0), u_back_end.u_tower_ingest.tw_a_din[19]$_DFF_P_/Q to u_tower_buf.u_macro/A_DIN[19]; 2 of 40887 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.036975 ns (at least 0), u_back_end.u_calo_matcher.tw_b_addr[7]$_DFFE_PN0P_/Q to u_tower_buf.u_macro/B_ADDR[7]; 2 of 40887 endpoints miss
   PASS  clocks       22 of 22 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 8092 s
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mmt (not signed off): 26 passed; failed: antenna; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff12 (before the repair)
     - signoff13 (after it)
   * - setup WNS, slow corner (ns)
     - -1.238, 71 endpoints
     - -0.437, 30 endpoints
   * - hold WNS (ns)
     - -0.022 fast, 9 endpoints
     - -0.026 slow and -0.037 fast, 2 endpoints each
   * - antenna nets
     - 43
     - 1
   * - clock pin slew, typical corner
     - 2 pins over (260 ps)
     - pass
   * - slew and capacitance pins over, slow corner
     - 89 and 49
     - 9 and 34

The repair's own estimate (+0.028 ns) was 0.46 ns better than sign-off's
figure. The nets that it changed were estimated with the platform's wire
values, which read Metal5 at 0.086 fF/um where sign-off has 0.213 (probe
``rcfit1``), and the worst paths, the BIST read data gathered from the eight
SRAMs and the coefficient loader, run long on Metal5. The largest
capacitance misses (``u_map_bank3.q[27]`` at 396 fF) are nets that the repair
left alone for the same reason. Lock, design, size, bench, structure,
placement, crossings, coverage, equiv, grid, macros, parasitics, corners,
exceptions, constrained, clocks, sdc, power, routing, gatesim, LVS (11 of
11), rtl, mutants, IR, DRC (SRAMs as the kit's black boxes, density not
checked) and goals pass. ``make signoff`` stops at a failed verdict, so the
own checks below were started by hand on the same files.

Own checks on eco9
------------------

``scripts/clock_tree.tcl`` on eco9's database and signoff13's slow SPEF (run
by hand with the same inputs as ``make clock-tree``): 8 of 9. Insertion
2.436 ns, clk_axi 0.076 ns apart, largest fanout 8, every SRAM ahead of its
capture registers (by 0.034 to 0.277 ns); skew 0.607 ns fails by 7 ps, the
earliest sink now a register (``u_fit_core.u_hit_table.g_fit_plane[1].slot1[60]``
at 1.829 ns) and the latest 2.436 ns. ``u_hit_buf_up``'s clock moved from
1.624 to 1.908 ns.

A stricter copy of the kit's antenna deck (a diode counts only where it sits
on the gate's own lower-metal wiring; ``signoff help closing``), run by hand
with KLayout on route12's GDS and on eco9's, found gates at 124 places (worst
ratio 855) before the repair and 3 after it: one at 268.1, the net above,
and two at 200.0.

``scripts/check_routed.tcl`` on eco9: 4 of 5, the readout bus as on route12
(110 and 82 of 136 crossings inside the band, 86 wires over a hit buffer
outside it). ``make reset-xsim``: 1,650 control output samples, none unknown.
``make revision-b``: 4 of 4, the variant fails as it must. ``make scan-shift``:
every chain shifts on eco9's netlist (3,911 shift cycles).
