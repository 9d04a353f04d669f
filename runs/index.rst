Runs
====

Every run that decided something is listed, failed ones included, with its record where one
was written. Bench and mutant figures come from the ``report.json`` of ``signoff``. Flow
figures are the slow-corner metrics of OpenROAD-flow-scripts at the stage reached, on
estimated parasitics and ideal clocks unless the row says otherwise.

The final reports of route7, route13 and eco9 are on the flow's nominal extraction, and those
of eco10, touchup1, route14, eco11, touchup3 and touchup5 on the flow's own extraction. The
sign-off rows give the slack that the sign-off run reported, and path14 gives eco11's on
sign-off's extraction. The figures of eco4, eco6 and eco8 are the repair's own estimates, and
eco4 and eco6 repaired on sign-off's SPEF. An empty cell is a figure that the run did not give.

============  ====================  ==========================================  ============  ==========  ================  ============  ==============  ================  =======================
run           commit                stage reached                               WNS (ns)      TNS (ns)    hold WNS / count  overflow      DRC             area              record
============  ====================  ==========================================  ============  ==========  ================  ============  ==============  ================  =======================
bench1        ``c42aeb6`` and work  bench, 11 of 12 runs                                                                                                                    `bench_r2_latency <bench_r2_latency.rst>`__
              tree
bench2        ``ddf2371``           bench, 12 of 12 runs                                                                                                                    `bench_r2_latency <bench_r2_latency.rst>`__
mut1          ``ddf2371``           coverage and mutants, passed with 8                                                                                                     `mutants <mutants.rst>`__
                                    survivors
place1        ``ddf2371`` RTL,      detailed placement                          -3.31         -14,298     267 endpoints,    not run       not run         2,018,080 um2 of  `place1 <place1.rst>`__
              uncommitted flow                                                                            TNS -49.4                                       cells, 536,242
              scripts                                                                                                                                     um2 of macros,
                                                                                                                                                          50.8%
place2        ``e35839a``           detailed placement, timed with the func     -2.15         -693        not judged        not run       not run         2.017 mm2 of      `place1 <place1.rst>`__
                                    SDC                                                                   (ideal clocks)                                  cells, 50.9%
ci1           ``e35839a``           ``.ci/run`` on a fresh clone: bench,                                                                                                    `mutants <mutants.rst>`__
                                    coverage (96.3% lines, 93.8% branches),
                                    mutants (29 of 30, 20 of 20), flow through
                                    global placement, checks, early sign-off
early1        ``e35839a``           ``signoff run --early`` on the global                                                                                                   `place1 <place1.rst>`__
                                    placement: lock, sdc (24 of 24),
                                    constrained (19 of 19), exceptions (3 of
                                    3) pass; placement not applicable (the kit
                                    needs no taps)
int1m         ``4075f40``           coverage (96.96% lines, 94.74% branches)                                                                                                `mutants <mutants.rst>`__
                                    and mutants (27 of 30, 19 of 20), passed
                                    with 4 survivors
m1            ``8f71fe6``           coverage (96.96% lines, 94.89% branches)                                                                                                `mutants <mutants.rst>`__
                                    and mutants (28 of 30, 19 of 20), passed
                                    with 3 survivors
grt1          ``e35839a``           clock tree (2,309 hold buffers), global     -0.63 (after  -70.1       +0.03 slow,       5,128         not run                           `grt_band <grt_band.rst>`__
              placement, with the   route stopped with congestion               the tree)                 +0.02 fast
              clock-tree and route
              hooks in development
              (committed in
              ``854e70a``)
map200        ``e35839a`` RTL, map  placement and global route alone, no clock                                              2 at the map                                    `grt_band <grt_band.rst>`__
              channel 200 um        tree                                                                                    banks
place3        ``4075f40``           detailed placement, timed with the func     -0.83         -14.7       not judged        not run       not run         1.919 mm2 of      `place3 <place3.rst>`__
                                    SDC, no repair                                                        (ideal clocks)                                  cells (scan),
                                                                                                                                                          50.4%
grt-band      ``place3`` databases  global route of the 136 ro_in nets alone                                                2,187; 0                                        `grt_band <grt_band.rst>`__
                                                                                                                            with the
                                                                                                                            upstream hit
                                                                                                                            buffer moved
                                                                                                                            away
