Mutants: first draw and the tests that answered it
===================================================

Run ``mut1``, ``signoff run signoff/mmt.toml --only coverage,mutants`` on
commit ``ddf2371``. Coverage passed (90% of lines and branches reached). The
mutant check passed its bars, with eight survivors::

   survivor 0 (all): rtl/mmt_hit_ingest.sv:349: '6'(descs_reserved_next) + 6'(hit_ready) <= 6'd15' stuck at 1
   survivor 11 (all): rtl/mmt_tower_ingest.sv:228: 'in_event_next && count_next >= 6'(TOWERS - 1)' stuck at 1
   survivor 23 (all): rtl/mmt_fit_core.sv:273: 'issue_active || control_busy || best_busy || selector_busy' stuck at 0
   survivor 29 (all): rtl/mmt_config.sv:459: 'holding_write & coef_valid' inverted
   survivor 103 (control): rtl/mmt_calo_matcher.sv:227: tower_done stuck at 1
   survivor 106 (control): rtl/mmt_event_control.sv:285: push stuck at 1
   survivor 110 (control): rtl/mmt_calo_matcher.sv:421: mip_epoch stuck at 1
   survivor 111 (control): rtl/mmt_axi_slave.sv:174: '~(req_valid & ~req_write)' stuck at 1

Each got a directed check in commit ``42fe8f5``: a burst segment that fills the
downstream descriptor FIFO and the decision queue (0, 106), a hold requested
inside a tower event (11), a write to an unmapped hole with read-back of every
register (29), an event without towers after a core reset (103), a read-back
of the holding registers before each commit (110), and a core reset during a
read at six offsets (111).

=====================  =========  =========
draw                   mut1       after
=====================  =========  =========
all modules            26 of 30   29 of 30
control logic          16 of 20   20 of 20
=====================  =========  =========

The figures after the change come from a mutant run on the working tree before
commit ``42fe8f5``; CI repeats the check on every landing. Survivor 23 remains.
``fit_idle`` only feeds the idle and drained conditions, which also need the
decision queue empty, and a fitted event's ticket enters that queue in the
cycle its fit starts and leaves only after the fit's result has reached the
matcher, so the mutant changes no output. A probe over all twelve runs saw the
fit core busy for 10,232 cycles and never with the queue empty.

While writing these tests three design limits were found and are listed in the
specification (Latency and deadline) as open: pairing at one event per five
cycles breaks the bound for events closer than five cycles, a realign discard
can overflow the next full event, and event times wrap at 1,024 cycles.

Second draw
-----------

The mutant check on commit ``4075f40`` (run ``int1m``) passed its bars with
four survivors::

   survivor 7 (all): rtl/mmt_fit_lane.sv:156: u_fit_core.g_lane[0].u_fit_lane.slope5 is never reset
   survivor 11 (all): rtl/mmt_event_control.sv:124: u_back_end.u_event_control.target[5] inverted in 'a - b', in the logic of u_back_end.u_event_control.dn_over_target
   survivor 24 (all): rtl/mmt_fit_core.sv:273: 'issue_active || control_busy || best_busy || selector_busy' stuck at 0, in the logic of u_back_end.u_event_control.fit_idle
   survivor 111 (control): rtl/mmt_config.sv:135: u_config.dropped stuck at 0

Survivor 11 corrupts the compare that lets the stopping event of a hold follow
the downstream stream. The stopping event is taken in the first cycle of the
hold from the newest event begun on any stream. Because ready is
registered, a stream can still take words for up to two cycles after that,
and when such a word begins a newer downstream event, the stopping event must
move to it. With bit 5 of the stopping event inverted, an event one ahead of
a stopping event whose bit 5 is clear reads as 31 behind it. The stopping event then
stays, the upstream and tower streams stop one event short, the downstream
half of the newer event waits for a partner that never comes, and ``HELD``
is never set. In the earlier runs the only hold met the streams one or two
events apart with the upstream stream ahead, where the mutant only delays
the hold until the downstream stream has caught up.

The ``hold_bist`` run now opens with twelve one-word downstream events
(136 to 147, bit 5 clear) and a hold requested from a marker in the
downstream stream (scenario action 0x03), which reaches the core halfway
through them. The upstream and tower streams follow with one-word events. The
testbench requires every stream to stop after the last word of one event,
that event's decision to have left, and ``HELD`` to be set. Without a mutant
the block held after event 142, the stopping event having moved on twice from
event 140, the one first taken. With mutant 11 (replayed from the check's
mutated netlist) the run failed::

   BENCH FAIL at cycle 55895: hold at a marker: STATUS bit 0 stayed 0 (STATUS 0000000c)
   BENCH FAIL at cycle 55895: held with stream 1 at word c000008e, event 142, other streams at event 140

Survivor 24 is survivor 23 of the first draw under a new number, and the
reasoning above still holds.

