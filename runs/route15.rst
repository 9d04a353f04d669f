Rebuild on the frozen outline, with the hit table's setup and the readout band fixed at their causes
=====================================================================================================

Run ``route15`` rebuilds the level from an empty build folder in a fresh
clone, with every fix below in one run: the outline frozen at the
specification's figure (``MMT_OUTLINE``, core 2,889.12 x 1,806.84 um), the
side switch register of the enumerator, and the readout bus blockages. The
flow through clock-tree synthesis ran from ``1cfe224``; the clone was then
moved to ``f8108e2``, whose flow differs only in route-stage files, so the
stage hashes kept synthesis to clock-tree synthesis and redid routing. All
stages ran with ``FLOW_CORES=12``.

Setup at the hit table's clock gate enables
-------------------------------------------

Sign-off of touchup3 (run signoff16) failed on setup at the copies of the hit
table's low gate, ``u_fit_core.u_hit_table.u_fit_low_gate``::

   Startpoint: u_fit_core.u_enumerator.issue_active$_DFFE_PN0P_
   Endpoint: u_fit_core.u_hit_table.u_fit_low_gate.u_cell_copy_315
             (rising clock gating-check end-point clocked by clk_core)
                             1.887    1.887   clock network delay (propagated)
        2    0.066    0.424    0.617    2.504 ^ u_fit_core.u_enumerator.issue_active$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        ...
        5    0.022    0.126    0.245    5.827 v place33094/X (sg13g2_buf_1)
        1    0.011    0.142    0.142    5.969 ^ _342911_/Y (sg13g2_nand2_1)
        ...
        8    0.156    0.262    0.446    8.412 ^ fanout46655/X (sg13g2_buf_4)
                             1.176    8.694   clock network delay (propagated)
                                     -0.159   slack (VIOLATED)

The gate's enable is ``fit_start || side_switch``. The side switch was a
decode of the enumerator's ``active``, ``side`` and ``remaining``, and it also
selects the 528 fit bank registers of slots 0 and 1, so the decode took 1.2
ns and the select's buffer tree another 1.7 ns before the enable's own tree.
The 32 gate copies (one for each group of at most 32 registers, made by
``flow/cts.tcl``) stand from x 80 to 2,122 um, 65 to 2,086 um from the
enumerator's flip-flop, and the enable's tree to them took 2.5 ns. Each copy's
clock arrives 0.71 ns before the launching register's, because the copy sits
ahead of its registers in the tree. The repair closed the path by sizing on
trial4 (+0.056 ns), less than the 0.39 ns by which the flow's extraction and
sign-off's differ on the same level.

The fix is at the source of the enable: the enumerator loads a register of its
own with the switch one cycle ahead, and ``side_switch`` is that register.
``make side-switch-proof`` proves by induction that it equals the decode in
every cycle, and it fails on a variant that compares it with the decode one
cycle early. The bench (17 of 17), coverage and mutants (28 of 30, 19 of 20,
the same survivors) passed on the change (``signoff run --only
lock,design,bench,coverage,mutants``, run rtl_ss). The other source of the
enable, ``fit_start``, read +0.594 ns at the high gate's copies on touchup5
with sign-off's extraction, so it is now the nearer limit of this class.

Readout bus band
----------------

The record band1 gives the cause: the global router had no notion of the band,
and bus nets left it over the hit buffers where Metal5 above or below it cost
the same. ``flow/bus_band.tcl`` now blocks Metal5 over each hit buffer outside
the band, from the die edge up to 150 um above the buffer, and Metal2 to
Metal4 in the die margin below it; Metal5 has no global-route reserve. In the
strip test band2 every bus net then crossed both buffers inside the band.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - route14
     - route15
   * - ``clk_core`` insertion and skew with the SRAM pins, clock-tree stage estimate (ns)
     - 2.035, 0.397
     - 2.045, 0.687 (the three two-port SRAMs at 1.357 to 1.379 ns)
   * - global route overflow
     - 0
     - 0
   * - setup WNS and TNS after the global-route stage (ns)
     - -0.40, -1.11
     - -1.41, -4.90
   * - global-route stage (min)
     - 22 on twelve threads
     - 45 on twelve threads, beside other runs
   * - detailed route (min), passes to 0 violations
     - 31, 24
     - 61 beside other runs, 14
   * - antenna nets after detailed route
     - 57
     - 45
   * - flow's final report: setup WNS, hold WNS (ns)
     - -0.14, -0.07
     - -0.78 (one endpoint), -0.04
   * - utilization
     - 55.8%
     - 55.8%

The clock-tree stage left the three two-port SRAMs 0.3 ns ahead of the
registers; the repair's SRAM clock step puts delay buffers in front of their
clock buffers (12 in eco12).

The one endpoint of the final report is ``u_hit_front.u_loader_up.u_premultiply.terms[41]``,
reached through ``_344689_`` (``sg13g2_xor2_1``), whose net ``_099593_`` is
routed 1,950 um for 243 um between its pins (0.39 pF, 5 ns slew)::

   1    0.39    5.02    3.70    7.99 ^ _344689_/X (sg13g2_xor2_1)
                                -0.78   slack (VIOLATED)

The driver stands just above ``u_hit_buf_dn``, inside the new Metal5 blockage,
and the route runs down into the band, 704 um west along it, and back. Four
nets in all are routed more than three times their span plus 300 um. The
150 um blockage above the buffers takes Metal5 from the cells there, so this
is a cost of the band fix; a lower blockage would be the next trial.

Repair on the routed database (eco12)
-------------------------------------

From sign-off's extraction of the routed level::

   worst slack max -1.432
   worst slack min -0.023
   eco: 61 clock sinks moved to leaf nets
   eco: 87 drivers made larger, 7 SRAM outputs buffered, left: ... _344689_/X ...
   eco: 2 sram clock buffer size steps, 12 delay buffers
   eco: after the repair, before rerouting
   worst slack max -1.403
   worst slack min 0.020
   eco: 324 cells added, 906 nets rerouted

The repair has no larger cell than ``sg13g2_xor2_1`` and judges the unchanged
net on its extraction, so the path stayed at -1.40 ns. The touch-up of
``05f63a4`` therefore buffers every such detoured net at its driver, so that
the net is rerouted.

Touch-up (``05f63a4``)
----------------------

The clone was moved to ``05f63a4`` ahead of the touch-up, whose hash took in
the changed ``flow/eco_touchup.tcl`` and redid only that stage. From sign-off's
extraction of eco12's level::

   worst slack max -1.435
   worst slack min -0.450
   touchup: 4 detoured nets buffered at their drivers (sg13g2_buf_4)
   touchup: 21 drivers made larger
   worst slack max -1.201
   worst slack min 0.020
   touchup: 20 cells added, 134 nets rerouted

The slack after the edits is the touch-up's own reading before rerouting, and
it still held the old extraction on the four detoured nets, among them
``_099593_``, so it does not show what the buffers gained.

What did not run
----------------

The machine was replaced while the touch-up's antenna and reroute step ran.
The touch-up's result, its sign-off, the project's own checks and the routed
readout band check on route15 never ran, and the build folder was lost with
the machine. The clean rebuild that follows (route16) starts from an empty
build folder with the flow files of this run and the touch-up of
``05f63a4``.
