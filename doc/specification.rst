Bulrush-MMT specification
=========================

The missing-momentum trigger processor (MMT) decides, for every beam muon of a
fixed-target dark-sector experiment, whether the muon left the target with
much less momentum than it brought in. It fits straight tracks to four
upstream and four downstream strip planes, measures the bend at the analysing
magnet against an integrated-field map, and asks the calorimeter for a
minimum-ionising deposit where the outgoing track points. One 40-bit decision
word leaves the block for every event.

The block is one flat level, ``mmt``, in IHP SG13G2, clocked at 133 MHz. It
contains eight SRAM macros of the kit. The port list and the register map are
in the interface document (Bulrush-MMT interface), which this document does
not repeat.

Event processing
----------------

Data flow
~~~~~~~~~

Every event arrives on three streams: upstream hits (at most two per plane),
downstream hits (at most four per plane) and 45 calorimeter towers. The
processing of one event is:

1. Each hit stream's ingest registers the word, looks its strip up in the
   shared strip mask, drops the hit if the strip is dead, and writes the
   surviving hit into its hit buffer.
2. Each stream's loader reads the hits back (cut-through) and premultiplies
   each coordinate by its plane's fit coefficients, so that the fit lanes only
   add. The terms of each event are written into a term bank of the hit table
   of its own, so that the loader goes on with the next event while earlier
   ones wait for the lanes. Each loader has five term banks.
3. Event control pairs the upstream and downstream halves by event number,
   decides whether the fits can finish in time, and copies the event's banks
   into the fit bank.
4. The fit lanes first fit every upstream combination (one hit from every
   plane that holds one) and keep the best. They then fit every downstream
   combination and match its position at the magnet against the upstream best.
5. The kick unit looks the upstream best up in the field map while the
   downstream fits run. The selector keeps the best downstream candidate.
6. The calorimeter matcher projects the selected candidate to the calorimeter,
   reads the tower energy and applies the minimum-ionising window.
7. The decision word is registered and leaves on the north edge.

Word formats
~~~~~~~~~~~~

Every stream word is 32 bits. A hit stream sends one word per hit, and the
last word of the event has ``last`` set and carries the event number. An
event with no hits sends one word with ``last`` and ``empty`` set.

.. table:: Hit word (``hit_up_data``, ``hit_dn_data``)

   =======  ==========  =====================================================
   bits     field       meaning
   =======  ==========  =====================================================
   31       last        last word of the event
   30       empty       the word holds no hit (valid only with ``last``)
   29:28    plane       plane 0 to 3 of this stream
   27:16    position    strip-cluster centre in quarter strips (unsigned)
   15:8     reserved    ignored
   7:0      event       event number, read from the last word only
   =======  ==========  =====================================================

The strip of a hit is ``position[11:2]`` (0 to 1023). The ``empty`` bit is
read only in a last word, and the plane and position of an empty word are
ignored. Masking comes before the per-plane hit limit.

.. table:: Tower word (``tower_data``)

   =======  ==========  =====================================================
   bits     field       meaning
   =======  ==========  =====================================================
   31       last        last word of the event (tower 44)
   30:30    reserved    ignored
   29:24    tower       tower index 0 to 44
   23:16    event       event number, read from the last word only
   15:12    reserved    ignored
   11:0     energy      tower energy (unsigned)
   =======  ==========  =====================================================

Towers are sent in index order. A tower event is good when it has exactly 45
words, the index of word ``k`` is ``k``, and only word 44 has ``last`` set. A
word with ``last`` set ends the event in every case, so an early last word
splits an event in two, and words after the 45th of an event are dropped and
make it bad. A bad tower event is kept
and matched like a good one, but its decisions carry the tower error flag.

.. table:: Decision word (``decision_word``)

   =======  ============  ===================================================
   bits     field         meaning
   =======  ============  ===================================================
   39:32    event         event number
   31       trigger       candidate, missing momentum and MIP all set
   30       candidate     a downstream candidate was selected and projected
   29       kick          missing-momentum flag of the candidate
   28       mip           tower energy inside the MIP window
   27:26    quality       plane-coincidence code of the candidate
   25       overflow      the event was not fitted, to keep the deadline
   24       realign       the event was discarded by stream realignment
   23       tower_error   tower event missing, late or bad
   22       excess        at least one hit was dropped for a full plane
   21       epoch         configuration epoch the event was processed with
   20:15    tower         projected tower index
   14:0     chi2          candidate chi-square, saturated at 32767
   =======  ============  ===================================================

Fields 31 to 26, 20 to 15 and 14 to 0 are zero when ``candidate`` is zero,
and ``trigger`` and ``mip`` are zero when ``tower_error`` is set. An overflow
or realign decision has only ``event``, its flag, ``excess`` and ``epoch``
set; ``tower_error`` may also be set on an overflow decision.

Strip mask and hit counts
~~~~~~~~~~~~~~~~~~~~~~~~~

The strip mask holds one bit for each of the 8,192 strips (8 planes of 1,024).
The global plane number is the stream's plane for upstream (0 to 3) and
4 plus the plane for downstream. Mask word ``{global_plane, strip[9:5]}``
holds the strip in bit ``strip[4:0]``, and a set bit marks the strip dead. A
hit on a dead strip is dropped and counted in ``MASKED_HITS``.

