Clean rebuild of revision A and its sign-off (route16)
======================================================

Run ``route16`` is ``make signoff FLOW_CORES=10 SIGNOFF_CORES=5`` in a fresh
clone of ``a2fd0b1`` with an empty build folder, on a new machine whose cache
held nothing. It carries every fix of route15: the frozen outline, the side
switch register, the readout bus blockages (Metal5 150 um above the hit
buffers) and the touch-up that buffers detoured nets. Revision A's sign-off
ran beside revision B's stage.

Flow stages
-----------

Every stage up to the repair gave route15's figures, so the flow repeats
exactly with ten threads as with twelve.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - figures
   * - synthesis to detailed placement
     - 21
     -
   * - clock-tree synthesis
     - 8
     - ``clk_core`` insertion 2.045 ns, skew 0.687 ns with the SRAM pins (stage estimate)
   * - global route
     - 45
     - overflow 0, setup WNS -1.41 ns, TNS -4.90 ns (stage estimate)
   * - detailed route
     - 50
     - 0 violations after 14 passes
   * - flow's final report
     - 6
     - setup -0.78 ns at one endpoint (``_099593_``, flow's extraction)
   * - repair (eco)
     - 57
     - -1.432 / -0.023 ns before, -1.403 / +0.020 ns after, on sign-off's extraction of unchanged nets; 324 cells added
   * - touch-up
     - 45
     - 4 detoured nets buffered, 21 drivers made larger, 20 cells added; flow's final report setup +0.42 ns, TNS 0

The four nets that the touch-up buffered were routed 1,299 to 1,948 um for
180 to 391 um of span. The touch-up's own slack reading (-1.201 ns) kept the
old extraction of ``_099593_``, whose driver now sees only the buffer's input.
The flow's own extraction of the result reads setup +0.42 ns.

Sign-off of revision A
----------------------

From the run's log::

   PASS  slack        36 of 36 items passed, 388 s
   FAIL  electrical   11 of 19 items passed, 382 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _317475_/B 2.585 ns (at most 2.507), _317897_/B 2.585 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _257060_/Y 330.3 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 4 pins over; worst u_hit_buf_dn.u_macro/B_BIST_DIN[20] 0.5588 ns (at most 0.476), ...
           fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_hit_buf_dn.u_macro/B_BIST_DIN[20] 0.4766 ns (at most 0.38), ...
   FAIL  clocks       20 of 22 items passed, 1273 s
           fail slew/func/typ_1p20V_25C: 365.45 ps (at most 150), u_ro_reset_sync.late_n$_DFF_P_/CLK; 7 of 19427 pins over
   PASS  lvs          11 of 11 items passed, 1957 s
   PASS  routing      6 of 6 items passed, 2212 s

The shift mode gives the same electrical and clock items. Setup and hold pass
in every mode and corner on sign-off's extraction, so the hit table's class
and the detoured nets are closed on this level. The misses that are left are
new, and each has the readout band's blockage in its cause.

Causes of the new misses
------------------------

**Clock slew on ``clk_ro``.** The leaf ``clkbuf_leaf_29_clk_ro``
(``sg13g2_buf_16`` at x 1,056, y 161 um) drives five stage 1 flip-flops at x
798 to 853 um and the synchroniser's ``late_n`` and ``sync_n`` at x 1,597 to
1,615 um, y 78 to 81 um, east of ``u_hit_buf_dn``. The clock-tree stage made
that cluster, and signoff17 passed it on touchup5, whose route had no
blockage. Its net now runs round the blocked Metal5 above the buffer and
reaches the synchroniser at 365 ps at the typical corner.

**SRAM BIST inputs at the typical and fast corners.** ``net41641``, a
``sg13g2_buf_16`` at x 1,877 um, drives ``B_BIST_DIN[20]`` of
``u_hit_buf_dn`` and two buffers up to 660 um away (0.295 pF of wire), and
``net41936`` is alike (0.339 pF). The pins stand on the buffer's top edge,
under the blockage. The SRAM's own slew limit is 0.476 ns at the typical and
0.38 ns at the fast corner, and the repair and the touch-up judge only the slow
corner, where these pins pass.

**Slow-corner slew and capacitance.** ``_257060_/Y`` drives 330 fF, and the
pins behind ``_317473_`` see 2.585 ns. The touch-up listed both drivers as
left, since it only sizes, and they have no larger cell.

Fixes for the next build
------------------------

The blockage above the hit buffers is now 80 um (run band3), which halves the
detours at global route.

The repair's and the touch-up's electrical step now splits the net of a driver
that has no larger size: an SRAM input that misses gets a ``sg13g2_buf_4``
beside its pin, and any other such net a ``sg13g2_buf_16`` at its driver
(``split_miss_net`` in ``flow/eco_procs.tcl``). In a session on route16's
final database with sign-off's slow and fast extraction (run split1, no
reroute, new nets on the placement estimate) it found the six drivers that
sign-off names and left no slew or capacitance violator at either corner::

   eco: electrical round 0, 6 drivers of misses
   eco: _317473_/Y drives its loads through a buffer
   eco: u_hit_buf_dn.u_macro/B_BIST_DIN[20] gets a buffer of its own
   eco: u_hit_buf_dn.u_macro/B_BIST_BM[11] gets a buffer of its own
   eco: u_hit_buf_dn.u_macro/B_BIST_BM[9] gets a buffer of its own
   eco: _257060_/Y drives its loads through a buffer
   eco: u_hit_buf_dn.u_macro/B_BIST_BM[4] gets a buffer of its own
   eco: electrical round 1, 0 drivers of misses

The step judges the slow and fast corners. The typical corner's SRAM limit
(0.476 ns) lies between them, so it is covered here, but the clock slew limit
of 150 ps is set at the typical corner only and is not judged by the repair.
The ``clk_ro`` cluster therefore still needs its own fix: the synchroniser on
a leaf of its own, or a sink move of the repair that reads the typical
corner's clock slew. The 80 um blockage leaves the logic above the buffer
more Metal5, which may shorten that leaf's route, but no run has shown it.

Verdict and own checks
----------------------

::

   PASS  drc          3 of 3 items passed, 5266 s
   figures: ... setup_slack_ns=0.014887 hold_slack_ns=0.020142 ... power_mw=131.48
   SIGNOFF FAIL mmt (not signed off): 26 passed; failed: clocks, electrical
   FAIL readout bus wiring: 818 nets from 136 + 136 stage flip-flops, 363.7 of 412.2 mm on Metal5, crossing on Metal5 inside the band 30 to 110 um above the core: 135 over u_hit_buf_dn.u_macro, 137 over u_hit_buf_up.u_macro, 0 wires over a hit buffer outside it
   revision-b: the layout passes; variant moved fails as it must
   own checks failed: check-routed

Setup is +0.015 ns and hold +0.020 ns on sign-off's extraction. No bus wire
leaves the band over a hit buffer any more, but the routed check still fails,
since one net crosses ``u_hit_buf_dn`` inside the band on another layer or
not at all; which net was not read in this run. Only ``check-routed`` is named as failed by the own-check loop; the scan
shift, reset and clock-tree results were not read from the log in this session. Revision B's stage was killed (make
error 137, out of memory beside revision A's sign-off and a detailed route of
band3), so B has no level from this run. The figures are in
``runs/signoff.csv``.
