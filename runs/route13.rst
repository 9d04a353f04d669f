Fitted wire parasitics, placed and routed
=========================================

Run ``route13`` takes route12's synthesis (RTL of ``fc0f272``) through the
flow of ``85f0f96`` (branch ``flow-rc``), which reads the wire values fitted to
sign-off's extraction (probe ``rcfit1``) from the floorplan on. Floorplan and
placement ran on three threads beside the repair run ``eco9``, the clock tree
and routing on six beside sign-off run ``signoff13``. Nothing else in the flow
changed, so the differences to route12 come from the parasitic estimates.

Stage figures
-------------

From the stages' logs and reports:

.. list-table::
   :header-rows: 1

   * - figure
     - route12
     - route13
   * - global placement (s)
     - 871 on twelve threads
     - 732 on three threads
   * - setup WNS after detailed placement, ideal clocks (ns)
     - -0.80
     - -0.93
   * - ``clk_core`` insertion and skew with the SRAM pins, clock-tree stage estimate (ns)
     - 2.582, 0.557
     - 2.035, 0.397
   * - SRAM clock pin moves up the tree
     - ``u_hit_buf_up`` 2 levels
     - ``u_hit_buf_up`` 1 level, the others none
   * - ``clk_axi`` delay stages at its port
     - 15
     - 10
   * - hold buffers after the clock-tree stage
     - 880
     - 385
   * - global route overflow
     - 0
     - 0
   * - setup repair at global route, end (ns)
     - -0.072
     - -0.612
   * - hold buffers at global route, repair time
     - 573, 55 min
     - 218, 29 min
   * - antenna violations at global route, first check and left
     - 499, 1
     - 479, 0
   * - setup WNS and TNS after the global-route stage (ns)
     - -0.257, -0.55
     - -0.82, -17.28
   * - global-route stage (min)
     - 78 on twelve threads
     - 62 on six threads

From the clock-tree stage's log::

   u_hit_buf_up.u_macro: clock pins moved up 1 buffers, 1.736 ns against 1.925 ns at its earliest capture register
   u_map_bank2.u_macro: clock pins moved up 0 buffers, 1.638 ns against 1.808 ns at its earliest capture register
   clk_axi: 10 delay stages at its port, latest arrival 0.052 ns behind clk_core
   clock clk_core with SRAM pins: 18996 sinks, insertion 2.035 ns, skew 0.397 ns
   hold buffers: 385

The tree is shorter and flatter once long clock wires are no longer read at
2.5 ohm/um, and the hold repair adds less than half the buffers, since the
fast corner's wires are no longer slowed by the same resistance (probe
``rcfit1``: hold -0.238 ns with the platform's values against sign-off's
-0.022 ns on one layout).

Setup reads worse at every stage, as expected: route12's estimates took
Metal5 at 0.086 fF/um, and route12's own sign-off run read -1.238 ns where
its global-route stage had read -0.257 ns. The worst endpoints at global route
are the enables of the coefficient clock gates, whose clock arrives about
0.8 ns before their enable's launch register (``u_config.g_coef_side[0].g_word[20]``
at the clock-tree stage: clock 1.119 ns at the gate, 1.930 ns at
``u_config.op_addr[3]``; a ``sg13g2_nor3_1`` drives 81 fF into the gate's
enable with a 1.58 ns slew).

Detailed route and final report
-------------------------------

Detailed routing took 86 minutes on six threads and ended with 0 violations
at its eighth pass (42,946, 8,992, 7,931, 420, 81, 3, 3, 0), 8,758 mm of
wire; 48 nets break an antenna rule after it (route12: 43). The flow's final
report on its own nominal extraction: setup WNS -0.27 ns, TNS -0.62 ns, hold
-0.10 ns (77 endpoints), 42 slew and 6 capacitance pins over, utilization
56% (route12: -0.580, -1.47, -0.051, 48 and 28).

Repair on the routed database (eco10)
-------------------------------------

