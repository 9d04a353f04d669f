Revision B on route17
=====================

Run ``revb17`` builds revision B on revision A's signed-off level of run
route17 (variant ``touchup``), in the same build folder, and signs it off.
Three targets ran there one after the other:

- ``make revb-stage FLOW_CORES=4`` with the stage of ``f5cb7bf``
  (``flow/revision_b.tcl``, unchanged since ``5a9dc8e``), beside revision A's
  sign-off run. It first extracted revision A's final level with sign-off
  (``--only parasitics``, 3 of 3 items passed).
- ``make revb-touchup FLOW_CORES=6`` with ``cf9bde8``, the new touch-up
  (``flow/revision_b_touchup.tcl``, variant ``revb_touchup``). It first
  extracted the stage's level with sign-off (``signoff/mmt_b.toml --only
  parasitics -D variant=revb``).
- ``make signoff-b FLOW_CORES=4 SIGNOFF_CORES=14`` with ``48f0610``: every
  flow stage up to date by its content hashes, then ``signoff run
  signoff/mmt_b.toml -j 14 --record --out build/signoff/revb`` and revision
  B's own checks.

The stage
---------

The script moved the 34 tower pins to the north edge, from x = 1,464.96 to
1,512.48 um. They sit one site (0.48 um) east of the places in the
specification's table, which came from revb1 on a die one site narrower than
the frozen outline. Each tower port buffer became a ``sg13g2_buf_4`` in the top
row beside its pin. The paths from there to the registers are 962 to 1,072 um
long, so each got one more ``sg13g2_buf_4``. From the stage's log::

   revb: 25486 registers and clock tree cells frozen
   revb: tower_valid    input5002, 1023 um to its register, 1 repeaters
   revb: tower_ready    output5255, 975 um to its register, 1 repeaters
   revb: 34 repeaters on the tower paths
   revb: 63 cells added, 41 resized, 39 moved, 0 removed, fill aside
   eco: 63 cells added, 168 nets rerouted

The first detailed route and the antenna round (8 nets, 9 pins) ended at 0
violations, and the next antenna check found none. On the repair's own reading
(sign-off's extraction of revision A, changed nets on the placement estimate)
the stage ended at setup +0.057 ns and hold +0.020 ns.

The touch-up
------------

Sign-off's extraction of the stage's level read setup -0.061 ns, on nets that
the stage had rerouted, as on trial revbt (-0.146 ns there). The touch-up then
did what follows. From its log::

   revb: before the touch-up, on sign-off's extraction of revision B
   worst slack max -0.061
   worst slack min 0.020
   revb: 25486 registers and clock tree cells frozen
   eco: 1 drivers made larger, 2 SRAM outputs buffered, 0 nets of largest drivers split, left:
   [INFO RSZ-0099] Repairing 8 out of 8 (100.00%) violating endpoints...
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0033] No hold violations found.
   revb: after the touch-up, on sign-off's extraction of unchanged wires
   worst slack max 0.050
   worst slack min 0.020
   eco: 2 cells added, 12 nets rerouted

The detailed route ended at 0 violations and the antenna check at 0 nets. No
frozen cell changed.

Port slacks
-----------