After masking, a plane holds at most two upstream hits or four downstream hits.
Further hits on a full plane are dropped, counted in ``EXCESS_HITS``, and set
the event's ``excess`` flag. Hits keep their arrival order within a plane; the
first surviving hit of a plane is its hit 0.

Coefficient sets and terms
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side (upstream, downstream) has five coefficient sets. Set 0 applies
when all four planes hold at least one hit. Set ``k`` (1 to 4) applies when
plane ``k-1`` is empty and the other three are not. A side with two or more
empty planes gives no candidate and is not fitted.

A set holds, for each plane ``p``, six 10-bit signed coefficients
``c[t]``: term 0 gives the track position at the magnet, term 1 its slope, and
terms 2 to 5 the residuals at planes 0 to 3. The term of a hit at position
``x`` is

.. math::

   T_t = \left\lfloor \frac{c_t \cdot x}{2048} \right\rfloor

an 11-bit signed value (the floor is an arithmetic shift). The loader computes
the six terms of every hit with set 0 as hits arrive. When the event turns out
to have exactly one empty plane on a side, that side is recomputed with the
matching three-plane set: upstream from raw positions kept in registers,
downstream by reloading the side from its hit buffer. Software writes zero
coefficients for the empty plane of a three-plane set; the lanes ignore them in
any case.

Fit of one combination
~~~~~~~~~~~~~~~~~~~~~~

A combination takes one hit from every plane that holds one. With ``P`` the
set of planes that hold a hit, a lane forms 13-bit signed sums over ``P``:
position ``POS = sum T_0``, slope ``SLOPE = sum T_1`` and residuals
``R_j = sum T_(2+j)`` for ``j`` = 0 to 3. Then, for each plane ``j``:

* ``mag_j = min(|R_j|, 255)``
* plane ``j`` coincides when ``j`` is in ``P`` and ``mag_j <= W_j``, where
  ``W_j`` is the side's 8-bit window for that plane
* ``chi2 = sum over j in P of mag_j * mag_j`` (18 bits); an empty plane's
  residual is left out

The quality code follows the pattern comparator of the PAC processor (Bunkowski,
*Testowanie prototypu procesora PAC 2*, University of Warsaw, 2001, section 3.1),
with plane 0 as the comparator's first chamber:

=============================  =======
coinciding planes              quality
=============================  =======
0, 1, 2 and 3                  3
0, 1, 2 or 0, 1, 3 (only)      2
1, 2, 3 (only)                 1
0, 2, 3 (only)                 0
fewer than three               no candidate
=============================  =======

Combinations are numbered in mixed radix with plane 0 most significant: with
``n_p`` the number of hits on plane ``p`` (taken as 1 for an empty plane) and
``i_p`` the hit index, the order is
``((i_0 n_1 + i_1) n_2 + i_2) n_3 + i_3``. Candidates rank by quality
(higher first), then chi-square (lower first), then order (lower first).

Upstream best and downstream candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The upstream best is the highest-ranked upstream combination with a valid
quality. If there is none, the event has no candidate. For each downstream
combination with a valid quality:

* the vertex matches when ``|POS_dn - POS_up| <= VERTEX_WINDOW``, with
  ``POS_up`` the upstream best's position
* ``chi2_total = chi2_up + chi2_dn`` (19 bits), with ``chi2_up`` that of the
  upstream best
* the combination is eligible when the vertex matches and
  ``chi2_total <= CHI2_CUT``

The selected candidate is the highest-ranked eligible downstream combination,
ranked by its downstream quality, then ``chi2_total``, then order. Its quality
and ``chi2_total`` go into the decision. The map and tower checks below apply to the selected candidate
only: when either fails the event has no candidate, and the next-ranked
combination is not tried. An event that has no valid upstream quality is still
fitted downstream, and its fits are counted.

Kick unit
~~~~~~~~~

The field map is a 32 x 32 array of 16-bit unsigned integrated-field values
``m[row][col]``. Row follows the upstream best's position at the magnet and
column its slope, so the single measured coordinate gives both axes. For each
axis, with ``v`` the upstream best's ``POS`` (row) or ``SLOPE`` (column):

* ``u = (v + OFFSET) >>> SHIFT`` (arithmetic, 15-bit signed sum)
* the track is outside the map when ``u < 0`` or ``u > 511``, and the event then
  has no candidate
* otherwise ``i = u[8:4]`` and ``f = u[3:0]``, except that ``i = 31`` becomes
  ``i = 30`` with ``f = 16``, so that the last row and column interpolate inside
  the map

With ``(r, fr)`` and ``(c, fc)`` from the two axes:

.. math::

   A &= (16 - f_c)\, m[r][c] + f_c\, m[r][c+1] \\
   B &= (16 - f_c)\, m[r+1][c] + f_c\, m[r+1][c+1] \\
   BL &= \left\lfloor ((16 - f_r) A + f_r B) / 256 \right\rfloor \\
   THR &= \left\lfloor BL \cdot KICK\_SCALE / 4096 \right\rfloor

The four points of a cell always lie in four different banks: bank
``{row[0], col[0]}`` holds the entry at bank address ``{row[4:1], col[4:1]}``.
The candidate's missing-momentum flag ``kick`` is set when
``|SLOPE_dn - SLOPE_up| > THR``. ``KICK_SCALE`` encodes the programmed fraction
of the beam momentum: a bend larger than ``THR`` means an outgoing momentum
below that fraction.

Calorimeter matcher
~~~~~~~~~~~~~~~~~~~

