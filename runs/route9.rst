The flow from the checkout with the reworked clock tree
=======================================================

The machine was replaced before this run, and the build folder with every
database of ``route7``, ``signoff7`` and ``eco5`` was lost. Every result
below was rebuilt from committed files with ``make eco FLOW_CORES=12``.

Run ``route8`` (commit ``debe80c``) rebuilt synthesis, floorplan and
placement, and ran the previous clock tree, global route and part of the
detailed route in 2 h 36 min. It was stopped, and its clock-tree and route
results cleaned, to route the clock tree of ``cts8`` instead, whose
figures pass on placement parasitics where the previous tree missed on the
routed wires. No figure of its routing was kept.

Run ``route9`` continues from ``route8``'s placement (synthesis, floorplan
and placement inputs unchanged) with commit ``fee8b75`` for the clock tree
and ``dfeb233`` for the global route.

Placement
---------

``scripts/check_floorplan.tcl`` on ``3_place.odb``: 17 of 17 pass (50.2%
of the core, 1.599:1, 6 chains of 3,237 to 3,238 flip-flops, readout stage
1 and 2 in their areas, revision B band, pin sides and routing layers), the
same figures as ``place4``. The flow's metrics of detailed placement: setup
WNS -1.21 ns, TNS -69.6 ns (slow corner, ideal clocks).

Clock tree
----------

The clock-tree stage repeated ``cts8`` to the figure (331 gate copies, 135
balancer delay buffers, 1,020 hold buffers, setup TNS -0.71 ns).
``scripts/clock_tree.tcl`` on ``4_cts.odb`` (placement parasitics)::

   clk_core      18963         22       2.062    2.367     2.590    0.528
   clk_axi         187          0       2.409    2.457     2.509    0.100
   PASS clk_core insertion: 2.590 ns ... (limit 2.7)
   PASS clk_core skew: 0.528 ns ... (limit 0.6)
   PASS clk_axi insertion: 2.509 ns against clk_core's 2.590 ns, -0.081 ns apart (limit 0.3)
   PASS sram clock order: every SRAM clock pin arrives no later than the capture flip-flops of its read data
   clock tree PASS

A probe of ``4_cts.odb`` found 45 register clock pins on 39 nets that
also drive ``clkbuf_leaf_*`` buffers, among them the two pins that
``signoff7`` judged over the clock slew limit on the previous tree
(``u_ro_reset_sync.capture_n`` and
``u_hit_front.u_loader_up.stage_coefficients[48]``). The repair on the
routed database moves such pins to leaf nets (``eco5``).

Global route
------------

The first global route stopped after 24 minutes::

   [INFO GRT-0015] Inserted 556 diodes.
   [INFO GRT-0012] Found 26 antenna violations.
   [INFO GRT-0302] Inserted 10 jumpers for 8 nets.
   [INFO GRT-0015] Inserted 38 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

