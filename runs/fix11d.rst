Release 1.1 repairs in RTL, fourth set (bench38a, probe38, mut38)
==================================================================

RTL simulation of the third set of release 1.1 repairs showed two causes
that it leaves. Each was given bench cases written from the specification
(``f5ebc24``), run on the RTL of ``300028d``, where they fail, and the RTL was
then mended at the cause (``0bc43ca``). No layout has been made of this RTL.

Cases and causes
----------------

Full event behind a load backlog
   A loader loaded one event at a time, about its hit count plus eight cycles
   each, and stopped while its three park banks held fittable events. Small
   events closer than that built a backlog, so in the case of label 30 the
   downstream loader began event 8's load at ``T - 2`` instead of ``T - 8``
   and event 8 was overflowed at ``T + 22``. Every event's terms now go to a
   term bank of its own (five per loader, the load bank and park banks
   merged), each read carries its bank, coefficient set and set choice to the
   premultiplier, and completion marks ride with the last term in flight, so
   the loader begins the next event at once and an event known from its
   descriptor leaves the load stage at its last read. The specification
   derives the bank count (Latency and deadline) and counts the 48-cycle
   rule from the ``T`` of every earlier event.

Commit under steady traffic
   A commit waited for a bank swap at which neither loader had begun a later
   event. With one stream an event ahead that swap never came, so in the case
   of label 35 the commit applied only when the traffic stopped, 2,814 cycles
   after its address. Each loader now counts the events it holds with the
   old coefficients, loads later events from the holding registers, and
   matches the other loader's count, so both halves of an event use one set.
   The commit applies once neither loader holds an old event.

.. list-table:: Bench cases, six lanes
   :header-rows: 1

   * - case
     - label
     - RTL of ``300028d`` (bench38a, bench38c)
     - mended RTL (bench38f)
   * - full event 48 cycles after six three-plane events behind a full event
     - 30
     - overflowed at T + 22
     - fitted
   * - full event 53 cycles after a fitted event, behind a downstream-only
       event loaded before its discard is known
     - 31
     - overflowed, 50 cycles after the discarded event's last word
     - fitted
   * - full event 48 cycles after seven one-hit events
     - 32
     - overflowed
     - fitted
   * - commit among full events every 56 cycles, upstream 48 cycles ahead
     - 35
     - COMMIT_BUSY from cycle 43312 to 46126, 48 decisions after the
       response with the old epoch
     - first new epoch 129 cycles after the address (event 231), busy clear
       after 126 cycles
   * - the same, upstream 11 and 28 cycles ahead
     - 33, 34
     - pass
     - first new epoch 129 cycles after the address
   * - all runs
     - 
     - burst, worst_latency and commit fail, nine runs pass
     - 17 of 17, interval 48, 272 fits, latency 69 (workload), 76
       (worst_latency)

Bench38c is bench38a with the 48-cycle check measured from the latest ``T``
of all earlier events, and printed the same lines. At eight lanes (a copy of
the bench with ``LANES`` 8, outside the repository) the mended RTL passes
every run but decision 48 and the tower mark of label 7 in
``worst_latency``, cases laid out for six-lane timing that fail the same way
on the RTL of ``300028d``, which also fails labels 32 and 35 there.

Probes
------

``probe38`` is a probe copy of the bench outside the repository. Sweep A puts
a full event P, k small events (k = 1 to 8, 3 to 8 cycles apart, six shapes,
upstream 0 to 40 cycles ahead) and a full event F 48 to 60 cycles after the
last of them (37,440 points). Sweep A' is the same with k = 9 to 14 (2,304
points), sweep B a fitted event, a downstream-only event with one empty
plane and a full event 48 to 60 cycles after the fitted one (4,992 points),
and sweep C random traffic (six runs of 2,000 to 3,000 events). The first
version of the repair, a pipelined loader with a finish stage and three park
banks, and two intermediate versions were probed before the term banks.

.. list-table:: Full events F not fitted, six lanes
   :header-rows: 1

   * - RTL
     - sweep A
     - sweep A'
   * - pipelined loader, three park banks (probe38)
     - 1,765
     - not run
   * - descriptor read with the first hit, early leave, three / four / five
       park banks
     - 608 / 104 / 0
     - not run / not run / 113
   * - term banks, four
     - 181
     - 36
   * - term banks, five (``0bc43ca``)
     - 0
     - 0

With five term banks the worst latency in sweep A was 75 cycles. In sweep B
the full event is fitted in all but 304 points, in which the downstream-only
event's own last word is 27 to 39 cycles before F's ``T``. The loader spends
about 24 cycles on that event (its cut-through pass and its recompute), so
the rule, which counts from that word, does not apply there. Sweep C gave no
failure once the 48-cycle check counted from the latest ``T`` (in the
decision order a discarded event whose last word came early read as the
previous one, and seven points failed that way on the first version, none
of them a miss from the latest ``T``). At eight lanes the first version
missed no F in sweeps A and B.

Mutants
-------

Run ``mut38`` (``signoff run signoff/mmt.toml --only
design,bench,coverage,mutants``) on the mended RTL before a block of the
loader was moved for read_slang (no change of function) passed its bars:
17 of 17 bench runs, 99.34% lines, 98.40% branches, 27 of 30 and 19 of 20
caught. Survivors 8 and 25 are the ``slope5`` reset and ``fit_idle``
survivors of ``runs/mutants.rst``. Survivor 97 keeps the upstream loader from
leaving the load stage at an event's last read, and sweep A' catches it (F
missed in 132 of 2,304 points). Survivor 20 marks queued downstream
descriptors stale as soon as bit 9 of the cycle counter changes. Both got
bench cases (labels 36 to 38, ``runs/mutants.rst``), and run ``mut38c`` on
``dc02aa8`` caught 29 of 30 and 20 of 20 with survivor 25 left.

Open
----

- No layout carries this RTL. The term banks add 1,584 flip-flops (about 2%
  of the fixed core), which no placement has measured.
- A full event less than 48 cycles after a downstream-only event with a
  recompute can be overflowed (sweep B above); the rule does not cover it.
