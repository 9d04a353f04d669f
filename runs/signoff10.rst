Sign-off of the repaired level eco7
===================================

``signoff run signoff/mmt.toml -j 10 --out build/signoff/full`` on the level
repaired in run ``eco7`` (``route10``'s flow, commit ``8f42da3``), started
from a work tree at commit ``e4b95ea``, whose pending list carries eco7's
known misses. Every check in both modes.

Started at 23:14 UTC on 2026-12-22. This record is written while the run
goes on: the checks below had ended when it was written, with ``drc`` and
the closing checks still running. Where this record has no verdict, the run
did not end in the session that started it.

Checks that ended
-----------------

From the run's log (``build/signoff/full``)::

   PASS  lock, design, bench (17 of 17), size, placement, antenna, coverage
   FAIL  structure    6 of 7 items passed, 119 s
         fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], hit_dn_data[10] and 15 more
   PASS  crossings, equiv (6 of 6), grid, parasitics, corners, macros
   OPEN  electrical   5 of 19 items passed, 821 s
         fail slew/func/slow_1p08V_125C: 11 pins over; worst _175057_/B 2.576 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 44 pins over; worst u_hit_front.u_loader_up.stage_coefficients[58]$_DFF_P_/Q 396.4 fF (at most 300), fanout43022/X 366.1 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_2_0_clk_core_regs/X 9 (at most 8)
         fail capacitance/func/fast_1p32V_m40C: 4 pins over; worst ... u_map_bank2.u_macro/A_DOUT[25] 69.46 fF (at most 64)
   OPEN  slack        35 of 36 items passed, 833 s
         fail setup/func/slow_1p08V_125C: -2.8762 ns (at least 0), u_fit_core.u_enumerator.remaining[3]$_DFF_PN0_/Q to u_fit_core.u_hit_table.u_fit_low_gate.u_cell_copy_318/GATE; 111 of 40892 endpoints miss, by 50.7 ns in all
   PASS  exceptions, clocks (22 of 22), constrained, sdc, routing, gatesim (24 of 24), power, rtl, mutants
   PASS  lvs          11 of 11 items passed, 2251 s
   PASS  ir           2 of 2 items passed, 2493 s

This is the first sign-off run whose netlist checks could read the routed
netlist (``route7``'s was refused for 67 net names): equivalence with the RTL,
the netlist's RTL-level checks, crossings, gate-level simulation of every
bench run, power and static IR drop pass, and so do LVS, the clock checks
(clock slew among them, which missed on ``route7``) and hold at every corner
and mode. Setup misses by 2.876 ns at the slow corner on 111 endpoints, on
the path that the repair's own fanout buffers slowed (``route10``, eco7
section), and the electrical misses are on the same kind of nets; both are
pending rows. The fanout miss is the SRAM clock buffer on a full branch net,
mended in the clock-tree hook since (``416e05b``).

``structure`` fails on 20 top-level inputs that nothing reads: the AXI
address bits 1:0, which the interface ignores (word-aligned registers), and
bits 15:8 of both hit words, which the specification reserves and ignores.
Sign-off could not judge this before, since the netlist was refused. They
are now listed under ``[[allow]]`` with that reason (``daccadd``); this run
still carries the failure, since it read the configuration at its start.

DRC, where it stood at the end of the session
---------------------------------------------

The ``drc`` check runs the kit's KLayout decks in parts. At 01:23 UTC the
parts that had ended each reported 0 errors: ``front`` and ``back`` (the main
tables), ``wells``, and ``extra1`` to ``extra5`` (``extra4`` took 101
minutes). ``extra0``, started at 23:32, was still running, so sign-off's
``drc`` check had not reported and the run had no verdict. The session ended
before it did; the stop ends the run. This is not a DRC pass: the next
sign-off run has to be let finish (DRC alone took over two hours here, with
the other checks beside it).

Read in the next session: ``extra0``'s own log in the run's folder
(``drc/extra0.log``) ends with the deck's lines::

   Number of DRC errors for maximum rule set: 0
   2026-12-23 01:43:57 +0000: ... KLayout DRC run for maximum ruleSet completed in 7878.45 seconds

so that part ended with 0 errors seven minutes before the stop, and the stop
came before sign-off read it and wrote its verdict. ``drc`` therefore still
has no verdict from this run. The figure that matters for planning: the deck
took 2 h 11 min here, so a full sign-off run needs about 2 h 40 min.

The verdict of this run would have been FAIL in any case, through
``structure`` (since listed) and with ``slack`` and ``electrical`` open.
