Clean rebuild of revision A with route16's fixes (route17)
==========================================================

Run ``route17`` rebuilds revision A from an empty build folder in a fresh clone
of ``1360563``. That clone first ran ``make place FLOW_CORES=10``. Then
``make signoff-a FLOW_CORES=11 SIGNOFF_CORES=15`` ran in the same folder:
revision A only, so that its sign-off has the machine to itself. Before the
repair stage began, the clone was fast-forwarded to ``5a9dc8e``, and before the
sign-off run to ``9db6b73``. Those commits change only files that no stage up
to the routed level reads: ``flow/eco_procs.tcl``, ``flow/eco_touchup.tcl``,
``flow/revision_b.tcl`` and ``signoff/pending``. The stage hashes of
``Makefile.flow`` cover synthesis to routing and were unchanged, so every stage
ran exactly once, with the scripts of ``9db6b73``.

Route16's fixes carried here:

- Metal5 blockage 80 um above the hit buffers, down from 150 (run band3).
- Net splitting for drivers that have no larger size (run split1).
- The touch-up's clock slew split (trial touchupt, runs/touchupt.rst).

Flow stages
-----------

Every figure up to detailed routing is the same as band3's, which ran the
same scripts on a copy of route16's placement.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - global route
     - overflow 0, setup WNS -0.58 ns, TNS -2.58 ns (stage estimate), 164 hold buffers; 32 min against route16's 45
   * - detailed route
     - 0 violations
   * - flow's final report
     - setup -0.33 ns, TNS -0.33 ns (flow's extraction)
   * - project's routed check on the routed level (``scripts/check_routed.tcl`` on variant ``base``, by hand)
     - every item passes: readout bus 136 of 136 nets across ``u_hit_buf_dn`` and 137 across ``u_hit_buf_up`` on Metal5 inside the band, 0 wires outside it
   * - repair (eco)
     - -0.886 / -0.023 ns before, on sign-off's extraction; +0.057 / +0.020 ns after, before rerouting (new nets on the estimate); 112 drivers made larger, 7 SRAM outputs buffered, 294 cells added, 899 nets rerouted, 0 antenna violations; flow's final report setup +0.30 ns, TNS 0
   * - touch-up
     - -0.126 ns setup before, on sign-off's extraction of the repaired level; 4 detoured nets buffered; clock nets ``clknet_leaf_29_clk_ro`` (``late_n`` at 0.350 ns at slow) and ``clknet_leaf_9_clk_ro`` (``capture_n`` at 0.172 ns) split; 16 drivers made larger, 3 SRAM outputs buffered, 2 SRAM BIST inputs (``A_BIST_BM[26]`` of ``u_map_bank0`` and ``u_map_bank2``) given a buffer of their own; +0.061 / +0.020 ns after, before rerouting; 38 cells added, 121 nets rerouted, 0 routing and 0 antenna violations

The repair moved ``u_ro_reset_sync.capture_n`` onto ``clknet_leaf_9_clk_ro``
(its step for sinks on branch nets). There it read 0.172 ns at slow, just over
the touch-up's 170 ps, and was split too.

Sign-off of revision A
----------------------

The first sign-off run (18:26 UTC, ``-j 15``) was cut by the session's stop
while DRC ran, after every other check had passed. In the next session the
clone was fast-forwarded to ``f5cb7bf``, which adds only records and the
README, and ``make signoff-a FLOW_CORES=11 SIGNOFF_CORES=11`` ran again in the
same build folder from 19:33 UTC. Every flow stage was up to date by its
content hashes, so only the sign-off run (``signoff run signoff/mmt.toml -j 11
--record --out build/signoff/full``) and the own checks ran. It ended at 21:08
UTC with::

   PASS  drc          3 of 3 items passed, 5546 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed as in the first run: design, bench, placement, size,
structure, antenna, crossings, equiv, coverage, grid, macros, parasitics,
electrical (19 of 19), corners, slack (36 of 36), mutants, gatesim, power,
exceptions, routing, clocks (22 of 22), constrained, sdc, rtl, ir and lvs. The
lock check is N/A in the clone, which has no copy of the locked limits beside
it to compare with.
``signoff lock`` in the project folder, on the same locked files, printed
``LOCK PASS``. DRC took 92 minutes of the run's 94.

.. list-table:: Worst slack on sign-off's extraction (report.json of this run)
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.057
     - +0.015
   * - func
     - typical
     - +2.721
     - +0.073
   * - func
     - fast
     - +3.022
     - +0.015
   * - shift
     - slow
     - +5.036
     - +0.015
   * - shift
     - typical
     - +5.962
     - +0.073
   * - shift
     - fast
     - +6.456
     - +0.015

The worst setup path is internal to ``u_hit_front.u_loader_up``
(``buffer_hit[13]`` to ``stage_coefficients[23]``). The worst hold paths are
the BIST data registers into ``u_hit_buf_dn``'s BIST data inputs at slow
(+0.0148 ns) and a hit table register at fast (+0.0154 ns). The touch-up aimed
at +0.05 ns setup and +0.02 ns hold on its own reading; sign-off's hold is
5 ps under that aim, on nets that the touch-up rerouted.

Other figures of the run: clock slew 81.8 ps at typical (limit 150), port skew
0.086 ns (limit 0.5), electrical worst ``u_hit_buf_dn.u_macro/B_BIST_DIN[19]``
at 0.576 ns against 0.595 ns at slow, static IR drop 0.124% (1.49 mV), power
131.4 mW, cell area 2,381,046 um2 (55.9% of the core), wire 8.86 m, 0 DRC
and 0 router violations.

Own checks
----------

``make own-checks`` followed in the same target and passed every check. Lines
from the log, shortened where marked with ``...``::

   chain 0: 3238 flip-flops, 673 bits compared
   ...
   chain 5: 3237 flip-flops, 674 bits compared
   netlist: 19425 scan flip-flops, 557 latches
   scan_shift: PASS
   PASS reset x simulation: 1650 control output samples after reset, none unknown
   PASS clk_core insertion: 2.201 ns (limit 2.7)
   PASS clk_core skew: 0.495 ns, earliest 1.706 ns at u_map_bank1.u_macro/A_BIST_CLK (limit 0.6)
   PASS clk_axi insertion: 2.093 ns against clk_core's 2.201 ns, -0.108 ns apart (limit 0.3)
   NOTE clk_ro: insertion 1.370 ns, skew 0.365 ns over 276 registers (no limit)
   PASS readout bus wiring: ... 136 over u_hit_buf_dn.u_macro, 137 over u_hit_buf_up.u_macro, 0 wires over a hit buffer outside it
   PASS tower reach: east half of the north edge 920.7 to 2518.0 um from the register box, ...
   own checks passed: scan-shift reset-xsim clock-tree check-routed revision-b

The "latches" line counted the 555 delay cells (``sg13g2_dlygate4sd3_1``)
with the 2 lockup latches (``sg13g2_dllrq_1``); see runs/revb17.rst.

``runs/signoff.csv`` holds this run's recorded figures.
