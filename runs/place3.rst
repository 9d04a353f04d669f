Placed timing after the RTL pipelining
======================================

Run ``place3``, ``make place`` with 8 threads on commit ``4075f40`` (the RTL
of both pipelining branches merged), with the flow of that evening: the own
scan stitcher, the tower input registers at the east end of the tower buffer,
and the map channel still at 60 um. Timing is the slow corner with estimated
placement parasitics and ideal clocks, read with ``constraints/mmt_func.sdc``
on ``3_place.odb``. No timing repair ran beyond the placer's own sizing.

Changes and their causes
------------------------

The groups named in ``place1`` were removed in the RTL, without a cycle
added on any latency path (the ``worst_latency`` run still decides in 76
cycles and the workload in 70):

* Hit loaders: the coefficient row is selected by plane first and by set last,
  from registered state only, so the late keep decision gates the valid and no
  longer steers a 1,200-bit shifter. Each premultiply term has its own copy of
  the position register.
* Ingest: the strip bit and plane are decoded one stage early into one-hot
  flip-flops, and the skid head has its own select register.
* Calorimeter matcher and event control: registered copies of the ticket queue
  head and the oldest tower slot, queues written in every cycle with only the
  pointers waiting for the issue decision, and the deadline room computed when
  a pair is captured.
* Configuration read: a one-hot word select registered with the request, and
  one more core cycle inside the block, which the AXI side does not see.
* Kick unit: registered complementary weights, the row order applied to the
  weights instead of the lines, and the scale product split by nibble.
* Fit core: the enumerator loads its operands whenever a start would be
  accepted, and the selector and upstream best share one all-pairs pre-sort
  module (``mmt_presort``).

Results
-------

==========================================  =============  =============
figure                                      place2         place3
==========================================  =============  =============
cells after synthesis, without buffers      84,696         94,481
flip-flops                                  19,009         19,424
core (um)                                   2,832.00 x     2,889.12 x
                                            1,772.82       1,806.84
utilisation                                 50.9%          50.4%
WNS, global placement (ns)                  -1.76 [#]_     -0.61
WNS, detailed placement (ns)                -2.15          -0.83
TNS, detailed placement (ns)                -693           -14.7
==========================================  =============  =============

.. [#] From the flow's own report, whose SDC then timed the scan controls
   as free inputs.

The pipelining costs 11.5% more cells, mostly the second coefficient select of
the upstream loader, the all-pairs comparators and the duplicated registers.
``scripts/check_floorplan.tcl`` passed 17 of 17 on ``3_place.odb``.

Five groups still miss, all by less than 0.9 ns::

   -0.83   17  u_hit_front.u_loader_dn.stage_coefficients[*]
   -0.60    1  u_back_end.u_event_control.ticket_fit
   -0.56    9  u_hit_front.u_loader_up.stage_coefficients[*]
   -0.54    1  u_config.resp_rdata[*]
   -0.41    5  u_back_end.u_event_control.ticket_tag[*]

Their paths are long wires driven by unit-size cells (single stages of 0.89 to
0.99 ns on ``sg13g2_buf_1`` and ``sg13g2_a22oi_1``), so the flow now runs setup
repair after detailed placement (``flow/detail_place.tcl``) rather than adding
pipeline stages; the result is in ``place4``.

Not run or not checked
----------------------

Hold, clock trees and routing. The global-route congestion of this floorplan
was judged on the trial netlist's placement, not on this one.