The selected candidate is projected to the calorimeter face:
``XC = POS_dn + ((SLOPE_dn * ZCAL) >>> 6)`` and
``TI = (XC - TOWER_ORIGIN) >>> TOWER_SHIFT``, in signed arithmetic wide enough
not to overflow. When ``TI`` lies outside 0 to 44 the event has no candidate.
Otherwise ``mip`` is set when ``MIP_LO <= E[TI] <= MIP_HI`` for the energy of
tower ``TI`` of the event's own tower event. The decision's ``candidate`` bit
is set when a downstream candidate was selected, the map lookup was inside the
map and ``TI`` is inside 0 to 44. ``trigger = candidate & kick & mip``.

Event control and timing
------------------------

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

``LANES`` fit lanes each start one combination a cycle. An event issues
``ceil(N_up / LANES) + ceil(N_dn / LANES)`` cycles, with ``N`` the product of
``n_p`` over the side's planes, or no cycles when either side has two or more
empty planes. A full event (two hits on every upstream plane, four on every
downstream plane) has 16 + 256 = 272 fits in 3 + 43 = 46 cycles at six lanes,
which leaves two cycles of a 48-cycle slot for the bank swap. The block
sustains one full event every 48 cycles.

Latency and deadline
~~~~~~~~~~~~~~~~~~~~

The latency of an event is counted from the handshake of the later of its two
hit streams' last words (cycle ``T``) to the cycle in which ``decision_valid``
is high with its word. It is at most 76 cycles for every event. The tower
stream is not part of ``T``: fits never wait for towers.

Event control pairs the two halves of an event from their descriptors as
soon as both last words are stored, while the loaders are still reading the
hits. It computes the cycle ``S`` at which the fits can start and the cycle at
which the decision would be complete. If that is later than ``T + 76``, or a
loader cannot finish the event's terms in time, the event is not fitted. Its
hits are then skipped without being loaded, and its decision is issued in
order with ``overflow`` set. Realign discards and events that are not fitted
are decided from their descriptors in the same way, about one every three
cycles. A burst therefore never delays a later event. A full event whose
``T`` is at least 48 cycles after the ``T`` of every earlier event is always
fitted. The ``T`` of a realign-discarded event is its own last word.

A loader reads one hit a cycle from its hit buffer. The descriptor of an
event that is loaded from the buffer is read in the cycle of the event's
first read, and the next event's first read follows the last read of the one
before, so a loader that has fallen behind its stream reads the hits back as
fast as the stream can send them. An event's terms go to a term bank of its
own, and an event whose side cannot be fitted leaves its bank to the next
one. The loaders never wait for the fit lanes while a bank is free.

A full event's downstream half takes 22 cycles to load from the hit buffer
and must be loaded by ``T + 14``, so its load begins by ``T - 8``. The
earlier events that can still be fitted at that cycle are between 40 and 51
cycles old, since no event is fitted that starts later than 51 cycles after
its ``T`` (an event with one fit on each side). Events with at most one empty
plane on each side come at least three cycles apart, so no more than four of
them wait, and the full event needs a fifth bank. Each loader therefore has
five term banks.

Event ages are counted from cycle stamps of the last words and are exact up to
512 cycles. An older last word counts as 512 cycles old, so ``T`` is the later
stream's last word at any skew between the hit streams.

The final tower word of an event must be accepted no later than ``T + 40``.
The matcher waits for the event's tower event until then. A decision whose
tower event completed later, or not at all, has ``tower_error`` set and
``mip`` clear, also when its fits end after ``T + 40``.

Decisions leave one per event, in the order in which event control paired or
discarded the events, with no back-pressure.

Stream realignment
~~~~~~~~~~~~~~~~~~

Event control pairs the two hit streams by the event numbers of their last
words, compared modulo 256 (``a`` is behind ``b`` when ``(b - a) mod 256`` lies
in 1 to 127; when they are exactly 128 apart the downstream event counts as
behind). When the numbers disagree, the event of the stream that is
behind is discarded with a decision that has ``realign`` set and carries the
discarded event's number, and that stream's next event is compared. For every
decision, the matcher discards tower events behind the decision's event
number, without a decision of their own, and counts them in
``TOWER_ERRORS``. It discards all of them in one cycle, as soon as the
decision's event is the next to issue, and the decision can take its own tower
event in that same cycle. A realign decision drops a
completed tower event of its own number without counting it. A tower event
ahead of the decision's event, or exactly 128 apart from it, is kept, and the
decision gets ``tower_error``.

After a core reset, each stream discards words up to and including its first
``last`` word, so that every stream starts on an event boundary.

Configuration
-------------

Commit and epoch
~~~~~~~~~~~~~~~~

Software writes coefficients and processing registers into holding registers.
Nothing takes effect until a commit (``CONTROL.COMMIT``). The commit is bound
to one event for the whole block:

* When no event is in the block (loaders idle, term banks empty, no fit or
  decision in flight), the commit applies at once everywhere.
* Otherwise every event that either loader has begun when the commit is
  accepted is completed with the old coefficients, in both loaders, and every
  later event is loaded with the new ones, which the loaders read from the
  holding registers meanwhile. A loader counts the events that it holds with
  the old coefficients, and loads an event with them while the other loader
  holds more of them than this loader holds events ahead of it, so that both
  halves of an event use one set. The new coefficients are applied once
  neither loader holds an event of the old ones. The first event loaded with
  the new coefficients carries the new epoch, and each later unit (fit lanes,
  selector, kick unit, matcher) applies its group when it starts the first
  event of the new epoch, or when no event of the old epoch is left ahead of
  it.