``scripts/port_slacks.tcl`` timed the ports that revision B moves or tightens,
one corner a session, with the SPEF of each level's sign-off run: revision A's
final level with A's and with B's functional SDC (run route17's extraction),
and revision B's final level with B's (this run's extraction). Setup is at the
slow corner and hold at the fast corner; the figures are worst slack in ns.

.. list-table::
   :header-rows: 1

   * - ports
     - A, A's budgets
     - A, B's budgets
     - B, B's budgets
   * - tower inputs (33)
     - +2.442 / +0.152
     - +2.042 / +0.152
     - +2.554 / +0.174
   * - ``tower_ready``
     - +3.212 / +0.282
     - +2.812 / +0.282
     - +2.286 / +0.399
   * - hit-stream inputs (66)
     - +3.298 / +0.047
     - +2.498 / +0.047
     - +2.498 / +0.047
   * - decision outputs (41)
     - +3.222 / +0.182
     - +2.422 / +0.182
     - +2.398 / +0.182

The tower inputs gain 0.51 ns with the port buffer at the pin and one
repeater. ``tower_ready`` loses 0.53 ns: its register stays where revision A
put it, about 1 mm from the new pin. Every port keeps over 2.2 ns of setup.
At slow the worst setup of the whole level is +0.048 ns in this session,
against +0.050 ns on the touch-up's own reading.

Sign-off of revision B
----------------------

``signoff run signoff/mmt_b.toml -j 14 --record --out build/signoff/revb``
ran from 21:58 to 23:37 UTC, DRC 95 minutes of it, and ended with::

   PASS  frozen       5 of 5 items passed, 625 s
   PASS  drc          3 of 3 items passed, 5689 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmt_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every check passed: design, bench, placement, size, structure, antenna, grid,
crossings, equiv, coverage, macros, mutants, parasitics, electrical (19 of
19), slack (36 of 36), corners, frozen, gatesim, power, exceptions,
constrained, clocks, sdc, rtl, routing, ir, lvs, drc and goals. The lock
check is N/A in the clone, as for route17.

The frozen check compared revision B with revision A's final level: 0 changes
to the clock tree, the logic, the outline and the pins other than the 34
tower pins that ``[frozen]`` excepts. Revision B's goal counts 65 cells added,
43 resized and 41 moved, 149 in all against the 1,500 allowed. They are the
stage's 63, 41 and 39 and the touch-up's 2 added and 2 resized.

.. list-table:: Worst slack on sign-off's extraction (report.json of this run)
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.048
     - +0.038
   * - func
     - typical
     - +2.732
     - +0.073
   * - func
     - fast
     - +3.022
     - +0.021
   * - shift
     - slow
     - +5.036
     - +0.038
   * - shift
     - typical
     - +5.962
     - +0.073
   * - shift
     - fast
     - +6.456
     - +0.021

The worst setup path is ``u_hit_front.u_ingest_up.stage[0][54]`` to
``u_hit_front.u_loader_up.stage_coefficients[58]``, the endpoint group that
missed on trial revbt; the touch-up's own reading was +0.050 ns. Other figures:
clock slew 82.0 ps at typical, port skew 0.086 ns, static IR drop 0.124% on
VSS and 0.078% on VDD, power 131.4 mW, cell area 2,382,197 um2 (55.9%), 0 DRC
and 0 router violations.

Own checks
----------

``make own-checks`` for revision B followed in the same target and passed
every check. Lines from the log, shortened where marked with ``...``::

   chain 0: 3238 flip-flops, 673 bits compared
   ...
   chain 5: 3237 flip-flops, 674 bits compared
   netlist: 19425 scan flip-flops, 560 latches
   scan_shift: PASS
   PASS reset x simulation: 1650 control output samples after reset, none unknown
   clk_core      18964         22       1.706    1.929     2.201    0.495
   clk_axi         187          0       2.027    2.039     2.093    0.066
   clk_ro          276          0       1.004    1.066     1.370    0.365
   PASS revision B srams: 8 SRAMs of revision A in the same places and orientations
   PASS revision B grid: 16391 Metal5 and TopMetal1 supply shapes in revision A, 16391 in B, 0 not in B, 0 new
   PASS revision B other pins: 623 pins besides the tower stream's with revision A's shapes
   PASS revision B tower pins: 34 tower pins on the north edge, x 1464.96 to 1512.48 um in the written order (the east half starts at 1454.64 um)
   PASS revision B budgets: 141 of 141 port delays replaced (33 tower and 66 hit inputs at 3.4 ns, tower_ready at 3.4 ns, 41 decision outputs at 3.8 ns), 1853 other lines as revision A's
   revision-b-compare: revision B passes; variants sram:srams strap:grid pin:other-pins order:tower-pins budget:budgets fail their items as they must
   own checks passed: scan-shift reset-xsim clock-tree revision-b-compare

The clock arrivals are revision A's to the picosecond. The scan check's
"latches" line counted every cell whose name begins ``sg13g2_dl``, the delay
cells ``sg13g2_dlygate4sd3_1`` included: revision B's netlist has the 2
lockup latches of revision A (``sg13g2_dllrq_1``) and 558 delay cells against
A's 555; the 3 more came from revision B's stage. The count is only printed,
and from ``scripts/scan_shift.py`` of the next commit it counts latches only (2
on this netlist).

After this run the frozen-cell list and check of both scripts moved into one
file, ``flow/revb_procs.tcl`` (``387a24a``). A probe on this run's final level
froze the same 25,486 cells with it, and the check stopped on one frozen cell
moved by one site. Revision B's stage has not yet run in full with that file.