Survivor 111 changes no output for any input that the interface allows.
``dropped`` is read when an access executes, at the end of a register read
and at the end of a memory access. The AXI slave raises its request on a
``clk_axi`` edge, the core takes it half a ``clk_axi`` cycle later and
executes it on the next ``clk_axi`` edge. The AXI reset is synchronised on
``clk_axi``, so the request can fall only just after a ``clk_axi`` edge and is
still high whenever the core executes, and the abort flag was cleared when the
request was taken. A write therefore takes effect in both designs once it has
been issued. At the end of a read the mutant only registers a response that
the normal design discards, while the AXI slave is in reset. After the
release the slave gives its next request the inverse of the core's response
tag, so both designs see a new request, and the stale code and data are
overwritten before they are answered. The earliest new request follows the
release by five ``clk_axi`` cycles, and the longest access, a map read, ends
three ``clk_axi`` cycles after it executes, so not even a one-cycle reset lets
the stale response meet a new request. A probe copy of the testbench swept
the AXI reset pin over the first twelve core cycles of 60 accesses (register
reads and writes, mask and map reads, map writes while held). The core
dropped 18 of them at the end of the read or the memory access and none at
execution, and the AXI responses of the whole ``axi_reset`` run were the same
with mutant 111 as without it. The ``axi_reset`` run now also resets the AXI
side during a map read while held, which reaches the drop at the end of a
memory access that no run reached before (rtl/mmt_config.sv:354), and
requires no response and an unchanged map word.

Survivor 7 changes nothing either. ``slope5`` loads ``slope4`` in every
cycle, and ``slope4`` is reset. The clock must run for at least four cycles
while the core reset is held, so ``slope5`` is zero before the reset ends.

=====================  ==========  ==========
draw                   int1m       m1
=====================  ==========  ==========
all modules            27 of 30    28 of 30
control logic          19 of 20    19 of 20
branches covered       630 of 665  631 of 665
=====================  ==========  ==========

Run ``m1`` is the same check on commit ``8f71fe6``. Survivor 11 is caught
by ``hold_bist``, and 7, 24 and 111 remain. The bench run on that commit
passed all twelve runs in 15.2 s of simulation, with the workload's interval
of 48 cycles, 272 fits per event and latency of 70 cycles, and 76 cycles in
``worst_latency``.

Draw after the coefficient clock gate change
--------------------------------------------

The change of the coefficient holding registers' clock gate enables (commit
``fc0f272``) changed the mutant draw. ``signoff run signoff/mmt.toml --only
lock,design,bench,coverage,mutants`` on the change before the bench was
extended (run ``bench11a``) passed its bars with four survivors: 7, 24 and
110 (the ``dropped`` survivor above, now numbered 110), and a new one::

   survivor 104 (control): rtl/mmt_config.sv:510: u_config.op_wstrb[0] inverted in 'holding_write & (side == 0 ? coef_pick_up[word] : coef_pick_dn[word]) & op_wstrb[b]', in the logic of u_config.g_coef_side[1].g_word[21].g_byte[0].u_gate.enable

No run wrote that coefficient byte with a value other than the one it held.
The ``axi_reset`` run now writes every coefficient word of both sides whole
and then by byte pairs, commits, reads each word back, and clears them again
before ``cfg.hex``. The mutant, written into a copy of the RTL by hand, fails
that run (``coefficient strobes: 0354 reads 255ab0c3, expected 255ab04f``).
The same check on the extended bench (run ``bench11b``) caught 28 of 30 and
19 of 20, with survivors 7, 24 and 110 left, as described above.


Draw after the third set of release 1.1 repairs
-----------------------------------------------

The third set of repairs (``runs/fix11c.rst``) changed the draw. Run
``mut34`` on ``fe4fb96`` passed its bars with 28 of 30 and 17 of 20 caught
and five survivors: 7, 25 and 109, described above, and two new ones::

   survivor 92 (control): rtl/mmt_tower_ingest.sv:339: bit 0 of 'sum >= 4'(SLOTS) ? 3'(sum - 4'(SLOTS)) : 3'(sum)' stuck at 0 as the condition of 'desc_complete[index]', in the logic of u_back_end.u_calo_matcher.slot_complete
   survivor 108 (control): rtl/mmt_hit_loader.sv:633: u_hit_front.u_loader_up.load_leave stuck at 0 in 'park_we || load_leave', in the logic of u_hit_front.u_loader_up.load_wait

Survivor 92 reads the complete flag of the first slot that is not behind the
head decision from the slot below, at the fifth position from the oldest
slot. That position is offered only when four complete tower events behind
the decision are discarded in the cycle in which it reaches the head, and a
fitted decision's result is never ready in that cycle, so only a decision
without a fit whose own tower event is still arriving shows it. The
``worst_latency`` run now walks the tower slots with such decisions (ten
rounds of a MIP event with a late tower event, four tower events that the
hit streams never send, and an empty event whose own tower event ends behind
them), and a copy of the RTL with the mutant written in by hand fails it with
``tower_error`` on the empty events in slots 1 and 3.

