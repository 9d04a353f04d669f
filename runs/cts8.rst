Clock gate copies and SRAMs on the register tree
================================================

Run ``cts8`` repeats the clock-tree stage of ``cts4`` from the same placement
(``3_place.odb`` of ``place4``), with two threads and the flow's metrics
report left out (``SKIP_REPORT_METRICS=1``). Figures come from
``scripts/clock_tree.tcl`` on ``4_cts.odb`` (slow corner, placement
parasitics, the platform's clock wire resistance of 2.49 ohm/um), so that
they compare with ``cts4``.

Cause
-----

The tree builder separates the sinks of ``clk_core`` into a tree for
macros and a tree for registers. Every clock gate counts as a macro sink,
so the first tree held the 387 gates and the 22 SRAM clock pins, and it was
clustered by fours over 1.4 mm. From the log of ``cts4``::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 409 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 9214 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1405.7 um.
   [INFO CTS-0101]  Average sink wire length 2514.70 um
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 175 delay buffers

The balancer then pads the register tree and each gated branch up to the
mean arrival of the slowest branch. In the netlist of ``cts4``, the root of
the register tree ``clkbuf_regs_0_clk_core`` sits behind eight
``delaybuf_167_clk_core`` to ``delaybuf_174_clk_core`` (``sg13g2_buf_16``),
whose inputs arrive from 0.095 ns to 1.050 ns.

A trial of the tree builder alone, with the SRAM clock pins disconnected
beforehand and the macro clusters set to 8 sinks within 60 um, still
inserted 149 delay buffers and eight of them ahead of the register tree
(its root at 1.087 ns). The SRAMs are therefore not what the register tree
is balanced against. The slowest branches are those behind the gates of the
hit table and the crossbars, which carry no delay buffer at all (clock in is
the arrival at the gate, or at the register tree's root):

=============================  =======  ==========  =========
branch (trial, no hook)        sinks    clock in    mean sink
=============================  =======  ==========  =========
crossbar inputs (6 gates)      1,584    1.71 ns     2.84 ns
``u_fit_high_gate``            1,056    1.53 ns     2.81 ns
``u_fit_low_gate``             528      1.53 ns     2.76 ns
ungated registers              9,214    1.09 ns     2.68 ns
=============================  =======  ==========  =========

The registers behind one of these gates are spread over up to 1 mm, so the
tree below each gate took about 1 ns. Every other branch was padded to
their mean near 2.8 ns, and the latest registers reached 3.1 ns.

Fix
---

``flow/cts.tcl`` now also serves as ``PRE_CTS_TCL``. Before the tree is
built it takes the SRAM clock pins off ``clk_core`` and copies every clock
gate that drives more than 32 registers, one copy for each group of at most
32 neighbouring registers (331 copies, the enable and test enable shared
with the original gate). The macro tree is clustered like the register
tree (``CTS_ARGS`` in ``flow/cts.mk``). After the tree is built, a leaf
buffer that clocks the latest registers from more than 300 um away takes
its clock from the nearest ungated tree buffer of about the same arrival
(the kick unit's field registers, 2.670 ns before). Registers that the tree
builder left a level early get a buffer of their own, and each SRAM's clock
pins join the tree at the input of the leaf buffer of its earliest capture
register. ``clk_axi`` is matched to ``clk_core`` by latest
arrival within 0.15 ns instead of by mean. The enable nets of the copied
gates need buffering, so ``repair_design`` now runs ahead of the timing
repair.

From the flow's log::

   sram clock pins taken off clk_core: 22
   clock gate copies: 331
   [INFO CTS-0011]  Clock net "clk_core" for macros has 718 sinks.
   [INFO CTS-0036]  inserted 135 delay buffers
   far leaf buffers moved to a nearer branch point: 1
   early register nets buffered: 1
   clk_axi: 15 delay stages at its port, latest arrival 0.097 ns behind clk_core
   [INFO RSZ-0038] Inserted 188 buffers in 57 nets.
   [INFO RSZ-0032] Inserted 1020 hold buffers.
   u_hit_front.u_ingest_up.hit_ready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.15    9.48   -0.33 (VIOLATED)
   tns max -0.71

``scripts/clock_tree.tcl`` on ``4_cts.odb``::

   clock     registers macro pins earliest ns  mean ns latest ns  skew ns
   clk_core      18963         22       2.062    2.367     2.590    0.528
   clk_axi         187          0       2.409    2.457     2.509    0.100
   PASS clk_core insertion: 2.590 ns at u_fit_core.g_lane[2].u_crossbar.g_plane[2].captured[5]$_DFF_PN0_/CLK (limit 2.7)
   PASS clk_core skew: 0.528 ns, earliest 2.062 ns at u_hit_front.u_loader_dn.u_premultiply.terms[12]$_DFF_P_/CLK (limit 0.6)
   PASS clk_axi insertion: 2.509 ns against clk_core's 2.590 ns, -0.081 ns apart (limit 0.3)
   PASS sram clock order: every SRAM clock pin arrives no later than the capture flip-flops of its read data
   clock tree PASS

=====================================  ==============  ==============  ==============
figure                                 target          cts4            cts8
=====================================  ==============  ==============  ==============
clk_core insertion, every sink (ns)    2.7 at most     3.038           2.590
clk_core skew, every sink (ns)         0.6 at most     0.648           0.528
clk_axi latest against clk_core (ns)   0.3 at most     -0.413          -0.081
SRAM clock pins against capture        not later       4 pins 11 to    every pin 69
                                                       44 ps late      ps or more
                                                                       ahead
largest clock fanout                   8               8               8
clock gates                            \-              387             718
balancer delay buffers                 \-              175             135
setup WNS / TNS, slow (ns)             0               -0.34 / -0.39   -0.33 / -0.71
hold buffers                           \-              2,331           1,020
=====================================  ==============  ==============  ==============

Every figure of the clock tree now passes on this estimate. Before the far
leaf was moved to a nearer branch point, the run gave 2.670 ns and a skew
of 0.602 ns, the kick unit's six field registers being 80 ps later than any
other sink. Moving that leaf buffer halfway along its wire had taken them
only from 2.716 to 2.670 ns, and moving the registers one level up the tree
made them 0.09 ns later.

Setup TNS is worse than in ``cts4`` (-0.71 against -0.39 ns) with the same
worst endpoint. The failing endpoints were not broken down. Not run: the
tree on extracted parasitics, the fast corner's hold after routing, and the
signoff equivalence check on the netlist with the copied clock gates.
