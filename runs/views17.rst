Hand-off views of route17 and revb17
====================================

Run ``views17`` is ``make views-a`` and ``make views-b`` in route17's build
folder, each on its signed-off level, with the extraction of that level's
sign-off run. The views are in ``build/views/a`` and ``build/views/b`` there
and are not committed.

Revision A
----------

The first attempt (``8476df4``) stopped in the slow Liberty session::

   views: 1243 drivers with loads lack parasitics in build/signoff/full/parasitics/slow_1p08V_125C.spef, first: clkload0/Y, clkload1/Y, clkload10/X, clkload100/Y, clkload1000/Y

The pins named are outputs of the clock tree's dummy load cells, which have no
net. The check counted a pin without a net as a driver with loads. From
``48f0610`` on, such a pin has nothing to annotate, and a name that matches
no pin or port still counts as missing. The changed item was also run once on
a bad input: the slow Liberty session of ``scripts/write_views.tcl`` on
revision B's final database with revision A's slow SPEF of route17 stopped
with status 1::

   views: 193 drivers with loads lack parasitics in build/signoff/full/parasitics/slow_1p08V_125C.spef, first: fanout47147/X, fanout47148/X, fanout47149/X, fanout47150/X, fanout47151/X

``make views-a`` then ran from
21:17 to 21:25 UTC on one thread and ended with status 0::

   PASS netlist: 655 signal ports, 122641 instances
   PASS liberty slow_1p08V_125C: cell mmt at 1.08 V and 125.0 C, 655 pins, each a netlist port with its direction
   PASS liberty fast_1p32V_m40C: cell mmt at 1.32 V and -40.0 C, 655 pins, each a netlist port with its direction
   PASS lef: macro mmt 2909.28 x 1829.52 um, 655 pins, each a netlist port with its direction, supply pins VDD, VSS
   PASS mmt_func.sdc alone: sources no file
   PASS mmt_func.sdc port delays: 1301 set_input_delay and set_output_delay lines, each with a number
   PASS mmt_func.sdc names: every query matches in the netlist
   PASS mmt_func.sdc check_setup: no unconstrained endpoint, missing delay, unclocked register or loop
   PASS mmt_shift.sdc alone: sources no file
   PASS mmt_shift.sdc port delays: 1301 set_input_delay and set_output_delay lines, each with a number
   PASS mmt_shift.sdc names: every query matches in the netlist
   PASS mmt_shift.sdc check_setup: no unconstrained endpoint, missing delay, unclocked register or loop
   views-a: variant lib-cut: FAIL liberty slow_1p08V_125C: read_liberty stopped: STA-0164
   views-a: variant lef-cut: FAIL lef: read_lef stopped: ODB-0292
   views-a: build/views/a read back; variants lib-cut:liberty lef-cut:lef fail their items as they must

OpenSTA read each Liberty, and OpenROAD the LEF, against the netlist's ports.
The folder holds ``mmt.gds`` (156 MB), ``mmt.lef``, ``mmt.v``, the two
Liberty files, the two SPEF files (140 MB each) and the two mode SDCs, 435 MB
in all.

The two timing models carry each corner's own delays. The clock-to-output
arc of ``decision_word[22]`` at the table's first index reads 2.148 ns in the
slow model and 0.950 ns in the fast one. A session with both corners loaded
would have given the fast model the slow figure ('signoff help closing').

Revision B
----------

``make views-b`` (``30dc0a0``) ran from 23:45 to 23:51 UTC on revision B's
signed-off level of run revb17 (variant ``revb_touchup``) and the extraction
of its sign-off run, and ended with status 0::

   PASS netlist: 655 signal ports, 122706 instances
   PASS liberty slow_1p08V_125C: cell mmt at 1.08 V and 125.0 C, 655 pins, each a netlist port with its direction
   PASS liberty fast_1p32V_m40C: cell mmt at 1.32 V and -40.0 C, 655 pins, each a netlist port with its direction
   PASS lef: macro mmt 2909.28 x 1829.52 um, 655 pins, each a netlist port with its direction, supply pins VDD, VSS
   PASS mmt_func.sdc alone: sources no file
   PASS mmt_func.sdc port delays: 1301 set_input_delay and set_output_delay lines, each with a number
   PASS mmt_func.sdc names: every query matches in the netlist
   PASS mmt_func.sdc check_setup: no unconstrained endpoint, missing delay, unclocked register or loop
   PASS mmt_shift.sdc alone: sources no file
   PASS mmt_shift.sdc port delays: 1301 set_input_delay and set_output_delay lines, each with a number
   PASS mmt_shift.sdc names: every query matches in the netlist
   PASS mmt_shift.sdc check_setup: no unconstrained endpoint, missing delay, unclocked register or loop
   views-b: variant lib-cut: FAIL liberty slow_1p08V_125C: read_liberty stopped: STA-0164
   views-b: variant lef-cut: FAIL lef: read_lef stopped: ODB-0292
   views-b: build/views/b read back; variants lib-cut:liberty lef-cut:lef fail their items as they must

The folder holds the same files as revision A's, 435 MB in all. Its functional
SDC (``mmt_func.sdc``) is written from ``constraints/mmt_b_func.sdc`` and
carries revision B's budgets.
