Trial placement of the full RTL
===============================

Runs ``place1`` (RTL of ``ddf2371``, with an earlier, uncommitted state of
the flow scripts) and ``place2`` (commit ``e35839a``),
``make place`` with 8 threads, stopped after detailed placement. No setup
repair beyond the placer's own resizing was run, and clocks are ideal.

Size
----

=========================================  ===========================
figure                                     value
=========================================  ===========================
cells after synthesis                      174,126
of which ABC buffers, removed by the flow  89,430
cells without buffers                      84,696
flip-flops, clock gates                    19,009, 387
cells placed (place2)                      107,513
cell area placed                           2.017 mm2
macro area                                 0.536 mm2
core outline                               2,832.00 x 1,772.82 um
utilisation                                50.9%
=========================================  ===========================

The plan's 33,000 cells was an estimate. At six lanes, the least that meets
48-cycle throughput, the design synthesises to 84,696 cells, 2.6 times the
estimate. The fit core is 31,800 mapped cells (lanes of 2,800 each against the
plan's 2,100), the hit front end 18,800 (twelve 10 x 12 premultipliers make
8,600 of them), the configuration unit 9,600 (4,800 coefficient flip-flops in
holding and applied copies) and the kick unit 5,400. No function was cut and no
logic added. ``LANES`` stays at 6, and the outline follows the measured area.

Timing
------

The flow's own report times the scan controls as free inputs at 7.518 ns, so
its worst paths run from ``scan_en`` into the clock gates' test enables::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_fit_core.u_hit_table.g_dn_plane[0].g_dn_slot[3].u_gate.u_cell
                                   -3.31   slack (VIOLATED)

In the functional mode, ``scan_en`` is held by case analysis, and in the shift
mode it has a 40 ns period, so these paths are not the design's. Timed with
``constraints/mmt_func.sdc`` on the ``place2`` database (slow corner,
estimated parasitics), the block misses by 2.15 ns::

   u_hit_front.u_loader_dn.stage_coefficients[14]$_DFF_P_/D   6.96    9.11   -2.15 (VIOLATED)

=======================  ========  ========
figure                   place1    place2
=======================  ========  ========
WNS, flow report (ns)    -3.31     \-
TNS, flow report (ns)    -14,298   \-
WNS, func SDC (ns)       \-        -2.15
TNS, func SDC (ns)       \-        -693
violating endpoints      16,034    988
hold endpoints (ideal)   267       \-
=======================  ========  ========

The violating endpoints fall in a few groups:

* Hit loaders' coefficient registers (-2.15 ns downstream, -1.27 upstream). The
  path starts at the ingest's decision stage, takes the dead-strip select and
  the keep decision, chooses the coefficient set from the planes kept so far,
  and then drives a 60-bit, 20-way select whose decoded selects fan out through
  a buffer tree of about 3 ns. The set and plane decode must be registered, or
  the five sets' rows selected by plane first and by set last.
* Calorimeter matcher (-1.44 ns to the tower buffer's read address; 304
  endpoints on its record FIFO and 112 on its kick FIFO). The path starts at
  event control's queue read and passes about 30 levels. It needs a pipeline
  stage.
* Ingest skid buffer (-1.10 ns), then smaller groups in the hit table's fit
  bank copy, the upstream best and the configuration read data.

The target of -0.38 ns at placement is missed. The fixes above are RTL changes,
and the loader fix costs a cycle on the latency path that the R2 case already
uses to its last cycle, so it needs a cycle saved elsewhere (pairing, or the
first issue after ``fit_start``).

Constraints before routing
--------------------------

Run ``early1``, ``signoff run signoff/mmt.toml --early`` on the global
placement of ``e35839a``, passed what it judges::

   PASS  exceptions   3 of 3 items passed, 201 s
   PASS  constrained  19 of 19 items passed, 202 s
           note: timed by set_max_delay alone, with no port budget: rst_axi_n, rst_core_n, rst_ro_n
   PASS  sdc          24 of 24 items passed, 204 s

Not run or not checked
----------------------

Clock-tree synthesis, global routing (the placer's own congestion estimate is
1.37 weighted, with about 8.8% of tiles over capacity, near the crossbar), the
Metal5 overflow in the bus band, hold, and the SRAM output pins' capacitance,
which an earlier run showed 0.07 pF against 0.06 on six DOUT pins. The scan
chains are stitched by OpenROAD without lockup latches, so shift-mode hold
between domains is unchecked.
