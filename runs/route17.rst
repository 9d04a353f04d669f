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

The sign-off run (``signoff run signoff/mmt.toml -j 15 --record --out
build/signoff/full``, started by ``make signoff-a``) began at 18:26 UTC. At
18:53 every check but DRC had finished, all of them passing. From the run's
log::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  electrical   19 of 19 items passed, 352 s
   PASS  slack        36 of 36 items passed, 380 s
   PASS  corners      12 of 12 items passed, 381 s
   PASS  gatesim      24 of 24 items passed, 514 s
   PASS  constrained  19 of 19 items passed, 750 s
   PASS  clocks       22 of 22 items passed, 750 s
   PASS  sdc          24 of 24 items passed, 751 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1109 s
   PASS  lvs          11 of 11 items passed, 1253 s

Placement, size, structure, antenna, grid, macros, crossings, power,
exceptions and rtl pass too, and frozen and rebuilt are N/A, as in route16.
DRC had not finished when this record was written, shortly before the
session's stop, which ends the run. This level has no verdict. The run wrote no ``report.json`` and made no
``--record`` row. The slack figures are therefore not given here, and
``runs/signoff.csv`` still holds route16's. The project's own checks come
after the sign-off run in ``make signoff-a``, so they did not run either.
``scripts/check_routed.tcl`` was run by hand on the final database (variant
``touchup``), and it passes::

   PASS readout bus wiring: 817 nets from 136 + 136 stage flip-flops, 361.2 of 410.8 mm on Metal5, crossing on Metal5 inside the band 30 to 110 um above the core: 136 over u_hit_buf_dn.u_macro, 137 over u_hit_buf_up.u_macro, 0 wires over a hit buffer outside it
   6 passed, 0 failed

This level clears route16's three misses (electrical, clocks and the routed
bus) in the checks that finished. To finish it, run ``make signoff-a`` in the
same build folder. Every flow stage is up to date there, so only the sign-off
run and the own checks are redone.

The lock check is N/A because this clone sits outside the project folder. It
is N/A in CI's clones too.
