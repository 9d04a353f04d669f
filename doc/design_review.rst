Design review
=============

The plan was reviewed before design work, and a second review of the plan
followed. Each finding below was worked as a concrete case, and the plan
or the specification was changed where it failed. The test or run column names
the testbench run (``+case=NAME``) or the flow run that covers the finding; the
README's results table says which of them have passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Last words at cycles 0, 20, 68, 116 and 164 make the second and every
       later event decide 96 cycles after its last word.
     - serious
     - An event whose fits cannot finish by ``T + 76`` is not fitted and is
       decided in order with ``overflow`` set.
     - ``burst``
   * - R2
     - A full downstream side with one upstream plane emptied by the mask,
       upstream last: a 16-cycle reload gives 83 cycles.
     - serious
     - Raw upstream hits kept in registers and recomputed two a cycle.
     - ``worst_latency``
   * - R3
     - The upstream best and the kick threshold are ready after the first
       downstream fits and small events use them, so they take the previous
       event's values.
     - serious
     - One-cycle upstream compare, vertex match at lane stage 8, best and
       threshold tagged by event, decision waits for its own kick result.
     - ``upstream_tracks``
   * - R4
     - A plane emptied by the mask has residual zero, inside every window, so
       planes 1 and 2 read as quality 1-2-4.
     - serious
     - A plane coincides only when it holds a hit of the combination; empty
       planes are left out of the chi-square.
     - ``empty_plane``
   * - R5
     - A 12-word coefficient set written over 44 cycles straddles an event
       boundary; windows and cut change under fits in flight.
     - serious
     - Holding registers, commit, one epoch bit carried by every event, each
       unit applying at the first event of the new epoch.
     - ``commit``
   * - R6
     - A core reset with the streams at different events leaves them paired
       wrongly for good.
     - serious
     - Post-reset discard to the first last word and realignment by event
       number, with realign decisions.
     - ``core_reset``
   * - R7
     - An AXI access in flight across a one-domain reset hangs or returns
       stale data.
     - serious
     - SLVERR for an access outstanding at a core reset; the core drops a
       request left from before an AXI reset.
     - ``axi_reset``
   * - R8
     - The readout bus needs 65 um of Metal5 tracks plus via stacks, more than
       the 60 um band.
     - serious
     - An 80 um band over each hit buffer and 95 um over the south-east
       stretch, kept free of straps, supplies strapped outside it.
     - floorplan check (runs place4 and ci3: band free of straps, 80.9 um
       over each hit buffer); global route of run route7: no overflow, after
       the router's wide default via on Metal5 was replaced (run grt-band);
       routed check of route7: 120 and 89 of 136 nets cross the two hit
       buffers inside the band, 66 segments outside it; global route of run
       route9: no overflow; routed check of route9: 111 and 79 of 136 nets,
       137 wires outside the band (open)
   * - R9
     - The latency table left out the pre-sort and the shared mask port, which
       back-pressures one stream for up to 8 cycles.
     - moderate
     - Both counted, latency measured from the last word's handshake, the
       back-pressure stated for the front ends.
     - ``worst_latency``
   * - R10
     - Readout stage 1 overfills a 100 um gap between the hit buffers.
     - moderate
     - The gap is 150 um.
     - placement density in the gap (run place4: stage 1's 136 flip-flops
       fill 52% of the gap beside the bus pins)
   * - R11
     - Separate core and AXI trees offset by about 1 ns need hold repair on
       some 2,000 bits.
     - moderate
     - Holding registers on ``clk_core``, ``clk_axi`` limited to the AXI slave,
       its insertion matched within 0.3 ns.
     - clock-tree run cts4: 187 AXI registers, means 0.099 ns apart, latest
       arrivals 0.413 ns apart (a miss), 2,331 hold buffers in all; routed
       run route7 on the flow's extraction: 0.378 ns apart (a miss); clock
       tree of run cts8, routed in run route9 on the flow's extraction: latest
       arrivals 0.006 ns apart, 1,020 hold buffers (met there; sign-off's
       extraction of the repaired level not yet measured)
   * - R12
     - Interpolation at row 31 reads row 32, and bank address 256 wraps to
       row 0.
     - moderate
     - Cell index clamped to 0 to 30; a track outside the map or the
       calorimeter gives no candidate.
     - ``map_edges``
   * - R13
     - BIST during function loses hits, and the datasheet forbids an access in
       the cycle before and after ``BIST_EN`` changes.
     - moderate
     - ``bist_en`` acts only while held, with guard cycles.
     - ``hold_bist``
   * - R14
     - Insertion delay and skew as locked goals would leave out SRAM clock
       pins.
     - not adopted
     - The sign-off figures count registers only, so the project's own
       script measures every register and SRAM clock pin.
     - ``scripts/clock_tree.tcl`` (run cts4)
   * - R15
     - ``sg13g2_slgcp_1`` is on the dont-use lists.
     - not adopted
     - It is instantiated through the clock-gate wrapper; the tree builder's
       handling is checked at the first clock-tree run.
     - clock-tree run cts4: the 387 gates are built into the tree with at most
       eight sinks on any clock net

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Upstream at event 12 and downstream at event 10 when a hold is
       requested: each stream stops at its own boundary, events 11 and 12
       never pair, and the hold never completes. The tower stream keeps
       filling its buffer.
     - serious
     - The stopping event is the newest begun on any of the three streams,
       and every stream, towers included, accepts up to it.
     - ``hold_bist``
   * - S2
     - A cut written 20 cycles after a commit is applied by the selector to
       the committed event; a commit between the two loaders' boundaries
       mixes coefficient sets.
     - serious
     - The commit is bound to the first event that neither loader has
       begun, the loaders read the holding registers for later events until
       the earlier ones have left, and holding writes and commits return
       SLVERR until every unit has applied it.
     - ``commit``
   * - S3
     - With 45 towers ending at cycle 44, fits started after the last tower
       word decide 99 cycles after the last hit.
     - serious
     - Latency and the deadline count from the later hit stream's last word,
       fits never wait for towers, and a tower event not complete by
       ``T + 40`` sets ``tower_error``.
     - ``map_edges``, ``workload``
   * - S4
     - An asynchronous reset asserted just before a clock edge changes SRAM
       address and enable inside the setup window, and an AXI reset clears
       request flip-flops while the core samples them.
     - serious
     - Resets are synchronised for assertion as well as release, and a core
       reset forces SRAM enables low one cycle before the flip-flops clear.
     - ``core_reset``, ``axi_reset``, recovery and removal in timing
   * - S5
     - One transverse coordinate per plane seems too little for a 32 x 32 map
       and a tower index.
     - none
     - The map axes are the upstream best's position and slope at the
       magnet, and the tower index is the downstream projection, all from the
       one measured coordinate, as the specification now defines.
     - ``random``, ``map_edges``
