Clock slew split in the touch-up, and revision B on shared procedures (touchupt, tt, revbt)
===========================================================================================

Three trials on route16's database in its build folder, with the scripts of
``9399fda`` and ``5a9dc8e``, each on a variant of its own. None of them is a
sign-off of a level: the clean rebuild that carries these fixes is route17.

Cause
-----

Route16's sign-off failed its clocks check at the typical corner::

   fail slew/func/typ_1p20V_25C: 365.45 ps (at most 150), u_ro_reset_sync.late_n$_DFF_P_/CLK; 7 of 19427 pins over

All seven pins are on one net, ``clknet_leaf_29_clk_ro``. Its driver, a
``sg13g2_buf_16`` at x 1,056, y 161 um, clocks five stage 1 flip-flops at x 798
to 853 um and the reset synchroniser's ``late_n`` and ``sync_n`` at x 1,597 to
1,615 um, east of ``u_hit_buf_dn``. Routed, the net has 1,487 um of wire
(744 um on Metal5). With 80 um of blockage (run band3's routed database) it
still has 1,302 um, so the lower blockage does not fix it alone.

A placement estimate does not see it. On route16's clock-tree database with
the flow's wire values, ``late_n`` reads 108 ps at the slow corner. On
sign-off's slow extraction of the repaired level (variant ``eco``, an STA
session of its own), the seven pins read 333 to 430 ps and every other
register 159 ps at most. A rule by distance alone, tried in the clock-tree hook
(loads over 400 um from their driver), caught twelve nets. Eleven of them had
passed sign-off, among them hit-table entries and ``u_readout.ro_out[1]``, a
port register, so that rule was dropped.

Fix
---

The touch-up (``flow/eco_touchup.tcl``) reads sign-off's slow extraction. Any
register clock pin there over 170 ps has its net split. The loads over 400 um
from the driver go behind a ``sg13g2_buf_8`` beside the driver, and a second
``sg13g2_buf_8`` at their centroid drives them. The 170 ps limit stands for
the specification's 150 ps at typical. At ``late_n`` the typical reading is
0.85 of the slow one (365 against 430 ps). SRAM clock pins are left out:
``u_hit_buf_dn``'s pins read 295 ps at slow on route16, and sign-off passed
them at typical.

Trial touchupt
--------------

This is the touch-up of ``9399fda`` on route16's repaired database (variant
``eco``), run with sign-off's extraction of that database in variant
``touchupt`` with three threads. From its log::

   eco: 4 detoured nets buffered
   eco: clock pin u_ro_reset_sync.late_n$_DFF_P_/CLK at 0.430 ns at slow on net clknet_leaf_29_clk_ro
   eco: clock net clknet_leaf_29_clk_ro: 2 loads over 400 um from its driver behind two buffers, the second at (1606, 79) um
   eco: 1 clock nets over the slew limit
   eco: 33 cells added, 162 nets rerouted

Detailed routing ended at 0 violations, and the antenna check at 0. The flow's
final report gives setup +0.42 ns and TNS 0, the same as route16's touch-up.

Sign-off's clocks and electrical checks on it (run tt, ``signoff run
signoff/mmt.toml --only clocks,electrical -D variant=touchupt``; an ``--only``
run is no sign-off)::

   clocks slew/func/typ_1p20V_25C pass 114.93 ps (at most 150), u_fit_core.u_hit_table.g_dn_plane[3].g_dn_slot[1].entry[63]$_DFF_PN0_/CLK; 0 of 19427 pins over
   electrical slew/func/slow_1p08V_125C pass 0 pins over; worst u_hit_buf_dn.u_macro/A_BIST_BM[22] 0.577 ns (at most 0.5952)
   electrical slew/func/typ_1p20V_25C pass 0 pins over; worst u_hit_buf_dn.u_macro/B_BIST_BM[7] 0.4283 ns (at most 0.476)
   electrical slew/func/fast_1p32V_m40C pass 0 pins over; worst u_hit_buf_dn.u_macro/B_BIST_BM[7] 0.3568 ns (at most 0.38)
   electrical capacitance/func/slow_1p08V_125C pass 0 pins over; worst u_map_bank1.u_macro/A_DOUT[7] 61.17 fF (at most 64)
   FAIL  clocks       22 of 23 items passed
           fail pending/*: nothing fails under the pending row mmt:clocks: remove the row
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row mmt:electrical: remove the row

The shift mode gives the same figures, and every port-skew item passes. Both
checks fail only on the pending rows, so ``9db6b73`` removes them. This
closes, on the trial level, the electrical misses (net splitting, run split1)
and the clock slew miss of route16. Slack, DRC and LVS were not run on it.

Trial revbt
-----------

Revision B's stage with the shared procedures (``5a9dc8e``) ran on route16's
final database (variant ``touchup``) with sign-off's extraction of that
database, in variant ``revbt`` with three threads, beside route16's own B
stage, which used the old script. Both logs give::

   revb: after, before rerouting          tower inputs  setup   2.562 hold   0.195
   revb: after, before rerouting          tower_ready   setup   2.700 hold   0.281
   revb: 69 cells added, 40 resized, 36 moved, 0 removed, fill aside

The figures of the detailed route and of the final report are in the index
row if the trial finished before the session's stop.