ci2           ``854e70a``           ``.ci/run`` on a fresh clone: failed, the
                                    flow's make raced its stages under make -j
                                    2 ('No rule to make target
                                    2_1_floorplan.sdc')
ci3           ``baf971e``           ``.ci/run`` on a fresh clone, passed in                                                                                                 `mutants <mutants.rst>`__
                                    1,185 s: model, bench, coverage, mutants
                                    (28 of 30, 19 of 20), flow through global
                                    placement with its checks (17 of 17
                                    floorplan items), early sign-off (sdc,
                                    constrained, exceptions)
xsim1         ``baf971e``,          ``scripts/reset_xsim.tcl``: 1,650
              synthesised netlist   control-output samples after reset, none
              of ``4075f40``        unknown
place4        ``854e70a``           detailed placement with setup repair,       -0.24         -0.24       -0.64 (ideal      not run       not run         50.2% of the      `place4 <place4.rst>`__
                                    timed with the func SDC; floorplan check                              clocks, not                                     core
                                    17 of 17                                                              judged)
scan4         ``507cc4c`` script,   ``scripts/scan_shift.py``: six chains of
              netlist of            3,237 to 3,238 flip-flops shift their
              ``place4``            data, 2 lockup latches
cts4          ``854e70a``           clock trees and repair;                     -0.34         -0.39       0.00, 2,331 hold  not run       not run                           `cts4 <cts4.rst>`__
                                    ``scripts/clock_tree.tcl`` fails insertion                            buffers
                                    (3.038 ns), skew (0.648 ns), clk_axi match
                                    and SRAM clock order
size1         ``9cb48c7``,          ``signoff run --only size``: passed,
              synthesised netlist   94,471 logic cells against at most 99,000
              of ``4075f40``        (193,970 with buffers and ties)
route4        ``854e70a``           stopped during its first global route,                                                                                                  `route5 <route5.rst>`__
                                    once the band experiments showed the
                                    blocked Metal5
route5        ``9cb48c7``           global route: 586 overflows, all on the                                                 586           not run                           `route5 <route5.rst>`__
                                    ro_in nets over u_hit_buf_up; ended during
                                    the incremental global route after
                                    repair_design (over 45 minutes)
ci4           ``66de550``           ``.ci/run`` on a fresh clone, passed in
                                    1,338 s while run route5 held 8 threads:
                                    model, bench, coverage, mutants (28 of 30,
                                    19 of 20), flow through global placement
                                    with its checks (17 of 17), early sign-off
                                    (sdc, constrained, exceptions)
ci5           ``75303dd``           ``.ci/run`` on a fresh clone, passed in
                                    1,362 s: model, bench, coverage, mutants,
                                    flow through global placement with its
                                    checks (17 of 17), early sign-off
route6        ``6ea87f5``           global route: 586 overflows again; stopped                                              586           not run                           `route7 <route7.rst>`__
                                    during repair_timing once the wide-via
                                    cause was found
route7        ``0b345b3``           GDS; global route 0 overflows, detailed     -1.27         -81.92      92 violations     0             0               2,925,167 um2     `route7 <route7.rst>`__
                                    route 0 violations, 37 antenna nets; final                                                                            (56%)
                                    report on the flow's nominal extraction
ci6           ``cc8a93c``           ``.ci/run`` on a fresh clone, passed in
                                    1,599 s beside route7's hold repair:
                                    model, bench, coverage, mutants, flow
                                    through global placement with its checks
                                    (17 of 17), early sign-off
signoff7      ``cc8a93c``           sign-off of route7: 14 checks pass (LVS,    -1.827        -240.8      -0.127 (slow),                  unfinished                        `signoff7 <signoff7.rst>`__
              (configuration),      routing, grid, macros among them);          (slow)        (slow)      18 endpoints
              route7's database     antenna, parasitics, electrical, slack and
                                    clocks fail; the netlist checks could not
                                    read the netlist; DRC unfinished at commit
eco1 to eco3  work tree of          repair on the routed database, stopped                                                                                                  `eco4 <eco4.rst>`__
              ``ddca7d8``           early (nominal extraction, then
                                    ``DRT-0509``); eco2's repair reached setup
                                    +0.043 ns on the nominal extraction
eco4          ``ddca7d8``           repair on sign-off's SPEF: setup -1.827 to  +0.052                    +0.020                          0 (before the                     `eco4 <eco4.rst>`__
                                    +0.052 ns and hold -0.127 to +0.020 ns      (estimate)                (estimate)                      diodes)
                                    before rerouting (estimates for new nets);
                                    detailed route 0 violations, 62 antenna
                                    diodes, second detailed route unfinished
                                    at commit
