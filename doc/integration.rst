Bulrush-MMT integration notes
=============================

The block ``mmt`` is delivered as a hard macro with its own supply grid. Its
signal wiring uses Metal2 to Metal5, its signal pins are on Metal2, Metal3 and
Metal5, and its supply pins are TopMetal1 straps. TopMetal2 is left to the
chip. The die is 2,909.28 x 1,829.52 um, the frozen core of 2,889.12 x
1,806.84 um with margins of 10.08 um on the west and east edges and 11.34 um
on the north and south edges (Bulrush-MMT specification, Outline).

Clocks and phase
----------------

``clk_core`` (133 MHz) and ``clk_axi`` (66.5 MHz) must come from one source,
with ``clk_axi`` the core clock divided by two and their rising edges aligned
at the block's pins within the chip's clock skew budget. The block samples AXI
requests on ``clk_core`` as ordinary synchronous paths, so a phase error shows
as a setup or hold loss on those paths. ``clk_ro`` (100 MHz) is asynchronous
and reaches only the two readout stages.

Clock arrivals
~~~~~~~~~~~~~~

The chip's clock tree must balance its registers on the block's port paths
against the arrivals inside the block. The table gives the last measured
figures, from ``scripts/clock_tree.tcl`` (``make clock-tree``) on a routed
database with sign-off's extraction at the slow corner. An arrival is counted
from the clock's edge at the pin, driven by the constraints' ``sg13g2_buf_8``,
to the clock pin of a register or SRAM. Insertion is the latest arrival, and
skew is the latest less the earliest.

.. table:: Clock arrivals of revision A, run route17

   ==========================================  ===============  =====
   figure                                      value (ns)       limit
   ==========================================  ===============  =====
   ``clk_core`` insertion                      2.201            2.7
   ``clk_core`` skew                           0.495            0.6
   ``clk_core`` earliest and mean arrival      1.706, 1.929
   ``clk_axi`` latest arrival against          0.108 ahead      0.3
   ``clk_core``'s
   ``clk_axi`` earliest, mean and latest       2.027, 2.039,
                                               2.093
   ``clk_ro`` insertion and skew               1.370, 0.365
   ``clk_ro`` earliest and mean arrival        1.004, 1.066
   ==========================================  ===============  =====

The limits are the specification's. The script prints ``clk_ro``'s figures
without a limit. The figures are from ``make clock-tree`` in route17's own
checks, on revision A's final database (variant ``touchup``) with the slow
SPEF of its sign-off run.

Resets
------

Each reset is active low and asynchronous at the pin, and is synchronised
inside for assertion as well as release. The clock of a domain must run while
its reset is low, for at least four cycles. A domain's reset takes effect
within three of its clock cycles, and the core's within four. The AXI4-Lite
readies are low from the third or fourth ``clk_core`` cycle, depending on the
``clk_axi`` phase, so no access is accepted once the core has cleared. The resets can be applied in any order, and
each alone has the effect given in the specification.

Port budgets
------------

