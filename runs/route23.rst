Layout of the three sets of release 1.1 repairs (route23)
=========================================================

Run route23 is ``make signoff`` in a clone of ``320c0ca`` (the RTL of
``fe4fb96`` and the placement change of ``320c0ca``), on 11 threads. Its
stages to global route were not run again: the clone's build folder was
copied from run place34c, whose stage inputs hash the same (the flow's stage
check found no stage to redo), so synthesis, floorplan, placement, clock tree
and global route are place34c's (``runs/fix11c.rst``).

Synthesis to detailed route
---------------------------

.. list-table:: Flow figures, slow corner, flow's estimates
   :header-rows: 1

   * - stage
     - figure
   * - detailed placement
     - 57.8% of the core; setup +0.108 ns at the end of the placement
       hook's repair
   * - global route
     - overflow 0 after 12 extra iterations; setup -0.385 ns on 35
       endpoints after the stage's repair
       (``u_hit_front.u_loader_up.finishing``), hold within its margin
   * - detailed route
     - 0 violations after 38 min 48 s; 53 nets over the antenna rule, left
       to the repair
   * - final report
     - setup -0.73 ns, TNS -1.94 ns (``u_config.op_addr[5]`` to
       ``u_config.resp_rdata[18]``, the register read)

Repair on the routed level
--------------------------

On sign-off's extraction of the routed level the repair read -1.438 ns of
setup and -0.069 ns of hold (route22: -0.974 and -0.036 ns). It moved 55
clock sinks to leaf nets, made 93 drivers larger, buffered 7 SRAM outputs
and split 6 nets in three electrical rounds, stepped two SRAM clock buffers
and added 7 delay buffers, and its estimate after sizing and buffering was
+0.106 ns and +0.020 ns. It added 286 cells and rerouted 1,036 nets; the
detailed route of those nets ended with 0 violations and 84 nets over the
antenna rule.

The antenna rounds ran with the gap closing of ``46e12ef``, which found no
gaps in the diode numbering (0 of 746 names moved, then 0 of 907): the
global-route stage had taken no diode off a clock net (its log: "antenna
diodes on clock nets: none beyond the fanout limit"), so the closing where
diodes are taken off was not reached in this run. The first round
inserted 161 diodes and its detailed route ended with 0 violations and 7
nets over the rule; the second inserted 12 diodes and ended with 0
violations and 0 nets over the rule. No DRT-1231 stop came.

.. list-table:: Repair, slow corner
   :header-rows: 1

   * - figure
     - before, sign-off's extraction
     - after, repair's estimate
   * - setup
     - -1.438 ns
     - +0.106 ns
   * - hold
     - -0.069 ns
     - +0.020 ns
   * - nets over the antenna rule
     - 53 after detailed route, 84 after the repair's reroute
     - 0 after two rounds

Not run
-------

The session ended while ``make signoff`` went on with the touch-up (sign-off's
extraction of the repaired level, then the touch-up's repair), so the
touch-up, revision B, both sign-off runs and the own checks have not run on
this layout, and no figure above is sign-off's.

The next session found a new machine with an empty ``/var/cache``, so the
build folder was gone. The same command in a new clone of ``300028d`` (whose
stage inputs are those of ``320c0ca``) on 11 threads rebuilt the layout from
synthesis: detailed placement at 58% of the core with the placement hook's
repair at +0.108 ns, and the global route's repair at -0.385 ns on 35
endpoints (``u_hit_front.u_loader_up.finishing``), the figures of place34c.
It was stopped in its detailed route at 08:39 UTC, because the RTL of
``0bc43ca`` (``runs/fix11d.rst``) replaces this RTL and the remaining stages
(the sign-off DRC alone takes about 95 minutes per level) could not have
ended within the session. Run route38 lays out the newer RTL.
