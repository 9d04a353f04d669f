Repair on the routed database
=============================

Run ``eco4``, ``make eco`` with 4 threads on the flow files of commit
``ddca7d8``, on the routed database of ``route7``. It reads the SPEF that
sign-off extracted from that database for the slow and fast corners (run
``signoff7``'s parasitics, the same database's extraction that the stage's own
``signoff run --only parasitics`` would make), renames the nets that share
their buffer's name, and repairs.

Runs ``eco1`` to ``eco3`` were stopped early: ``eco1`` and ``eco3`` read the
flow's nominal extraction, whose slack is 0.56 ns better than sign-off's (see
``signoff7``), and ``eco2`` stopped on ``DRT-0509`` (``detailed_route`` no
longer takes layer options). ``eco2`` had shown the same repair converging on
the nominal extraction in four minutes (setup +0.043 ns, 166 hold buffers).

From the run's log::

   eco: 67 nets renamed
   worst slack max -1.827
   worst slack min -0.127
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0035] Found 30 fanout violations.
   [INFO RSZ-0036] Found 47 capacitance violations.
   [INFO RSZ-0038] Inserted 60 buffers in 92 nets.
   [INFO RSZ-0094] Found 408 endpoints with setup violations.
       final |       0 |      62 |        0 |      0 |    25 |    +0.0% |    0.052 | ...
   [INFO RSZ-0032] Inserted 196 hold buffers.
   eco: 256 cells added, 705 nets rerouted
   [INFO DRT-0199]   Number of violations = 3707.
   [INFO DRT-0199]   Number of violations = 1704.

=======================================  ==============  ================
figure                                   before          after repair
=======================================  ==============  ================
setup WNS, slow corner (ns)              -1.827          +0.052
hold WNS, both corners (ns)              -0.127          +0.020
cells added                              \-              256
nets rerouted                            \-              705
=======================================  ==============  ================

The slews, capacitances and slacks before the repair are sign-off's own, so
the two tools agree on this database. The figures after it are not yet
sign-off's: the nets that the repair made or changed had no parasitics in
that session (``EST-0027``, wire load models), and the renamed clock nets
lost theirs when the SPEF was read (``STA-1652``), so they are estimates until
the rerouted level is extracted and judged.

The incremental detailed route on 4 threads went from 3,707 violations to 0
in five passes (3,707, 1,704, 1,655, 17, 0) and 54 minutes. Antenna repair
then found 42 violating nets and inserted 62 diodes::

   [INFO GRT-0012] Found 42 antenna violations.
   [INFO GRT-0015] Inserted 62 diodes.

The second detailed route, for the diodes, was in its first pass when this
revision was committed, so fill, the final report, GDS and sign-off of the
repaired level were not reached. The stage is rerun from its start next time,
since its result was not written; with 12 threads its routing should take
about a third of the time.
