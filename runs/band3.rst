Height of the Metal5 blockage above the hit buffers
===================================================

The rebuild route16 (``a2fd0b1``) reached the same global-route figures as
route15: no overflow, setup WNS -1.41 ns and TNS -4.90 ns on the stage's
estimate. The worst path again ends behind ``_344689_`` (``sg13g2_xor2_1``),
whose net ``_099593_`` runs between two pins that stand 30 to 50 um above
``u_hit_buf_dn``, inside the 150 um Metal5 blockage of ``flow/bus_band.tcl``.
Its global route goes west on Metal2 to Metal4 in 7 um steps as far as the
gap between the buffers, along the bus band on Metal5 and back, 2,052 um of
guides for 243 um of span.

Cause
-----

Metal3 and Metal5 are the horizontal layers. Over the 2 x 703 x 150 um above
the buffers the blockage leaves the placed logic only Metal3, at normal cell
density. A global route of the stage's final netlist from scratch (guides
cleared, ``grt_settings.tcl``, ``global_route -congestion_iterations 100
-allow_congestion``) leaves only 2 nets routed more than three times their
span plus 300 um, against 8 in the stage's own guides. The detours therefore
come from the incremental routes after repair (five congestion iterations
each), which find that band of Metal3 full. A route from scratch is no cure.
On the same netlist it read WNS -1.83 ns and TNS -34.4 ns, since the repair
had sized for the incremental routes.

Trials
------

Each global route from scratch on route16's ``5_1_grt.odb``, with the Metal5
blockage above the band replaced by one of the given height. A bus net is
counted when it has a Metal5 guide over a hit buffer's width outside the band,
up to 400 um above the buffer.

=====================  ==============  ==============================
height above buffer    detoured nets   bus nets off the band
=====================  ==============  ==============================
0 um                   2               13
40 um                  1               3
80 um                  1               0
150 um (route16)       2               0
=====================  ==============  ==============================

The global-route stage of the flow was then run in full with 80 um (run
band3: a clone of ``a2fd0b1`` with that one change, route16's stages up to
the clock tree copied in, two threads, 41 minutes), and timed in an OpenROAD
session with the slow corner, the fitted wire values and the stage's guides:

================================  ===========  ===========
figure                            route16      band3
================================  ===========  ===========
blockage above the buffers        150 um       80 um
overflow                          0            0
setup WNS, stage guides (ns)      -1.408       -0.584
setup TNS, stage guides (ns)      -4.90        -2.58
detoured nets in the guides       8            4
bus nets off the band (guides)    0            0
================================  ===========  ===========

The 80 um blockage is now in ``flow/bus_band.tcl``.

Not yet run
-----------

Detailed routing of band3 was started on three threads beside route16. Until
it ends, the routed check of the band and the detoured nets after detailed
routing are not known for 80 um. The trial counts come from global-route
guides, which the detailed router followed for 48 of 51 stray wires in
band1, but not for every one. Route16 itself keeps 150 um.
