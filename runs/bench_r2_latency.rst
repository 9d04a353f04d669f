Bench: worst-case latency of review case R2
============================================

Runs ``bench1`` and ``bench2``, ``signoff run signoff/mmt.toml --only
lock,design,bench`` on the first integrated RTL, commit ``c42aeb6`` plus the
working tree, then commit ``ddf2371``.

In ``bench1`` eleven of twelve runs passed. The ``worst_latency`` run failed on
its first event, which has a full downstream side and one upstream plane
emptied by the mask, so the upstream terms are recomputed::

   BENCH FAIL at cycle 27909: decision 1 (expect.hex entry 0): got 0002200000, expected 00fc2d801b with flags 00

The decision carries the overflow flag: event control refused to fit the event
because its deadline check predicted a decision one cycle past ``T + 76``. The
budget, counted from the last hit word's handshake, was:

==========================================================  ======
step                                                        cycles
==========================================================  ======
input register, mask contention, mask read, extra register  5
buffer bypass, premultiply, recompute of 8 upstream hits    10
pairing                                                     1
issue, 2 upstream and 43 downstream cycles                  45
lane depth, pre-sort and running best                       10
projection, tower read, MIP compare, decision register      6
total                                                       77
==========================================================  ======

The mask lookup registered the wrapper's capture flop a second time before the
dead-strip select. That register is not needed for timing (the capture flop
already sits beside the macro's pins) and was removed; configuration reads of
the mask keep their three-cycle latency through a register of their own.

==================  ========  ========
figure              bench1    bench2
==================  ========  ========
runs passed         11 of 12  12 of 12
worst_latency max   (fail)    76
workload max        71        70
event interval      48        48
fits per event      272       272
==================  ========  ========

The R2 case now decides in exactly 76 cycles, with no margin left. A further
cycle on this path (a wider mask contention, a slower recompute) makes the
event an overflow; the ``worst_latency`` run is the test that shows it.
