Bulrush-MMT integration notes
=============================

The block ``mmt`` is delivered as a hard macro with its own supply grid, pins
on Metal2 to Metal5 and supply pins on TopMetal1. TopMetal2 is left to the
chip.

Clocks and phase
----------------

``clk_core`` (133 MHz) and ``clk_axi`` (66.5 MHz) must come from one source,
with ``clk_axi`` the core clock divided by two and their rising edges aligned
at the block's pins within the chip's clock skew budget. The block samples AXI
requests on ``clk_core`` as ordinary synchronous paths, so a phase error shows
as a setup or hold loss on those paths. ``clk_ro`` (100 MHz) is asynchronous
and reaches only the two readout stages.

Resets
------

Each reset is active low and asynchronous at the pin, and is synchronised
inside for assertion as well as release. The clock of a domain must run while
its reset is low, for at least four cycles. A domain's reset takes effect
within three of its clock cycles. The resets can be applied in any order, and
each alone has the effect given in the specification.

Back-pressure
-------------

The two hit streams share one strip-mask lookup per cycle. When both send at
full rate, one of them sees up to 8 cycles of back-pressure per event. A hit
buffer queues 16 events; a stream's ready drops when it is full, while the
block is held, and during a core reset. The decision for an event leaves at
most 76 core cycles after the handshake of the later hit stream's last word.
The final tower word of an event must be accepted no later than 40 cycles
after that handshake. The front ends' buffers must cover these times.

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

The pin order on each edge is given by the floorplan script and the block's
LEF.

Supply
------

The block's supply pins are the TopMetal1 straps. The chip's TopMetal2 straps
must cross them and feed them where they cross. The static IR-drop limit of
3% per rail holds from the chip's supply pads to the block's cells, so the
block's own drop and the chip's grid drop up to the feed points add. Sign-off
measured the block's drop, with ideal supplies at its 114 TopMetal1 pin shapes
per rail, at 0.109% (1.31 mV) on VSS and 0.082% (0.99 mV) on VDD (revision A,
run signoff17), which leaves the chip about 2.89% on VSS and 2.91% on VDD.
The chip should keep its own drop within 2.8% per rail, so that the block's
drop can grow after an ECO without the sum passing 3%.

Revision B
----------

Revision B differs from revision A in the places of the tower stream's 34 pins
and in four port budgets. Every other pin, the supply straps and the clocks are
those of revision A.

The tower pins are on Metal2 at the north edge, 1.44 um apart, from west to
east in the order of the table below, so that a straight bus from the north
reaches them in bit order. The pins are 0.2 x 1.0 um.

.. table:: Revision B tower pins, centres at y = 1,829.02 um

   ===================  ========  ===================  ========
   pin                  x (um)    pin                  x (um)
   ===================  ========  ===================  ========
   ``tower_valid``      1,464.48  ``tower_data[15]``   1,488.96
   ``tower_ready``      1,465.92  ``tower_data[16]``   1,490.40
   ``tower_data[0]``    1,467.36  ``tower_data[17]``   1,491.84
   ``tower_data[1]``    1,468.80  ``tower_data[18]``   1,493.28
   ``tower_data[2]``    1,470.24  ``tower_data[19]``   1,494.72
   ``tower_data[3]``    1,471.68  ``tower_data[20]``   1,496.16
   ``tower_data[4]``    1,473.12  ``tower_data[21]``   1,497.60
   ``tower_data[5]``    1,474.56  ``tower_data[22]``   1,499.04
   ``tower_data[6]``    1,476.00  ``tower_data[23]``   1,500.48
   ``tower_data[7]``    1,477.44  ``tower_data[24]``   1,501.92
   ``tower_data[8]``    1,478.88  ``tower_data[25]``   1,503.36
   ``tower_data[9]``    1,480.32  ``tower_data[26]``   1,504.80
   ``tower_data[10]``   1,481.76  ``tower_data[27]``   1,506.24
   ``tower_data[11]``   1,483.20  ``tower_data[28]``   1,507.68
   ``tower_data[12]``   1,484.64  ``tower_data[29]``   1,509.12
   ``tower_data[13]``   1,486.08  ``tower_data[30]``   1,510.56
   ``tower_data[14]``   1,487.52  ``tower_data[31]``   1,512.00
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
``hit_dn_ready`` among them, are those of revision A.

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
