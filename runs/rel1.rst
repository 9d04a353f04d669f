Release build of both revisions (rel1)
======================================

Run ``rel1`` is the build of release 1.0. It ran in a fresh clone with an
empty build folder, outside the project folder, with ``PDK_ROOT=/opt/pdk`` and
``FLOW_HOME=/opt/orfs/flow``.

How it ran
----------

1. On 2026-12-24 at 22:09 UTC, on ``ce7954d``: ``make place FLOW_CORES=10 &&
   make signoff FLOW_CORES=11 SIGNOFF_CORES=4``. Synthesis, floorplan,
   placement, clock tree, global and detailed route and the finish of variant
   ``base`` ran. The session's stop cut the repair stage (variant ``eco``) in
   its antenna rounds.
2. On 2026-12-25 at 01:33 UTC the clone was fast-forwarded to ``71c0cb6``, and
   ``make signoff FLOW_CORES=11 SIGNOFF_CORES=4`` ran again in the same build
   folder. The commits between change ``Makefile.flow`` (revision B's stage
   hashes only), ``flow/revb_procs.tcl``, ``flow/revision_b.tcl``,
   ``flow/revision_b_touchup.tcl`` and ``scripts/scan_shift.py``, besides
   records and docs. No input of a stage up to revision A's touch-up changed,
   so the stages to routing were up to date by their content hashes. The GDS merge
   of variant ``base`` ran again, and every stage from the repair on ran in
   this second call.

So the release build is one clean build folder and the scripts of
``71c0cb6``, but two calls of ``make``: the first was cut by the stop and the
second finished it. No file of the build folder was edited by hand.

The clone's parent folder held a link to the specification's locked limits,
so the lock check compared them in this run (``PASS lock 2 of 2``), where the
clones of route17 and revb17 printed N/A.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - global route
     - overflow 0, setup WNS -0.58 ns, TNS -2.58 ns (stage estimate)
   * - detailed route
     - 0 violations; ``6_final.def`` of variant ``base`` is byte for byte route17's
   * - flow's final report
     - setup -0.33 ns (flow's extraction)
   * - repair (eco)
     - its log is route17's line for line apart from folder names and lines
       with run times or memory:
       -0.886 / -0.023 ns before on sign-off's extraction, +0.057 / +0.020 ns
       after, before rerouting; 112 drivers made larger, 7 SRAM outputs
       buffered, 294 cells added, 899 nets rerouted
   * - touch-up
     - its log is route17's line for line apart from folder names and lines
       with run times or memory;
       ``6_final.def`` is byte for byte route17's
   * - revision B stage
     - first full run of ``flow/revb_procs.tcl``: 25,486 registers and clock
       tree cells frozen, 34 repeaters on the tower paths, 63 cells added,
       41 resized, 39 moved; ``6_final.def`` is byte for byte revb17's
   * - revision B touch-up
     - 25,486 cells frozen; ``6_final.def`` is byte for byte revb17's

Sign-off of revision A
----------------------

``signoff run signoff/mmt.toml -j 4 --record --out build/signoff/full``
ended in::

   SIGNOFF PASS mmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of its 100 figures in ``report.json``, 99 equal route17's. The one that
differs is ``rtl_simulation_s``, the bench's run time (15.2 s against
19.6 s). So the slack table of runs/route17.rst stands for this run: setup
+0.057 ns at func slow, hold +0.0148 ns at func and shift slow, +0.0154 ns
at fast. ``make own-checks`` followed and printed ``own checks passed:
scan-shift reset-xsim clock-tree check-routed revision-b``, with the same
figures as route17 (clk_core insertion 2.201 ns, skew 0.495 ns; 19,425 scan
flip-flops, 2 latches).

Sign-off of revision B
----------------------

``signoff run signoff/mmt_b.toml -j 4 --record --out build/signoff/revb``
ran beside revision A's and ended in::

   SIGNOFF PASS mmt_b: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes to the clock tree, the logic, the outline
and the pins. The goal ``eco_cells`` is 149 (at most 1,500): 65 added, 43
resized, 41 moved. Setup is +0.048 ns at func slow, hold +0.021 ns at func
fast. Of its 106 figures, 105 equal revb17's; ``rtl_simulation_s`` differs
(13.9 s against 18.1 s). ``make own-checks`` for B printed ``own checks
passed: scan-shift reset-xsim clock-tree revision-b-compare``. Revision B's
comparison with A passed its 9 items (SRAMs, 16,391 grid shapes, 623 other
pins, the 34 tower pins at x 1,464.96 to 1,512.48 um in the written order,
141 of 141 port delays), and its five variants failed their items as they
must.

The second call of ``make signoff`` took 275 minutes (01:33 to 06:08 UTC) and
ended with exit status 0. Both ``--record`` runs wrote ``runs/signoff.csv``
equal to the committed file.

Release runs
------------

After ``make signoff``, in the same build folder, each level had a release
run of its own, each with ``-j 3``:

- ``signoff run signoff/mmt.toml --release -j 3 --out build/signoff/rel_a``,
  05:38 to 06:29 UTC::

     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS mmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

- ``signoff run signoff/mmt_b.toml --release -j 3 --out build/signoff/rel_b``,
  06:04 to 06:56 UTC::

     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS mmt_b: 31 passed; not applicable: rebuilt, levels, faults

Both ``report.json`` files say ``release: true`` and list no check as not
run. The release runs leave out the kit's extra DRC rules, as the sign-off
command does at a release of over 10,000 cells (``note: the kit's extra rules
were not run``); the ``make signoff`` runs above ran them on both levels and
passed. The ``record`` check held each level's figures to
``runs/signoff.csv`` within 2%. The four rows of ``signoff/pending``
(``planned_size``, ``close_event_latency``, ``realign_then_overflow``,
``event_time_wrap``) are the project's own keys; the release runs passed with
them listed, and they stay open.

Two earlier starts of the release run of revision A were stopped by the
run's own memory guard, which stops the release run when the machine's
available memory falls under 4 GB, so that the ``make signoff`` runs beside
it are not killed: at 03:36 UTC (about 6 minutes in, beside revision A's
sign-off and B's stage) and at 05:03 UTC (about 12 minutes in, beside B's
sign-off). Neither had judged anything that failed. The run at 05:38 started
once B's sign-off had passed its heaviest part.

Views
-----

``make views-a`` (06:30 to 06:36 UTC) and ``make views-b`` (06:41 to
06:47 UTC) ran on the release build's signed-off levels. Each wrote its
views, read them back with 14 items passing, and its two variants (a cut
Liberty file and a cut LEF) failed as they must. For each revision the LEF, netlist,
both Liberty files and both SDC files are byte for byte those of run views17.
Revision A's GDS differs from views17's only in 339 date records (library and
structure headers); revision B's GDS was not compared.
