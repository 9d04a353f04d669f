Release 1.1 repairs in RTL, second set (bench31a, mut31c, mut31d)
==================================================================

RTL simulation of the first set of release 1.1 repairs showed four more cases
in which the design missed its documented behaviour. Each was given a bench
case written from the specification, run on the RTL of ``9cb1bd8``, where it
fails, and the RTL was then mended at the cause. No run was added.

Cases and causes
----------------

Full event after a small one that waited for the lanes
   A loader kept one loaded event until event control took it. A small event
   B that waited for the lanes behind a full event A therefore held the
   loader, and a full event C that came 48 to 51 cycles after B was read back
   from the hit buffer too late and overflowed. Each loader now copies a
   loaded event that event control has not taken into a park bank in the hit
   table (528 flip-flops upstream, 1,056 downstream, one clock gate each), and
   the fit bank takes the parked copy. The full event after a realign
   discard, listed before as a known limit, is mended with it.

Hold inside the next event's tower event
   The release emptied the tower buffer, so the words of a tower event that
   the hold had stopped part-way were lost, and the rest became a short bad
   tower event with the next event's number. The flush now keeps that tower
   event's slot and words. Because BIST may write the buffer while held, the
   kept event is marked bad if BIST mode was active during the hold.

HELD in the cycle in which the stopping event moves
   ``held`` was set in the same cycle in which the stopping event moved from
   N to N + 1, so the streams were given N + 1 while held. The block is now
   never held in a cycle in which the stopping event or its known state
   changes.

Decision at its last issue cycle behind older tower events
   The matcher discarded one behind tower event a cycle, and at T + 71 a
   decision issued with a behind tower event still at the head, so it got
   ``tower_error``. Every complete tower event behind the head decision is
   now discarded in one cycle, and ``TOWER_ERRORS`` counts them all (its
   increment is three bits wide).

Commit and the park bank
   With the park bank a loader can begin event C while B is parked, so at B's
   take, where a pending commit applied, C could already hold terms made
   with the old coefficients while it carried the new epoch. A commit now
   applies at the first bank swap at which neither loader has begun a later
   event. After a swap that does not qualify, loaded events are not parked
   until the commit applies, so the next swap does. A load that begins in
   the swap's own cycle is started again from its first hit.

Runs
----