The build of route13 became main's build, since the flow's inputs are the same
files. ``signoff run --only parasitics -D variant=base`` extracted route13's
routed database (443 s). A probe on that extraction (``report_check_types
-max_capacitance -max_slew -violators``, both corners) listed 126 slew and 26
capacitance pins over at the slow corner, among them SRAM data inputs at
1.83 ns against 0.60 and a fanout buffer at 0.51 pF against 0.30; on eco9
sign-off had found 34 capacitance pins on nets that its repair never changed.
``flow/eco.tcl`` of ``2c119a1`` therefore sizes up the driver of each
capacitance or slew miss on sign-off's extraction before the estimate-based
repair (SRAM outputs, which have no size, get a buffer), and its antenna rounds
aim 10% under the rule, up to five rounds.

``make eco FLOW_CORES=12`` ran the repair in 67 minutes, the final report and
GDS in 13 more. From its log::

   worst slack max -0.649
   worst slack min -0.067
   eco: 50 clock sinks moved to leaf nets
   eco: electrical round 0, 70 drivers of misses
   eco: electrical round 1, 10 drivers of misses
   eco: electrical round 2, 7 drivers of misses
   eco: 66 drivers made larger, 6 SRAM outputs buffered, left: _252363_/Y
   eco: 0 sram clock buffer size steps, 0 delay buffers
   [INFO RSZ-0094] Found 111 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 81 hold buffers.
   eco: after the repair, before rerouting
   worst slack max 0.062
   worst slack min 0.020
   eco: 169 cells added, 570 nets rerouted
   [INFO ANT-0002] Found 66 net violations.
   [INFO ANT-0002] Found 11 net violations.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing ended with 0 violations after the repair and after each
antenna round (145 and 33 diodes). The SRAMs now lead their capture registers
by 0.096 to 0.148 ns, so no SRAM clock buffer was changed. The flow's final
report on its own extraction: setup +0.37 ns, TNS 0, no hold, slew or setup
miss, 1 capacitance pin (``fanout46782``, 0.31 pF) and 24 fanout pins, which
count antenna diodes.

Sign-off of eco10 (signoff14)
-----------------------------

