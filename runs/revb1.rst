Revision B on touchup5
======================

Run ``revb1`` is the first build of revision B: ``make revb-stage
FLOW_CORES=2`` with the stage of ``4868df2`` (``flow/revision_b.tcl``), on a
copy of revision A's final database of run ``touchup5`` and on sign-off's
extraction of that database (``signoff run signoff/mmt.toml --only
parasitics -D variant=touchup``, 3 of 3 items passed). The stage took 129
minutes on two threads, most of it in the two detailed routes.

The stage
---------

The script moved the 34 tower pins to the north edge, from x = 1,464.48 to
1,512.00 um in the order of the specification's pin table. Each tower port
buffer (a ``sg13g2_buf_1`` at the west edge in revision A) became a
``sg13g2_buf_4`` in the top row beside its pin. The paths from there to the
registers are 961 to 1,075 um long, so each got one more ``sg13g2_buf_4``.
From the stage's log::

   revb: tower_valid    input5002, 1043 um to its register, 1 repeaters
   revb: tower_ready    output5255, 974 um to its register, 1 repeaters
   revb: 34 repeaters on the tower paths
   [INFO RSZ-0035] Found 21 fanout violations.
   [INFO RSZ-0038] Inserted 37 buffers in 21 nets.
   [INFO RSZ-0059] Removed 5 buffers.
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   revb: 67 cells added, 34 resized, 34 moved, 1 removed, fill aside
   revb: 156 nets rerouted

The resizer counts antenna diodes as fanout loads, and sign-off leaves them
out (its electrical check notes this). The 21 nets are of the kind that the
timer's own fanout report of the extraction run lists on ``touchup5``, up to
20 loads with the diodes, so these 37 buffers were most likely not needed.
They are inside the budget and were kept. The setup repair worked on 89 endpoints within its 0.05 ns margin
and left the worst slack at +0.056 ns.

The first detailed route went from 2,383 violations to 0 in five passes. As
in ``touchup5`` (1,006 there), 1,063 Metal1 spacing violations stayed through
the first three passes and went in the fourth. The antenna check then found 11 nets,
the repair put in 21 diodes, and the second detailed route went from 498
violations to 0 in four passes. The next antenna check found none, and the
flow's final report and GDS followed.

In the final database every tower path holds exactly two ``sg13g2_buf_4``
between the pin and the register (the port buffer and one repeater), 68 cells
on the 34 paths.

Port slacks
-----------

Before the edits the script read sign-off's extraction of ``touchup5`` and
timed the ports with revision A's constraints and then with revision B's.
The figures after are from an STA session on revision B's final database with
sign-off's extraction of it (the sign-off run below), revision B's functional
SDC, and the slow and fast corners loaded together, as in the stage. Sign-off's
own slack check gives the same 2.105 ns at ``tower_ready``.

The tower inputs gain 0.49 ns. In revision A a ``sg13g2_buf_1`` at the west
pin drove about 0.6 mm to each register, and two ``sg13g2_buf_4`` now drive
about 1 mm. ``tower_ready`` loses 0.67 ns to its 1 mm of new wire, which its
own register drives to the first repeater. The paths of the hit inputs and
the decision outputs were not touched. Their setup slack falls by the 0.8 ns
that their budgets grew, and stays above 2.4 ns.

.. table:: Worst slack at the moved and tightened ports (ns)

   =================  ======  ==============  ==============  ==============
   ports              check   A, A's budgets  A, B's budgets  B, B's budgets
   =================  ======  ==============  ==============  ==============
   tower inputs       setup   2.526           2.117           2.609
   tower inputs       hold    0.174           0.175           0.144
   ``tower_ready``    setup   3.163           2.771           2.105
   ``tower_ready``    hold    0.303           0.302           0.451
   hit inputs         setup   3.307           2.499           2.499
   hit inputs         hold    0.054           0.055           0.055
   decision           setup   3.226           2.435           2.434
   decision           hold    0.157           0.155           0.157
   whole design       setup   0.056           0.056           0.048
   whole design       hold    0.022           0.022           0.020
   =================  ======  ==============  ==============  ==============

Sign-off groups
---------------

``signoff run signoff/mmt_b.toml --only
lock,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,antenna,frozen,goals
-j 2 -v --out build/signoff/revb1`` on the stage's result, from the work tree
of ``05993a1``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  frozen       5 of 5 items passed, 175 s
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass outline: 0 changes
           pass pins: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: pins: frozen.except allows 34 changes
   PASS  electrical   19 of 19 items passed, 493 s
   PASS  parasitics   3 of 3 items passed, 496 s
   PASS  slack        36 of 36 items passed, 498 s
           pass setup/func/slow_1p08V_125C: 0.047903 ns (at least 0), u_fit_core.u_enumerator.issue_active$_DFFE_PN0P_/Q to u_fit_core.u_hit_table.u_fit_low_gate.u_cell_copy_315/GATE
           pass output_setup/func/slow_1p08V_125C: 2.1051 ns (at least 0), u_back_end.u_tower_ingest.tower_ready$_DFF_PN0_/Q to tower_ready
   PASS  exceptions   3 of 3 items passed, 1166 s
   PASS  constrained  19 of 19 items passed, 1167 s
   PASS  clocks       22 of 22 items passed, 1167 s
   PASS  sdc          24 of 24 items passed, 1167 s
   ERROR goals        1 of 5 items passed, 0 s
           error bench_event_interval_cycles: this run measured no figure bench_event_interval_cycles; ...
           error die_area_um2: this run measured no figure die_area_um2; ...
           pass eco_cells: 135 (at most 1500)
   figures: cells_added=67 cells_removed=1 cells_resized=34 cells_moved=34 nets_rerouted=752 ... clock_latency_ns=1.9111 clock_skew_ns=0.40834 port_skew_ns=0.073008 clock_slew_ps=95.438 ...
   SIGNOFF FAIL mmt_b (not signed off): 10 passed; failed: goals; not run: ...

