Commit points around a realign discard, and the map bank passage (realign44, p44a)
===================================================================================

Commit points around a realign discard
--------------------------------------

The bench run ``commit_realign`` (``make bench-commit-realign``, not in the
sign-off bench list) sends a full event A, then an event B of eight hits on
one stream only, from cycle c, then a full event C on both streams, whose
downstream last word is at c + 143 (T). ``CONTROL.COMMIT`` is taken at
c + d, with new coefficients in the holding registers. Each point runs after a
core reset. C must be fitted by T + 76, with the new epoch when the commit's
address was taken before C's first words (specification, Latency and deadline;
Commit and epoch).

Run realign44 is that run on ``8506802``. It fails 25 of its 30 points::

   BENCH FAIL at cycle 106981: d = 120, B on the downstream stream; C decided at T + 13 with overflow 1, realign 0, epoch 1, word 2a02200000, expected fitted by T + 76, word 2afc2c8026 with the old epoch or 2afc0c801d with the new one
   note: commit_realign: 25 of 30 commit points failed

.. list-table::
   :header-rows: 1

   * - d (cycles from B's first word)
     - B upstream
     - B downstream
   * - -60
     - pass, new epoch, T + 71
     - pass, new epoch, T + 69
   * - 0 to 110
     - fail, C overflowed at T + 15, old epoch
     - fail, C overflowed at T + 13, old epoch
   * - 120 (C's first upstream word)
     - pass, fitted at T + 71, old epoch
     - fail, C overflowed at T + 13, old epoch
   * - 150
     - pass, old epoch, T + 71
     - pass, old epoch, T + 69

Run realign300 is the same bench on the RTL of ``300028d``. It fails 24 of
the 30 points, each only on the epoch: C is fitted at every point, at T + 71
or T + 69, and from d = 0 to 110 carries the old epoch, its decision word
equal to the reference model's with the old settings. That RTL applied a
commit at a moment when neither loader had begun a later event, which steady
traffic with one stream ahead could postpone without end.

The fault is the loaders' count rule. A loader loads an event with the old
coefficients while the other loader holds more old events than this one
holds ahead of it. B counts among the old events of its loader, and the other
loader never gets it, so C is loaded with the old set on B's side of the
block and with the new set on the other. Once B is discarded, event control
finds the two halves of C on different sets and overflows C.

It was not mended here. When the loader on the other stream begins C, its
hit words carry no event number (specification, Word formats), and its state
is the same whether C is a new event or the late half of B. The late half of
B must take the old set, since B's first half was begun before the commit;
C must take the new one. A wrong guess can be set right only by loading the
half again once the numbers are known at C's last word, and the worst-latency
budget has no cycle for that (``runs/bench_r2_latency.rst``: 76 of 76 with a
recompute of eight upstream hits). A mend needs either a way to load again
the upstream half of an event that has already left the load stage, early
enough to meet the budget, or a different binding of the commit, and both
change the architecture. The run stays as a listed miss.

The map bank block in the global route
--------------------------------------

Run cts41b's global route began its setup repair at -12.519 ns on 976
endpoints (``u_config.resp_rdata[6]``). OpenROAD sessions on the clock-tree
databases of cts41b and route41, with a global route of their own and
``estimate_parasitics -global_routing`` (runs diag44), read the worst path at
the slow corner. The setup readings routed Metal2 to Metal5 with 30% of
every layer's capacity reserved, not with the flow's layer settings, so their
figures are worse than the stage's own. The hold reading on route41 and the
session on p44a below used ``flow/grt_settings.tcl``. On cts41b's database::

     8    1.289    0.112    0.268    1.518 ^ clkbuf_3_5_0_clk_core_regs/X (sg13g2_buf_16)
                   4.383    2.321    3.839 ^ clkbuf_6_40_0_clk_core_regs/A (sg13g2_buf_16)
   ...
     1    0.314    1.978    1.503   13.260 ^ place47704/X (sg13g2_buf_1)

``place47704`` drives one pin 597 um below it, across ``u_map_bank2`` and
``u_map_bank0``. The four map banks stood as one block, 841 um wide and
437 um high with the channel, against the east edge at mid-height, with
7.6 um between the columns. No layer crosses an SRAM upright, so a wire from
the channel or from above the banks to below them ran round the block's west
end. 28 clock nets of cts41b had their driver and a load on opposite sides of a
bank row, among them ``clknet_3_5_0_clk_core_regs`` (1.289 pF, against 0.355 pF at the
placement estimate). Route41's database read the same way: -11.641 ns at
``u_config.resp_rdata[23]``, and the hold miss at
``u_hit_front.u_mask_lookup.mask_cfg_rdata[0]``'s scan data input
(-0.196 ns at the fast corner) has its capture clock 0.43 ns behind its
launch clock, with 0.29 ns and 0.25 ns of delay at two buffers of the
capture branch. Where that branch runs was not read.

The bank columns now stand 100 um apart (``80468cc``, ``MMT_MAP_PASSAGE``),
so that these wires cross the block between them.

Run p44a
--------

Run p44a is ``make route FLOW_CORES=8`` of ``3808018`` with the passage, from
an empty build. Its flow inputs equal those of ``80468cc`` except a comment
in ``flow/readout.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - cts41b (no passage)
     - p44a (passage)
   * - cells and macros after detailed placement
     - 3,197,766 um2, 61%
     - 3,198,785 um2, 61%
   * - placement repair, end
     - +0.002 ns
     - -0.027 ns on 5 endpoints
   * - clock-tree repair, end
     - -0.426 ns on 48 (``u_kick.product[47]``)
     - -0.294 ns on 26 (``u_back_end.u_calo_matcher.stage_projected[11]``)
   * - global route overflow, wire length
     - 0, 14,169,722 um
     - 0, 14,059,404 um
   * - global route setup repair, start
     - -12.519 ns on 976 (``u_config.resp_rdata[6]``)
     - -1.785 ns on 918 (``u_config.resp_rdata[5]``)

On p44a's clock-tree database with a global route of its own (diag44), every
SRAM clock pin had at most 0.215 ns of slew at the slow corner, the
``u_bist.port_bm`` clocks arrived at 2.148 ns against a mean of 1.981 ns over
every register, and the hold path from ``u_bist.port_bm[3]`` to
``u_map_bank2``'s BIST pins had +0.189 ns at the fast corner. These are the
items of run ext49, read before the detailed route and before sign-off's
extraction, so they are estimates only.

The global route's setup repair ended at -0.821 ns with 598 endpoints
failing (``u_back_end.u_calo_matcher.stage_projected[15]``, TNS -153.3 ns),
and its hold repair at -0.008 ns against its 0.03 ns margin on one endpoint
(``u_hit_front.u_loader_dn.u_premultiply.terms[19]``'s scan data input),
after 1 h 49 min for the whole stage. The antenna repair then added 716, 71
and 12 diodes in three rounds. The stage's own report, after that repair,
reads::

   tns max -266.77
   wns max -2.61
   Endpoint: u_fit_core.u_hit_table.g_bank[0].g_dn_plane[2].g_dn_slot[1].u_gate.u_cell_copy_195
     4    0.26    3.55    3.24    7.84 v _391522_/Y (sg13g2_nand3_1)

so a hit-table clock gate's enable, from ``u_hit_front.u_loader_dn.load_we``,
is driven by a ``sg13g2_nand3_1`` into 0.26 pF after the repairs. The
driver's net spans only 65 by 72 um between its five pins, so the wire is
long for some other reason, which was not traced.

The detailed route ended with 0 violations after 1 h 51 min (65,150 after
the first pass, 12,743 after the third, 874 after the fourth). Its antenna
check found 55 nets and 63 pins over the rule, which the repair on the
routed database is there to take. The flow's own report on the routed level
(OpenROAD's estimate, slow corner) reads::

   tns max -28.25
   wns max -1.52
   Endpoint: u_fit_core.u_hit_table.g_bank[0].g_dn_plane[2].g_dn_slot[1].u_gate.u_cell_copy_195

with hold at -0.08 ns and nets above their slew limit (4.52 ns against
2.51 ns at ``_369566_/B2``). ``make signoff FLOW_CORES=8 SIGNOFF_CORES=4``
of ``51abb36`` then started from the fill step at 21:35 UTC, with no stage
done again. It was running at the stop.

Register clock slew and run p44b
--------------------------------

On p44a's clock tree with a global route, the worst register clock pin slew
was 0.247 ns at the slow corner, at ``u_ro_reset_sync.late_n``. The tree
builder left that register on a clk_ro branch net whose driver,
``clkbuf_3_3__f_clk_ro``, sits at mid-height (1,567, 790 um), 632 um above
it. Since ``ac9b933`` the clock-tree hook gives every register of clk_core,
clk_axi and clk_ro that lies more than 300 um from its clock driver a buffer
beside it. Run p44b is the clock-tree stage of ``ac9b933`` on p44a's
placement (4 threads), read the same way:

.. list-table::
   :header-rows: 1

   * - figure, global route of its own, before repair
     - p44a
     - p44b
   * - nets given a buffer by the new step
     - none
     - 35 (17 of them gated hit-table and coefficient leaf nets)
   * - worst register clock pin slew, slow corner
     - 0.247 ns (``u_ro_reset_sync.late_n``)
     - 0.134 ns
   * - worst SRAM clock pin slew, slow corner
     - 0.215 ns (``u_map_bank3``)
     - 0.215 ns (``u_map_bank3``)
   * - ``u_bist.port_bm`` clock, mean over every register
     - 2.148 ns, 1.981 ns
     - 2.177 ns, 1.983 ns
   * - setup WNS, TNS
     - -2.862 ns, -365.18 ns
     - -2.650 ns, -362.54 ns
   * - hold WNS, and into ``u_map_bank2``'s BIST pins
     - -0.05 ns, +0.189 ns
     - -0.06 ns, +0.225 ns
   * - clock-tree repair, end
     - -0.294 ns on 26, 317 hold buffers
     - -0.294 ns on 26, 362 hold buffers

``u_tower_buf``'s clock pins now arrive at 2.208 ns (1.516 ns on p44a). The
SRAM step places them 50 ps ahead of their earliest capture register, so a
capture register behind a new buffer would move them, but the cause was not
read.

P44b went on with ``make signoff FLOW_CORES=6 SIGNOFF_CORES=4`` of
``ac9b933`` from its global route, beside p44a. Its global route began its
setup repair at -2.341 ns on 840 endpoints (``u_bist.bist_dout[20]``) and
ended it at -0.795 ns on 508
(``u_back_end.u_calo_matcher.stage_projected[15]``, TNS -117.5 ns), against
-0.821 ns on 598 on p44a. Its hold repair ended at +0.013 ns, and the stage
took 2 h 9 min. It was in its detailed route at the stop.

Not done
--------

- The remaining setup paths were read only before the repair and in the
  flow's reports quoted above. The global route repair's worst endpoint from
  its 180th iteration on is
  ``u_back_end.u_calo_matcher.stage_projected[15]``. Before any repair
  (diag44), its worst path ran from the processing holding register
  ``u_config.g_proc[7].g_byte[0].g_used.value[7]`` through the calorimeter
  matcher's projection arithmetic, at -1.053 ns.
- No slew was read at the typical corner, at which sign-off holds clock pins
  to 150 ps.
- The size check's miss is not affected by this floorplan.