ci7           ``ddca7d8``           ``.ci/run`` on a fresh clone, passed in
                                    1,608 s beside sign-off and eco4: model,
                                    bench, coverage, mutants, flow through
                                    global placement with its checks, early
                                    sign-off
cts8          branch ``cts-tree``,  clock-tree stage alone from place4's        -0.33         -0.71       0.00                                                              `cts8 <cts8.rst>`__
              ``37e88e4``           placement (merged into main as
                                    ``fee8b75``): clock gates copied by
                                    register group, SRAM pins hung on the
                                    register tree; insertion 2.590 ns, skew
                                    0.528 ns, clk_axi 0.081 ns apart, every
                                    SRAM pin ahead of its capture registers
                                    (placement parasitics); setup -0.33 /
                                    -0.71 ns, 1,020 hold buffers
ci8           ``e175f58``           ``.ci/run`` on a fresh clone, passed in
                                    1,521 s beside sign-off's DRC and eco4:
                                    model, bench, coverage, mutants, flow
                                    through global placement with its checks,
                                    early sign-off
eco5          ``debe80c``           repair on route7's database with register   not reached               not reached                     not reached                       `eco5 <eco5.rst>`__
                                    clock pins moved off branch nets (85 pins)
                                    and up to three antenna rounds; 279 cells
                                    added, 858 nets rerouted; cut off in the
                                    first detailed-route pass when the machine
                                    was shut down, and its build folder lost
route8        ``debe80c``           the flow from the checkout on a new         -1.21         -69.6                         not kept      not reached     2,621,850 um2     `route9 <route9.rst>`__
                                    machine (synthesis to detailed route,       (placed)      (placed)                                                    (50.2%)
                                    previous clock tree); placement reproduced
                                    place4's floorplan figures (17 of 17);
                                    stopped in the detailed route at 2 h 36
                                    min to take the clock tree of cts8 instead
route9        ``fee8b75`` (clock    route8's placement, the clock tree of       -0.698        -13.78      -0.025, 7         0             0               2,931,330 um2     `route9 <route9.rst>`__
              tree), ``dfeb233``    cts8, global route 0 overflow (routed                                 endpoints                                       (56.2%)
              (global route)        twice, see record), detailed route 0
                                    violations in 39 minutes, 219 antenna
                                    nets, GDS; clock tree on the flow's
                                    extraction: insertion 2.329 ns, skew 0.610
                                    ns, clk_axi 0.006 ns apart; readout band
                                    111 and 79 of 136 nets
eco6          ``dfeb233``           repair on route9's database with            -0.347        -115.6      +0.020                          0 (before the                     `route9 <route9.rst>`__
                                    sign-off's SPEF: setup -1.123 to -0.347     (estimate)    (estimate)  (estimate)                      diodes)
                                    ns, hold -0.036 to +0.020 ns (estimates),
                                    55 clock sinks moved, 164 cells added;
                                    detailed route 0 violations; stopped by
                                    GRT-0232 in the antenna repair (232 nets)
ci9           ``fee8b75``           ``.ci/run`` on a fresh clone, exit 0 in
                                    731 s, not counted: the sign-off process
                                    of an earlier trial in the same folder
                                    survived its stop and wrote into this
                                    trial's mutant folder and log
ci10          ``4955dea``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 620 s: model, bench,
                                    coverage, mutants, flow through global
                                    placement with its checks (17 of 17),
                                    early sign-off
route10       ``8f42da3``           detailed route and final report, from a     -0.728        -19.75      -0.051 / 16       0             0               56.2%             `route10 <route10.rst>`__
                                    new machine's empty build folder