A commit therefore waits only for the events already begun when it was
accepted. A loader begins an event no earlier than the cycle after the
event's first hit word is accepted, so every event whose first hit words on
both streams come after the commit carries the new epoch. A realign discard
inside the commit can leave the two halves of the event at the heads loaded
with different sets. That event is not fitted and is decided with
``overflow`` set.

The configuration epoch bit toggles at every commit, in either case, so the
epoch of a decision tells which commit its event was processed with. The first
commit after a core reset sets the epoch to 1. An overflow or realign
decision carries the epoch in force when event control takes the event.

While a commit is in progress (``STATUS.COMMIT_BUSY``), writes to holding
registers and further commits are refused with SLVERR, so every event sees one
consistent set. Reads return the applied value.

Hold
~~~~

The strip mask and the field map fill their macros, so they are written only
while the processor is held. Setting ``CONTROL.HOLD`` takes, as the stopping
event, the newest event begun on any of the three streams (a stream that has
accepted a word of an event not yet ended has begun the next number after its
last completed one). Every stream, towers included, accepts words up to and
including its last word of that event and then stops. A stream that lacks the
stopping event stops after its first event past it, and that event becomes the
stopping event. When all decisions up to it have been issued and the hit
buffers are empty, ``STATUS.HELD`` is set. ``STATUS.HELD`` does not wait for
the tower stream. If the tower stream has not taken its last word of the
stopping event by then, because that tower event is missing, late or waiting
behind a full tower buffer, it stops where it is. After the release it goes on
from that word, and a tower event that it had begun is completed by the rest of
its words. The block is never held in a cycle in which the stopping event
changes. While held, no stream accepts a word, and memory accesses over AXI
and BIST accesses are allowed. Clearing ``CONTROL.HOLD`` releases the block:
the three buffers restart empty, because BIST may have changed their contents,
except for a tower event that the tower stream had begun. That tower event
keeps its words, and it is bad if BIST mode was active during the hold. The
streams then accept new events. While BIST mode is active, the release takes
effect when ``bist_en`` falls.

Clocks, resets and modes
------------------------

.. table:: Clocks

   =========  ======================================  ==========  =========
   clock      relation                                func        shift
   =========  ======================================  ==========  =========
   clk_core   primary                                 7.518 ns    40 ns
   clk_axi    clk_core divided by 2, rising edges     15.036 ns   40 ns
              aligned, generated outside the block
   clk_ro     asynchronous to the others              10.0 ns     40 ns
   =========  ======================================  ==========  =========

``clk_axi`` clocks only the AXI4-Lite slave. Its requests are sampled on
``clk_core`` as ordinary synchronous paths, and the holding registers live on
``clk_core``, written on the ``clk_axi`` phase. ``clk_ro`` clocks only the two
readout-bus stages.

Each clock has its own active-low reset. A reset is synchronised in its own
domain for assertion as well as release, so every flip-flop and SRAM control
pin changes in step with its clock, and the clock must run while the reset is
held (at least four cycles). A core reset also forces the SRAM enables low two
cycles before the core's flip-flops clear. The core clears one cycle later than
the other domains, so that the AXI4-Lite readies, which change only on
``clk_axi`` edges, accept no access once it has cleared. In ``scan_mode`` the internal
resets are held inactive.

.. table:: What a reset of one domain alone does

   ===========  ==============================================================
   reset        effect
   ===========  ==============================================================
   rst_core_n   Clears every core flip-flop: buffers, hit table, pipeline,
                decision queue, holding and applied registers, counters, epoch
                and hold. Stream readies are low while it is in effect. Mask
                and map contents survive. An AXI access that needs the core
                waits unaccepted; one already accepted completes with SLVERR.
                After release each stream discards up to its first last word.
   rst_axi_n    Clears the AXI slave. AXI readies are low while it is in
                effect. The core drops a request issued before the reset
                without performing it if it has not started, and never
                returns its response. Holding registers keep their values.
   rst_ro_n     Clears both readout stages; ``ro_out`` is zero until two
                ``clk_ro`` cycles after release.
   ===========  ==============================================================

The modes are ``func`` and ``shift`` (``scan_mode`` 1). Shift mode leaves
``scan_en`` free, so that shift, capture and the paths of ``scan_en`` itself
are timed at 25 MHz.
Full scan runs in six chains of equal length within 5%, at 25 MHz. The
``clk_axi`` and ``clk_ro`` flip-flops join core chains through lockup latches,
and no chain ends on a synchroniser's first stage. Explicit clock gates
(``sg13g2_slgcp_1`` behind the clock-gate wrapper, test enable from
``scan_en``) gate the hit-table banks, idle fit lanes and the holding
registers.

Memories
--------

==================  =================================  ==========================
instance            macro                              use
==================  =================================  ==========================
u_hit_buf_up        RM_IHPSG13_2P_256x32_c2_bm_bist    upstream hit queue
u_hit_buf_dn        RM_IHPSG13_2P_256x32_c2_bm_bist    downstream hit queue
u_tower_buf         RM_IHPSG13_2P_256x32_c2_bm_bist    5 tower events of 45 words
u_strip_mask        RM_IHPSG13_1P_256x32_c2_bm_bist    dead-strip bits
u_map_bank0 to 3    RM_IHPSG13_1P_256x32_c2_bm_bist    field map, bank {row[0], col[0]}
==================  =================================  ==========================

