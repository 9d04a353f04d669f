SRAM clock wires and the size of the release 1.1 RTL (route41, cts41a, size41)
===============================================================================

A ``make signoff`` of ``49bf4be`` from a clean checkout, made outside this
project's build folders on two machines (run ext49 in the run table, whose
logs are not here), failed on items that ``signoff/pending`` did not list.
Its sign-off printed, for revision A::

   mmt:size:cells: 1.1256e+05 cells (at most 99000), buffers and ties aside; 66000 planned
   mmt:electrical:slew/func/slow_1p08V_125C: 3 pins over; worst u_map_bank2.u_macro/A_CLK 1.032 ns (at most 0.5952)
   mmt:slack:hold/func/typ_1p20V_25C: -0.015332 ns, u_bist.port_bm[30]$_DFF_PN0_/Q to u_map_bank2.u_macro/A_BIST_BM[30]
   mmt:clocks:port_skew/func/slow_1p08V_125C/clk_core: 0.59747 ns (at most 0.5), u_bist.port_bm[31]$_DFF_PN0_/CLK at 2.494, mean 1.896
   mmt:clocks:slew/func/typ_1p20V_25C: 319.84 ps (at most 150), u_fit_core.u_hit_table.g_bank[1].g_up_plane[0].g_up_slot[0].entry[46]$_DFF_PN0_/CLK

with the same items at the typical and fast corners and in mode ``shift``.
The runs below rebuilt that RTL and flow here to find the causes.

Size
----

Run size41 is ``signoff run --only size`` on the synthesis of ``49bf4be``
(run route41): 112,560 cells, buffers and ties aside, against the
specification's limit of 99,000 (1.5 times 66,000). The RTL of ``300028d``,
before the fourth set of release 1.1 repairs, synthesises to 104,688 cells
counted the same way, so the limit was missed before the term banks too. A
synthesis that keeps every module (``SYNTH_HIERARCHICAL=1``) puts the fourth
set's growth in the loaders (+3,297 cells upstream, +2,869 downstream) and the
hit table (+1,529).

Two changes were measured by synthesis alone:

.. list-table::
   :header-rows: 1

   * - change
     - cells, buffers and ties aside
   * - none (size41)
     - 112,560
   * - coefficient row picked from the applied and the holding set before
       the set select, in both loaders
     - 113,298 (upstream loader +1,117, downstream -754, kept hierarchy)
   * - Yosys's Brent-Kung carry tree in place of the platform's Kogge-Stone
       adders (``SYNTH_OPERATIONS_ARGS``), run size41b
     - 108,010

The row-first select was dropped. Run place41 is ``make place FLOW_CORES=6``
of ``49bf4be`` with the adder change, from an empty build:

.. list-table::
   :header-rows: 1

   * - figure
     - route41 (Kogge-Stone)
     - place41 (Brent-Kung)
   * - cells and macros after detailed placement
     - 3,220,036 um2, 62%
     - 3,197,766 um2, 61%
   * - placement repair, end
     - -0.168 ns on 39 endpoints (``u_hit_front.u_loader_up.pending[3]``)
     - +0.002 ns, 12 endpoints left in its violation count (``u_kick.product[69]``)
   * - floorplan and scan checks
     - 17 passed
     - 17 passed

The change was kept (``flow/config.mk``). The slower carry trees show first in
the kick unit's product, at -0.304 ns at the repair's 300th iteration, which
the repair then closed. The clock tree built on place41 is run cts41b below.

Clock tree level
----------------

Run route41 is ``make route FLOW_CORES=8`` of ``49bf4be`` from an empty
build. Its placement and global route repeated route38's figures exactly:
placement repair -0.168 ns on 39 endpoints, global route overflow 0, setup
repair ending at -0.986 ns on 336 endpoints
(``u_hit_front.u_ingest_dn.hit_ready``). Its hold repair stayed at -0.210 ns
from its 280th to its 760th iteration at
``u_hit_front.u_mask_lookup.mask_cfg_rdata[0]``'s scan data input, and was
stopped there as not converging. Among its hold endpoints were
``u_map_bank2.u_macro/A_BIST_ADDR[3]`` and ``A_BIST_DIN[11]``.