Every port delay in the constraints is set against the mean clock arrival at
the block's registers. Its reference pin is the clock pin of the register
whose arrival is nearest the mean of its clock at every corner
(``at_mean_arrival`` of the sign-off command's SDC helper). A budget therefore
counts from the clock edge as the block's registers see it, and the block's
insertion delay is not part of it. The chip's registers on these paths should
be clocked at about that mean arrival, because any difference between the two
comes out of the budgets. A maximum input delay is the latest time after that
edge at which an input may change at the pin. A maximum output delay is the
time before the next edge that the chip keeps for its own wire and setup.
Every minimum is 0.0 ns. An input must therefore not change before the edge,
and an output may change as soon as the edge has passed, so the chip's wire to
its capture register must cover that register's hold time.

.. table:: Port budgets, functional mode (``constraints/mmt_func.sdc``)

   ==========================================  ==========  ======  ==============  ========
   ports                                       clock       delay   max (ns)        min (ns)
   ==========================================  ==========  ======  ==============  ========
   ``hit_up_valid``, ``hit_up_data``,          clk_core    input   2.6             0.0
   ``hit_dn_valid``, ``hit_dn_data``
   ``hit_up_ready``, ``hit_dn_ready``          clk_core    output  2.6             0.0
   ``tower_valid``, ``tower_data``             clk_core    input   3.0             0.0
   ``tower_ready``                             clk_core    output  3.0             0.0
   ``decision_valid``, ``decision_word``       clk_core    output  3.0             0.0
   ``bist_en``, ``bist_sel``, ``bist_addr``,   clk_core    input   3.759, half     0.0
   ``bist_din``, ``bist_bm``, ``bist_men``,                        the period
   ``bist_wen``, ``bist_ren``
   ``bist_dout``                               clk_core    output  3.759, half     0.0
                                                                   the period
   ``axi_awvalid``, ``axi_awaddr``,            clk_axi     input   7.5             0.0
   ``axi_wvalid``, ``axi_wdata``,
   ``axi_wstrb``, ``axi_bready``,
   ``axi_arvalid``, ``axi_araddr``,
   ``axi_rready``
   ``axi_awready``, ``axi_wready``,            clk_axi     output  7.5             0.0
   ``axi_bvalid``, ``axi_bresp``,
   ``axi_arready``, ``axi_rvalid``,
   ``axi_rdata``, ``axi_rresp``
   ``ro_in``                                   clk_ro      input   4.0             0.0
   ``ro_out``                                  clk_ro      output  4.0             0.0
   ``scan_en``, ``scan_mode``, ``scan_in``     clk_core    input   10.0, in shift  0.0
                                                                   mode only
   ``scan_out``                                clk_core    output  1.8795, a       0.0
                                                                   quarter of the
                                                                   period
   ``rst_core_n``, ``rst_axi_n``,              own clock   input   0.0             0.0
   ``rst_ro_n``
   ==========================================  ==========  ======  ==============  ========

The AXI4-Lite budgets count against the mean arrival of ``clk_axi``, which is
a clock generated on its own pin from ``clk_core`` (divided by two). The
budgets assume a ``sg13g2_buf_2`` driving every input, a ``sg13g2_buf_8``
driving each clock pin and 0.020 pF on every output, with 0.2 ns setup and
0.05 ns hold uncertainty on every clock and 5% early and late derates on cells
and nets.

A reset pin counts against its own domain's clock (``rst_core_n`` against
``clk_core``, ``rst_axi_n`` against ``clk_axi``, ``rst_ro_n`` against
``clk_ro``). Only its delay from the pin to the first stage of its
synchroniser is bounded, at 7.5 ns with clock latency ignored, and it has no
hold check, because that stage samples the pin at any time. The chip can
therefore switch a reset at any time.

In shift mode (``constraints/mmt_shift.sdc``) each of the three clock pins has
a period of 40 ns. Every port has a maximum delay of 10.0 ns, a quarter of the
shift period, and a minimum of 0.0 ns. The stream, decision, BIST and scan
ports count against ``clk_core``, the AXI4-Lite ports against ``clk_axi`` and
the readout bus against ``clk_ro``. The resets are bounded as in functional
mode. ``scan_mode`` is held at 1 and ``scan_en`` is left free, so that the
shift and capture paths and the paths from ``scan_en`` to every scan
flip-flop and clock gate are timed. In functional mode ``scan_en`` and
``scan_mode`` are held at 0, so their budgets and that of ``scan_in`` apply in
shift mode only.

Back-pressure
-------------

The two hit streams share one strip-mask lookup per cycle. When both send at
full rate, one of them sees up to 8 cycles of back-pressure per event. A hit
buffer queues 16 events; a stream's ready drops when it is full, while the
block is held, and during a core reset. The decision for an event leaves at
most 76 core cycles after the handshake of the later hit stream's last word.
The final tower word of an event must be accepted no later than 40 cycles
after that handshake. The front ends' buffers must cover these times.

Readout bus
-----------

Another block's 136-bit readout bus crosses this block from west to east on
``clk_ro``. ``ro_out`` repeats ``ro_in`` two ``clk_ro`` cycles later, through
two stages of 136 flip-flops and no other logic. Stage 1 is placed between the
two hit buffers and stage 2 in the south-east corner, and the bus runs between
them on Metal5 in a band from 30 to 110 um above the core's south edge. The
``ro_in`` pins on the west edge and the ``ro_out`` pins on the east edge are on
Metal5 at the same heights, low on the edge, with bit 0 lowest, so the chip
can bring the bus in and take it out in straight lines. After ``rst_ro_n`` is
released, ``ro_out`` stays zero until two ``clk_ro`` cycles have passed
(Bulrush-MMT specification, Clocks, resets and modes).

Scan
----

The block has full scan in six chains, from ``scan_in[n]`` to ``scan_out[n]``.
They shift at 25 MHz with ``scan_en`` and ``scan_mode`` both 1, and both must
be 0 in functional operation. While ``scan_mode`` is 1 the internal resets are
held inactive. In shift mode the tester drives ``clk_core``, ``clk_axi`` and
``clk_ro`` from one 25 MHz source with aligned edges. One chain takes the
``clk_ro`` and ``clk_axi`` flip-flops ahead of its ``clk_core`` ones, through a
lockup latch at each change of clock, which holds the last bit of one clock
for half a cycle. No chain ends on the first stage of a reset synchroniser.