bench11a      ``fc0f272`` before    ``signoff run --only                                                                                                                    `mutants <mutants.rst>`__
              its bench change      lock,design,bench,coverage,mutants``:
                                    pass; mutants 28 of 30 and 19 of 20, new
                                    survivor 104
bench11b      ``fc0f272``           the same checks: pass; bench 17 of 17,                                                                                                  `mutants <mutants.rst>`__
                                    coverage 3 of 3, mutants 28 of 30 and 19
                                    of 20, survivor 104 killed
route11       ``fc0f272``           global route, stopped there as planned      -0.65         -4.12                         0                                               `route11 <route11.rst>`__
                                    (three threads beside route10)
eco7          ``8f42da3`` (pending  repair on route10's routed database,        -2.247        -21.58      +0.008 / 0                      0               56.3%             `route10 <route10.rst>`__
              list of ``e31e49a``)  antenna repair, fill, final report and GDS
signoff10     ``e4b95ea`` (flow of  ``signoff run signoff/mmt.toml -j 10`` on                                                                                               `signoff10 <signoff10.rst>`__
              ``8f42da3``)          eco7, every check in both modes
ci11          ``54df5db``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 1,220 s beside the
                                    sign-off run signoff10 (ten threads):
                                    model, coefficient select proof, bench,
                                    coverage, mutants, flow through global
                                    placement with its checks (17 of 17),
                                    early sign-off
ci12          ``4fd2fdf``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 1,179 s beside the last
                                    DRC deck part of signoff10 (one thread)
route12       ``41f5db5`` (RTL of   clock tree to detailed route and final      -0.580        -1.47       -0.051 / 5        0             0               56.2%             `route12 <route12.rst>`__
              ``fc0f272``)          report; synthesis and placement of route11
cts13         ``0caf742`` (branch   clock tree on route12's placement, three                                                                                                `cts13 <cts13.rst>`__
              ``cts-sram-buffer``)  threads, stopped at global route; not
                                    merged
signoff12     ``5e36f8f`` (flow of  ``signoff run signoff/mmt.toml -D           -1.238                    -0.022 / 9                      0 (SIGNOFF                        `route12 <route12.rst>`__
              ``41f5db5``)          variant=base -j 6`` on route12 before its                                                             FAIL: antenna,
                                    repair, every check in both modes                                                                     clocks,
                                                                                                                                          record)
eco8          ``700c09b`` (flow of  repair on route12's routed database,        +0.028                    +0.020 / 0                      0 after each                      `route12 <route12.rst>`__
              ``41f5db5``)          reroute and antenna rounds; the figures                                                               reroute
                                    are the repair's estimate before rerouting
ci13          ``64f571a``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 1,417 s beside eco8 (eight
                                    threads) and signoff12's last DRC deck
                                    part
eco9          ``d931e32`` (flow of  repair on route12 again (eco8 was ended by  +0.11         0.00        -0.04 / 3                       0               56%               `route12 <route12.rst>`__
              ``41f5db5``)          a stop), reroute, three antenna rounds,
                                    final report and GDS; flow report on its
                                    nominal extraction
signoff13     ``d931e32``           ``make signoff FLOW_CORES=8`` on eco9,      -0.437        -3.207      -0.037 / 2                      0 (SIGNOFF                        `route12 <route12.rst>`__
                                    every check in both modes, ``--record``                                                               FAIL: antenna)
own13         ``d931e32``           own checks on eco9 by hand: clock tree 8                                                                                                `route12 <route12.rst>`__
                                    of 9 (skew 0.607 ns), check_routed 4 of 5,
                                    reset-xsim and revision-b pass
rcfit1        ``85f0f96``           probe: flow wire estimates against                                                                                                      `rcfit1 <rcfit1.rst>`__
                                    sign-off's extraction on route12, fitted
                                    values written to ``flow/layer_rc.tcl``
route13       ``85f0f96``           floorplan to detailed route and final       -0.27         -0.62       -0.10 / 77        0             0                                 `route13 <route13.rst>`__
                                    report with the fitted wire values; 0 DRT
                                    violations, 48 antenna nets after it; flow
                                    report on its nominal extraction
ci14          ``f472f5a``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 1,349 s beside route13 and
                                    signoff13
