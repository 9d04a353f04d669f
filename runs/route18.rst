First layout of the release 1.1 RTL (route18)
=============================================

Run ``route18`` builds revision A from an empty build folder in a fresh clone,
with the RTL, flow and constraints of ``aa85447``. The clone was made at
``2daacd8``, whose RTL, flow scripts and constraints equal ``aa85447``'s, and
ran ``make place FLOW_CORES=8`` and ``make route FLOW_CORES=8`` there. Before
``make signoff FLOW_CORES=11 SIGNOFF_CORES=4`` it was moved to ``dccc16e``,
which adds only the bench, documents and records, so no stage was redone by
the move. The layout did not close: the touch-up stopped with a tool error,
and no sign-off run was reached.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 190,783 cells with buffers (193,911 for release 1.0's RTL), 19,516
       flip-flops (19,425)
   * - placement and floorplan check
     - every item passes; 50.2% of the core, 6 scan chains of 3,252 to 3,253
       flip-flops
   * - clock tree
     - setup TNS -0.13 ns after the stage's repair (estimate)
   * - global route
     - overflow 0; setup WNS -0.420 ns, endpoint TNS -1.5 ns after the
       stage's repair (route17: -0.58 ns); 217 hold buffers
   * - detailed route
     - 0 violations, 54 minutes
   * - flow's final report
     - setup -1.18 ns, TNS -1.74 ns (flow's extraction; route17 -0.33 ns)
   * - repair (eco)
     - -1.419 ns before, on sign-off's extraction of the routed level;
       -0.868 ns after, before rerouting, at ``u_kick.field[2]``; 442 cells
       added, 1,326 nets rerouted
   * - touch-up
     - -1.552 ns setup and -0.316 ns hold before, on sign-off's extraction of
       the repaired level; 0 detoured nets buffered; its setup repair reached
       -0.929 ns at ``u_kick.field[6]`` and then stopped with
       ``[ERROR GRT-0703] No segment was found in the routing that connects
       to the pin position`` (``flow/eco_touchup.tcl``, line 150), so
       ``make signoff`` ended with exit 2

Trial ``repro0703`` ran the touch-up again on the same input (the stage's
copied database and sign-off's extraction of the repaired level, one thread):
the stop repeated after the same iterations. The repair had removed four
buffers by then. With ``-skip_buffer_removal`` on the setup repair, and no
other change, the same input went through the setup repair (-1.552 to
-1.140 ns on its own reading, 131 buffers inserted, 46 cells resized) and the
hold repair (-0.316 to +0.021 ns, 19 buffers); the trial was stopped by hand
in its reroute. Both touch-ups take the option from ``c69551d`` on. Which net
lost its segment was not traced.

Cause of the setup miss
-----------------------

The worst path ends at ``u_kick.field[2]``. Its last net, ``_132105_``, joins
an ``sg13g2_xnor2_1`` at about (2805, 983) um to the flip-flop at (2734,
1141) um, 233 um apart by half-perimeter, but is routed 1,869 um long
(0.281 pF on the final SPEF, 2.72 ns of cell delay). The four map banks stand
as a 2 x 2 block against the east edge, ``u_map_bank0`` and ``u_map_bank1``
at y = 1,014.76 um and banks 2 and 3 below them, each pair flush. No layer
crosses a bank upright, so the net runs west along the channel between the
rows on Metal5 to x = 1,974 um, up past the west end of bank 0, and back
east above the banks.

A read of the routed database (the routed length summed from the wire
paths) found 15 signal nets longer than three times their half-perimeter and
400 um. Thirteen go round the upper bank row and two round the lower one:
five are ``u_kick`` nets into ``field[1]``, ``[2]``, ``[6]`` and ``[11]``,
eight are ``u_config`` nets. The placer split the kick unit: its map lookup
and 4,420 of its cells are in the channel, next to the banks' pins, and
1,093 cells, the product stage among them, are above the banks beside
``u_config``'s coefficient registers. The field registers lie on both sides.
234 nets have pins in more than one of the three areas (channel, above the
upper row, below the lower row), with 296 mm routed against 169 mm of
half-perimeter. The 7.56 um gap between the banks of a row carries only seven
nets on each of Metal2 and Metal4. Release 1.0's layout had the same
floorplan, and its worst paths were inside the loaders (runs/route17.rst);
the kick unit's split was not looked for there.

Trial place18b
--------------

The field registers take the map lookup's result from the banks' pins in the
channel. Trial ``place18b`` holds the 16 ``u_kick.field`` flip-flops firm in
the channel through global placement, in four rows from x = 2,442.56 um under
the joint of banks 0 and 1 (``flow/readout.tcl``), so that the lookup's logic
and the registers stay on one side; they are released after global placement
like the readout stages. It ran in a clone of ``fd8a491`` with route18's
synthesis and floorplan copied in, so only placement, clock tree and global
route were redone (``make place FLOW_CORES=10``, then the flow's
``globalroute`` target). The hook's log line calls the field registers a
readout stage, since it reuses that procedure.

.. list-table:: Global route, route18 against place18b
   :header-rows: 1

   * - figure
     - route18
     - place18b
   * - floorplan and placement check
     - every item passes
     - every item passes
   * - overflow
     - 0
     - 0
   * - setup WNS, endpoint TNS after the stage's repair (ns)
     - -0.420, -1.5
     - -0.153, -1.0
   * - the stage's report: worst slack, TNS (ns)
     - -3.02, -6.32
     - -0.27, -1.65
   * - worst slew in the stage's report
     - ``u_kick.field[2]/D``, 4.99 ns against 2.51
     - ``u_map_bank*/A_DIN[1]``, 1.64 ns against 0.60 (1.61 ns at
       ``A_DIN[18]`` in route18 too)
   * - worst path in the stage's report
     - into ``u_kick.field[2]``
     - ``u_hit_front.u_loader_dn.stage_coefficients[52]``, -0.27 ns
   * - hold buffers at the clock tree, at global route
     - 200, 217
     - 356, 98

No ``u_kick`` pin is among the stage report's violations in place18b. The
SRAM input slews are those that the repair's electrical pass buffers on the
routed level. ``make route FLOW_CORES=14`` then started detailed routing of
place18b at 03:53 UTC, and had not ended when this was written. Not tried:
wider gaps between the banks (about 5 more nets a row), the bank block moved
north against the revision B band, or a routing channel beside the banks,
which the floorplan check's flush rule does not allow.