.. table:: Scan chains of run pins1

   =====  ==========  ==============  ==================================
   chain  flip-flops  lockup latches  clocks from ``scan_in``
   =====  ==========  ==============  ==================================
   0      3,238       0               ``clk_core``
   1      3,238       0               ``clk_core``
   2      3,238       0               ``clk_core``
   3      3,237       0               ``clk_core``
   4      3,237       2               ``clk_ro``, ``clk_axi``, ``clk_core``
   5      3,237       0               ``clk_core``
   =====  ==========  ==============  ==================================

The chains are stitched by ``flow/scan.tcl`` after global placement, in the
order of the placement, and it prints each chain as stitched. The lengths
follow from the flip-flop count, 19,425 in run pins1, but which chain takes
the other clocks follows from where their flip-flops are placed, so the tester
takes both from the final netlist. On the final netlists of runs route17 and
revb17, ``make scan-shift`` shifted data through all six chains, of 3,237 to
3,238 flip-flops. Run scan4 counted the same 2 lockup latches on the
netlist of place4. The release 1.1 RTL has 25,993 flip-flops, which CI's
placement of ``dc02aa8`` (run ``ci45``) stitched into six chains of 4,332 to
4,333 with 2 lockup latches. No final netlist of that RTL exists yet.

SRAM BIST
---------

The eight SRAMs are tested through the BIST ports on the south edge, which
are registered at the pins on ``clk_core``. BIST mode needs the processor
held. The macro numbers of ``bist_sel`` and the cycle rules are those of the
Bulrush-MMT interface (BIST access). A test runs as follows:

#. Software sets ``CONTROL.HOLD`` and waits for ``STATUS.HELD``.
#. The tester raises ``bist_en``, and its first access comes at least two
   cycles later.
#. Each access selects a macro with ``bist_sel[2:0]`` and its port with
   ``bist_sel[3]`` (0 for port A and for a single-port macro), and drives
   ``bist_addr``, ``bist_din``, ``bist_bm``, ``bist_men``, ``bist_wen`` and
   ``bist_ren``. The read data of an access sampled at edge ``k`` is on
   ``bist_dout`` after edge ``k + 3``.
#. The tester lowers ``bist_en``. AXI memory accesses are refused while
   ``bist_en`` is high and in the two cycles after BIST mode ends.
#. Software loads the strip mask and the field map again over AXI if the
   test wrote them, and then clears ``CONTROL.HOLD``. The three buffers
   restart empty, because BIST may have changed their contents.

Pins
----

=========  ==================================================================
edge       pins
=========  ==================================================================
west       hit streams, tower stream (revision A), ``ro_in`` on Metal5 low on
           the edge, ``clk_ro``, ``rst_ro_n``
east       ``ro_out`` on Metal5 low on the edge
north      decision; in revision B also the tower stream, on the east half
south      AXI4-Lite, SRAM BIST, scan, ``clk_core``, ``clk_axi``,
           ``rst_core_n``, ``rst_axi_n``
=========  ==================================================================

Revision A's pins are placed at floorplan by ``flow/floorplan.tcl``. The
tables below give every signal pin in its order along the edge, and the supply
straps. They were generated from revision A's final database (variant
``touchup``) of run route17 with::

   MMT_CHECK_ODB=FILE openroad -no_splash -no_init -exit scripts/pin_table.tcl

Generated by ``scripts/pin_table.tcl`` from ``6_final.odb``.
Coordinates are pin centres in um from the die's south-west corner.

.. table:: West edge, 240 pins, centres at x = 0.50 um, 1.00 x 0.20 um

   ======================  ======  ============  ===========  ==========
   pins                    layer   first y (um)  last y (um)  pitch (um)
   ======================  ======  ============  ===========  ==========
   ``ro_in[0..135]``       Metal5  52.92         109.62       0.42
   ``clk_ro``              Metal3  161.28
   ``rst_ro_n``            Metal3  165.90
   ``hit_up_valid``        Metal3  175.98
   ``hit_up_ready``        Metal3  177.66
   ``hit_up_data[0..31]``  Metal3  179.34        231.42       1.68
   ``hit_dn_valid``        Metal3  233.10
   ``hit_dn_ready``        Metal3  234.78
   ``hit_dn_data[0..31]``  Metal3  236.46        288.54       1.68
   ``tower_valid``         Metal3  1,613.22
   ``tower_ready``         Metal3  1,614.90
   ``tower_data[0..31]``   Metal3  1,616.58      1,668.66     1.68
   ======================  ======  ============  ===========  ==========

