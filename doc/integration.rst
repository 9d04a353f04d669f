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
north      decision; revision B moves the tower stream to the east half
south      AXI4-Lite, SRAM BIST, scan, ``clk_core``, ``clk_axi``,
           ``rst_core_n``, ``rst_axi_n``
=========  ==================================================================

The pin order on each edge is given by the floorplan script and the block's
LEF.

Supply
------

The block's supply pins are the TopMetal1 straps. The chip's TopMetal2 straps
must cross them and feed them where they cross. The block's static IR-drop
limit of 3% per rail is its share of the chip's budget, measured from those
feed points.