strict13      ``d931e32``           probe: the stricter antenna deck of                                                                                                     `route12 <route12.rst>`__
                                    ``signoff help closing`` with KLayout on
                                    route12's and eco9's GDS, 124 and 3 gate
                                    places over the ratio
eco10         ``2c119a1``           ``make eco FLOW_CORES=12`` on route13:      0.37          0           no miss                         0                                 `route13 <route13.rst>`__
                                    electrical pre-pass on sign-off's
                                    extraction (66 drivers larger, 6 SRAM
                                    outputs buffered), repair, 81 hold
                                    buffers, antenna rounds 66, 11, 0 nets;
                                    DRT 0; flow report on its own extraction
signoff14     ``2c119a1``           ``make signoff FLOW_CORES=8`` on eco10;     pass                      pass                            not known                         `route13 <route13.rst>`__
                                    setup, hold and antennas pass, 3 slew and
                                    1 capacitance pin open; cut off in drc by
                                    the machine's shutdown, no verdict
own14         ``2c119a1``           own checks on eco10 by hand: clock tree 8                                                                                               `route13 <route13.rst>`__
                                    of 9 (skew 0.577 ns passes, ``clk_axi``
                                    0.343 ns ahead)
touchup1      ``3fb19cb``           ``make touchup FLOW_CORES=8`` on eco10: 3   0.37          0           no miss                         0                                 `route13 <route13.rst>`__
                                    drivers larger, 6 nets rerouted, DRT 0, 0
                                    antenna nets; flow report on its own
                                    extraction
touchup2      ``3fb19cb`` and work  trial: two more ``clk_axi`` port stages in  -0.179                                                                                      `route13 <route13.rst>`__
              tree                  the touch-up; setup +0.014 to -0.179 ns on
                                    the extraction, stopped before routing
signoff15     ``3fb19cb``           ``signoff run`` every check on touchup1 by  pass                      pass                            not known                         `route13 <route13.rst>`__
                                    hand; slack 36 of 36 and antenna pass,
                                    electrical 1 capacitance pin (300.7 fF
                                    against 300); cut off in drc by the
                                    machine's shutdown, no verdict
own15         ``3fb19cb``           own checks on touchup1 by hand: clock tree                                                                                              `route13 <route13.rst>`__
                                    8 of 9, check_routed 4 of 5 (band),
                                    revision-b 4 of 4, reset-xsim and
                                    scan-shift pass
ci15          ``2c119a1``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 1,083 s
ci16          ``3fb19cb``           ``.ci/run`` on a fresh clone, cut off by
                                    the machine's shutdown before it ended
route14       ``5b8336e``           ``make final FLOW_CORES=12`` on a new       -0.14         -0.14       -0.07 / 66        0             0               55.8%             `route14 <route14.rst>`__
                                    machine, synthesis to GDS in 88 minutes,
                                    ``clk_axi`` chain 0.15 ns behind
                                    ``clk_core`` at the clock-tree stage; 0
                                    DRT violations, 57 antenna nets after it;
                                    flow report on its own extraction
margin1       ``5b8336e`` and work  probe: a report of every pin's slew and                                                                                                 `route13 <route13.rst>`__
              tree                  capacitance on route14's placed database,
                                    about four minutes a corner; stopped
margin2       ``bc28438``           probe: ``electrical_miss_drivers`` on                                                                                                   `route13 <route13.rst>`__
                                    route14's placed database, 3, 12 and 242
                                    drivers at margins 0, 3% and 30%
drc_base14    ``bc28438``           ``signoff run --only drc -D variant=base                                                              0                                 `route14 <route14.rst>`__
                                    -j 3`` on route14's GDS before the repair:
                                    PASS, 3 of 3, 5,308 s
eco11         ``bc28438``           ``make eco FLOW_CORES=12`` on route14: 58   0.23          0           0.005 / 0                       0               55.9%             `route14 <route14.rst>`__
                                    drivers larger, 2 SRAM outputs buffered,
                                    93 hold buffers, antenna rounds 74, 9, 0
                                    nets; DRT 0; flow report on its own
                                    extraction
