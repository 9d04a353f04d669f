Repair with clock sinks moved off branch nets (cut off)
=======================================================

Run ``eco5``, ``make -o final eco FLOW_CORES=12`` on commit ``debe80c``, on
the routed database of ``route7``, reading the SPEF of ``signoff7``. It is
the repair of ``eco4`` with two additions that ``signoff7`` called for:

* ``mmt:clocks`` judged two register clock pins over the specification's
  clock slew (248.68 ps at ``u_ro_reset_sync.capture_n/CLK`` and 186.6 ps at
  ``u_hit_front.u_loader_up.stage_coefficients[48]/CLK``, against 150 ps at
  the typical corner). Both pins sit on branch nets that also drive
  ``clkbuf_leaf_*`` buffers, so they see the slow edge of a long, heavily
  loaded wire. After ``global_route -start_incremental`` the repair moves
  every register clock pin on such a net to the nearest leaf net below it
  with fewer than 8 sinks, or behind a new ``sg13g2_buf_8`` of its own
  (``clock_sink_N``, net ``clock_sink_N_net``).
* The antenna repair runs ``check_antennas``, ``repair_antennas`` and
  ``detailed_route`` up to three times, since the nets rerouted for the
  diodes can break the rule again (``eco4`` left 42 nets for its second
  route).

Figures read off the run's log while it ran (the log itself was lost with
the build folder, see below):

=======================================  ==============  ================
figure                                   before          after repair
=======================================  ==============  ================
register clock pins moved                \-              85, about 23 new
                                                         buffers
setup WNS, slow corner (ns)              -1.827          not reached
hold WNS, both corners (ns)              -0.127          not reached
design repair                            15 slew, 30     60 buffers, 2
                                         fanout, 47      cells resized
                                         capacitance
timing repair                            \-              62 cells resized,
                                                         196 hold buffers
cells added, nets rerouted               \-              279, 858
detailed route, first pass               \-              3,991 violations
                                                         at 30%
=======================================  ==============  ================

``u_ro_reset_sync.capture_n`` went to ``clock_sink_18_net`` and
``stage_coefficients[48]`` to ``clknet_leaf_831``.

The machine was shut down during the first pass of the detailed route, and
the build folder under /var/cache did not survive it. Nothing of the run
remains: no database, no report and no log. The repair's figures after the
route were never measured, and the clock slew of the moved pins was never
judged. The next repair runs on the routed database of ``route9``, which
has a different clock tree.