Each hit buffer holds 256 hits, and a descriptor FIFO of 16 entries holds the
event boundaries, so a buffer queues at least 16 events of up to 16 hits. A
stream's ready drops when its buffer or descriptor FIFO cannot take another
word. The tower buffer holds five events in slots starting at words 0, 45, 90,
135 and 180.

Port A of each two-port macro writes and port B reads. Read data leaves a macro
about 5.3 ns after the clock at the slow corner (5.6 ns with the 5% derate),
so every read port is captured by a flip-flop beside its pins with at most one
2:1 select ahead of it, and the SRAM clock pins are clocked no later than their
capture flip-flops. ``A_DLY`` and ``B_DLY`` are tied to 1.

BIST reaches each macro through its own BIST pins, and reads back through the
capture registers. ``bist_en`` takes effect only while the processor is held,
and no functional access is made in the cycle before or after a macro's
``BIST_EN`` changes.

Floorplan
---------

The block is one flat level with a core of about 1.6:1, sized at 50%
utilisation for the frozen RTL (see Outline below for the figures). The
floorplan script places the macros, keep-outs, pins and bands by query from
the macro sizes and the core edges.

.. table:: Macro placement

   ==================  =========================================  ===========
   macro               position                                   pins face
   ==================  =========================================  ===========
   u_hit_buf_up        south-west corner                          north
   u_hit_buf_dn        south row, 150 um east of u_hit_buf_up     north
   u_tower_buf         north-west corner                          south
   u_strip_mask        north row, east of u_tower_buf             south
   u_map_bank0, 1      east edge, above the middle, 100 um apart  south
   u_map_bank2, 3      east edge, below the middle, 100 um apart  north
   ==================  =========================================  ===========

The map banks are paired across a 200 um channel at the middle of the east
edge, with their pins facing the channel, where the kick unit is placed. The
two bank columns stand 100 um apart. No layer crosses a bank upright, so this
passage is the only way from the channel, or from the areas above and below
the banks, that does not lead round the bank block's west end. The
channel was 60 um in the plan; 497 nets enter it, and at 60 um its west mouth
gave about 190 tracks and 3,078 global-route overflows.
The kick unit's 16 field registers, which take the lookup's result, are held
in that channel under the joint of banks 0 and 1 through global placement.
Left free, the placer put some above the upper banks, and nets into them ran
round the whole bank block (run route18).
Every macro has a keep-out of 7.56 um on its pin edge and 3.78 um on its other
edges; nothing is turned by 90 degrees.

The readout bus runs east on Metal5 in a band from 30 to 110 um above the
core's south edge. Stage 1 of the readout (136 flip-flops) is placed in rows in
the 150 um gap between the hit buffers and stage 2 in the south-east corner,
both beside the bus pins, and both are held through global placement. Stage 1
is ``sg13g2_sdfrbpq_2``: its outputs run about 1 mm east to their first
repeaters, up to 0.32 pF, over the 0.3 pF that ``sg13g2_sdfrbpq_1`` may
drive. No SRAM
supply strap enters the band.

The tower input registers (``tower_valid``, ``tower_data`` and the
``tower_ready`` flip-flop) are placed in rows at the east end of the tower
buffer, below its pin keep-out, where both revision A's west pins and revision
B's north-east pins reach them. East of the decision pins, the north band
(30 um deep) is kept at 25% placement density for revision B's repeaters.

Pins are on Metal2 (north, south) and Metal3 (west), and the readout bus on
Metal5, in the order and on the edges that the integration notes give.

Power grid
----------

Metal1 rails follow the rows and are joined directly to TopMetal1 straps
(4 um wide, 75.6 um pitch, upright over the whole core), which are the block's
supply pins. Each SRAM's upright Metal4 supply stripes are crossed by pairs of
3 um Metal5 straps over its periphery and its array, joined to TopMetal1 above.
Nothing is drawn on TopMetal2.

Clock trees
-----------

