First routed database
=====================

Run ``route7``, ``make final`` with 12 threads on commit ``0b345b3``, from the
clock-tree database of ``cts4`` (the clock-tree stage's inputs are unchanged
since ``854e70a``). It is the first run of the frozen RTL to reach a detailed
route, fill and GDS.

Run ``route6`` (commit ``6ea87f5``) went first with the incremental global
routes allowed to end with congestion. Its first global route again left 586
overflows, and it was stopped during repair_timing once the wide-via cause in
``grt_band`` was found. ``route7`` adds the default-via marks.

Global route
------------

::

   [INFO GRT-0088] Layer Metal5  Track-Pitch = 0.4200  line-2-Via Pitch: 0.4100
   Total          3517618       1219213           34.66%             0 /  0 /  0
   Took 170 seconds: global_route ... -congestion_iterations 100 ...
   Took 6 seconds: global_route -end_incremental ... congestion_post_repair_design.rpt
   Took 3643 seconds: repair_timing -setup_margin 0 -hold_margin 0.03 -repair_tns 10 -verbose
   [INFO GRT-0015] Inserted 536 diodes.

The global route has no overflow, and each incremental route takes seconds
(against over 45 minutes in ``route5``). Hold repair at global route took an
hour for 823 endpoints within the 0.03 ns margin, and ended with
``RSZ-0064``; it is the longest step of the stage.

Detailed route
--------------

The detailed router went from 41,660 violations after its first pass to 0
after 11 passes (41,660, 8,515, 7,379, 257, 49, then 14 to 0), in 72 minutes on 12 threads. Signals use Metal2 to Metal5
only (Metal2 1,676 mm, Metal3 2,937 mm, Metal4 1,683 mm, Metal5 2,509 mm),
with 930,292 vias. Antenna repair after detailed routing is left out of the
stage (fill goes in before it), and 37 nets break the antenna rule
(``ANT-0002``), up to a ratio of 350 on Metal4.

Timing on the flow's own extraction
-----------------------------------

The final report extracts with the platform's RCX rules (slow corner)::

   wns max -1.27
   tns max -81.92
   setup violation count 224
   hold violation count 92
   max slew violation count 28
   max fanout violation count 34
   max cap violation count 21

The worst path ends at a clock gate's enable in the coefficient registers of
``u_config``, through an ``sg13g2_buf_1`` and an ``sg13g2_inv_1`` whose output
slews are 0.98 and 0.96 ns on the routed wires. At global route the same
design read -0.36 ns, so the placement-stage buffering was too weak for the
wires that were routed. These misses are for the repair on the routed
database (flow/eco.tcl), which reads the extracted parasitics.

=====================================  ==============  ===============
figure                                 route5          route7
=====================================  ==============  ===============
global route overflow                  586             0
setup WNS / TNS at global route (ns)   not reached     -0.36 / -4.49
detailed-route violations              not reached     0
antenna violations after routing       not reached     37 nets
setup WNS / TNS, extracted (ns)        not reached     -1.27 / -81.92
hold violations, extracted             not reached     92
design area (um2), utilization         \-              2,925,167, 56%
=====================================  ==============  ===============

Clock trees on the extracted wires
----------------------------------

``scripts/clock_tree.tcl`` on ``6_final.odb`` with the flow's SPEF::

   clk_core      18963         22       1.956    2.340     2.787    0.831
   clk_axi         187          0       2.322    2.333     2.409    0.087
   FAIL clk_core insertion: 2.787 ns at u_kick.field[2]$_DFF_P_/CLK (limit 2.7)
   FAIL clk_core skew: 0.831 ns, earliest 1.956 ns at u_hit_buf_up.u_macro/A_BIST_CLK (limit 0.6)
   FAIL clk_axi insertion: 2.409 ns against clk_core's 2.787 ns, -0.378 ns apart (limit 0.3)
   FAIL sram clock order: 4 clocked after their capture flip-flops: ... -0.070 ns
   FAIL clk_core loads: clock reaches pins that are neither register nor macro clock pins: ANTENNA_92/A, ...

Insertion fell from 3.038 ns on placement parasitics to 2.787 ns, but the
SRAM clock pins now arrive earlier than the registers by more than the skew
limit. Every ungated register is reached through eight ``delaybuf`` cells
(about 0.9 ns) that the tree builder put ahead of its register tree. Antenna
repair at global route put diodes on clock nets, which also raised one leaf's
fanout to 9.

Netlist names
-------------

The clock-tree hook's ``insert_buffer`` calls gave 67 nets exactly the names
of their buffers (``clock_gate_delay*``, ``clock_split*``, ``clk_axi_delay*``).
The flow writes such a netlist without complaint, but Verilator, Icarus and
Yosys refuse it, so the scan shift and reset simulations and sign-off's
netlist checks could not read ``6_final.v``, and the SPEF lost 23 clock nets.
The repair on the routed database renames those nets first.

Not run on this database: the repair on the routed database, sign-off's
netlist checks.
