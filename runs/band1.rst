Readout bus off its band over the hit buffers
=============================================

The readout bus must cross both hit buffers on Metal5 inside the band 30 to
110 um above the core's lower edge. The buffers are 136.96 um tall and stand
on that edge, so Metal5 over each of them has 190 band tracks, with the strap
pairs of ``flow/pdn.tcl`` below and above. On touchup5's routed database the
routed check read::

   FAIL readout bus wiring: 817 nets from 136 + 136 stage flip-flops, 353.6 of 414.8 mm on Metal5, crossing on Metal5 inside the band 30 to 110 um above the core: 115 over u_hit_buf_dn.u_macro, 112 over u_hit_buf_up.u_macro, 51 wires over a hit buffer outside it
     ro_in[100] on Metal5 at y 127.26 um; ro_in[102] on Metal5 at y 126.00 um; ...

Cause
-----

The 51 wires belong to 22 ``ro_in`` nets over ``u_hit_buf_up``, 21 stage 1
output nets over ``u_hit_buf_dn`` and one scan connection from
``u_readout.stage1[0]`` to ``u_ro_reset_sync``, which runs west over the top
of ``u_hit_buf_up``:

==============================================  ======
place                                           wires
==============================================  ======
Metal5 above the band (110 to 137 um)           22
Metal5 below the band, die margin included      16
Metal3 in the die margin below the buffers      13
==============================================  ======

Neither the supplies nor other nets take the band's tracks. No strap enters
it (one track at its lower edge touches the pair at 27 to 30 um), and the only
other nets with Metal5 in the band over a buffer are two over
``u_hit_buf_dn``. Stage 1 stands beside the buffers in the gap between them
(x 717 to 859 um), with 3 of its 136 D pins below the band, so pin access does
not pull the bus out over a buffer.

The detailed router only followed the global route: 48 of the 51 wires lie
inside their own net's guide in the base run's guide file (``ro_in[100]``, for
example, goes up Metal4 at the west edge and across Metal5 at 125.5 to 132.7
um). The global router has no notion of the band, and over a buffer Metal5
above and below it costs the same as inside it. Its grid cells are 7.2 um,
17 Metal5 tracks, of which the 0.15 reserve left 14, while the ``ro_in`` pins
come one a track, 17 to a cell row. Three nets in every row at the pins had
to change rows, and the cheapest rows were often outside the band.

Fix
---

``flow/bus_band.tcl``, sourced by ``flow/global_route.tcl`` ahead of the
first global route, places routing blockages over each hit buffer: Metal5
outside the band from the die edge to the buffer's top, and Metal2 to Metal4
in the die margin below the buffer. They stay in the database, so detailed
routing and the repair's incremental routes see them too. With the blockages
alone, the band's overflow went round the north edge of the buffers instead,
so ``flow/grt_settings.tcl`` now gives Metal5 no reserve (adjustment 0).
Limiting that to the band with ``set_global_routing_region_adjustment`` was
tried and gave Metal5 14,200,164 derated against 1,653,484 tracks, so that
run was stopped.

Test
----

No flow was run. The test takes touchup5's ``6_final.odb``, keeps the
instances below 250 um above the core edge and every instance on a bus net
(38,797 instances, 9,476 nets, both hit buffers), drops every net that leaves
that strip, removes all signal wiring and guides, and routes the strip again
as the flow does: ``grt_settings.tcl``, then ``global_route
-congestion_iterations 100 -allow_congestion``, then ``detailed_route`` on
Metal2 to Metal5, three threads. The routed check then ran on the result.

==========================================  =========  =========  =======  ==========  ==========
case                                        across dn  across up  strays   round the   GRT extra
                                                                           north edge  iterations
==========================================  =========  =========  =======  ==========  ==========
touchup5, whole design (before)             115        112        51       0           \-
strip, flow settings (control)              103        128        41       0           10
strip, blockages only                       112        128        0        32          42
strip, blockages and Metal5 adjustment 0    131        130        0        11          2
==========================================  =========  =========  =======  ==========  ==========

Each strip run ended with 0 detailed-route violations at its fifth pass (3,913,
618, 470, 87, 0 for the last case) and took 5 to 7 minutes. The last case is
the committed setting, applied in that run after ``grt_settings.tcl``.
Other nets' Metal5 in the band went from 2.6 mm (control) to 4.3 mm. A DEF
with Metal5 and Metal3 routing blockages, read with the flow's KLayout
technology and layer map, gave no shape on any layer (``No mapping for layer
'Metal5', purpose 'BLK' - layer is ignored``), so the blockages do not reach
the GDS.

Open items and what was not checked
-----------------------------------

The check still fails in the strip: 11 nets cross above the buffers' north
edge, 5 over ``u_hit_buf_dn`` and 6 over ``u_hit_buf_up``, among them
``ro_in`` nets whose port buffer was legalized above the band (``ro_in[118]``
ends at 115 um). The ``ro_in`` nets and the stage 1 output nets also share the
band's rows across the whole gap, since the port buffers stand among the
flip-flops. The scan connection from ``u_readout.stage1[0]`` to
``u_ro_reset_sync`` can only go round the north edge.

Not run: the flow's global and detailed route on the whole design, so the
effect of no Metal5 reserve elsewhere (the map channel) on overflow, detailed
route violations and run time is unknown; timing; antennas; the repair and
touch-up. The strip lacks the nets that leave it, among them the clock nets of
both readout stages. The outline item of the routed check fails on touchup5's
database for another reason (core 2888.64 um wide against the frozen 2889.12
um).

Second strip test (band2)
-------------------------

The 11 nets that went round the buffers' north edge did so because Metal5 was
blocked only up to that edge, just above the band's last rows. In band2 the
Metal5 blockage over each buffer goes on 150 um above its top edge, so that
the detour is longer than any place in the band. The same strip, routed the
same way with the flow files of the commit that adds this section::

   [INFO GRT-0096] Final congestion report:
   Metal5         1585016         70235            4.43%             0 /  0 /  0
   Total          3877027        151950            3.92%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   PASS readout bus wiring: 817 nets from 136 + 136 stage flip-flops, 365.5 of 411.0 mm on Metal5, crossing on Metal5 inside the band 30 to 110 um above the core: 136 over u_hit_buf_dn.u_macro, 136 over u_hit_buf_up.u_macro, 0 wires over a hit buffer outside it

Global route needed 3 extra iterations. Other nets' Metal5 in the band is
5.0 mm. The test still lacks the rest of the design, so whether the whole
level routes the same way is left to the next full run.
