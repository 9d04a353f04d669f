Runs
====

Every run that decided something, failed ones included. Figures come from the
run's own reports: the bench and mutant figures from ``signoff``'s
``report.json``, the flow figures from OpenROAD-flow-scripts' metrics of the
stage reached (slow corner, estimated parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS / count
     - overflow
     - DRC
     - area
     - record
   * - bench1
     - ``c42aeb6`` and work tree
     - bench, 11 of 12 runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`bench_r2_latency`
   * - bench2
     - ``ddf2371``
     - bench, 12 of 12 runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`bench_r2_latency`
   * - mut1
     - ``ddf2371``
     - coverage and mutants, passed with 8 survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`mutants`
   * - place1
     - ``ddf2371`` RTL, uncommitted flow scripts
     - detailed placement
     - -3.31
     - -14,298
     - 267 endpoints, TNS -49.4
     - not run
     - not run
     - 2,018,080 um2 of cells, 536,242 um2 of macros, 50.8%
     - :doc:`place1`
   * - place2
     - ``e35839a``
     - detailed placement, timed with the func SDC
     - -2.15
     - -693
     - not judged (ideal clocks)
     - not run
     - not run
     - 2.017 mm2 of cells, 50.9%
     - :doc:`place1`
   * - ci1
     - ``e35839a``
     - ``.ci/run`` on a fresh clone: bench, coverage (96.3% lines, 93.8% branches), mutants (29 of 30, 20 of 20), flow through global placement, checks, early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`mutants`
   * - early1
     - ``e35839a``
     - ``signoff run --early`` on the global placement: lock, sdc (24 of 24), constrained (19 of 19), exceptions (3 of 3) pass; placement not applicable (the kit needs no taps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`place1`
   * - int1m
     - ``4075f40``
     - coverage (96.96% lines, 94.74% branches) and mutants (27 of 30, 19 of 20), passed with 4 survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`mutants`
   * - m1
     - ``8f71fe6``
     - coverage (96.96% lines, 94.89% branches) and mutants (28 of 30, 19 of 20), passed with 3 survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`mutants`
   * - grt1
     - ``e35839a`` placement, with the clock-tree and route hooks in development (committed in ``854e70a``)
     - clock tree (2,309 hold buffers), global route stopped with congestion
     - -0.63 (after the tree)
     - -70.1
     - +0.03 slow, +0.02 fast
     - 5,128
     - not run
     - \-
     - :doc:`grt_band`
   * - map200
     - ``e35839a`` RTL, map channel 200 um
     - placement and global route alone, no clock tree
     - \-
     - \-
     - \-
     - 2 at the map banks
     - \-
     - \-
     - :doc:`grt_band`
   * - place3
     - ``4075f40``
     - detailed placement, timed with the func SDC, no repair
     - -0.83
     - -14.7
     - not judged (ideal clocks)
     - not run
     - not run
     - 1.919 mm2 of cells (scan), 50.4%
     - :doc:`place3`
   * - grt-band
     - ``place3`` databases
     - global route of the 136 ro_in nets alone
     - \-
     - \-
     - \-
     - 2,187; 0 with the upstream hit buffer moved away
     - \-
     - \-
     - :doc:`grt_band`
   * - ci2
     - ``854e70a``
     - ``.ci/run`` on a fresh clone: failed, the flow's make raced its stages under make -j 2 ('No rule to make target 2_1_floorplan.sdc')
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci3
     - ``baf971e``
     - ``.ci/run`` on a fresh clone, passed in 1,185 s: model, bench, coverage, mutants (28 of 30, 19 of 20), flow through global placement with its checks (17 of 17 floorplan items), early sign-off (sdc, constrained, exceptions)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`mutants`
   * - xsim1
     - ``baf971e``, synthesised netlist of ``4075f40``
     - ``scripts/reset_xsim.tcl``: 1,650 control-output samples after reset, none unknown
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - place4
     - ``854e70a``
     - detailed placement with setup repair, timed with the func SDC; floorplan check 17 of 17
     - -0.24
     - -0.24
     - -0.64 (ideal clocks, not judged)
     - not run
     - not run
     - 50.2% of the core
     - :doc:`place4`
   * - scan4
     - ``507cc4c`` script, netlist of ``place4``
     - ``scripts/scan_shift.py``: six chains of 3,237 to 3,238 flip-flops shift their data, 2 lockup latches
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cts4
     - ``854e70a``
     - clock trees and repair; ``scripts/clock_tree.tcl`` fails insertion (3.038 ns), skew (0.648 ns), clk_axi match and SRAM clock order
     - -0.34
     - -0.39
     - 0.00, 2,331 hold buffers
     - not run
     - not run
     - \-
     - :doc:`cts4`
   * - size1
     - ``9cb48c7``, synthesised netlist of ``4075f40``
     - ``signoff run --only size``: passed, 94,471 logic cells against at most 99,000 (193,970 with buffers and ties)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route4
     - ``854e70a``
     - stopped during its first global route, once the band experiments showed the blocked Metal5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route5`
   * - route5
     - ``9cb48c7``
     - global route: 586 overflows, all on the ro_in nets over u_hit_buf_up; ended during the incremental global route after repair_design (over 45 minutes)
     - \-
     - \-
     - \-
     - 586
     - not run
     - \-
     - :doc:`route5`
   * - ci4
     - ``66de550``
     - ``.ci/run`` on a fresh clone, passed in 1,338 s while run route5 held 8 threads: model, bench, coverage, mutants (28 of 30, 19 of 20), flow through global placement with its checks (17 of 17), early sign-off (sdc, constrained, exceptions)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci5
     - ``75303dd``
     - ``.ci/run`` on a fresh clone, passed in 1,362 s: model, bench, coverage, mutants, flow through global placement with its checks (17 of 17), early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route6
     - ``6ea87f5``
     - global route: 586 overflows again; stopped during repair_timing once the wide-via cause was found
     - \-
     - \-
     - \-
     - 586
     - not run
     - \-
     - :doc:`route7`
   * - route7
     - ``0b345b3``
     - GDS; global route 0 overflows, detailed route 0 violations, 37 antenna nets; final report on the flow's nominal extraction
     - -1.27
     - -81.92
     - 92 violations
     - 0
     - 0
     - 2,925,167 um2 (56%)
     - :doc:`route7`
   * - ci6
     - ``cc8a93c``
     - ``.ci/run`` on a fresh clone, passed in 1,599 s beside route7's hold repair: model, bench, coverage, mutants, flow through global placement with its checks (17 of 17), early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff7
     - ``cc8a93c`` (configuration), route7's database
     - sign-off of route7: 14 checks pass (LVS, routing, grid, macros among them); antenna, parasitics, electrical, slack and clocks fail; the netlist checks could not read the netlist; DRC unfinished at commit
     - -1.827 (slow)
     - -240.8 (slow)
     - -0.127 (slow), 18 endpoints
     - \-
     - unfinished
     - \-
     - :doc:`signoff7`
   * - eco1 to eco3
     - work tree of ``ddca7d8``
     - repair on the routed database, stopped early (nominal extraction, then ``DRT-0509``); eco2's repair reached setup +0.043 ns on the nominal extraction
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`eco4`
   * - eco4
     - ``ddca7d8``
     - repair on sign-off's SPEF: setup -1.827 to +0.052 ns and hold -0.127 to +0.020 ns before rerouting (estimates for new nets); detailed route 0 violations, 62 antenna diodes, second detailed route unfinished at commit
     - +0.052 (estimate)
     - \-
     - +0.020 (estimate)
     - \-
     - 0 (before the diodes)
     - \-
     - :doc:`eco4`
   * - ci7
     - ``ddca7d8``
     - ``.ci/run`` on a fresh clone, passed in 1,608 s beside sign-off and eco4: model, bench, coverage, mutants, flow through global placement with its checks, early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - cts8
     - branch ``cts-tree``, ``37e88e4``
     - clock-tree stage alone from place4's placement (merged into main as ``fee8b75``): clock gates copied by register group, SRAM pins hung on the register tree; insertion 2.590 ns, skew 0.528 ns, clk_axi 0.081 ns apart, every SRAM pin ahead of its capture registers (placement parasitics); setup -0.33 / -0.71 ns, 1,020 hold buffers
     - -0.33
     - -0.71
     - 0.00
     - \-
     - \-
     - \-
     - :doc:`cts8`
   * - ci8
     - ``e175f58``
     - ``.ci/run`` on a fresh clone, passed in 1,521 s beside sign-off's DRC and eco4: model, bench, coverage, mutants, flow through global placement with its checks, early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - eco5
     - ``debe80c``
     - repair on route7's database with register clock pins moved off branch nets (85 pins) and up to three antenna rounds; 279 cells added, 858 nets rerouted; cut off in the first detailed-route pass when the machine was shut down, and its build folder lost
     - not reached
     - \-
     - not reached
     - \-
     - not reached
     - \-
     - :doc:`eco5`
   * - route8
     - ``debe80c``
     - the flow from the checkout on a new machine (synthesis to detailed route, previous clock tree); placement reproduced place4's floorplan figures (17 of 17); stopped in the detailed route at 2 h 36 min to take the clock tree of cts8 instead
     - -1.21 (placed)
     - -69.6 (placed)
     - \-
     - not kept
     - not reached
     - 2,621,850 um2 (50.2%)
     - :doc:`route9`
   * - route9
     - ``fee8b75`` (clock tree), ``dfeb233`` (global route)
     - route8's placement, the clock tree of cts8, global route 0 overflow (routed twice, see record), detailed route 0 violations in 39 minutes, 219 antenna nets, GDS; clock tree on the flow's extraction: insertion 2.329 ns, skew 0.610 ns, clk_axi 0.006 ns apart; readout band 111 and 79 of 136 nets
     - -0.698
     - -13.78
     - -0.025, 7 endpoints
     - 0
     - 0
     - 2,931,330 um2 (56.2%)
     - :doc:`route9`
   * - eco6
     - ``dfeb233``
     - repair on route9's database with sign-off's SPEF: setup -1.123 to -0.347 ns, hold -0.036 to +0.020 ns (estimates), 55 clock sinks moved, 164 cells added; detailed route 0 violations; stopped by GRT-0232 in the antenna repair (232 nets)
     - -0.347 (estimate)
     - -115.6 (estimate)
     - +0.020 (estimate)
     - \-
     - 0 (before the diodes)
     - \-
     - :doc:`route9`
   * - ci9
     - ``fee8b75``
     - ``.ci/run`` on a fresh clone, exit 0 in 731 s, not counted: the sign-off process of an earlier trial in the same folder survived its stop and wrote into this trial's mutant folder and log
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci10
     - ``4955dea``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 620 s: model, bench, coverage, mutants, flow through global placement with its checks (17 of 17), early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route10
     - ``8f42da3``
     - detailed route and final report, from a new machine's empty build folder
     - -0.728
     - -19.75
     - -0.051 / 16
     - 0
     - 0
     - 56.2%
     - :doc:`route10`
   * - bench11a
     - ``fc0f272`` before its bench change
     - ``signoff run --only lock,design,bench,coverage,mutants``: pass; mutants 28 of 30 and 19 of 20, new survivor 104
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`mutants`
   * - bench11b
     - ``fc0f272``
     - the same checks: pass; bench 17 of 17, coverage 3 of 3, mutants 28 of 30 and 19 of 20, survivor 104 killed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`mutants`
   * - route11
     - ``fc0f272``
     - global route, stopped there as planned (three threads beside route10)
     - -0.65
     - -4.12
     - \-
     - 0
     - \-
     - \-
     - :doc:`route11`
   * - eco7
     - ``8f42da3`` (pending list of ``e31e49a``)
     - repair on route10's routed database, antenna repair, fill, final report and GDS
     - -2.247
     - -21.58
     - +0.008 / 0
     - \-
     - 0
     - 56.3%
     - :doc:`route10`
   * - signoff10
     - ``e4b95ea`` (flow of ``8f42da3``)
     - ``signoff run signoff/mmt.toml -j 10`` on eco7, every check in both modes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`signoff10`
   * - ci11
     - ``54df5db``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 1,220 s beside the sign-off run signoff10 (ten threads): model, coefficient select proof, bench, coverage, mutants, flow through global placement with its checks (17 of 17), early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci12
     - ``4fd2fdf``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 1,179 s beside the last DRC deck part of signoff10 (one thread)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route12
     - ``41f5db5`` (RTL of ``fc0f272``)
     - clock tree to detailed route and final report; synthesis and placement of route11
     - -0.580
     - -1.47
     - -0.051 / 5
     - 0
     - 0
     - 56.2%
     - :doc:`route12`
   * - cts13
     - ``0caf742`` (branch ``cts-sram-buffer``)
     - clock tree on route12's placement, three threads, stopped at global route; not merged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`cts13`
   * - signoff12
     - ``5e36f8f`` (flow of ``41f5db5``)
     - ``signoff run signoff/mmt.toml -D variant=base -j 6`` on route12 before its repair, every check in both modes
     - -1.238
     - \-
     - -0.022 / 9
     - \-
     - 0 (SIGNOFF FAIL: antenna, clocks, record)
     - \-
     - :doc:`route12`
   * - eco8
     - ``700c09b`` (flow of ``41f5db5``)
     - repair on route12's routed database, reroute and antenna rounds; the figures are the repair's estimate before rerouting
     - +0.028
     - \-
     - +0.020 / 0
     - \-
     - 0 after each reroute
     - \-
     - :doc:`route12`
   * - ci13
     - ``64f571a``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 1,417 s beside eco8 (eight threads) and signoff12's last DRC deck part
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - eco9
     - ``d931e32`` (flow of ``41f5db5``)
     - repair on route12 again (eco8 was ended by a stop), reroute, three antenna rounds, final report and GDS; flow report on its nominal extraction
     - +0.11
     - 0.00
     - -0.04 / 3
     - \-
     - 0
     - 56%
     - :doc:`route12`
   * - signoff13
     - ``d931e32``
     - ``make signoff FLOW_CORES=8`` on eco9, every check in both modes, ``--record``
     - -0.437
     - -3.207
     - -0.037 / 2
     - \-
     - 0 (SIGNOFF FAIL: antenna)
     - \-
     - :doc:`route12`
   * - own13
     - ``d931e32``
     - own checks on eco9 by hand: clock tree 8 of 9 (skew 0.607 ns), check_routed 4 of 5, reset-xsim and revision-b pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route12`
   * - rcfit1
     - ``85f0f96``
     - probe: flow wire estimates against sign-off's extraction on route12, fitted values written to ``flow/layer_rc.tcl``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`rcfit1`
   * - route13
     - ``85f0f96``
     - floorplan to detailed route and final report with the fitted wire values; 0 DRT violations, 48 antenna nets after it; flow report on its nominal extraction
     - -0.27
     - -0.62
     - -0.10 / 77
     - 0
     - 0
     - \-
     - :doc:`route13`
   * - ci14
     - ``f472f5a``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 1,349 s beside route13 and signoff13
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - strict13
     - ``d931e32``
     - probe: the stricter antenna deck of ``signoff help closing`` with KLayout on route12's and eco9's GDS, 124 and 3 gate places over the ratio
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route12`
   * - eco10
     - ``2c119a1``
     - ``make eco FLOW_CORES=12`` on route13: electrical pre-pass on sign-off's extraction (66 drivers larger, 6 SRAM outputs buffered), repair, 81 hold buffers, antenna rounds 66, 11, 0 nets; DRT 0; flow report on its own extraction
     - 0.37
     - 0
     - no miss
     - \-
     - 0
     - \-
     - :doc:`route13`
   * - signoff14
     - ``2c119a1``
     - ``make signoff FLOW_CORES=8`` on eco10; setup, hold and antennas pass, 3 slew and 1 capacitance pin open; cut off in drc by the machine's shutdown, no verdict
     - pass
     - \-
     - pass
     - \-
     - not known
     - \-
     - :doc:`route13`
   * - own14
     - ``2c119a1``
     - own checks on eco10 by hand: clock tree 8 of 9 (skew 0.577 ns passes, ``clk_axi`` 0.343 ns ahead)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route13`
   * - touchup1
     - ``3fb19cb``
     - ``make touchup FLOW_CORES=8`` on eco10: 3 drivers larger, 6 nets rerouted, DRT 0, 0 antenna nets; flow report on its own extraction
     - 0.37
     - 0
     - no miss
     - \-
     - 0
     - \-
     - :doc:`route13`
   * - touchup2
     - ``3fb19cb`` and work tree
     - trial: two more ``clk_axi`` port stages in the touch-up; setup +0.014 to -0.179 ns on the extraction, stopped before routing
     - -0.179
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route13`
   * - signoff15
     - ``3fb19cb``
     - ``signoff run`` every check on touchup1 by hand; slack 36 of 36 and antenna pass, electrical 1 capacitance pin (300.7 fF against 300); cut off in drc by the machine's shutdown, no verdict
     - pass
     - \-
     - pass
     - \-
     - not known
     - \-
     - :doc:`route13`
   * - own15
     - ``3fb19cb``
     - own checks on touchup1 by hand: clock tree 8 of 9, check_routed 4 of 5 (band), revision-b 4 of 4, reset-xsim and scan-shift pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route13`
   * - ci15
     - ``2c119a1``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 1,083 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci16
     - ``3fb19cb``
     - ``.ci/run`` on a fresh clone, cut off by the machine's shutdown before it ended
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route14
     - ``5b8336e``
     - ``make final FLOW_CORES=12`` on a new machine, synthesis to GDS in 88 minutes, ``clk_axi`` chain 0.15 ns behind ``clk_core`` at the clock-tree stage; 0 DRT violations, 57 antenna nets after it; flow report on its own extraction
     - -0.14
     - -0.14
     - -0.07 / 66
     - 0
     - 0
     - 55.8%
     - :doc:`route14`
   * - margin1
     - ``5b8336e`` and work tree
     - probe: a report of every pin's slew and capacitance on route14's placed database, about four minutes a corner; stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route13`
   * - margin2
     - ``bc28438``
     - probe: ``electrical_miss_drivers`` on route14's placed database, 3, 12 and 242 drivers at margins 0, 3% and 30%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route13`
   * - drc_base14
     - ``bc28438``
     - ``signoff run --only drc -D variant=base -j 3`` on route14's GDS before the repair: PASS, 3 of 3, 5,308 s
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - :doc:`route14`
   * - eco11
     - ``bc28438``
     - ``make eco FLOW_CORES=12`` on route14: 58 drivers larger, 2 SRAM outputs buffered, 93 hold buffers, antenna rounds 74, 9, 0 nets; DRT 0; flow report on its own extraction
     - 0.23
     - 0
     - 0.005 / 0
     - \-
     - 0
     - 55.9%
     - :doc:`route14`
   * - touchup3
     - ``bc28438``
     - ``make touchup FLOW_CORES=12`` on eco11: 16 drivers larger, 4 SRAM outputs buffered, 59 nets rerouted, DRT 0, 0 antenna nets; flow report on its own extraction
     - 0.23
     - 0
     - 0.005 / 0
     - \-
     - 0
     - 55.9%
     - :doc:`route14`
   * - path14
     - ``bc28438``
     - probe: eco11 on sign-off's extraction, slow corner: setup -0.159 ns, TNS -0.83 ns, the hit table's clock gate enables
     - -0.159
     - -0.83
     - \-
     - \-
     - \-
     - \-
     - :doc:`route14`
   * - own16
     - ``bc28438``
     - own checks on touchup3 by hand with signoff16's extraction: clock tree 9 of 9 (``clk_axi`` 0.088 ns ahead, skew 0.544 ns), check_routed 4 of 5 (band), revision-b 4 of 4, reset-xsim and scan-shift (6 of 6 chains) pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`route14`
   * - ci17
     - ``bc28438``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 704 s beside the repair run eco11
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - touchup4
     - ``bc28438`` and work tree
     - trial: the touch-up with setup and hold repair on sign-off's extraction of eco11, variant ``trial4``; 10 setup endpoints repaired, 4 hold buffers, 78 nets rerouted, DRT 0, 0 antenna nets
     - 0.049
     - \-
     - 0.021
     - \-
     - 0
     - \-
     - :doc:`route14`
   * - trial4
     - ``bc28438``
     - ``signoff run --only parasitics,slack,electrical,antenna -D variant=trial4``: slack 36 of 36, antenna pass, electrical fails only on its stale pending row
     - 0.056
     - \-
     - 0.022
     - \-
     - \-
     - \-
     - :doc:`route14`
   * - signoff16
     - ``bc28438``
     - ``make signoff FLOW_CORES=8`` on touchup3, every check in both modes, ``--record``: SIGNOFF FAIL on slack (setup, 10 endpoints) and electrical (a stale pending row); 27 checks pass, DRC among them
     - -0.160
     - -0.822
     - 0.018 / 0
     - \-
     - 0
     - \-
     - :doc:`route14`
   * - ci18
     - ``8526388``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 595 s beside sign-off run signoff16
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci19
     - ``293f5ae``
     - ``.ci/run`` on a fresh clone with an empty HOME, passed in 675 s beside the touch-up run touchup5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - touchup5
     - ``293f5ae``
     - ``make touchup FLOW_CORES=8`` on eco11 with the touch-up of ``8526388`` (setup and hold repair on sign-off's extraction): as trial4, DRT 0, 0 antenna nets; flow report on its own extraction; not signed off
     - 0.42
     - 0
     - 0.005 / 0
     - \-
     - 0
     - 55.9%
     - :doc:`route14`
   * - band1
     - flow files of the commit that adds this record, on touchup5's database
     - global and detailed route of the south strip (250 um) with the bus band blockages and no Metal5 reserve, three threads; routed check: 131 and 130 of 136 across in the band, 0 wires outside it, 11 round the north edge
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - :doc:`band1`