The goals check fails because this run left out the bench and the placement
check, which measure the figures of the locked goals (event interval,
latency, fits per event, die area). Revision B's own goal passes: 67 cells
added, 34 resized and 34 moved, 135 against 1,500. The removed cell is a
buffer that the setup repair took out. Sign-off's clock figures (1.911 ns latency,
0.408 ns skew, 95 ps slew) are those of revision A's tree, which the
``frozen`` check finds unchanged.

Setup and hold pass in both modes at every corner. The worst are setup
+0.048 ns (func, slow), on the hit table's clock gate enable that limited
revision A too, and hold +0.020 ns (fast, both modes).

Revision B's constraints were also run early, ``signoff run
signoff/mmt_b.toml --early`` on revision A's final database (``touchup5``):
lock, constrained (19 of 19), exceptions (3 of 3) and sdc (24 of 24) pass,
SIGNOFF PARTIAL as an early run must end.

Own checks
----------

``make revision-b-compare`` on the stage's result::

   PASS revision B srams: 8 SRAMs of revision A in the same places and orientations
   PASS revision B grid: 16391 Metal5 and TopMetal1 supply shapes in revision A, 16391 in B, 0 not in B, 0 new
   PASS revision B other pins: 623 pins besides the tower stream's with revision A's shapes
   PASS revision B tower pins: 34 tower pins on the north edge, x 1464.48 to 1512.00 um in the written order (the east half starts at 1454.40 um)
   PASS revision B budgets: 141 of 141 port delays replaced (33 tower and 66 hit inputs at 3.4 ns, tower_ready at 3.4 ns, 41 decision outputs at 3.8 ns), 1853 other lines as revision A's
   9 passed, 0 failed
   revision-b-compare: revision B passes; variants sram:srams strap:grid pin:other-pins order:tower-pins budget:budgets fail their items as they must

The four items of revision A's layout that the same script holds (tower
input registers, north band, decision reach, tower reach) pass on
``touchup5`` as before. Each new item failed on its variant, from
``build/revision_b_VARIANT.log``::

   NOTE variant sram: u_hit_buf_dn.u_macro 10 um east
   FAIL revision B srams: 8 SRAMs of revision A: u_hit_buf_dn.u_macro at 872910 11340 MX, was 862910 11340 MX
   NOTE variant strap: a TopMetal1 strap of VDD 1 um east
   FAIL revision B grid: 16391 Metal5 and TopMetal1 supply shapes in revision A, 16391 in B, 1 not in B, 1 new, first lost: VDD TopMetal1 2860880 0 2864880 1829520
   NOTE variant pin: decision_valid one track east
   FAIL revision B other pins: 623 pins besides the tower stream's: decision_valid at {Metal2 1151420 1828520 1151620 1829520}, was {Metal2 1150940 1828520 1151140 1829520}
   NOTE variant order: tower_data[0] and tower_data[1] swapped
   FAIL revision B tower pins: 34 tower pins: position 3 from the west holds tower_data[1], not tower_data[0]
   NOTE variant budget: tower_data[7] at 3.0 ns
   FAIL revision B budgets: 140 of 141 port delays replaced (...): missing: set_input_delay 3.4000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {tower_data[7]}]

``make clock-tree`` on the stage's result with sign-off's extraction of it
(``FINAL_RESULTS`` and ``SIGNOFF_OUT`` set to revision B's) passes 9 of 9, as
revision A's tree must: ``clk_core`` insertion 2.154 ns (limit 2.7), skew
0.546 ns (limit 0.6), ``clk_axi`` 0.088 ns ahead of ``clk_core``.

``make check-routed`` on the stage's result passes 3 of 6. Its outline and
readout bus items fail exactly as on ``touchup5`` (core 2,888.64 um wide
against the frozen 2,889.12 um, and the bus wiring of the pending row
``readout_band_route``). Its pin-side item fails on the 34 tower pins, which
it holds to revision A's west edge::

   FAIL pin sides: tower_data[0] on north, tower_data[10] on north, ... (34 misplaced, 0 without a pin)

That is revision B's design, so revision B's own checks in ``make signoff``
leave this script out, and ``revision-b-compare`` holds the pins instead.

``make reset-xsim`` and ``make scan-shift CI_CORES=2`` on the stage's
netlist pass::

   PASS reset x simulation: 1650 control output samples after reset, none unknown
   chain 0: 3238 flip-flops, 673 bits compared
   ...
   chain 5: 3237 flip-flops, 674 bits compared
   scan_shift: PASS

Not run
-------

Revision B is not signed off. Sign-off's DRC and LVS, equivalence, the
netlist checks (structure, crossings, gate-level simulation), the bench with
its coverage and mutants, routing, power and IR drop were not run on it.
Placement (3 of 3), grid (7 of 7) and macros (11 of 11) were run afterwards on
their own (``--only placement,macros,grid``) and pass. The flow's own reports
of the stage, such as its IR drop of 0.14% on VDD, are not sign-off figures.

The stage ran on a copy of ``touchup5`` in this work tree's build folder.
Revision A will be rebuilt, and revision B must then be made again from the
new database.