touchup3      ``bc28438``           ``make touchup FLOW_CORES=12`` on eco11:    0.23          0           0.005 / 0                       0               55.9%             `route14 <route14.rst>`__
                                    16 drivers larger, 4 SRAM outputs
                                    buffered, 59 nets rerouted, DRT 0, 0
                                    antenna nets; flow report on its own
                                    extraction
path14        ``bc28438``           probe: eco11 on sign-off's extraction,      -0.159        -0.83                                                                         `route14 <route14.rst>`__
                                    slow corner: setup -0.159 ns, TNS -0.83
                                    ns, the hit table's clock gate enables
own16         ``bc28438``           own checks on touchup3 by hand with                                                                                                     `route14 <route14.rst>`__
                                    signoff16's extraction: clock tree 9 of 9
                                    (``clk_axi`` 0.088 ns ahead, skew 0.544
                                    ns), check_routed 4 of 5 (band),
                                    revision-b 4 of 4, reset-xsim and
                                    scan-shift (6 of 6 chains) pass
ci17          ``bc28438``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 704 s beside the repair
                                    run eco11
touchup4      ``bc28438`` and work  trial: the touch-up with setup and hold     0.049                     0.021                           0                                 `route14 <route14.rst>`__
              tree                  repair on sign-off's extraction of eco11,
                                    variant ``trial4``; 10 setup endpoints
                                    repaired, 4 hold buffers, 78 nets
                                    rerouted, DRT 0, 0 antenna nets
trial4        ``bc28438``           ``signoff run --only                        0.056                     0.022                                                             `route14 <route14.rst>`__
                                    parasitics,slack,electrical,antenna -D
                                    variant=trial4``: slack 36 of 36, antenna
                                    pass, electrical fails only on its stale
                                    pending row
signoff16     ``bc28438``           ``make signoff FLOW_CORES=8`` on touchup3,  -0.160        -0.822      0.018 / 0                       0                                 `route14 <route14.rst>`__
                                    every check in both modes, ``--record``:
                                    SIGNOFF FAIL on slack (setup, 10
                                    endpoints) and electrical (a stale pending
                                    row); 27 checks pass, DRC among them
ci18          ``8526388``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 595 s beside sign-off run
                                    signoff16
ci19          ``293f5ae``           ``.ci/run`` on a fresh clone with an empty
                                    HOME, passed in 675 s beside the touch-up
                                    run touchup5
