Release 1.1 layout, field registers held in the map-bank channel (route19)
==========================================================================

Run ``route19`` continues trial ``place18b`` (runs/route18.rst) to GDS and
sign-off. Its build folder is place18b's: route18's synthesis and floorplan
(RTL, constraints and flow of ``aa85447``, which ``HEAD`` still has) with
placement, clock tree and global route redone with ``flow/readout.tcl`` of
``bd02b38``. No stage's inputs changed between those commits and the ones
below, so the content hashes kept every stage up to global route. The run
used ``PDK_ROOT=/opt/pdk`` and ``FLOW_HOME=/opt/orfs/flow``.

How it ran
----------

1. On 2026-12-26 at 04:21 UTC, with the clone at ``922c2b3``: ``make route
   FLOW_CORES=14`` (detailed route, 37 minutes, 0 violations).
2. At 05:10 UTC, at ``c69551d`` (both touch-ups' setup repairs without buffer
   removal): ``make signoff FLOW_CORES=11 SIGNOFF_CORES=4``. The finish of
   variant ``base`` ran, and the repair (variant ``eco``) stopped with
   ``[ERROR GRT-0703]`` in its setup repair (``flow/eco.tcl``), after it had
   removed four buffers, as route18's touch-up did (trial repro0703).
3. At 05:36 UTC, at ``3419240`` (the repair's and revision B's stage's setup
   repairs without buffer removal too): ``make signoff FLOW_CORES=11
   SIGNOFF_CORES=4`` again in the same folder. Sign-off's extraction of the
   routed level was kept (its input had not changed), the GDS merge of
   ``base`` ran again, and every stage from the repair on ran in this call.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis, floorplan, placement, clock tree, global route
     - as place18b (runs/route18.rst): overflow 0, setup WNS -0.153 ns after
       the stage's repair
   * - detailed route
     - 0 violations, 37 minutes at 14 threads
   * - flow's final report
     - setup +0.04 ns, TNS 0 (flow's extraction; route18 -1.18 ns)
   * - repair (eco)
     - -0.539 ns setup and -0.002 ns hold before, on sign-off's extraction of
       the routed level (route18 -1.419 ns); +0.036 ns and +0.021 ns after,
       before rerouting, at ``u_hit_front.u_loader_dn.stage_coefficients[27]``;
       119 drivers made larger and 8 SRAM outputs buffered by the electrical
       pass, 114 cells added, 678 nets rerouted
   * - touch-up
     - -0.245 ns setup and -0.099 ns hold before, on sign-off's extraction of
       the repaired level; 1 detoured net buffered (``u_kick.field[14]``,
       1,178 um routed for 261 um of span); 28 drivers made larger; +0.051 ns
       and +0.020 ns after, on its own reading; 10 cells added, 150 nets
       rerouted
   * - revision B stage and touch-up
     - 25,634 registers and clock tree cells frozen, 34 repeaters on the
       tower paths, 63 cells added, 36 resized, 36 moved; touch-up 9 cells
       added, 40 nets rerouted

Both repairs ran without buffer removal and neither stopped.

Sign-off of revision A
----------------------

``signoff run signoff/mmt.toml -j 4 --record --out build/signoff/full``
(``3419240``) ended in::

   SIGNOFF FAIL mmt (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, drc, lvs, ir, power, gatesim, rtl, equiv, bench,
coverage and mutants among them. The two failures:

- ``slack``, setup at func slow: -0.023 ns on
  ``u_fit_core.g_lane[5].u_fit_lane.up_chi2[5]`` to
  ``u_fit_core.u_upstream_best.cycle_chi2[10]``, 2 of 41,076 endpoints. The
  touch-up had read +0.051 ns on its estimate for the nets it changed, so its
  0.05 ns margin was short by 0.074 ns.
- ``slack``, setup at shift slow: -6.955 ns from ``scan_en`` to the SCE pin
  of ``u_config.g_coef_side[0].g_word[23].g_byte[3].u_gate.u_cell``, 195 of
  61,310 endpoints. scan_en reaches its scan flip-flops and clock gates
  through chains of up to 45 ``sg13g2_buf_1`` (35.8 ns from the pin). The
  flow's SDC left scan_en's setup paths out, so only the fanout repair
  buffered the net. This is the first sign-off run that times scan_en in
  shift mode (``d4aa32d``); release 1.0's shift mode held it at 1.
- ``crossings``, item unlisted/shift: 1,668 crossings in shift mode with no
  entry, the three reset pins into their synchronisers and clk_axi/clk_core
  paths. Shift mode defines the three clocks on their own ports, and the
  reset entry named the func mode only.

Hold: +0.020 ns. The record check wrote the figures to the clone's
``runs/signoff.csv``; that file is not committed, since the run failed.

``make own-checks`` followed: scan-shift passed (19,516 scan flip-flops in
six chains of 3,252 to 3,253, 2 latches), reset-xsim passed, clock-tree passed
(clk_core insertion 2.163 ns, skew 0.587 ns against 0.6), revision-b passed
(tower registers, north band, decision and tower reach). check-routed failed
one item::

   FAIL readout bus wiring: 817 nets from 136 + 136 stage flip-flops, 352.9 of 414.7 mm on Metal5, crossing on Metal5 inside the band 30 to 110 um above the core: 124 over u_hit_buf_dn.u_macro, 137 over u_hit_buf_up.u_macro, 0 wires over a hit buffer outside it

The same check on the routed level of variant ``base`` passes (136 and
137), and on the repaired level of variant ``eco`` reads 133. Twelve nets
from ``u_readout.stage1`` to their first repeaters east of
``u_hit_buf_dn`` (``u_readout.stage1[21]``, ``[27]``, ``[30]``, ``[35]``
to ``[38]``, ``[45]``, ``[51]``, ``[62]``, ``[94]``, ``[102]``) leave the
band on the touch-up's level: each runs up the channel between the two hit
buffers, east above ``u_hit_buf_dn``'s top edge on the lower layers, and
down to its repeater, whose place did not change (all 136 first repeaters are
in the band in the placed, routed and touched-up databases). Some of these
nets carry antenna diodes of the repair rounds. The repair and the touch-up
reroute every net whose pins changed with the global router, which does not
know the band, and their antenna rounds reroute more; which of these took
each of the twelve nets was not traced.

Sign-off of revision B
----------------------

``signoff run signoff/mmt_b.toml -j 4 --record --out build/signoff/revb``
failed the same two checks (setup at func slow -0.029 ns on the same path,
3 endpoints; at shift slow -7.743 ns from scan_en, 265 endpoints; crossings
unlisted/shift). frozen, electrical, lvs, power and 17 more passed. The run
was stopped by hand at 09:01 UTC to free its cores, before drc, ir, gatesim,
rtl, mutants and macros had ended, so it has no verdict and B's own checks
did not run.

Changes after route19
---------------------

- ``48d3940``: both sign-off configurations declare clk_axi and clk_core
  related (one source with aligned edges in either mode, integration notes)
  and take the reset pins as ``reset`` crossings in shift mode too. Trial
  ``xtest`` ran ``signoff run signoff/mmt.toml --only crossings`` with them
  on route19's level of revision A: 5 of 5 passed.
- ``75fe7f1``: the flow's constraints (``flow/mmt.sdc``, ``flow/mmt_b.sdc``)
  time scan_en's setup paths against 28 ns from the port, in place of the
  false path, and the repairs' setup margin is 0.1 ns. Trial ``sechk`` read
  route19's level of revision A in OpenSTA with sign-off's slow extraction
  and the new constraints: the scan_en paths read -8.95 ns there (TNS
  -1,082.6 ns), against -6.955 ns in sign-off's shift mode, so the flow's
  bound is about 2 ns the stricter.

Trial place20 (``75fe7f1``, fresh clone, empty build folder, ``make place
FLOW_CORES=10`` and ``make route FLOW_CORES=10``) ran synthesis, floorplan,
placement, clock tree and global route: overflow 0, setup WNS -0.354 ns
after the stage's repair (place18b -0.153 ns), worst at
``u_bist.bist_dout[10]``; the stage report's worst slack -0.36 ns. With the
placement estimate of its global-route database, the scan_en paths meet the
28 ns bound by 6.51 ns (worst at clock gates of the hit table, 22.22 ns
against 28.72 ns), where route19's placement-era tree read 35.8 ns from the
pin. Its detailed route was started and then stopped by hand at 09:03 UTC
for the change below.

The readout bus nets that left the band: a probe of the three levels showed
that the repair sized 8 of the 136 ``u_readout.stage1`` flip-flops from
sdfrbpq_1 to sdfrbpq_2 and the touch-up 16 more, and legalisation moved
several of them (up to about 30 um); each of those nets was then rerouted,
some with antenna diodes from the repair's rounds. A second probe read the
routed level of variant ``base`` with sign-off's slow extraction of it: 8
stage 1 outputs carried 0.31 to 0.32 pF against the 0.3 pF limit of
sdfrbpq_1's Q (slews 1.3 to 2.0 ns, setup slack over 6 ns), so the
electrical pass sized their drivers. ``a84efaf`` makes stage 1 sdfrbpq_2
(Q up to 0.6 pF) in the placement hook, before global placement. Trial
place21 reran placement to global route with it in the same folder
(synthesis and floorplan kept by their hashes): the floorplan and placement
check passed 17 of 17, overflow 0, setup WNS -0.119 ns after the stage's
repair (place20 -0.354 ns), 68 hold buffers there. The stage report's worst
slack is -0.40 ns (TNS -1.56 ns), on ``u_bist.bist_active`` to
``u_config.resp_code[1]``, which was not analysed, and its worst slew is at
``u_strip_mask.u_macro/A_DIN[29]`` (2.28 ns against 0.60), of the kind that
the repair's electrical pass buffers on the routed level. The run was stopped
by hand at 09:49 UTC, to free the cores for a CI run, while the stage was
still writing its metrics: the figures above are from its log and report,
and its global-route database was not written, so the next run starts from
the clock tree's.