After its third round, ``repair_antennas`` left the global router with no
routes. ``route7`` had needed one round and did not meet this. The
global-route hook now catches ``EST-0005`` alone, routes the nets again with
the stage's settings and repeats the estimate (``dfeb233``). The rerun::

   Total          3517618       1228111           34.91%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 54 buffers in 34 nets.
   final | ... |   -0.213 | ... u_kick.field\[8\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1 hold buffers.
   global routes lost after antenna repair, routing again
   Total          3517618       1228111           34.91%             0 /  0 /  0

The global route has no overflow before and after the second route. The
stage's metrics after the second route: setup WNS -0.684 ns, TNS -4.12 ns,
hold WNS -0.071 ns (11 endpoints), 595 antenna diodes, 0 antenna violations
on the global routes. Hold repair took 15 minutes (an hour in ``route7``,
which had 2,331 hold buffers at the clock tree against 1,020 here).

Detailed route and final report
-------------------------------

The detailed router went from 43,497 violations to 0 in ten passes (43,497,
10,121, 8,462, 585, 136, 65, 27, 24, 24, 0) in 39 minutes on 12 threads.
The antenna check after it finds 219 nets (``ANT-0002``), against 37 in
``route7``: the diodes were placed for the first global routes, and the
second route changed them. Antenna repair after detailed routing is left to
the repair on the routed database.

The flow's final report (its own extraction, slow corner)::

   finish__timing__setup__ws -0.698225
   finish__timing__setup__tns -13.7796
   finish__timing__hold__ws -0.0249633
   finish__timing__drv__setup_violation_count 67
   finish__timing__drv__hold_violation_count 7
   finish__design__instance__utilization 0.561539

=====================================  ==============  ===============
figure                                 route7          route9
=====================================  ==============  ===============
global route overflow                  0               0
setup WNS at global route (ns)         -0.36           -0.684
detailed-route violations              0               0
detailed-route passes, minutes         11, 72          10, 39
antenna nets after detailed route      37              219
setup WNS / TNS, flow's extraction     -1.27 / -81.92  -0.698 / -13.78
hold WNS, flow's extraction (ns)       \-              -0.025, 7
                                                       endpoints
utilization                            56%             56.2%
=====================================  ==============  ===============

Sign-off's extraction
---------------------

``make eco`` first runs ``signoff run --only parasitics`` on the routed
level (``build/signoff/eco_input``)::

   fail slow_1p08V_125C: 2 of 123273 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_1, sram_clock_0

The clock-tree hook names two inserted nets ``sram_clock_0`` and
``sram_clock_1``, like their buffers, so the SPEF does not bind their pins
(``STA-1652``); ``fee8b75`` had renamed the other inserted nets. The repair
on the routed database renames every such net before it reads the SPEF.

Clock trees on the routed wires
-------------------------------

``scripts/clock_tree.tcl`` on ``6_final.odb`` with the flow's SPEF::

   clk_core      18963         22       1.719    2.047     2.329    0.610
   clk_axi         187          0       2.260    2.272     2.335    0.075
   FAIL clk_core tree: ... largest fanout 12 on clknet_6_21_0_clk_core_regs (limit 8)
   FAIL clk_core loads: clock reaches pins that are neither register nor macro clock pins: ANTENNA_104/A, ANTENNA_103/A, sram_antenna_1671/A, ...
   FAIL clock parasitics: 2 clock nets without parasitics in the SPEF: sram_clock_0, sram_clock_1
   PASS clk_core insertion: 2.329 ns at u_fit_core.u_hit_table.g_fit_plane[1].waiting1[48]$_DFF_PN0_/CLK (limit 2.7)
   FAIL clk_core skew: 0.610 ns, earliest 1.719 ns at u_tower_buf.u_macro/B_BIST_CLK (limit 0.6)
   PASS clk_axi insertion: 2.335 ns against clk_core's 2.329 ns, +0.006 ns apart (limit 0.3)
   PASS sram clock order: every SRAM clock pin arrives no later than the capture flip-flops of its read data
   clock tree FAIL

Insertion fell from 2.787 ns (``route7``) to 2.329 ns, and ``clk_axi`` is
matched within 6 ps. The skew misses by 10 ps, and its earliest sink is an
SRAM clock pin on ``sram_clock_0`` or ``sram_clock_1``, the two nets whose
parasitics the SPEF does not bind (see above), so that figure leaves out
their wire delay and is not yet a measurement of the tree. The antenna
repair at global route put diodes on clock nets, which raised one leaf net
to 12 loads.

Routed floorplan targets
------------------------

``scripts/check_routed.tcl`` on ``6_final.odb``: 4 of 5 pass (every net
routed, 1.599:1, pin sides, signals on Metal2 to Metal5 with nothing on
TopMetal2). The readout bus misses its band: 111 of 136 nets cross the
upstream hit buffer and 79 of 136 the downstream one on Metal5 inside the
band, and 137 wires cross a hit buffer outside it (``route7``: 120, 89 and
66 segments).

The layout picture ``runs/mmt_routed.png`` is drawn from this run's
``6_final.def`` by ``scripts/layout_picture.py``.

Not run on this database: sign-off (beyond its extraction), the scan shift
and reset simulations (the repaired netlist is the one to judge).

Repair on the routed database (eco6)
------------------------------------

``make eco`` went on to the repair (run ``eco6``, commit ``dfeb233``) on
sign-off's SPEF of this database. From its log::

   eco: 2 nets renamed
   worst slack max -1.123
   worst slack min -0.036
   eco: 55 clock sinks moved to leaf nets
   [INFO RSZ-0036] Found 63 capacitance violations.
   [INFO RSZ-0038] Inserted 72 buffers in 118 nets.
       final |       0 |     143 |        0 |      0 |    60 |    +0.0% |   -0.347 |     -115.6 |       -2.3 |     16 | u_config.g_coef_side\[0\].g_word\[34\].g_byte\[1\].u_gate.u_cell/GATE
   [INFO RSZ-0032] Inserted 80 hold buffers.
   eco: 164 cells added, 749 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 232 net violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 177 GRT-0232

On sign-off's extraction the routed level starts at setup -1.123 ns and hold
-0.036 ns (``route7``: -1.827 and -0.127 ns). The repair reached -0.347 ns
setup on 16 endpoints, all at clock gate enables of ``u_config``, and hold
+0.020 ns (estimates for the new nets), and the incremental detailed route
ended with no violation after seven passes. The first antenna repair then
stopped the stage: ``repair_antennas`` routes its diodes' nets with the global
router, which here has neither the layer adjustments nor the leave to end
with congestion that the global-route hook gives the flow's stage. Fill, the
final report, GDS and sign-off of the repaired level were not reached.

Next: give the repair's antenna step the global-route settings of the flow
stage (one shared file instead of two copies), and place the antenna diodes
of the global route away from clock nets.
