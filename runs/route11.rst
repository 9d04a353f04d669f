The coefficient clock gate change through global route
======================================================

Run ``route11`` takes the RTL of ``fc0f272`` (the coefficient holding
registers' clock gates enabled from the registered word select) through
synthesis, placement, the clock tree and global route, to judge the change
before a full route. Its flow files are those of ``8f42da3`` and ``route10``.
It ran on three threads beside ``route10``'s detailed route and repair, in a
build folder of its own, and was stopped after global route as planned.

Placement
---------

``scripts/check_floorplan.tcl`` on ``3_place.odb``: 17 of 17 pass (6 chains
of 3,237 to 3,238 flip-flops). Setup at detailed placement (flow metrics,
ideal clocks): WNS -0.80 ns, TNS -16.92 ns.

Clock tree
----------

From the clock-tree stage's log::

   sram clock pins back on the register tree, 7 buffers added
   u_hit_buf_up.u_macro: clock pins moved up 0 buffers, 2.201 ns against 2.178 ns at its earliest capture register
   clk_axi: 15 delay stages at its port, latest arrival 0.073 ns behind clk_core
   clock clk_core with SRAM pins: 18996 sinks, insertion 2.582 ns, skew 0.494 ns
   hold buffers: 881
       final | ... |   -0.081 | ... |      5 | u_config.g_coef_side\[0\].g_word\[29\].g_byte\[0\].u_gate.u_cell/GATE

The stage's repair ended at -0.081 ns on five endpoints (``route10``: -0.333
ns on four, at ``hit_ready``), and TNS -0.29 ns against -0.61 ns. A probe of
``4_cts.odb`` (func SDC, slow corner, placement parasitics, propagated
clocks) shows the coefficient gates' enables now launched from
``u_axi_slave.req_valid`` through ``holding_write``; the decode from
``op_addr`` is gone from the path, and the last gate, a ``nor3_1`` with a 1.5
ns output slew, is what the repair has left to size.

The SRAM clock pins of ``u_hit_buf_up`` arrive 23 ps after its earliest
capture register: the hook could not move them up the tree, since each SRAM
clock pin now counts twice against the fanout limit (for its diode) and no
net above had room. This breaks the SRAM clock order target and is listed
as pending; ``route10``'s tree, built from the same hook, met it.

Global route
------------

No overflow (``Total 3517330 1228241 34.92% 0 / 0 / 0``). The repair at
global route ended at -0.139 ns on six endpoints, none in ``u_config``; the
antenna repair left one violation after its rounds. After the antenna repair
the stage's metric fell to WNS -0.65 ns (TNS -4.12 ns): the worst path starts
at ``u_hit_front.u_loader_up.stage_coefficients[54]``, whose output drives
0.33 pF with a 2.05 ns slew, a net that the repair after the routes were
changed has not buffered. The repair on the routed database runs
``repair_design`` first, which takes such nets.

The change does what it was made for at the clock tree and global route. The
full route, its repair and sign-off of this RTL are the next runs.
