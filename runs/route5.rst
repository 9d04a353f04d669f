Global route of the frozen RTL
==============================

Run ``route5``, ``make final`` with 8 threads on commit ``9cb48c7``, from the
clock-tree database of ``cts4``. A first attempt on ``854e70a`` (``route4``)
was stopped during its first global route, once the band experiments of
``grt_band`` had shown that the router blocked Metal5 over the SRAMs.

The SRAM antenna diodes of the global-route hook went in first::

   sram antenna diodes: 2046

The first global route (Metal2 to Metal5 adjustments 0.65, 0.5, 0.15 and
0.15, TopMetal1 named as the top layer with no capacity) took 447 s after
440 s of pin access::

   Metal2          409564        207638           50.70%             0 /  3 / 24
   Metal3          745330        417002           55.95%             3 /  0 / 16
   Metal4          987547        244482           24.76%             0 /  5 / 283
   Metal5         1327659        361196           27.21%             4 /  0 / 263
   TopMetal1            0             0            0.00%             0 /  0 /  0
   Total          3470100       1230318           35.45%             7 /  8 / 586

=================================  ============  ==========
figure                             grt1          route5
=================================  ============  ==========
total overflow                     5,128         586
overflow at the map banks          3,078         0
overflow on the ro_in nets         about 2,050   586
=================================  ============  ==========

Every overflow left is on the ``ro_in`` nets over ``u_hit_buf_up`` (425
congested cells, all between x = 0 and 800 um and below y = 200 um). The 136
``ro_in`` pins sit on consecutive Metal5 tracks in the middle of the bus band,
and the 0.15 reserve on Metal5 gives global route 85% of those tracks, while
Metal4, which the macro obstructs, offers no way to spread the nets over it.
The detailed router has every track, so the nets are expected to route
straight across; spreading the pins over the band's full 80 um (161 tracks
after the reserve) would remove the overflow from global route too. That
needs a new floorplan and is left for the next placement.

Each incremental global route inside the stage (after repair_design, after
repair_timing, after antenna repair) repeats the 30 congestion iterations on
this overflow, about 8 minutes each.

The incremental global route after repair_design (65 buffers in 46 nets,
2 cells resized) had run for over 45 minutes without finishing when the run
was ended, so timing repair at global route, antenna repair, detailed route,
fill, GDS and the final report were not reached. Fewer congestion iterations,
or removing the ro_in overflow first, is needed before the next attempt.