.. table:: East edge, 136 pins, centres at x = 2,908.78 um, 1.00 x 0.20 um

   ==================  ======  ============  ===========  ==========
   pins                layer   first y (um)  last y (um)  pitch (um)
   ==================  ======  ============  ===========  ==========
   ``ro_out[0..135]``  Metal5  52.92         109.62       0.42
   ==================  ======  ============  ===========  ==========

.. table:: North edge, 41 pins, centres at y = 1,829.02 um, 0.20 x 1.00 um

   ========================  ======  ============  ===========  ==========
   pins                      layer   first x (um)  last x (um)  pitch (um)
   ========================  ======  ============  ===========  ==========
   ``decision_valid``        Metal2  1,151.04
   ``decision_word[0..39]``  Metal2  1,152.00      1,189.44     0.96
   ========================  ======  ============  ===========  ==========

.. table:: South edge, 238 pins, centres at y = 0.50 um, 0.20 x 1.00 um

   =====================  ======  ============  ===========  ==========
   pins                   layer   first x (um)  last x (um)  pitch (um)
   =====================  ======  ============  ===========  ==========
   ``clk_core``           Metal2  1,579.68
   ``clk_axi``            Metal2  1,584.96
   ``rst_core_n``         Metal2  1,590.24
   ``rst_axi_n``          Metal2  1,595.52
   ``scan_en``            Metal2  1,600.80
   ``scan_mode``          Metal2  1,606.08
   ``scan_in[0..5]``      Metal2  1,611.36      1,637.76     5.28
   ``scan_out[0..5]``     Metal2  1,643.04      1,669.44     5.28
   ``bist_en``            Metal2  1,674.72
   ``bist_sel[0..3]``     Metal2  1,680.00      1,695.84     5.28
   ``bist_addr[0..7]``    Metal2  1,701.12      1,738.08     5.28
   ``bist_men``           Metal2  1,743.36
   ``bist_wen``           Metal2  1,748.64
   ``bist_ren``           Metal2  1,753.92
   ``bist_din[0..31]``    Metal2  1,759.20      1,922.88     5.28
   ``bist_bm[0..31]``     Metal2  1,928.16      2,091.84     5.28
   ``bist_dout[0..31]``   Metal2  2,097.12      2,260.80     5.28
   ``axi_awvalid``        Metal2  2,266.08
   ``axi_awready``        Metal2  2,271.36
   ``axi_awaddr[0..12]``  Metal2  2,276.64      2,340.00     5.28
   ``axi_wvalid``         Metal2  2,345.28
   ``axi_wready``         Metal2  2,350.56
   ``axi_wdata[0..31]``   Metal2  2,355.84      2,519.52     5.28
   ``axi_wstrb[0..3]``    Metal2  2,524.80      2,540.64     5.28
   ``axi_bvalid``         Metal2  2,545.92
   ``axi_bready``         Metal2  2,551.20
   ``axi_bresp[0..1]``    Metal2  2,556.48      2,561.76     5.28
   ``axi_arvalid``        Metal2  2,567.04
   ``axi_arready``        Metal2  2,572.32
   ``axi_araddr[0..12]``  Metal2  2,577.60      2,640.96     5.28
   ``axi_rvalid``         Metal2  2,646.24
   ``axi_rready``         Metal2  2,651.52
   ``axi_rdata[0..31]``   Metal2  2,656.80      2,820.48     5.28
   ``axi_rresp[0..1]``    Metal2  2,825.76      2,831.04     5.28
   =====================  ======  ============  ===========  ==========

.. table:: Supply pins

   =======  =========  ======  ==========  ============  ===========  ==========  ================
   net      layer      straps  width (um)  first x (um)  last x (um)  pitch (um)  y (um)
   =======  =========  ======  ==========  ============  ===========  ==========  ================
   ``VSS``  TopMetal1  38      4.00        27.88         2,825.08     75.60       0.00 to 1,829.52
   ``VDD``  TopMetal1  38      4.00        65.68         2,862.88     75.60       0.00 to 1,829.52
   =======  =========  ======  ==========  ============  ===========  ==========  ================

Supply
------

