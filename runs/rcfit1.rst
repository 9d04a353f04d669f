Flow parasitics against sign-off's extraction
=============================================

Probe ``rcfit1`` compares the flow's wire estimates with sign-off's extraction
on one database, route12's routed level (flow of ``41f5db5``), so that the
placement and the tree are the same in every column. One OpenROAD session
(two threads) read the slow and fast views and the functional SDC against the
built tree, and timed the level three times: with the platform's wire values
and ``estimate_parasitics -placement``, with fitted values and the same
estimate, and with sign-off's SPEF of signoff12 read for both corners.

Cause
-----

route12 missed its clock skew at sign-off (0.804 ns) although the clock-tree
stage had estimated 0.557 ns, and the flow's setup slack (-0.580 ns) was far
from sign-off's (-1.238 ns). ``u_hit_buf_up``'s clock pins hang on a wire of
about 1.6 mm (1,134 um of it on Metal5) from their own buffer. In sign-off's
SPEF that net has 0.345 pF and 1,226 ohm in all; the platform's clock wire
value (2.49 ohm/um, 0.145 fF/um) gives it about 4 kohm, so the estimate made
the SRAM 0.43 ns later than sign-off does, and the clock-tree hook moved its
pins up the tree by too much.

A least-squares fit of every routed net of route12 (123,300 nets, lengths by
layer and via counts from the routed DEF) to sign-off's capacitance and
summed resistance gives, with an rms residual of 5.8 fF:

.. list-table::
   :header-rows: 1

   * - layer
     - sign-off, slow corner
     - platform
   * - Metal2
     - 0.441 ohm/um, 0.160 fF/um
     - 2.535 ohm/um, 0.169 fF/um
   * - Metal3
     - 0.441 ohm/um, 0.180 fF/um
     - 1.543 ohm/um, 0.183 fF/um
   * - Metal4
     - 0.434 ohm/um, 0.165 fF/um
     - 0.631 ohm/um, 0.166 fF/um
   * - Metal5
     - 0.440 ohm/um, 0.213 fF/um
     - 0.684 ohm/um, 0.086 fF/um
   * - Via1 to Via4
     - 20.1 ohm
     - 2.0 ohm

Sign-off's SPEF units scale capacitance by 1.12 at the slow corner and 0.88
at the fast one (``*C_UNIT 1.12 PF``), and its extraction takes the kit LEF's
20 ohm cuts. The platform's values have no corner scaling.

Figures
-------

.. list-table::
   :header-rows: 1

   * - parasitics
     - earliest SRAM clock pin (ns)
     - latest register (ns)
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - platform values, placement estimate
     - 2.042
     - 2.582
     - -0.050
     - -0.238
   * - fitted values, 0.44 ohm/um on wires
     - 1.596
     - 2.448
     - -0.385
     - -0.028
   * - fitted values, 0.88 / 1.06 ohm/um (vias spread over the length)
     - 1.746
     - 2.526
     - -0.327
     - -0.013
   * - sign-off's extraction
     - 1.610
     - 2.400
     - -1.238
     - -0.022

Clock arrivals and hold follow sign-off closely with the fitted values and
wire resistance alone, so that column was kept. Setup stays 0.85 ns short of
sign-off's, since the placement estimate takes Steiner trees: the worst path
(``u_bist.read_sel_d2`` to ``bist_dout``, the BIST read data gathered from
eight SRAMs) has nets of 185 to 300 fF in the extraction.

Fix
---

``scripts/fit_layer_rc.py`` writes ``flow/layer_rc.tcl`` from a routed DEF and
sign-off's slow and fast SPEFs, and the flow reads it in place of the
platform's values from the floorplan on (``LAYER_PARASITICS_FILE``), again
after the detailed placement stage's own source of the platform's file, and in
the repair on the routed database. Its first run is route13.

Not checked: the global-route estimate with these values, which needs the
global routes of a run that reads them.
