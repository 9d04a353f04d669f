Global route over the hit buffers
=================================

Run ``grt1`` took the trial netlist's placement (commit ``e35839a``) through
the clock tree and into global route, with Metal2 to Metal5 adjustments of
0.65, 0.5, 0.15 and 0.15. Global route stopped after 30 extra iterations::

   Metal2          391755        199514           50.93%             1 /  5 / 1256
   Metal3          713324        400377           56.13%             4 /  1 / 716
   Metal4          945111        228366           24.16%             1 /  7 / 2226
   Metal5         1216642        311239           25.58%             7 /  0 / 930
   Total          3266832       1139496           34.88%            13 / 13 / 5128
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is low, so the overflow is local. The congestion report puts 3,078 of the
5,128 at the map banks: 497 nets enter the 60 um channel between the bank
pairs, and its one open side, to the west, offers about 190 tracks. Placement
and global route with a 200 um channel (run ``map200``, global route alone,
without a clock tree) left 2 overflows there, so the channel is now 200 um.

Most of the rest, about 2,050, lies over ``u_hit_buf_up`` on the 136
``ro_in`` nets, which must cross the macro on Metal5 in the readout bus band
to reach readout stage 1. The macro's LEF obstructs Metal1 to Metal4 only, and
the database has no Metal5 strap in the band. The nets were routed alone, with
every other net removed:

=============================================  ===============================
case                                           result
=============================================  ===============================
``place3`` detailed placement, as placed        2,187 overflows
the same with all supply wiring removed        still congested (1,264 cells
                                               in the congestion report)
``place3`` global placement, as placed          2,162 overflows
the same, ``u_hit_buf_up`` moved 1 mm north    0 overflows
=============================================  ===============================

The congestion report gives these cells a horizontal capacity of 0 over the
macro. Naming TopMetal1 as the top routing layer removes the block: the
global router takes its top layer as blocked over every macro, whatever the
macro's LEF says. On the same global placement:

=============================================  ===============================
top routing layer                              overflow, ro_in nets alone
=============================================  ===============================
Metal5                                         2,162
TopMetal1                                      75 (663 of it on TopMetal1)
TopMetal1 with no capacity (adjustment 1.0)    457, none on TopMetal1
=============================================  ===============================

``flow/global_route.tcl`` therefore names TopMetal1 as the top layer with no
capacity, and ``flow/detail_route.tcl`` sets Metal5 as the top layer again
before detailed routing, so that no signal leaves Metal2 to Metal5. Global
route still goes on with any overflow left (``-allow_congestion`` in
``flow/route.mk``), and every overflow is listed in the record of the run.

Spreading the 136 ``ro_in`` pins over the whole band, one or two tracks apart,
was tried the same way (TopMetal1 on top with no capacity): 382 overflows
against 457, of which 185 congested cells are vertical ones of capacity 0 over
the macro, where the router's patterns jog between the pin's track and the
flip-flop's row. It was not adopted.

Not run: detailed route of either placement.

Cause and fix
-------------

The overflow came from the global router's own capacity model, not from the
layout. With no via marked as its default, the router takes the first via in
the technology for each layer, and for Metal5 that is TopVia1, 0.62 um wide on
a 0.42 um track pitch::

   [INFO GRT-0088] Layer Metal5  Track-Pitch = 0.4200  line-2-Via Pitch: 0.6200

A layer whose default via is wider than 0.8 of its pitch is treated as a wide-via
layer, and its capacity is halved wherever a macro obstructs the layer below.
Over the hit buffers, whose Metal4 obstructions are stripes every 8.84 um, the
band's Metal5 edges dropped from 17 tracks to 8, and to 6 after the 0.15
reserve. No signal uses TopVia1, since signals end at Metal5.

``flow/global_route.tcl`` now marks the single-cut vias up to Metal5 (Via1 to
Via4) as the router's defaults, and the first global route gets up to 100
congestion iterations. The line above then reads ``line-2-Via Pitch: 0.4100``.

===========================================  ===========  ===========
case                                         before       after
===========================================  ===========  ===========
ro_in nets alone, clock-tree database        572          1
the same, 100 congestion iterations          not run      0
whole database, flow settings (route7)       586          0
Metal5 resource after derating               1,327,659    1,375,177
===========================================  ===========  ===========

Moving the pins to the flip-flop rows (7 or 8 flip-flops a row) had left
about 370 overflows, and a Metal5 adjustment of 0 left 254, since neither
touched the halving.