``make signoff FLOW_CORES=8`` (``signoff run signoff/mmt.toml -j 8 --record``)
on eco10. From its log::

   FAIL  antenna      1 of 2 items passed, 223 s
           fail pending/*: nothing fails under the pending row mmt:antenna: remove the row
   OPEN  electrical   13 of 19 items passed, 621 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_map_bank1.u_macro/A_BIST_DIN[6] 0.6028 ns (at most 0.5952), u_map_bank3.u_macro/A_BIST_DIN[6] 0.5997 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout46782/X 338.4 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout46782/X 306 fF (at most 300)
   FAIL  slack        36 of 37 items passed, 634 s
           fail pending/*: nothing fails under the pending row mmt:slack: remove the row
   PASS  clocks       22 of 22 items passed, 1325 s
   PASS  routing      6 of 6 items passed, 1655 s
   PASS  lvs          11 of 11 items passed, 2225 s
   PASS  ir           2 of 2 items passed, 2530 s

Setup and hold now pass in every mode and corner, and no net breaks an antenna
rule; the two checks fail only because the pending rows written for eco9 have
nothing under them any more. What is left of the electrical misses are 3 SRAM
BIST data inputs, 1.3% over their slew limit, and one fanout buffer whose net
gained diodes in the antenna rounds after the electrical pass.

The drc check was still running (8,092 s in signoff13, 10,278 s in signoff12) when the
machine that held the build was shut down. signoff14 has therefore no verdict
and no ``report.json``; the lines above were read from its log while it ran,
and drc, design-rule and the rest of the checks that print after it are not
known for eco10. The build folder, with eco10's database and GDS, went with
the machine.

Own checks on eco10
-------------------

``scripts/clock_tree.tcl`` on eco10's database and signoff14's slow SPEF::

   PASS clk_core insertion: 2.199 ns at u_fit_core.u_hit_table.g_up_plane[1].g_up_slot[1].entry[63]$_DFF_PN0_/CLK (limit 2.7)
   PASS clk_core skew: 0.577 ns, earliest 1.622 ns at u_map_bank2.u_macro/A_BIST_CLK (limit 0.6)
   FAIL clk_axi insertion: 1.856 ns against clk_core's 2.199 ns, -0.343 ns apart (limit 0.3)
   PASS sram clock order: every SRAM clock pin arrives no later than the capture flip-flops of its read data
   8 passed, 1 failed

Skew passes for the first time (eco9: 0.607 ns). ``clk_axi`` misses its match:
the clock-tree stage had put it 0.052 ns ahead of ``clk_core`` on its estimate,
and ``clk_core``'s latest register reads 0.16 ns later on sign-off's
extraction. A trial in the touch-up below added two more ``sg13g2_buf_2``
stages at the ``clk_axi`` port, which brought it to 2.027 ns against 2.169 ns
on the same extraction, but the worst setup slack fell from +0.014 to
-0.179 ns, by the two stages' delay; the trial was stopped before routing and
the stages left out.

Restoring eco10's results
-------------------------

The touch-up stage was first started from a second checkout that shares the
build. The repair's stage hash then included the paths of the files it hashes,
so the repair counted as changed, and ``make`` removed eco10's results before
it was stopped. They were restored from sign-off's own copy of eco10's
database (``layout/final.odb`` and ``final.def`` of signoff14, written by
``read_db`` and ``write_db`` alone, of eco10's size to the byte); the SDC was
written again from route13's with propagated clocks (285,569 bytes, as
eco10's), and the GDS merged again by the flow's own step (154,990,738 bytes,
as eco10's). The hashes of the repair and the touch-up are now taken over the
files' contents alone (``Makefile.flow``).

Electrical touch-up (touchup1) and its sign-off (signoff15)
-----------------------------------------------------------

``make touchup FLOW_CORES=8`` of ``3fb19cb`` read sign-off's extraction of
eco10 (signoff14's ``parasitics``) and ran ``flow/eco_touchup.tcl``: 3 drivers
made one size larger, 6 nets rerouted, detailed routing with 0 violations,
0 antenna nets. The flow's final report on its own extraction: setup +0.37 ns,
no setup, hold, slew or capacitance miss, 24 fanout pins (antenna diodes).

``signoff run signoff/mmt.toml -j 8 --record --out build/signoff/full15`` on
touchup1, by hand, since signoff14 still held ``build/signoff/full``. From its
log, before the machine was shut down with drc and the checks after it still
running::

   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config.op_wstrb[0]$_DFFE_PP_/Q 300.7 fF (at most 300)
                      (the same pin in mode shift)
   PASS  antenna      1 of 1 items passed
   PASS  slack        36 of 36 items passed

and lock, design, size, structure, placement, bench, crossings, coverage,
equiv, grid, parasitics and corners passed. The three SRAM slew pins and
``fanout46782`` of signoff14 no longer miss. ``u_config.op_wstrb[0]`` was under
its limit on eco10 and went over it once nets beside it were rerouted, so
the touch-up now also sizes up the driver of any pin within 3% of its limit
(``mmt_fix_electrical 0.03``). signoff15 has no verdict either.

A report of every pin takes about four minutes a corner on this level (probe
``margin1``, placement estimate of route14's placed database), so with a
margin the procedure reads the worst 2,000 pins of each section and reads more
only while the last is still within the margin. In probe ``margin2`` on the
same database it found 3 drivers with no margin, 12 at 3% and 242 at 30%, in
13, 3 and 5 s.

Own checks on touchup1, by hand with signoff15's slow SPEF: the clock tree as
on eco10 (8 of 9, ``clk_axi`` -0.343 ns apart), ``scripts/check_routed.tcl``
4 of 5 (the readout band, as on eco9), revision-b 4 of 4 with its variant
failing as it must, reset-xsim passed (1,650 samples), scan-shift passed
(19,424 flops in 6 chains).

Matching ``clk_axi`` at the clock-tree stage
--------------------------------------------

The trial above showed that ``clk_axi`` cannot be delayed after the repair
without a setup miss, since the repair had used the early ``clk_axi`` as
margin on paths from the AXI slave into the core. The chain at the
``clk_axi`` port is therefore built longer at the clock-tree stage, where every
later repair sees it: ``flow/cts.tcl`` now ends it with ``clk_axi``'s latest
arrival at least 0.15 ns behind ``clk_core``'s on the placement estimate, in
place of at most 0.15 ns ahead. On route13 the estimate read ``clk_axi``
0.052 ns ahead and sign-off's extraction of the repaired level 0.343 ns ahead,
so the aim is about 0.14 ns ahead on the extracted layout. (The stage's log
line printed the difference with its sign turned: route13's "latest arrival
0.052 ns behind clk_core" meant 0.052 ns ahead.)