The block's supply pins are the TopMetal1 straps of the table above, upright
over the whole height of the die. Nothing of the block is drawn on TopMetal2,
so the chip can run its TopMetal2 straps across the whole block. They must
cross the block's straps and feed them where they cross. The static IR-drop
limit of 3% per rail holds from the chip's supply pads to the block's cells, so
the block's own drop and the chip's grid drop up to the feed points add. Sign-off
measured the block's drop, with ideal supplies at its 114 TopMetal1 pin shapes
per rail, at 0.124% (1.49 mV) on VSS and 0.078% (0.94 mV) on VDD (revision A,
run route17), which leaves the chip about 2.87% on VSS and 2.92% on VDD.
The chip should keep its own drop within 2.8% per rail, so that the block's
drop can grow after an ECO without the sum passing 3%.

Revision B
----------

Revision B differs from revision A in the places of the tower stream's 34 pins
and in four port budgets. Every other pin, the supply straps and the clocks are
those of revision A.

The tower pins are on Metal2 at the north edge, 1.44 um apart, from west to
east in the order of the table below, so that a straight bus from the north
reaches them in bit order. The pins are 0.2 x 1.0 um. The coordinates are
those of revision B's final database of run revb17, on the frozen outline,
generated with::

   MMT_CHECK_ODB=FILE MMT_PIN_EACH='tower_*' openroad -no_splash -no_init -exit scripts/pin_table.tcl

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

.. table:: Revision B port budgets (maximum, against ``clk_core``)

   ==============================================  ==========  ==========
   ports                                           A (ns)      B (ns)
   ==============================================  ==========  ==========
   hit-stream inputs (valid and data)              2.6         3.4
   tower-stream inputs (valid and data)            3.0         3.4
   ``tower_ready``                                 3.0         3.4
   ``decision_valid``, ``decision_word``           3.0         3.8
   ==============================================  ==========  ==========

The minimum delays and the budgets of every other port, ``hit_up_ready`` and
``hit_dn_ready`` among them, are those of revision A. They count from the
same mean register arrival (``constraints/mmt_b_func.sdc``).

Revision B's clock tree is revision A's, and sign-off's frozen check found it
unchanged in run revb17. On revision B's final database of that run
``scripts/clock_tree.tcl`` measured the arrivals of the table under Clock
arrivals to the picosecond. Its scan chains are revision A's, and ``make
scan-shift`` shifted data through all six on its netlist. Every other pin
table above holds for revision B too, except that the tower pins leave the west
edge (206 pins there) for the north edge (75 pins there).

Hand-off views
--------------

``make views`` writes the views of each revision from its signed-off level,
revision A's to ``build/views/a`` and revision B's to ``build/views/b``. Both
folders hold the same file names. The timing models, the abstract, the
netlist and the mode SDCs are written by OpenROAD from the level's final
database, and the SPEF files are copies of the extraction of that level's
sign-off run, which the timing models and SDCs were also written with.

.. table:: Views of one revision

   ============================  =============================================
   file                          contents
   ============================  =============================================
   ``mmt.gds``                   layout, SRAMs included
   ``mmt.lef``                   abstract with the signal pins, the supply
                                 pins ``VDD`` and ``VSS``, and each layer in
                                 use blocked over the whole block
   ``mmt.v``                     netlist, without fill, decap and antenna
                                 cells
   ``mmt_slow_1p08V_125C.lib``   timing model at 1.08 V and 125 C
   ``mmt_fast_1p32V_m40C.lib``   timing model at 1.32 V and -40 C
   ``mmt_slow_1p08V_125C.spef``  parasitics, maximum RC
   ``mmt_fast_1p32V_m40C.spef``  parasitics, minimum RC
   ``mmt_func.sdc``              functional mode, with the revision's budgets
   ``mmt_shift.sdc``             scan shift mode
   ============================  =============================================

Each timing model is written in a session that holds only its own corner's
libraries, in the functional mode with the clocks propagated. The SDC's
driving cells are left out of the models, because the chip's own drivers stand
at the block's inputs. The models give ``VDD`` and ``VSS`` as pins without
timing.

The mode SDCs need no other file. Every port delay is a number counted from
the clock pin of one register near the mean clock arrival (``-reference_pin``),
so the budgets hold at either corner. The files are written by ``write_sdc``
from the constraints in ``constraints/``. They carry no comments, and the
reason for each exception is given in those constraints.

After writing, the target reads each timing model and the abstract back
against the netlist's ports, and each SDC against the netlist.

Both revisions' views were built this way from the signed-off levels of runs
route17 and revb17, and every read-back passed (run views17). The views are
not kept in the repository: ``make views`` writes them again from those
levels.
