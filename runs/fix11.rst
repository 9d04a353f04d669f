Release 1.1 repairs in RTL (bench18a, mut18)
============================================

RTL simulation of release 1.0 showed nine cases in which the design missed
its documented behaviour. Each was given a bench case written from the
specification, the case was run on release 1.0's RTL, where it fails, and the
RTL was then mended at the cause. No run was added: the cases joined the
runs of their kind, and all twelve runs take 13.2 s of simulation in mut18.

Runs
----

``bench18a`` is ``signoff run signoff/mmt.toml --only design,bench`` on the
bench and cases of ``e40651b`` with the RTL of ``2b042b1`` (release 1.0). It
ended ``FAIL bench 9 of 17 items passed``, with eight runs failing. The first
line of each::

   burst            event 135 discarded 111 cycles after its last hit word (limit 76)
   worst_latency    decision 21 (expect.hex entry 20): got 14fc2c8022, expected 146cac8022
   upstream_tracks  decision 38 (expect.hex entry 37): got 6102200000, expected 615c268031
   empty_plane      decision 37 (expect.hex entry 36): got a4fc2b0018, expected a4fc2b0024
   core_reset       AXI ready high while the core is in reset, 4 edges after rst_core_n fell
   axi_reset        AXI ready high while the core is in reset, 4 edges after rst_core_n fell
   hold_bist        tower_ready high on consecutive cycles while a hold is pending
   map_edges        AXI ready high while the core is in reset, 4 edges after rst_core_n fell

``mut18`` is ``signoff run signoff/mmt.toml --only
lock,design,bench,coverage,mutants`` on the same bench with the repaired RTL
(the tree of ``aa85447``). Every run passed (17 of 17 items), with 97.55% of
lines and 95.85% of branches covered, and the mutant check passed with 27 of
30 and 19 of 20 caught. The lock check was N/A in that working copy, which
has no locked limits beside it.

.. list-table:: Cases, on release 1.0's RTL and on the repaired RTL
   :header-rows: 1

   * - rule
     - case (run)
     - release 1.0
     - repaired
   * - every decision within 76 cycles of its T
     - 40 one-hit events 5 cycles apart, one-downstream-hit events, 30 full
       events as fast as taken, N lost downstream events before a common one,
       48 empty and 40 one-hit events one per cycle (burst)
     - up to 209 cycles; realign discards up to 175; empty events 80 to 87
     - all within 76; empty and one-hit events within 52
   * - HELD once decisions are out and hit buffers empty
     - six tower events blocked, no tower event, tower event partly in
       (hold_bist)
     - HELD still clear when the bench gave up, 330 cycles after the
       stopping event's decision
     - HELD within 16 cycles
   * - ready at most every other cycle while a hold is pending
     - hold inside a tower event, and tower events ending at word 9 and 30
       (hold_bist; monitor in every run)
     - tower_ready high on consecutive cycles; hold one event late
     - passes
   * - tower event completed after T + 40 gives tower_error, no mip
     - last tower word at T+40, T+41 to T+45 behind full events
       (worst_latency)
     - tower_error 0 with the late tower event's mip
     - tower_error 1 from T+41, tower used at T+40
   * - fitted decision by T + 76
     - late tower event discarded ahead of event B, 40 cycles after A
       (worst_latency)
     - B at T+77
     - B at T+76
   * - bit 30 read only in a last word
     - one non-last word with bit 30 set per event, MASKED_HITS (empty_plane)
     - three-plane fit, MASKED_HITS one short
     - passes
   * - no BIST effect once bist_en is sampled low
     - write at the low edge, one edge later, and after a one-cycle low
       (hold_bist)
     - mask words written
     - no write
   * - no AXI access accepted once the core has cleared; SLVERR or the core's
       own answer
     - ID reads and mask writes 1 to 6 cycles before rst_core_n falls, both
       clk_axi phases and both request tags (axi_reset; monitor in every run)
     - OKAY with 0x00000000, OKAY without the write, readies up to 6 edges
       after rst_core_n fell
     - passes
   * - T is the later stream's last word
     - hit streams 668 to 1,197 cycles apart, and 12 events at 1,016 to 1,029
       (upstream_tracks, burst)
     - every event at 668 to 920 cycles overflowed
     - every event fitted, within 76

The latency of the review's case R2 (a full downstream side with one upstream
plane emptied by the mask, whose terms are recomputed) was read with a copy
of the bench that prints every latency, outside the repository: 75 cycles on
the repaired RTL and 76 on release 1.0's. The repaired event control pairs an
event while its hits are still being loaded, which takes the pairing cycle
out of the latency budget.

Reset timing
------------

