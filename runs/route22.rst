Layout of both sets of release 1.1 repairs (route22)
====================================================

Run route22 builds the RTL of ``d2fb97d`` (both sets of release 1.1 repairs)
from an empty build folder, with the flow of ``a84efaf``: ``scan_en`` bounded
at 28 ns in the flow's constraints, the repairs' setup margin of 0.1 ns, and
the first readout stage placed as ``sg13g2_sdfrbpq_2``. It ran in a clone of
the working branch whose RTL files are byte for byte those of ``d2fb97d``, on
10 threads to detailed route and 11 from there.

Synthesis to detailed route
---------------------------

The park banks add 1,584 flip-flops and their source selects in front of
the fit bank. The design area rose from 2,923,281 um2 (route18b, 56%) to
3,093,316 um2 (59%) after routing, macros included.

.. list-table:: Flow figures, slow corner, flow's estimates
   :header-rows: 1

   * - stage
     - figure
   * - detailed placement
     - 53% utilization; setup -1.75 ns in the stage report, +0.038 ns at
       the end of the placement hook's repair
   * - clock tree
     - setup -6.40 ns in the stage report, through a ``sg13g2_buf_1``
       driving 80 loads (1.49 pF) that the global-route repair buffers; the
       stage report of place21 shows the same kind of net
   * - global route
     - overflow 0 on every layer, setup -0.45 ns after the stage's repair
       (``u_hit_front.u_ingest_up.stage[0][54]`` to
       ``u_hit_front.u_loader_up.stage_coefficients[3]``, the loader's
       bypass select)
   * - detailed route
     - 0 violations after 39 min 42 s; 54 nets over the antenna rule,
       left to the repair
   * - final report
     - setup -0.35 ns, TNS -0.59 ns

Repair on the routed level
--------------------------

On sign-off's extraction of the routed level the repair read -0.974 ns of
setup and -0.036 ns of hold, and its estimate after sizing and buffering was
+0.099 ns and +0.020 ns. Its detailed route then ended with 72 nets over the
antenna rule, and the first ``repair_antennas`` stopped with signal 11::

   [INFO GRT-0012] Found 72 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...

Earlier in the same session the SRAM clock step had put a delay buffer ahead
of ``u_map_bank3``'s clock, found the lead then under 0.05 ns, and taken the
buffer out again with ``odb::dbInst_destroy`` while its input pin was still
on the clock net, which route19's repair never did. A second run of the
repair (eco22b) disconnected the buffer's pins before destroying it, and
stopped in the same place with the same stack, so that was not the cause,
and the change was taken back. Route19's repair met 65 violations at the
same point and inserted 126 diodes.

The repair then wrote its routed level ahead of the antenna rounds
(``6_eco_routed.odb``, eco22c), stopped in the same place again, and a
separate session on that level (trial antrepro: global route, then
``repair_antennas -ratio_margin 10``) stopped the same way in under a minute.
The block held 656 diodes named ``ANTENNA_1`` to ``ANTENNA_659``: the
global-route stage had taken three off clock nets beyond their fanout limit.
With every ``ANTENNA_`` instance renamed, the router named its new diodes
from ``ANTENNA_1`` and inserted 105; so it numbers a session's diodes from
one more than the number already there, and ``ANTENNA_657`` was taken. With
only the three highest-numbered diodes renamed into the gaps, the same
session inserted 105 diodes and returned. The repair stages now close those
gaps before each antenna repair (``78ea195``), and the repair was started
again from the routed level (eco22d).

In eco22d the first antenna round ran (3 of 656 diode names moved into the
gaps, 105 diodes inserted, none beyond a clock net's fanout limit), and the
detailed route after it stopped at once, with DRT-1231 (pin without access
point) on 105 diode pins: 86 named ``ANTENNA_`` (old and new numbers, from
``ANTENNA_2`` to ``ANTENNA_761``) and 19 ``sram_antenna_`` diodes, for
example::

   [ERROR DRT-1231] Pin ANTENNA_521/A does not have access point
   [ERROR DRT-1231] Pin sram_antenna_662/A does not have access point
   Error: eco.tcl, 212 DRT-1231

Route19's rounds met no such stop.

Separate sessions on the kept routed level (ant34, 8 threads) found the
cause. The stop needs a detailed route earlier in the same session: with the
gaps closed, the repair and a detailed route in a fresh session met no
DRT-1231 by the middle of the first iteration (then stopped), while one
detailed route iteration first, then the same round, stopped on the same 105
pins as eco22d. The detailed router keeps its copy of the block from one call
to the next and is told of created, destroyed and moved instances but not of
renamed ones, so its copy still held the three diodes under their old names,
which the repair then gave to three new diodes. With the three diodes
destroyed and made again under the free names, in place and on their nets,
the same sequence ran to the end: 105 diodes, and the detailed route after
them took 18 minutes and left 7 nets over the antenna rule (72 before the
round). That session's detailed route ended at 1,737 metal spacing
violations, the same list that its own first route had written before the
round, so the round added none; why a separate session does not reach
eco22d's 0 violations on that level was not found.

The gap closing now destroys and re-makes the diodes, and runs also at once
where the global-route stage and the repair rounds take diodes off clock
nets (``46e12ef``), so that revision A's final level has no gaps and revision
B's rounds rename none of A's diodes. A short session on the kept level with
that change moved 3 of 656 names, found none to move on a second call, and
inserted 105 diodes. The repair of route22 was not run again: the RTL has
changed since (``runs/fix11c.rst``), so route22 will not be signed off.

.. list-table:: Repair runs on route22's routed level
   :header-rows: 1

   * - run
     - change
     - result
   * - eco22a
     - as route19
     - signal 11 in the first ``repair_antennas``
   * - eco22b
     - buffer pins disconnected before the SRAM clock step destroys it
     - the same
   * - eco22c
     - routed level and antenna report written ahead of the rounds
     - the same; the level kept
   * - antrepro
     - separate session on eco22c's level
     - the same stop; with the diode numbering closed, 105 diodes and no stop
   * - eco22d
     - diode numbering closed before each repair (``78ea195``)
     - first antenna round inserted 105 diodes; the next detailed route
       stopped with DRT-1231
   * - ant34
     - separate sessions on eco22c's level: a detailed route first, then the
       round, with renamed or with re-made diodes
     - renamed: DRT-1231 on the same 105 pins; re-made: the round and the
       detailed route ran to the end