Survivor 108 changes no output. The term empties the load bank's wait count
when the event in the load bank leaves. It leaves from the load bank only
when no event is parked, and then no park bank is in use, since a bank is
taken only together with a parked event and freed when that event leaves. So
``park_we`` is set in every cycle in which ``load_leave`` is set with an event
loaded, and ``park_we || load_leave`` equals ``park_we`` there.

Run ``mut34b`` on ``96fb598`` (the new case) caught 28 of 30 and 18 of 20,
with survivors 7, 25, 108 and 109.

Draw after the fourth set of release 1.1 repairs
------------------------------------------------

The fourth set (``runs/fix11d.rst``) changed the draw. Run ``mut38`` on the
term-bank RTL (the tree of ``0bc43ca`` before a block of the loader was
moved for read_slang) passed its bars with 27 of 30 and 19 of 20 caught and
four survivors: 8 and 25, the ``slope5`` and ``fit_idle`` survivors above
under new numbers, and two new ones::

   survivor 20 (all): rtl/mmt_descriptor_fifo.sv:47: u_hit_front.stale_mark inverted in 'stale_mark && entries[i][STAMP_MSB] == stale_half', in the logic of u_hit_front.u_descriptors_dn.stale
   survivor 97 (control): rtl/mmt_hit_loader.sv:555: '(buffer_valid || bypass) && arrival_first_pass' stuck at 1, in the logic of u_hit_front.u_loader_up.any_first_pass_next

Survivor 97 keeps the upstream loader from letting an event leave its load
stage at its last read, so it spends about three more cycles per event. A
probe sweep of ten to fourteen three-plane events 3 cycles apart behind a
full event, with the upstream stream 30 or 40 cycles ahead, missed the full
event 48 to 50 cycles after them in 132 of 2,304 points with the mutant and
in none without it. Labels 36 and 37 of ``worst_latency`` (``8fe3b10``) are
five such trains, and a copy of the RTL with the mutant written in by hand
fails them (run ``bench38e-m97``).

Survivor 20 marks a queued downstream descriptor stale as soon as bit 9 of
the cycle counter changes, instead of about 509 cycles after its stamp, so an
event queued behind the offered one across that change gets the age 512 and
is overflowed when its downstream half is the later one. Label 38 of
``burst`` runs 16 rounds of a full event and six three-plane events queued
behind its fits, 544 cycles apart. A copy of the RTL that inverts the queue's
``stale_mark`` input, for all 16 entries, fails it (run ``bench38e-m20``).

Run ``mut38b`` on ``8fe3b10`` caught 28 of 30 and 20 of 20, with 99.34% of
lines and 98.40% of branches covered. Mutant 8 was set aside by the check's
own rule and redrawn, 25 remains as argued above, and 20 survived: the
check's mutant is narrower than the hand-written copy, most likely the term
of one entry of the unrolled loop, and the rounds of label 38 do not queue a
descriptor in every entry across a change of bit 9.

In the check's netlist mutant 20 inverts the term of entry 1 only, and the
rounds of label 38 had met the change of bit 9 with descriptors queued in
entries 7 to 9 and 12 to 14. The rounds are now 172 cycles apart and 128 in
number (``dc02aa8``), so that the changes of bit 9 fall on every fourth cycle
of a round and the entries met cover all 16. The check's own mutant binary
then fails ``burst`` with mutant 20 and passes it without, and a scratch copy
that inverts one chosen entry was caught in each of the 16. Run ``mut38c`` on
``dc02aa8`` caught 29 of 30 and 20 of 20, with 99.34% of lines and 98.40% of
branches covered, mutant 8 set aside and redrawn as in mut38b, and survivor
25 left, which changes no output as argued above.

A one-line fault outside the check's draw was found to pass every bench run:
in ``rtl/mmt_axi_slave.sv``, the held write address is cleared by
``!(core_lost & req_write)`` instead of ``core_lost & req_write``, and the
same on the held write data. Every access of the bench had offered the write
address and data in the same cycle, so neither half was ever held alone. The
``axi_reset`` test now makes fourteen writes with one half accepted 1, 2, 5 or
20 clk_axi cycles before the other, in both orders, with byte strobes and with
a read of the same word between the halves, and wants one OKAY within 100
clk_axi cycles of the later half and the written value read back. The limit
of 100 cycles is a time-out, since the interface document gives no response
time; the longest response seen is 22 cycles. Run ``bench41a`` on ``9812df3``
passed 17 of 17, and copies with either fault fail ``axi_reset``::

   BENCH FAIL at cycle 35433: write with address leading by 1, 07c0: no response 100 clk_axi cycles after both halves were taken
   BENCH FAIL at cycle 35901: write with data leading by 1, 07d0: no response 100 clk_axi cycles after both halves were taken

The bench's manager offers the later half only once the earlier one was
taken. A slave that waits for both valid signals before either ready, which
AXI allows, would time out on these writes; this slave raises its ready
signals on its own, so it does not.
