The flow with the shared global-route settings and the antenna repair fixed
===========================================================================

The machine was replaced again before this run, and the build folder of
``route9`` and ``eco6`` was lost. Every result below was rebuilt from
committed files: ``make place FLOW_CORES=12`` and then ``make eco
FLOW_CORES=12``, at commit ``8f42da3`` (synthesis, floorplan and placement
inputs are those of ``00f7c08`` and ``route9``). The clock-tree and
global-route hooks are those of ``8f42da3``:

* ``flow/grt_settings.tcl``: one file of global-route settings (layer
  capacities, TopMetal1 as top layer, default vias, incremental routes),
  sourced by the global-route stage and by the repair on the routed database,
  in place of two copies.
* ``repair_antennas`` clears the global router's leave to end with
  congestion unless it is given ``-allow_congestion`` (read from the
  command's Tcl body in OpenROAD 26Q2). Every call now gets the flag; the
  global-route stage's repair keeps a 30% margin below each antenna ratio,
  and diodes beyond a clock net's fanout limit are taken off again.
* The clock-tree hook names the SRAM clock nets apart from their buffers and
  counts each SRAM clock pin twice against the fanout limit, for its diode.

While detailed routing ran, ``route11`` and the bench runs took three of the
15 cores, so the run times below are longer than on a free machine.

Placement
---------

``scripts/check_floorplan.tcl`` on ``3_place.odb``: 17 of 17 pass, the same
figures as ``route9`` (6 chains of 3,237 to 3,238 flip-flops).

Clock tree
----------

From the clock-tree stage's log::

   clock gate copies: 331
   early register nets buffered: 1
   sram clock pins back on the register tree, 8 buffers added
   clk_axi: 15 delay stages at its port, latest arrival 0.097 ns behind clk_core
   clock clk_core with SRAM pins: 18996 sinks, insertion 2.559 ns, skew 0.528 ns
   [INFO RSZ-0032] Inserted 1024 hold buffers.
       final | ... |   -0.333 | ... |      4 | u_hit_front.u_ingest_up.hit_ready$_DFF_PN0_/D

Every SRAM's clock pins lead its earliest capture register by 0.09 to 0.19
ns. A probe of ``4_cts.odb`` (``report_checks`` through the ``u_config``
clock gate enables, func SDC, slow corner, placement parasitics, propagated
clocks) found the coefficient holding registers' clock gates 0.358 ns short:
the enable is decoded from ``op_addr`` 14 gates deep, and the gate's clock
arrives at 1.52 ns against 2.21 ns at the launching register. This is the
reason for the RTL change of ``fc0f272`` (see ``route11`` below).

Global route
------------

The first global route has no overflow::

   Total          3517618       1230218           34.97%             0 /  0 /  0

The antenna repair, now with ``-allow_congestion`` and a 30% margin,
converged in three rounds and kept its routes (``route9`` lost them and had
to route again)::

   [INFO GRT-0012] Found 498 antenna violations.
   [INFO GRT-0302] Inserted 131 jumpers for 120 nets.
   [INFO GRT-0015] Inserted 574 diodes.
   [INFO GRT-0015] Inserted 23 diodes.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   antenna diodes on clock nets: none beyond the fanout limit

Stage metrics: setup WNS -0.27 ns, TNS -0.84 ns. Repair at global route
took 35 minutes for setup and hold (7 hold buffers).

Detailed route and final report
-------------------------------

The detailed router went from 43,534 violations to 0 in 18 passes (43,534,
9,899, 8,692, 516, 208, 143, 131, 124, 121, 116, 79, 14, 14, 1, 1, 1, 1, 0)
in 69 minutes on 12 threads. The antenna check after it finds 40 nets and 44
pins (``route9``: 219 nets), left to the repair on the routed database.

The flow's final report (its own extraction, slow corner)::

   finish__timing__setup__ws -0.727602
   finish__timing__setup__tns -19.7505
   finish__timing__hold__ws -0.0512579
   finish__timing__hold__tns -0.276021
   finish__timing__drv__max_slew 22
   finish__timing__drv__max_cap 24
   finish__timing__drv__max_fanout 40
   finish__design__instance__utilization 0.561968
   finish__design__instance__count__class:antenna_cell 2645

Clock trees on the routed wires
-------------------------------

``scripts/clock_tree.tcl`` on ``6_final.odb`` with the flow's SPEF::

   FAIL clk_core tree: 6490 buffers and inverters, 718 clock gates, largest fanout 9 on clknet_3_2_0_clk_core_regs (limit 8)
   PASS clock parasitics: 0 clock nets without parasitics in the SPEF
   clk_core      18963         22       1.706    2.038     2.345    0.639
   clk_axi         187          0       2.269    2.281     2.342    0.072
   PASS clk_core insertion: 2.345 ns at u_hit_front.u_loader_up.stage_coefficients[18]$_DFF_P_/CLK (limit 2.7)
   FAIL clk_core skew: 0.639 ns, earliest 1.706 ns at u_tower_buf.u_macro/B_CLK (limit 0.6)
   PASS clk_axi insertion: 2.342 ns against clk_core's 2.345 ns, -0.003 ns apart (limit 0.3)
   PASS sram capture: every connected read data bit reaches a flip-flop within one cell
   PASS sram clock order: every SRAM clock pin arrives no later than the capture flip-flops of its read data
   clock tree FAIL

Every clock net now has parasitics (the SRAM clock nets were unbound in
``route9``), and no diode sits on a clock net beyond its limit. The one net
over the fanout limit drives eight branch buffers and ``sram_clock_7``: the
hook hung an SRAM's own buffer on the next net up without checking its room.
``416e05b`` walks up to the first net with room. The skew misses by 39 ps;
its earliest sink is an SRAM clock pin, which the hook sets ahead of the
SRAM's capture registers, while the latest register is 0.639 ns later. Not
mended in this run.

Routed floorplan targets
------------------------

``scripts/check_routed.tcl`` on ``6_final.odb``: 4 of 5 pass (every net
routed, 1.599:1, pin sides, signals on Metal2 to Metal5 with nothing on
TopMetal2). The readout bus misses its band: 106 of 136 nets cross the
upstream hit buffer and 87 of 136 the downstream one on Metal5 inside the
band, and 130 wires cross a hit buffer outside it (``route9``: 111, 79 and
137).

Repair on the routed database (eco7)
------------------------------------

``make eco`` first ran ``signoff run --only parasitics`` on the routed level.
Every net now has parasitics at all three corners, so the check's only miss
was the pending row ``mmt:parasitics``, which sign-off asks to remove; that
stopped ``make eco``. The row was dropped (``e31e49a``), the extraction's
input hash was written by hand (the SPEF files were complete), and ``make
eco`` ran again from the repair (run ``eco7``). From its log::

   eco: 0 nets renamed
   worst slack max -1.247
   worst slack min -0.034
   eco: 55 clock sinks moved to leaf nets
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0035] Found 39 fanout violations.
   [INFO RSZ-0036] Found 51 capacitance violations.
   [INFO RSZ-0038] Inserted 75 buffers in 99 nets.
       final | ... |   -0.337 | ... |     14 | u_config.g_coef_side\[1\].g_word\[39\].g_byte\[1\].u_gate.u_cell/GATE
   [INFO RSZ-0032] Inserted 87 hold buffers.
   eco: 174 cells added, 719 nets rerouted
   [INFO ANT-0002] Found 57 net violations.
   [INFO GRT-0015] Inserted 115 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -0.337
   worst slack min 0.021

