Release 1.1 repairs in RTL, third set (bench34a, probe34, mut34, place34)
=========================================================================

RTL simulation of the second set of release 1.1 repairs showed two causes
that the second set mended only in part. Each case was given bench cases
written from the specification, run on the RTL of ``9b47460``, where they
fail, and the RTL was then mended at the cause. No run was added.

Cases and causes
----------------

Full event after two waiting events, or after one while a commit waits
   A loader held at most one parked and one loaded event, and began the next
   only when one of them left. Two small events that waited for the lanes
   behind a full event therefore stopped both loaders, and a full event 48
   cycles after the second one was read back from the hit buffer late and
   overflowed. While a commit waited for its swap, parking stopped as well,
   so one waiting event was enough. A parked event's descriptor now stays in
   the descriptor queue until the event leaves, and the loader reads its next
   event behind the parked ones through a second read port. The terms of up
   to three parked events whose side can be fitted are kept in three park
   banks per loader (528 flip-flops upstream and 1,056 downstream each, 4,752
   in all, one clock gate each); a side with two or more empty planes is
   parked without terms. The hold on parking is gone, and a commit that
   misses a swap waits for a later swap at which neither loader has begun a
   later event. The specification derives the number of banks (Latency and
   deadline) and restores the sentence that a full event at least 48 cycles
   after the previous one is always fitted; the known limit and the design
   row ``waiting_events_overflow`` are removed.

Decision at its last issue cycle with its own tower event behind others
   The matcher saw only the oldest tower slot. A decision that reached the
   head at its last issue cycle with an older tower event ahead of its own
   left in the cycle in which the older one was discarded, without its own.
   The tower ingest now offers the matcher the first slot that is not behind
   the head decision, so the decision takes its own tower event in the cycle
   in which the ones behind it are discarded, and it waits only for that
   slot or for the tower timeout.

Runs
----

``bench34a`` is ``signoff run signoff/mmt.toml --only design,bench`` on the
bench and cases of ``5a326d7`` with the RTL of ``9b47460``. It ended ``FAIL
bench 15 of 17 items passed``. The first line of each failing run::

   worst_latency  decision 67 (expect.hex entry 66): got 5b02200000, expected 5b5c24801f
                  [full event 48 cycles after two small events waiting behind a full event]
   commit         decision 74 (expect.hex entry 105): got 67fc0c801a, expected 67fc2c801f
                  [commit pending at a take with a full event begun behind it]

The commit run fails first on case 17, whose expected epochs now follow the
reworded commit rule (the RTL of ``9b47460`` stops parking and applies the
commit one take earlier), and then on the new case, where the full event is
overflowed 51 cycles after the previous event. Cases 24 to 27 of
worst_latency fail as the bug report describes: the full event overflowed in
both waiting-event cases, and the decisions with tower events ahead of their
own left with ``tower_error`` (TOWER_ERRORS up 6 and 7 against 3).

``mut34`` is ``signoff run signoff/mmt.toml --only
design,bench,coverage,mutants`` on ``fe4fb96`` (the bench of ``5a326d7`` and
the repaired RTL): every run passed, 99.32% of lines and 98.21% of branches
covered, 15.7 s of simulation, and the mutant check passed with 28 of 30 and
17 of 20 caught. Survivors 7, 25 and 109 are the ones of
``runs/mutants.rst``. Survivor 108 is the upstream loader's ``load_leave``
stuck at 0 in ``park_we || load_leave``, the term that empties the load
bank's wait count when the loaded event leaves. A loaded event leaves from
the load bank only when no event is parked, and then no bank is in use, so
``park_we`` is set in that cycle and the term does not change the result.
Survivor 92 is new: bit 0 of the first slot's index stuck at 0 where the
matcher reads whether that slot is complete. ``96fb598`` adds a walk of the
tower slots to worst_latency that a copy of the RTL with the mutant fails
(``runs/mutants.rst``), and ``mut34b``, the same check on ``96fb598``,
passed with 28 of 30 and 18 of 20 caught, 99.32% of lines and 98.21% of
branches, 14.5 s of simulation, and survivors 7, 25, 108 and 109.