Each clock has its own tree from its pin (``clk_core`` and ``clk_axi`` on the
south edge, ``clk_ro`` on the west edge), with at most eight
sinks on any clock net (Liberty's fanout limit). ``clk_core`` must reach every
register and SRAM clock pin within 2.7 ns, with at most 0.6 ns between the
earliest and the latest. Each SRAM clock pin is moved up the tree until it
arrives no later than the registers that capture its read data, and the
``clk_axi`` tree is delayed at its root so that its latest arrival is within
0.3 ns of ``clk_core``'s, and the synchronous requests need little hold
repair. The delay is a chain of buffers at the port, built at the clock-tree
stage until ``clk_axi``'s latest arrival on the placement estimate is 0.15 ns
behind ``clk_core``'s. On route13 the estimate read ``clk_axi`` 0.052 ns
ahead and sign-off's extraction of the repaired level 0.343 ns ahead, so the
chain aims at about 0.14 ns ahead on the routed level. ``scripts/clock_tree.tcl`` measures these figures on the routed
database.

Wire parasitics
---------------

The flow estimates wires with values fitted to sign-off's extraction of a
routed run (``flow/layer_rc.tcl``, written by ``scripts/fit_layer_rc.py``).
Sign-off's extraction of route12 gives about 0.44 ohm/um on every layer from
Metal2 to Metal5 and 20 ohm a via, and at the slow corner 0.16 to 0.21 fF/um,
Metal5 the highest. The platform's values have 2.5 and 1.5 ohm/um on Metal2 and
Metal3, 0.086 fF/um on Metal5 and 2 ohm a via, which made long clock wires
slow and long Metal5 nets light in every estimate. On route12's placement the
fitted values put the earliest SRAM clock pin at 1.596 ns and the latest
register at 2.448 ns, against 1.610 and 2.400 ns in sign-off's extraction; the
platform's values gave 2.042 and 2.582 ns.

Repair on the routed level
--------------------------

Timing and electrical misses are fixed on the routed database, in two scripted
stages that read sign-off's own extraction of their input. The repair
(``flow/eco.tcl``, variant ``eco``) moves clock sinks off branch nets, slows
SRAM clocks that lead their capture registers by more than 0.15 ns, sizes up
the driver of every capacitance or slew miss, runs the resizer's design,
setup and hold repair, reroutes the changed nets and repairs antennas to 10%
under the rule. Its antenna diodes add load after its electrical fixes, and
it judges the nets it changes on the placement estimate, so the touch-up
(``flow/eco_touchup.tcl``, variant ``touchup``) reads the extraction of the
repaired level, buffers nets that detailed routing left several times longer
than their pins' span, splits the net of any register clock pin over 170 ps at
the slow corner (the loads over 400 um from the driver behind two
``sg13g2_buf_8``, one beside the driver and one at the loads), sizes up the
drivers of every pin within 3% of its capacitance or slew limit, splits the
nets of such drivers that have no larger size, and repairs setup and hold once
more on that extraction. The 170 ps figure stands for the specification's
150 ps of clock-pin slew at the typical corner, which that session does not
load: on route16 the wire-dominated clock edge read 0.85 times as much at
typical as at slow. Sign-off judges the touch-up's level.

Sizes and margins
-----------------

Lane count
~~~~~~~~~~

A full event needs ``ceil(16 / L) + ceil(256 / L)`` issue cycles within 46 of
its 48-cycle slot, so ``LANES`` must be at least 6. The first synthesis of the
full RTL gave 84,696 cells without buffers at six lanes (19,009 flip-flops),
against a planned 33,000; seven lanes add about 4,500 cells. ``LANES`` is
therefore 6, and the planned size is corrected to the measured one rather than
the function reduced. The pipelining for 133 MHz brought the frozen RTL to
94,471 logic cells, buffers and ties aside (19,424 flip-flops), as the size
check counts them. The repairs of release 1.1 bring it to 112,560 with the
platform's Kogge-Stone adders and to 108,010 with Brent-Kung adders (25,993
flip-flops), which the flow uses. The specification's limit is 99,000, 1.5
times its 66,000, and is missed.

Latency budget
~~~~~~~~~~~~~~

The worst case is a full downstream side with one upstream plane emptied by
the mask, whose terms are recomputed (review case R2). Counted from the
handshake of the later hit stream's last word:

==========================================================  ======
step                                                        cycles
==========================================================  ======
input register, mask contention, mask read                  4
buffer bypass, premultiply, recompute of the upstream hits  10
pairing, overlapped with the load                           0
issue, 2 upstream and 43 downstream cycles                  45
lane depth, pre-sort and running best                       10
projection, tower read, MIP compare, decision register      6
total, against 76                                           75
==========================================================  ======

A full event without recompute decides in 69 cycles. Event control uses the
fit core's and kick unit's fixed latencies (``FIT_TAIL`` 10, ``UP_TAIL`` 8,
``KICK_LAT`` 10) and its own ``BACK_LAT`` of 6 in the deadline rule.

Outline
~~~~~~~

The core is sized from the synthesised cell area with every flip-flop counted
as its scan twin, 8% for placement growth, and the macros, at 50% utilisation
and 1.6:1. For the frozen RTL (run ``place3``) that is 1.919 mm2 of cells and
0.536 mm2 of macros, which gives a core of 2,889.12 x 1,806.84 um (1.599:1)
and, with the 10.08 um and 11.34 um margins, a die of 2,909.28 x 1,829.52 um,
or 5,322,586 um2. The placed design of that RTL filled 50.4% of that core.
The plan's 2,400 x 1,500 um core assumed 33,000 cells.

The repairs of release 1.1 add cells to the same core, most of them the term
banks. Three park banks beside the load bank (4,752 flip-flops, about 0.3 mm2
as scan flip-flops) gave 54.7% of the core after global placement without the
timing-driven passes (the placement of CI) and 57.7% after detailed placement
(run ``place34``). Five term banks add 1,584 flip-flops, their write clock
gates, a wider fit bank select and the holding-register select of a commit.
With the Brent-Kung adders they give 57.5% in CI's placement (run ``ci47``)
and 61% after detailed placement (run ``place41``), so the placed design is
held to 60% +- 3%.

This outline is the specification's limit on ``die_area_um2`` (at most
5,322,586 um2) from RTL freeze on. The floorplan takes the core as the fixed
figure ``MMT_OUTLINE`` (2,889.12 x 1,806.84 um) and no longer derives it from
the netlist, so later netlist changes move no edge, pin or macro.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``4075f40``, the last commit that changed
``rtl/``. Its changes after the trial netlist were the pipelining recorded in
the run record of ``place3``. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

Changes after freeze:

