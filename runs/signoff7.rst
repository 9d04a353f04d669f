Sign-off of the first routed database
=====================================

Run ``signoff7``, ``signoff run signoff/mmt.toml -j 8 --record`` with the
configuration of commit ``cc8a93c`` (files of the flow variant ``base``), on
the routed database and GDS of ``route7``. It was started at once on the
flow's output, and DRC had not finished when this revision was committed, so
the run has no verdict and ``runs/signoff.csv`` was not written. The lines
below are the tool's own, from its log.

Passed
------

::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  placement    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  corners      12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed

Failed
------

::

   FAIL  antenna      0 of 1 items passed
           fail nets: 37 nets break an antenna rule: net39493 on Metal4 at _291706_/B (ratio 350.23, at most 200.00), ...
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 60 of 123845 loaded nets have no or partial parasitics (unrouted or open?): clk_axi_delay46620, ...
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 43 pins over; worst place35016/A 2.98 ns (at most 2.507), ...
           fail capacitance/func/slow_1p08V_125C: 43 pins over; worst u_axi_slave.req_wdata[22]$_DFFE_PP_/Q 374 fF (at most 300), ...
           fail capacitance/func/fast_1p32V_m40C: 8 pins over; worst u_hit_buf_up.u_macro/B_DOUT[15] 83.6 fF (at most 64), ...
   FAIL  slack        29 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.8268 ns (at least 0), u_config.op_addr[5]$_DFFE_PN0P_/Q to
                u_config.g_coef_side[1].g_word[9].g_byte[2].u_gate.u_cell/GATE; 392 of 40561 endpoints miss, by 240.8 ns in all
           fail hold/func/slow_1p08V_125C: -0.12671 ns (at least 0), ... 18 of 40556 endpoints miss
           fail hold/func/typ_1p20V_25C: -0.091447 ns (at least 0), ... 31 of 40556 endpoints miss
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 248.68 ps (at most 150), u_ro_reset_sync.capture_n$_DFF_P_/CLK; 2 of 19426 pins over

The shift mode fails the same slew, capacitance and clock-slew items.

Could not run
-------------

``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and the
final-netlist part of ``gatesim`` stopped on the netlist::

   ERROR: Cannot add cell `\clk_axi_delay46617' because a signal with the same name was already created

The clock-tree hook named 67 nets exactly as their buffers (see
``route7``), which also left the 60 clock nets of the ``parasitics`` item
without parasitics. The repair on the routed database renames them.

Diagnosis
---------

Sign-off reads 0.56 ns more setup violation than the flow's own report (-1.27
ns), from the same extraction rules::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The flow's timing repair ran at the nominal RC and on estimates, so the repair
on the routed database reads sign-off's own SPEF for the slow and fast
corners. On it the repair's session reported -1.827 and -0.127 ns before any
change, the same as sign-off (run ``eco4``).

Not run or not finished: DRC (still running when this revision was
committed), ``levels``, ``goals``, ``faults`` and ``record``.