The AXI slave's readies change only on ``clk_axi`` edges, so on one phase of
``clk_axi`` they fall one ``clk_core`` cycle after the core reset's early
stage is sampled. With the core clearing at the third cycle, a ready was then
still high for one cycle after the clear. The core now clears at the fourth
``clk_core`` cycle (``CLEAR_STAGES`` 4 in its synchroniser), the other domains
at the third, and the integration notes say so. The bench's reset monitors
hold stream readies and ``decision_valid`` low from the fourth edge and the
AXI readies low at every ``clk_axi`` edge after it. A bench copy one edge
tighter fails on the repaired RTL, and a copy of the RTL with a fifth stage
fails the bench.

Constraints
-----------

Shift mode held ``scan_en`` at 1, and functional mode at 0, so no path from
``scan_en`` was timed. ``constraints/mmt_shift.sdc`` now leaves it free, so
that sign-off times its paths to every scan flip-flop and clock gate, and the
capture paths, at 25 MHz against its 10 ns budget. ``make early`` on the
working tree that became ``d4aa32d`` passed its sdc, constrained and
exceptions checks with this file, on its globally placed database. Its paths have not yet been timed on a
routed level.

Stale stamps (mut19, mut20)
---------------------------

``mut18`` left survivor 20: the stale mark inverted in
``rtl/mmt_descriptor_fifo.sv``, on one unrolled loop iteration of sign-off's
flattened netlist, entry 1 of the downstream descriptor FIFO. Entry 1 is then
marked stale whenever it holds a stamp of the other counter half, so an event
whose later last word was stamped just before a 512-cycle boundary and still
waits in entry 1 after it is taken as 512 cycles old and overflowed. That
shows only when the later stream's descriptor waits in the FIFO across a
boundary.

A first case (``dccc16e``), groups of a full event and two single-track
events, made one such wait every 83 cycles. It failed a copy of the RTL with
the mark inverted on all sixteen entries, but ``mut19`` on ``dccc16e`` still
left survivor 20. Sign-off's mutated bench binary of ``mut19``, run by hand
on that case, passed.

``upstream_tracks`` now sends, in each stream order, four trains of 134
single-track events. The later stream's descriptors queue a steady 26
cycles, and every entry of both FIFOs holds eight queued descriptors 192
cycles apart, each train shifted by 16 cycles, so that every entry waits
across every phase of a half whatever the counter's phase. Every such event
must be fitted; 1,024 of the 1,072 are decided 61 cycles after T. With
sign-off's binary of ``mut19`` and mutant 20 the run fails::

   BENCH FAIL at cycle 42044: decision 514 (expect.hex entry 513): got 3d02a00000, expected 3d4cac802f with flags 00

Copies of the RTL with the mark inverted on one entry alone (downstream
entries 0, 7 and 15, upstream entries 0, 10 and 15) fail the bench built from
them too. ``mut20``, the same check on ``03d5a34``, passed with 28 of 30 and
19 of 20 caught; its survivors are 7, 25 and 109, those of earlier draws
(``runs/mutants.rst``). Coverage stayed at 97.55% of lines and 95.85% of
branches, and the twelve runs took 12.6 s of simulation.

What is weak or open
--------------------

- A realign discard can still overflow the full event after it, 48 cycles
  after the previous event (design row ``realign_then_overflow``): the
  discarded event's hits were loaded as they arrived, before the other stream
  showed the discard, and the next event is read back from the hit buffer.
- A ticket that reaches its last issue cycle (T+71) with a tower event
  behind it still at the head leaves with ``tower_error``, even if its own
  tower event is complete and in time behind that one. This needs tower
  events numbered between two hit events just before a fitted event with no
  slack; no bench case builds it.
- The tower stream stops where it is when HELD comes first. After the
  release, the rest of a tower event that it had begun is taken as a tower
  event of its own, which is bad and is discarded and counted by the next
  decision.
- The tower events' completion age stops at 127 cycles, so a decision issued
  after T + 169 never uses its tower event. The 76-cycle bound makes that
  unreachable.
- Two hand-made changes of the new loader logic are not caught by the bench:
  the loaders' late flags stuck at 0 (the event is then loaded and overflowed
  when its slack runs out, still within 76 cycles), and a skip that does not
  clear the term pipeline (not analysed).
- The stale-stamp trains of ``upstream_tracks`` (below) rest on the loaders
  taking 12 cycles per single-track event. If the RTL gets slower, those
  events would overflow and fail the bench with nothing wrong; if it gets
  faster, the queues drain and the coverage shrinks without a failure, since
  the bench does not check its own coverage.
- Icarus Verilog 13 does not compile the RTL (struct syntax in the hit
  ingest and loader), on release 1.0 as here; the bench runs in Verilator.
- No layout of the repaired RTL is signed off yet (run route18).