``bench31a`` is ``signoff run signoff/mmt.toml --only design,bench`` on the
bench and cases of ``12f6f06`` with the RTL of ``9cb1bd8``. It ended ``FAIL
bench 13 of 17 items passed``, with four runs failing. The first line of
each::

   burst          decision 128 (expect.hex entry 127): got d902200000, expected d95c270027
                  [full event 48 cycles after an event that the upstream stream lost, loaded ahead of its discard]
   worst_latency  decision 51 (expect.hex entry 50): got 4b00a00000, expected 4b00200000
                  [tower events ahead of a decision's own at its last issue cycle]
   commit         decision 73 (expect.hex entry 104): got 6602000000, expected 665c2f801d
                  [commit pending at a take with a full event begun behind it]
   hold_bist      decision 79 (expect.hex entry 78): got d74caa8025, expected d75c2a8025
                  [hold reached inside the next event's tower event]

``mut31c`` is ``signoff run signoff/mmt.toml --only
design,bench,coverage,mutants`` on the bench of ``12f6f06`` with the RTL and
documents of ``d2fb97d``. Every run passed, with 99.21% of lines and 98.07%
of branches covered and 14.4 s of simulation, and the mutant check passed
with 28 of 30 and 18 of 20 caught. Survivors 7, 25 and 109 are the ones of
``runs/mutants.rst``. Survivor 108 was new: the upstream loader's
``load_leave`` stuck at 0 in the term that sets ``load_wait`` to one when a
loaded event leaves while parking is held. With it, an event whose upstream
half is loaded as it arrives after such a take is offered as loaded while
its terms are still being written, and a dead last word, which makes the
loader recompute the terms, stretches that to several cycles. The commit
run of ``9e078b7`` has that case, and a copy of the RTL with the mutant
fails it (D taken before its recomputed terms, no candidate).

``mut31d`` is the same check on ``9e078b7`` (bench with that case, RTL of
``d2fb97d``): every run passed, coverage as in mut31c, and the mutant check
caught 28 of 30 and 19 of 20, with survivors 7, 25 and 109.

Before the RTL was final, runs of the bench's executable (Verilator, outside
``signoff``) were made on each step, and three steps were changed by what
they showed:

- The park bank's clock gate was first enabled from event control's take,
  and the global-route repair of a trial layout of that RTL started from
  -6.9 ns on the gate's enable. The copy is now enabled from the loader's
  registers only, and an event that leaves in the cycle of its copy is not
  marked parked.
- With the park bank alone, a commit pending at B's take applied while the
  loader had begun C with the old coefficients (commit variants on
  ``62a374f``: C's words mixed or old, with the new epoch).
- A first mend started C's load again at B's take. A full C then overflowed,
  because its 16 downstream hits were read back after T_C. The commit now
  waits for a swap with no later event begun instead.

.. list-table:: Cases, on the RTL of ``9cb1bd8`` and on the repaired RTL
   :header-rows: 1

   * - rule
     - case (run)
     - ``9cb1bd8``
     - repaired
   * - a full event at least 48 cycles after the previous one is fitted
     - full A, small B 5 cycles later, full C 48 to 51 cycles after B
       (worst_latency); an event one stream lost, loaded before the discard
       showed, then a full event 48 to 51 cycles later, either stream
       (burst)
     - C overflowed at T + 22 in all four; the full event overflowed in all
       eight
     - fitted, within 76 cycles of T
   * - tower events behind a decision are discarded, and the decision uses
       its own
     - B at its last issue cycle with A + 1 and A + 2 ahead of its own tower
       event (worst_latency)
     - B with ``tower_error`` at T + 76, TOWER_ERRORS up 4
     - ``tower_error`` 0 at T + 76, TOWER_ERRORS up 3
   * - a later event's tower event comes through a hold whole
     - hold reached at word 18 of N + 1's tower event, words one every four
       cycles (hold_bist)
     - N + 1 with ``tower_error``, ``mip`` 0
     - N + 1 with its own tower event
   * - no stream takes a word while HELD is set
     - N + 1's tower event ends while the hold is pending (hold_bist)
     - HELD at T + 74 with both hit streams inside N + 1, 6 and 10 words
       taken while held, N + 1's decision lost
     - HELD after N + 1 is decided; no word taken while held
   * - a kept tower event is bad after BIST mode while held
     - the hold case above with two BIST reads while held (hold_bist)
     - passes, because that RTL drops the kept words, which gives the same
       word
     - ``tower_error`` 1, TOWER_ERRORS up 2; a copy with the BIST flag
       forced low fails it
   * - an event is processed with the coefficients of its epoch
     - commit pending at B's take with C begun, loaded or not begun, and C's
       first hit swept from 5 cycles before to 4 cycles after the take on
       either stream (commit)
     - C overflowed (full), or C with the new coefficients although begun
       before the take
     - C and D as the specification's rule gives; a copy without the
       restart of a load begun in the take's own cycle fails the two
       variants of that cycle

Known limit
-----------

A probe (``probe36``, a copy of the bench with its own cases, outside the
repository, on the repaired RTL before the commit rule, which no case of the
probe reaches) placed k small events behind a full event A, 5 to 16 cycles
apart, and a full event C 48 to 64 cycles after the last of them. With k = 1
C was always fitted. With two to four waiting events less than about 12
cycles apart, C was overflowed up to 58 cycles after the previous event: the
park bank holds one loaded event per loader, and the loaders stop with the
second one loaded. In random traffic (events 5 to 40 cycles apart, 15,000
events) one of 145 full events at least 48 cycles after the previous event
was overflowed. Every decision left within 76 cycles of its T. The
specification lists the case, and ``signoff/pending`` holds it as design row
``waiting_events_overflow``. Eight lanes were not run.

Open
----

- The commit cases classify each variant by the cycles at which the loaders
  begin and take events, which the bench cannot see; a trace outside the
  repository showed them within one cycle of the generator's estimate. A
  change of the loaders' pace fails those cases rather than passing them.
- The restart of a load begun in the swap's own cycle is reached through a
  bypassed hit only, not through a descriptor captured in that cycle.