* The coefficient holding registers' clock gates take their enables from the
  registered one-hot word select (``coef_pick_up``, ``coef_pick_dn``) that
  the read-back already used, instead of decoding ``op_addr``. Reason: the
  repair on the routed database of run ``route9`` (run ``eco6``) ended 0.347
  ns short at 16 of these enables, and after clock tree synthesis in run
  ``route10`` the worst was 0.358 ns short, 14 gates deep from ``op_addr`` to
  320 gates whose clock arrives about 0.7 ns before that of the launching
  register. ``make coef-pick-proof`` proves by induction that the select
  equals the decode at every cycle, so the enables are unchanged.
* The enumerator's side switch (``side_switch``), which selects the 528 fit
  bank registers of slots 0 and 1 and enables the gate copies of
  ``u_fit_low_gate``, comes from a register of its own loaded with the decode
  one cycle ahead, instead of decoding ``active``, ``side`` and ``remaining``.
  Reason: sign-off's timing of run ``touchup3`` (run ``signoff16``) ended
  0.160 ns short at these gate copies' enables, on a path that took 3.9 ns from
  ``issue_active`` through the decode and the select's buffer tree before the
  enable's own tree of 2.5 ns, to gates whose clock arrives 0.71 ns before
  that of the launching register. ``make side-switch-proof`` proves by
  induction that the register equals the decode at every cycle, so every
  other register keeps its function.

Revision B
~~~~~~~~~~

Revision B moves the tower stream's 34 pins to the east half of the north
edge at 3.4 ns input delay, raises the hit streams' input delay to 3.4 ns and
the decision's output delay to 3.8 ns, without touching the clock tree, the
SRAMs or the grid. Every stream input lands in a flip-flop and every output
leaves one, so the tighter budgets are spent on wire and repeaters alone. The
stream budgets apply on both sides, so ``tower_ready`` leaves at 3.4 ns output
delay.

.. table:: Revision B port budgets

   ===============================  ========  ===========  ===============
   ns                               decision  tower input  ``tower_ready``
   ===============================  ========  ===========  ===============
   clock period                     7.518     7.518        7.518
   port delay                       3.8       3.4          3.4
   setup uncertainty                0.2       0.2          0.2
   clock to output, or setup        0.45      0.35         0.45
   left for wire and repeaters      3.068     3.568        3.468
   reach at 0.65 ns per mm (mm)     4.72      5.49         5.34
   ===============================  ========  ===========  ===============

Clock to output and setup are those of ``sg13g2_sdfrbpq_1`` in the slow
Liberty (1.08 V, 125 C) at 0.2 ns clock and data slews, 0.41 ns and 0.35 ns,
with the clock to output raised by the 5% late derate and rounded up. The port
delays are referred to the layout's mean clock arrival, so insertion delay
does not enter the budgets. Repeated wire is taken at 0.65 ns per mm of
Manhattan distance. That is a chain of ``sg13g2_buf_4`` about 0.9 mm apart on
the platform's mean signal wire (2.07 ohm and 0.173 fF per um), for which the
slow Liberty's delay tables and an Elmore estimate of the wire give 0.61 ns per
mm, or 0.64 ns with the derate.

The tower input registers are the 33 flip-flops that take ``tower_valid`` and
``tower_data`` through the port buffers and the one that drives
``tower_ready``. They are placed in rows over the 120 um west of the tower
buffer's east edge, 20 um below its pin keep-out. Their rows reach about
165 um from that edge, and every register must lie within 200 um of it in
Manhattan distance, which leaves room for the legaliser and the repair.

East of the decision pins (x = 1,189.5 um), the north band of eight rows
(30.24 um) is held at 25% placement density, so that revision B's repeaters
find sites there. The density counts logic cells only. Fill cells count as
free sites, antenna diodes as taken, and the block has no tap cells.

``make revision-b`` measures these figures with ``scripts/revision_b.tcl``.
It was run on the repaired routed database of run ``eco7``, which holds the
RTL before the coefficient clock-gate change, and on the clock-tree database
of the current RTL, whose placement is final apart from the tree and the
repair.

.. table:: Revision B figures of revision A

   ===================================================  =======  ==================  ========================
   figure                                               limit    eco7 (routed)       current RTL (clock tree)
   ===================================================  =======  ==================  ========================
   tower register box, x (um)                                    577.4 to 696.5      576.5 to 696.5
   tower register box, y (um)                                    1,636.7 to 1,663.2  1,640.5 to 1,667.0
   farthest tower register from the buffer's edge (um)  200      157.7               163.1
   north-east half from the register box (um)           5,335    925 to 2,525        921 to 2,521
   logic cell density of the north band                 25%      0%                  0%
   free sites in the north band (um2)                            51,700              51,686
   longest decision register to its pin (um)            4,720    965                 538
   ===================================================  =======  ==================  ========================

Every figure is within its limit on both databases. The farthest point of the
east half is well inside the tower stream's reach, so the order of revision
B's tower pins along the east half is free as far as timing goes. At one
repeater per 0.9 mm the 34 tower nets need about 100 repeaters at most, well
inside revision B's 1,500 cells. The decision flip-flops drive the north pins
through their port buffers and are left to the placer. Their longest distance
to a pin is about a fifth of the reach that the 3.8 ns output delay leaves,
so they need not move in revision B.

Revision B layout
-----------------