touchup5      ``293f5ae``           ``make touchup FLOW_CORES=8`` on eco11      0.42          0           0.005 / 0                       0               55.9%             `route14 <route14.rst>`__
                                    with the touch-up of ``8526388`` (setup
                                    and hold repair on sign-off's extraction):
                                    as trial4, DRT 0, 0 antenna nets; flow
                                    report on its own extraction; not signed
                                    off
band1         ``342611c``           global and detailed route of the south                                                  0             0                                 `band1 <band1.rst>`__
                                    strip (250 um) of touchup5 with the bus
                                    band blockages and no Metal5 reserve,
                                    three threads: 131 and 130 of 136 across
                                    in the band, 0 wires off it, 11 round the
                                    north edge
band2         ``3202c66``           strip test as band1 with the Metal5                                                     0             0                                 `band1 <band1.rst>`__
                                    blockage 150 um above each hit buffer: 136
                                    and 136 of 136 across in the band, 0 off
                                    it, 0 round the north edge, routed check
                                    item passes
signoff17     ``7d6f59d``           sign-off of touchup5: SIGNOFF FAIL only on  0.056                     0.022 / 0                       pass            5.32 mm2 die      `route14 <route14.rst>`__
                                    the stale pending row mmt:slack, every
                                    other check passes (28), DRC and LVS
                                    included
ci20          ``776620c``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 557 s
rtl_ss        ``1cfe224`` work      signoff run --only                                                                                                                      `route15 <route15.rst>`__
              tree                  lock,design,bench,coverage,mutants on the
                                    side switch register: bench 17 of 17,
                                    coverage pass, mutants 28 of 30 and 19 of
                                    20 (same survivors)
trial6        ``f338201`` work      touch-up with the procedures folded into    0.049                     0.021 / 0                       0                                 `route15 <route15.rst>`__
              tree                  eco_procs.tcl, on eco11, three threads: as
                                    touchup5 (-0.159 ns before, +0.049 /
                                    +0.021 ns after on its own reading, 78
                                    nets rerouted, 0 antenna pins)
ci21          ``f338201``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 712 s beside route15
revb1         ``336c89f``           revision B stage on touchup5, two threads,  0.048                     0.020 / 0                       0                                 `revb1 <revb1.rst>`__
                                    129 min: 67 cells added, 34 resized, 34
                                    moved; sign-off groups lock, parasitics,
                                    slack, clocks, electrical, sdc,
                                    constrained, exceptions, antenna, frozen,
                                    placement, grid, macros pass; DRC, LVS,
                                    equivalence and bench not run
ci22          ``64ae339``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 744 s beside route15
route15       ``1cfe224`` to        clean clone, synthesis to touch-up on       -0.78 (flow               -0.04 (flow       0             0 after 14      55.8%             `route15
              ``05f63a4``           twelve threads; cut off by a machine        report),                  report)                         passes                            <route15.rst>`__
                                    replacement in the touch-up, no sign-off    -1.432
                                                                                (sign-off
                                                                                extraction)
pins1         ``001631e``           ``make ci-flow CI_CORES=2 FLOW_CORES=2``:                                                                             47.8% of the
                                    synthesis to global placement in variant                                                                              core, cells
                                    ci, two threads, 9 min; floorplan check 17                                                                            and macros
                                    of 17; 6 scan chains of 3,237 to 3,238
                                    flip-flops (19,425 in all), 2 lockup
                                    latches in chain 4; pin tables of the
                                    integration notes
ci23          ``001631e``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 757 s beside route16
views1        ``84d01ef``           ``make views`` on CI's globally placed                                                                                                  `views1 <views1.rst>`__
                                    database, estimated SPEF and a stand-in
                                    GDS: both revisions written and read back,
                                    variants lib-cut and lef-cut fail their
                                    items
band3         ``a2fd0b1`` and work  global-route stage with the Metal5          -0.584        -2.58                         0                                               `band3 <band3.rst>`__
              tree                  blockage 80 um above the hit buffers (150   (stage
                                    um in route16); global routes from scratch  guides)
                                    at 0, 40, 80 and 150 um
ci24          ``5368874``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 633 s beside route16
split1        ``5368874`` and work  electrical step with net splitting in a                                                                                                 `route16
              tree                  session on route16 final database, sign-                                                                                                <route16.rst>`__
                                    off extraction, no reroute: 6 drivers
                                    found, no violator left on the estimate
route16       ``a2fd0b1``           make signoff from an empty build on a       +0.015                    +0.020            0             0, DRC pass     55.8%             `route16
                                    fresh clone: SIGNOFF FAIL on electrical     (sign-off)                                                                                  <route16.rst>`__
                                    and clocks (26 pass, DRC and LVS among
                                    them); check-routed fails; B stage killed
ci25          ``4d324b9``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 573 s
touchupt      ``9399fda`` on        touch-up with the clock slew split on       +0.42 (flow)  0                             0             0 routing                         `touchupt
              route16               route16's repaired level, rerouted                                                                    violations                        <touchupt.rst>`__
tt            ``9399fda`` on        sign-off --only clocks,electrical: every                                                                                                `touchupt
              touchupt              item passes (clock slew 114.93 ps at                                                                                                    <touchupt.rst>`__
                                    typical), fails only on the two stale
                                    pending rows
revbt         ``5a9dc8e`` on        revision B stage on shared procedures:      -0.146        -0.211                                      0 routing                         `touchupt
              route16               same DEF as route16's B stage; sign-off     (sign-off)                                                violations                        <touchupt.rst>`__
                                    --only: frozen pass, setup -0.146 ns at 4
                                    endpoints
route17       ``1360563`` to        make place, then make signoff-a from an     +0.057        0           +0.015 (sign-     0             0 (DRC and      2,381,046 um2 of  `route17
              ``f5cb7bf``           empty build (sign-off run again after the   (sign-off)                off)                            router)         cells, 55.9%      <route17.rst>`__
                                    stop cut its DRC): SIGNOFF PASS for mmt,
                                    every own check passes
ci26          ``4b50877``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 892 s
ci27          ``371406d``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 775 s
ci28          ``8476df4``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 797 s
views17       ``48f0610``,          make views-a on route17 and make views-b                                                                                                `views17
              ``30dc0a0``           on revb17: every view written and read                                                                                                  <views17.rst>`__
                                    back, variants fail (first attempt on
                                    ``8476df4`` stopped on clkload pins
                                    without nets)
revb17        ``f5cb7bf`` to        revision B stage, new touch-up on sign-off  +0.048        0           +0.021 (sign-     0             0 (DRC and      2,382,197 um2 of  `revb17 <revb17.rst>`__
              ``48f0610`` on        extraction of B (-0.061 to +0.050 ns own    (sign-off)                off)                            router)         cells, 55.9%
              route17               reading), signoff-b: SIGNOFF PASS for
                                    mmt_b, 149 cells changed, every own check
                                    passes
ci29          ``30dc0a0``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 832 s
rel1          ``ce7954d`` then      release build from an empty folder: make    +0.057 (A),   0           +0.015 (A),       0             0 (DRC and      2,381,046 um2     `rel1 <rel1.rst>`__
              ``71c0cb6``           place, make signoff (cut by a stop in the   +0.048 (B)                +0.021 (B)                      router)         (A), 2,382,197
                                    repair), make signoff again after a fast-   (sign-off)                (sign-off)                                      um2 (B)
                                    forward; SIGNOFF PASS for mmt and mmt_b,
                                    own checks pass; then signoff run
                                    --release on each level: SIGNOFF PASS for
                                    both; make views on both levels
ci30          ``387a24a``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 757 s
ci31          ``862f7bb``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 787 s
ci32          ``c9e1b40``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 674 s
early18       ``d4aa32d`` (work     make early: flow to global placement and                                                                                                `fix11 <fix11.rst>`__
              tree)                 signoff run --early for mmt and mmt_b with
                                    scan_en free in shift mode: SIGNOFF
                                    PARTIAL, every check run passed
bench18a      ``e40651b`` bench on  design and bench: the release 1.1 cases                                                                                                 `fix11 <fix11.rst>`__
              ``2b042b1`` RTL       fail 8 of 12 runs on release 1.0 RTL
mut18         ``aa85447``           lock, design, bench, coverage, mutants: 17                                                                                              `fix11 <fix11.rst>`__
                                    of 17 bench items, 97.55% lines, 95.85%
                                    branches, 27 of 30 and 19 of 20 mutants
                                    caught (survivors 7, 20, 25, 109)
mut19         ``dccc16e``           lock, design, bench, coverage, mutants:                                                                                                 `fix11 <fix11.rst>`__
                                    passed, 27 of 30 and 19 of 20 caught;
                                    survivor 20 (stale mark on one FIFO entry)
                                    still survives the first stale-stamp case
mut20         ``03d5a34``           lock, design, bench, coverage, mutants: 17                                                                                              `fix11 <fix11.rst>`__
                                    of 17 bench items, 97.55% lines, 95.85%
                                    branches, 28 of 30 and 19 of 20 caught
                                    (survivors 7, 25, 109)
ci34          ``26f1f8e``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 821 s
route18       ``2daacd8`` and       release 1.1 layout from an empty folder:    -1.552                    -0.316            0             0 (router)                        `route18 <route18.rst>`__
              ``dccc16e`` (RTL of   make place, make route, make signoff;       (sign-off
              ``aa85447``)          repair ran, the touch-up stopped with       extraction,
                                    GRT-0703, no sign-off run; worst paths      before the
                                    into u_kick.field round the map banks       touch-up)
place18b      ``fd8a491`` with      u_kick.field registers held in the channel  -0.153        -1.0        98 hold buffers   0                                               `route18 <route18.rst>`__
              flow/readout.tcl of   between the map-bank rows through global    (global
              ``HEAD``              placement; placement, clock tree and        route)
                                    global route on route18's synthesis and
                                    floorplan; detailed route started
ci33          ``5900032``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 813 s
ci35          ``bd02b38``           .ci/run on a fresh clone with an empty
                                    HOME, passed in 738 s
============  ====================  ==========================================  ============  ==========  ================  ============  ==============  ================  =======================