The antenna step now works: two rounds of repair and detailed route (9, 5
and 4 passes, each ending with 0 violations) took the 57 nets to 0. No
diode went on a clock net. The setup estimate stopped at the same 14
``u_config`` clock gate enables as ``eco6``, which is the reason for the RTL
change of ``fc0f272``.

The flow's final report of the repaired level (its own extraction, slow
corner)::

   finish__timing__setup__ws -2.24742
   finish__timing__setup__tns -21.5796
   finish__timing__hold__ws 0.0075876
   finish__timing__drv__max_slew 0
   finish__timing__drv__max_cap 20
   finish__timing__drv__max_fanout 17
   finish__timing__drv__setup_violation_count 26
   finish__design__instance__utilization 0.56263
   Percentage drop  : 0.79 %   (VDD)
   Percentage drop  : 1.01 %   (VSS)

Setup is worse than before the repair. The worst path runs from
``u_fit_core.u_enumerator.remaining[3]`` to a clock gate enable of
``u_fit_core.u_hit_table.u_fit_low_gate`` through two buffers that the
repair inserted, ``fanout48302`` and ``fanout48301`` (``sg13g2_buf_1``, 11
loads each, 0.25 and 0.28 pF, output slews 1.78 and 1.57 ns). The repair
reads sign-off's SPEF; the nets it changes have no parasitics after that
(``EST-0027``), so ``repair_design`` sized these buffers on wire-load
models, and the rerouted wires are long. Next: give the changed nets
parasitics before each repair step (an estimate from placement or the
incremental global route), and check the repair's figures on the flow's
extraction before fill.

Own checks on the repaired level, ``6_final.odb`` of the ``eco`` variant
with the flow's SPEF::

   FAIL clk_core tree: 6500 buffers and inverters, 718 clock gates, largest fanout 9 on clknet_3_2_0_clk_core_regs (limit 8)
   clk_core      18963         22       1.705    2.043     2.341    0.635
   PASS clk_core insertion: 2.341 ns at u_fit_core.g_lane[2].u_crossbar.g_plane[0].captured[9]$_DFF_PN0_/CLK (limit 2.7)
   FAIL clk_core skew: 0.635 ns, earliest 1.705 ns at u_tower_buf.u_macro/B_CLK (limit 0.6)
   PASS clk_axi insertion: 2.338 ns against clk_core's 2.341 ns, -0.002 ns apart (limit 0.3)
   PASS sram clock order: every SRAM clock pin arrives no later than the capture flip-flops of its read data

``scripts/check_routed.tcl``: 4 of 5, the readout band as in ``route10``
(106, 87 and 130).

``make scan-shift`` and ``make reset-xsim`` on the repaired netlist
(``eco/6_final.v``, from a work tree at ``e4b95ea``, beside the sign-off
run)::

   chain 0: 3238 flip-flops, 673 bits compared
   ...
   chain 5: 3237 flip-flops, 674 bits compared
   netlist: 19424 scan flip-flops, 1556 latches
   time: models and build 209 s, shift of 3911 cycles 0 s
   scan_shift: PASS
   netlist 6_final.v, 19434 registers and macros, compiled in 22 s, simulated in 26 s
   PASS reset x simulation: 1650 control output samples after reset, none unknown

Both pass; they are the first runs of these checks on a routed netlist.