Revision B is made from revision A's final database by one stage of the flow,
``make revb``, which runs ``flow/revision_b.tcl``. The script finds the tower
ports, their port buffers and their registers by query. It moves the 34 tower
pins and leaves the other pins, the SRAMs, the grid and the clock tree as they
are.

Tower pins
~~~~~~~~~~

The tower pins are on Metal2 (0.2 x 1.0 um) at the north edge, three tracks
(1.44 um) apart, from 10 um inside the east half of the edge. From west to east
they are ``tower_valid``, ``tower_ready`` and ``tower_data[0]`` to
``tower_data[31]``. The handshake pins take the west end, nearest the tower
registers, because ``tower_ready`` has the stream's tightest budget. The data
bits rise towards the east, so the bus keeps revision A's bit order when it is
turned from the west edge to the north edge. The chip's bus comes straight
down to the pins, 275 um east of the last decision pin. The table gives the
places on revision B's final database of run revb17.

.. table:: Revision B tower pins, centres at y = 1,829.02 um

   ===================  ========  ===================  ========
   pin                  x (um)    pin                  x (um)
   ===================  ========  ===================  ========
   ``tower_valid``      1,464.96  ``tower_data[15]``   1,489.44
   ``tower_ready``      1,466.40  ``tower_data[16]``   1,490.88
   ``tower_data[0]``    1,467.84  ``tower_data[17]``   1,492.32
   ``tower_data[1]``    1,469.28  ``tower_data[18]``   1,493.76
   ``tower_data[2]``    1,470.72  ``tower_data[19]``   1,495.20
   ``tower_data[3]``    1,472.16  ``tower_data[20]``   1,496.64
   ``tower_data[4]``    1,473.60  ``tower_data[21]``   1,498.08
   ``tower_data[5]``    1,475.04  ``tower_data[22]``   1,499.52
   ``tower_data[6]``    1,476.48  ``tower_data[23]``   1,500.96
   ``tower_data[7]``    1,477.92  ``tower_data[24]``   1,502.40
   ``tower_data[8]``    1,479.36  ``tower_data[25]``   1,503.84
   ``tower_data[9]``    1,480.80  ``tower_data[26]``   1,505.28
   ``tower_data[10]``   1,482.24  ``tower_data[27]``   1,506.72
   ``tower_data[11]``   1,483.68  ``tower_data[28]``   1,508.16
   ``tower_data[12]``   1,485.12  ``tower_data[29]``   1,509.60
   ``tower_data[13]``   1,486.56  ``tower_data[30]``   1,511.04
   ``tower_data[14]``   1,488.00  ``tower_data[31]``   1,512.48
   ===================  ========  ===================  ========

Tower paths and repair
~~~~~~~~~~~~~~~~~~~~~~

Each tower port buffer is made a ``sg13g2_buf_4`` and placed in the top row
beside its pin. The wire from there to its register, about 1 mm, gets a further
``sg13g2_buf_4`` every 0.9 mm along a path that runs south from the pin and
then west, the chain for which the port budgets above were derived. That is
one repeater on each tower path.

The repair then runs as the repair of revision A does, on sign-off's
extraction of revision A's final database, with the nets that it changes on
the placement estimate: ``repair_design``, then setup to a margin of 0.05 ns
and hold to 0.02 ns. The masters of registers and clock gates are dont_use
while it runs, the resizer leaves clock nets alone, and the stage stops if any
register or clock-tree cell has changed. Unchanged cells are locked while the
new and changed ones are legalised, and only the nets whose pins changed are
routed again.

The stage judges the nets that it changes on the placement estimate until
they are rerouted, as the repair of revision A does. On a trial of the stage
on an earlier level of revision A, sign-off's extraction of revision B then
read setup 0.146 ns short at four endpoints of an internal path whose nets the
stage had rerouted. A touch-up therefore follows (``flow/revision_b_touchup.tcl``,
variant ``revb_touchup``), as revision A's touch-up follows its repair. It
reads sign-off's extraction of the stage's level, with revision B's
constraints, fixes drivers of electrical misses within 3% of their limits, and
repairs setup to 0.1 ns and hold to 0.02 ns. The same cells are frozen: a
register that drives an electrical miss gets a buffer at its output instead of
a larger size, clock nets are left as they are, and the touch-up stops if any
frozen cell has changed. The touch-up's level is revision B's final level.

At most 1,500 cells may be added, resized or moved. Sign-off's ``[frozen]``
check counts them against revision A's final database and holds the clock
tree, the logic, the outline and every pin but the tower pins to it.

Revision B checks
~~~~~~~~~~~~~~~~~

``make revision-b-compare`` holds revision B's final database to revision A's
with ``scripts/revision_b.tcl`` for what the ``[frozen]`` check does not
cover. Each item has a variant that spoils revision B in the check's session
and must make that item fail.

.. table:: Revision B against revision A

   ==============  ==========================================================  =========================
   item            holds                                                       variant
   ==============  ==========================================================  =========================
   srams           every SRAM's master, place and orientation                  one SRAM 10 um east
   grid            every Metal5 and TopMetal1 supply shape                     one TopMetal1 strap 1 um
                                                                               east
   other pins      the shapes of every pin but the tower stream's              ``decision_valid`` one
                                                                               track east
   tower pins      north edge, east half, the order of the table above         two data pins swapped
   budgets         B's functional SDC equals A's but for the maximum delays    ``tower_data[7]`` at
                   of the 141 ports that revision B changes                    3.0 ns
   ==============  ==========================================================  =========================