An OpenROAD session on route41's clock-tree database (slow corner, placement
parasitics, propagated clocks) read every SRAM clock pin. The clock-tree hook
gives an SRAM whose capture registers' leaf net is full a buffer of its own,
placed at the driver of the net above, and the SRAM's clock pins hang on that
buffer's output wherever the macro is:

.. list-table::
   :header-rows: 1

   * - SRAM
     - own buffer at (um)
     - macro at (um)
     - clock pin slew
   * - ``u_strip_mask``
     - 2,153, 877
     - 720, 1,699
     - 0.447 ns
   * - ``u_tower_buf``
     - 674, 711
     - 10, 1,681
     - 0.241 ns
   * - ``u_hit_buf_dn``
     - 1,204, 703
     - 863, 11
     - 0.103 ns
   * - ``u_map_bank2``
     - 2,322, 684
     - 2,058, 696
     - 0.053 ns

The capture registers of ``u_strip_mask`` were placed about 2 mm from the
macro, so the wire from its own buffer is that long. At route41's level it
is ``u_strip_mask`` that is worst; ext49 put ``u_map_bank2``'s pins at
1.032 ns after the route, which route41 did not reach, so this is the cause
found at the clock tree, not yet seen at ``u_map_bank2`` itself. The
``u_bist.port_bm`` registers' clock arrived at 2.010 ns at route41's clock
tree against a mean of 1.898 ns; ext49 had 2.494 ns at sign-off, and what
delays them after the clock tree has not been read.

Run cts41a ran the clock-tree stage again on route41's placement, with a step
added to the hook after the SRAM pins are placed on the tree: each SRAM clock
wire longer than 400 um got a ``sg13g2_buf_16`` beside the pins and one at
least every 400 um back towards its driver (12 in all). The slews fell to at
most 0.125 ns (``u_strip_mask`` 0.035 ns), but ``u_strip_mask``'s clock moved
from 1.947 ns to 2.531 ns, 0.65 ns after its earliest capture register, on
the read path that route38's clock-tree level had already found worst
(-0.80 ns at ``u_strip_mask.q[4]``). The step was not kept. The strip mask's
capture logic needs to sit near the macro, or the chain must start higher in
the tree.

Run cts41b is the clock-tree stage on place41's database with the step that
was kept (``71bdc6c``): SRAM clock pins more than 400 um from their driver
move behind a new ``sg13g2_buf_16`` placed at them, fed from the nearest
clk_core tree buffer with room whose arrival is 40 to 120 ps ahead of the
pins'. Three SRAMs moved:

.. list-table::
   :header-rows: 1

   * - SRAM
     - tree buffer to the new buffer
     - clock pins before, after
     - slew after
   * - ``u_hit_buf_up``
     - 730 um
     - 1.346 ns, 1.513 ns
     - 0.043 ns
   * - ``u_strip_mask``
     - 429 um
     - 1.925 ns, 2.001 ns
     - 0.036 ns
   * - ``u_tower_buf``
     - 338 um
     - 1.402 ns, 1.488 ns
     - 0.042 ns

Every SRAM clock pin then has at most 0.107 ns of slew at the slow corner
(``u_map_bank1``). The strip mask's clock is 0.12 ns after its earliest
capture register (1.880 ns). The ``u_bist.port_bm`` registers' clock arrived
at 1.990 ns against a mean of 1.888 ns.

The hook's setup repair at the clock tree ended at -0.426 ns on 48 endpoints
(``u_kick.product[47]``), against route41's -0.291 ns on 49
(``u_hit_front.u_loader_up.pending[3]``), so the Brent-Kung carry trees cost
0.135 ns on the kick unit's product there, which the placement repair had
closed. Hold repair ended at +0.030 ns with 332 buffers. The worst register
clock pin slew at the slow corner was 0.316 ns at
``u_ro_reset_sync.capture_n`` (clk_ro), where route41 had 0.138 ns; it was
not traced. Its global route's setup repair stood at -9.723 ns on 976
endpoints (``u_config.resp_rdata[6]``) at its 155th iteration at the end of
the session, where route38's had -2.595 ns (``u_config.resp_rdata[8]``) at
its 70th; the register read is the path to read first in the next layout.

Not run
-------

No layout of this session reached the detailed route, and the clock-tree
step of cts41b has not been through a route or sign-off. The hold miss at
``u_map_bank2``'s BIST pins, the clock slew at the hit table's entries and
the port skew were not reproduced here. They stand in ``signoff/pending``
with ext49's figures.
