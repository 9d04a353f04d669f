Layout of the four sets of release 1.1 repairs (route38)
========================================================

Run route38 is ``make signoff FLOW_CORES=11 SIGNOFF_CORES=4`` in a clone of
``0bc43ca``, the RTL of the fourth set (``runs/fix11d.rst``) with every flow,
constraint and sign-off mend up to it, started from an empty build folder at
08:40 UTC. The later commits up to ``dc02aa8`` change the bench, the
floorplan check and records only, so the run lays out the RTL on ``main``.

.. list-table:: Flow figures, slow corner, flow's estimates, against route23 (RTL of the third set)
   :header-rows: 1

   * - stage
     - route23
     - route38
   * - synthesis, area of cells and macros
     - 3,273,559 um2, 24,277 flip-flops
     - 3,513,041 um2, 25,993 flip-flops
   * - global placement
     - 57% of the core, routability congestion 1.393
     - 61%, 1.407
   * - detailed placement, placement hook's repair
     - 58%, +0.108 ns
     - 62%, -0.168 ns on 39 endpoints
       (``u_hit_front.u_loader_up.pending[3]``)
   * - global route
     - overflow 0 after 12 extra iterations
     - overflow 0 after 10 extra iterations
   * - global route's setup repair
     - -0.385 ns on 35 endpoints (``u_hit_front.u_loader_up.finishing``)
     - -0.986 ns on 336 endpoints (``u_hit_front.u_ingest_dn.hit_ready``)
       at its end, from -2.595 ns on 1,080 endpoints
       (``u_config.resp_rdata[8]``) at its 70th iteration

The term banks add 1,716 flip-flops to the synthesized netlist and about
240,000 um2 in all. Besides the fifth bank, the commit's holding-register
select (1,200 bits per loader), the five-way fit bank select and the banks'
write clock gates take area. The worst path of the placement repair ends at
the count of events still writing terms, whose next value depends on event
control's take through the leave of an event whose terms are in flight.

The global route's repair found the configuration unit's register read far
worse than route23's at first, and ended on the downstream ingest's ready. A separate OpenROAD session on the clock-tree level
with placement parasitics (slow corner, propagated clocks) found the worst
``clk_core`` path at -0.80 ns (``u_strip_mask.q[4]``) and the register read
at +0.713 ns (``u_config.op_addr[4]`` to ``u_config.resp_rdata[6]``), so the
loss comes with the global route's parasitics. Its path has not been read on
the global-route level.

Not run
-------

The session ended during the global route's hold repair, which stood at
-0.210 ns of hold (TNS -23.2 ns) at its 350th iteration at 11:39 UTC, at
``u_hit_front.u_mask_lookup.mask_cfg_rdata[0]``. Detailed route, the repair
on the routed level, the touch-up, revision B, both sign-off runs, the own checks
and the views have not run. The clone's build folder keeps each finished
stage, so the same command goes on from the stage after the last one that
finished, where that folder is still there.
