Fitted wire parasitics, placed and routed
=========================================

Run ``route13`` takes route12's synthesis (RTL of ``fc0f272``) through the
flow of ``85f0f96`` (branch ``flow-rc``), which reads the wire values fitted to
sign-off's extraction (probe ``rcfit1``) from the floorplan on. Floorplan and
placement ran on three threads beside the repair run ``eco9``, the clock tree
and routing on six beside sign-off run ``signoff13``. Nothing else in the flow
changed, so the differences to route12 come from the parasitic estimates.

Stage figures
-------------

From the stages' logs and reports:

.. list-table::
   :header-rows: 1

   * - figure
     - route12
     - route13
   * - global placement (s)
     - 871 on twelve threads
     - 732 on three threads
   * - setup WNS after detailed placement, ideal clocks (ns)
     - -0.80
     - -0.93
   * - ``clk_core`` insertion and skew with the SRAM pins, clock-tree stage estimate (ns)
     - 2.582, 0.557
     - 2.035, 0.397
   * - SRAM clock pin moves up the tree
     - ``u_hit_buf_up`` 2 levels
     - ``u_hit_buf_up`` 1 level, the others none
   * - ``clk_axi`` delay stages at its port
     - 15
     - 10
   * - hold buffers after the clock-tree stage
     - 880
     - 385
   * - global route overflow
     - 0
     - 0
   * - setup repair at global route, end (ns)
     - -0.072
     - -0.612
   * - hold buffers at global route, repair time
     - 573, 55 min
     - 218, 29 min
   * - antenna violations at global route, first check and left
     - 499, 1
     - 479, 0
   * - setup WNS and TNS after the global-route stage (ns)
     - -0.257, -0.55
     - -0.82, -17.28
   * - global-route stage (min)
     - 78 on twelve threads
     - 62 on six threads

From the clock-tree stage's log::

   u_hit_buf_up.u_macro: clock pins moved up 1 buffers, 1.736 ns against 1.925 ns at its earliest capture register
   u_map_bank2.u_macro: clock pins moved up 0 buffers, 1.638 ns against 1.808 ns at its earliest capture register
   clk_axi: 10 delay stages at its port, latest arrival 0.052 ns behind clk_core
   clock clk_core with SRAM pins: 18996 sinks, insertion 2.035 ns, skew 0.397 ns
   hold buffers: 385

The tree is shorter and flatter once long clock wires are no longer read at
2.5 ohm/um, and the hold repair adds less than half the buffers, since the
fast corner's wires are no longer slowed by the same resistance (probe
``rcfit1``: hold -0.238 ns with the platform's values against sign-off's
-0.022 ns on one layout).

Setup reads worse at every stage, as expected: route12's estimates took
Metal5 at 0.086 fF/um, and route12's own sign-off run read -1.238 ns where
its global-route stage had read -0.257 ns. The worst endpoints at global route
are the enables of the coefficient clock gates, whose clock arrives about
0.8 ns before their enable's launch register (``u_config.g_coef_side[0].g_word[20]``
at the clock-tree stage: clock 1.119 ns at the gate, 1.930 ns at
``u_config.op_addr[3]``; a ``sg13g2_nor3_1`` drives 81 fF into the gate's
enable with a 1.58 ns slew).

Detailed route and final report
-------------------------------

Detailed routing took 86 minutes on six threads and ended with 0 violations
at its eighth pass (42,946, 8,992, 7,931, 420, 81, 3, 3, 0), 8,758 mm of
wire; 48 nets break an antenna rule after it (route12: 43). The flow's final
report on its own nominal extraction: setup WNS -0.27 ns, TNS -0.62 ns, hold
-0.10 ns (77 endpoints), 42 slew and 6 capacitance pins over, utilization
56% (route12: -0.580, -1.47, -0.051, 48 and 28).

Not yet run: the repair on the routed database, sign-off and the project's
checks on route13.