``probe34`` is the probe of ``probe36`` (a copy of the bench with its own
cases, outside the repository) on the repaired RTL: k small events (k = 1 to
4) 5 to 16 cycles apart behind a full event A and a full event C 44 to 64
cycles after the last of them (43 cases), nine random runs of 3,000 events 5
to 40 cycles apart, and a run of 1,200 full events 48 to 60 cycles apart. At
six lanes no C was overflowed, none of the 425 full events at least 48
cycles after the previous one in the random runs and none of the 1,199 in
the last run, and every decision left within 76 cycles of its T. A copy with
``LANES`` set to 8 gave the same in four of the sweep cases (k = 2 to 4),
three of the random runs and the run of full events.

.. list-table:: Cases, on the RTL of ``9b47460`` and on the repaired RTL
   :header-rows: 1

   * - rule
     - case (run)
     - ``9b47460``
     - repaired
   * - a full event at least 48 cycles after the previous one is fitted
     - full event, small events at T + 8 and T + 13, full event 48 cycles
       later; the same with three small events (worst_latency)
     - the last full event overflowed at T + 20
     - fitted, within 76 cycles of T
   * - the same, while a commit waits
     - full event, one small event, a commit with unchanged settings
       answered before the first T, full event 51 cycles later (commit)
     - overflowed at T + 23
     - fitted; the commit applies later, and an event after a quiet gap
       has the new epoch
   * - tower events behind a decision are discarded, and the decision uses
       its own
     - A fitted at T + 76, A2 and B at their last issue cycle with A + 1,
       and A + 1 and A + 2, ahead of their own tower events (worst_latency)
     - ``tower_error`` 1, TOWER_ERRORS up 6 and 7
     - ``tower_error`` 0, TOWER_ERRORS up 3
   * - every full event at least 48 cycles after the previous one is fitted
     - check in every run of the bench (59, 39, 34, 28 and 9 such events in
       workload, burst, worst_latency, commit and hold_bist)
     - fails only in the cases above
     - passes

Layout trials
-------------

``place34`` runs the flow of ``9b47460`` to global route on the repaired RTL
as it stood before ``fe4fb96`` (the same but for the indentation of ten lines
of the loader), on 4 and 6 threads. Synthesis gave 3,273,559 um2 of cells
against 3,047,060 um2 for route22's RTL. The placed design fills 57.7% of the
core (route22: 53.0%); the core is the specification's fixed outline, so the
park banks are taken at a higher utilization. The placement hook's repair
ended at +0.055 ns of setup on its estimate. The global route needed 100
extra iterations (route22: 11) and ended with an overflow of 1 on Metal4. Its
congestion lay over the east map banks: no layer crosses a bank upright, and
the placer, at the target density of 0.60, had spread the design over the
whole core, put the upstream best above the banks (centroid 2,282, 1,411 um,
against 2,053, 1,353 um in route22) and 31% of the kick unit with it. The
stage's repair stalled at -2.72 ns on the kick unit's interpolation
(``u_kick.col_frac_s[0][32]`` to ``u_kick.line_odd[20]``), which had +0.62 ns
on placement parasitics after the clock tree, so its nets ran round the
banks' west end. The run was stopped there.

``place34b`` kept the area above the bank rows and a 150 um strip below them
sparse with partial blockages (25%), with a target density of 0.65. Global
placement left 484 cells of the kick unit inside the blockage above the
banks, and detailed placement failed on them (DPL-0036).

``place34c`` (``320c0ca``) holds the kick unit's input registers at the
channel's west end through global placement, as the field registers are
held in its middle, with the target density of 0.65.

.. list-table:: Global-route trials of the repaired RTL, slow corner, flow's estimates
   :header-rows: 1

   * - figure
     - place34
     - place34c
   * - placed, share of the core
     - 57.7%
     - 57.8%
   * - kick unit above the banks, share of its area
     - 31%
     - 14%
   * - setup after the placement repair
     - +0.055 ns
     - +0.108 ns
   * - global route extra iterations, overflow
     - 100, 1
     - 12, 0
   * - setup in the global-route repair
     - -2.72 ns, stalled
     - -0.385 ns on 35 endpoints (``u_hit_front.u_loader_up.finishing``)

Open
----

- ``make place`` fails the floorplan check on utilization (57.7% against
  50 +- 3). CI places without the timing-driven passes and checks that
  database, which is smaller.
- While four complete tower events wait in the tower buffer, the tower
  stream takes the fifth event's words only every other cycle. The slot
  walk of worst_latency is timed round it; it was there before these
  repairs and is left as it is.
- The commit can wait for as long as events keep arriving while earlier
  ones wait; the specification says so. No case measures how long.
- The bench's commit model does not park an event without its terms; no
  commit case has such an event.
