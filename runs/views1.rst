Hand-off views on the placed database
=====================================

Run ``views1`` is the first run of ``make views`` (``84d01ef``). No routed
level had been built in this build folder, so it ran on CI's globally placed
database (``make ci-flow FLOW_CORES=3``, 8 minutes). That database has no
clock tree and no extraction. For each corner a SPEF of estimated parasitics
was written in a session of its own (``estimate_parasitics -placement
-spef_file``, with the platform's wire values and that corner's Liberty), and
one SRAM's GDS from the kit stood in for the layout. Both revisions were
pointed at these files::

   make views VIEWS=build/views_test VIEW_ODB_A=.../ci/3_3_place_gp.odb \
     VIEW_GDS_A=... VIEW_SPEF_DIR_A=... VIEW_ODB_B=... VIEW_GDS_B=... VIEW_SPEF_DIR_B=...

The target took 7 min 57 s on one thread for both revisions and ended with
status 0. Revision A's read-back gave::

   PASS netlist: 655 signal ports, 99710 instances
   PASS liberty slow_1p08V_125C: cell mmt at 1.08 V and 125.0 C, 655 pins, each a netlist port with its direction
   PASS liberty fast_1p32V_m40C: cell mmt at 1.32 V and -40.0 C, 655 pins, each a netlist port with its direction
   PASS lef: macro mmt 2909.28 x 1829.52 um, 655 pins, each a netlist port with its direction, supply pins VDD, VSS
   PASS mmt_func.sdc alone: sources no file
   PASS mmt_func.sdc port delays: 1301 set_input_delay and set_output_delay lines, each with a number
   PASS mmt_func.sdc names: every query matches in the netlist
   PASS mmt_func.sdc check_setup: no unconstrained endpoint, missing delay, unclocked register or loop
   views-a: variant lib-cut: FAIL liberty slow_1p08V_125C: read_liberty stopped: STA-0164
   views-a: variant lef-cut: FAIL lef: read_lef stopped: ODB-0292

The shift SDC and revision B gave the same lines. In the variants, the slow
Liberty cut to 7,770 of its 15,540 lines stopped the reader at line 7,771, and
the LEF cut to 2,755 of 5,510 lines stopped it at a pin of ``ro_in``.

Faults found on the way
-----------------------

``write_timing_model`` gives ``VDD`` and ``VSS`` as plain input pins, so the
first read-back failed both Liberty items on two pins that the netlist does
not have. The check now leaves the block's supply pins out of the comparison.

The standalone SDCs keep ``set_propagated_clock``. Read against the netlist,
``check_setup`` then printed ``[WARNING STA-1062] generated clock clk_axi
source pin clk_axi missing paths from master clock clk_core``, because
``clk_axi`` is generated outside the block on its own port. The sessions that
write the views print the same warning. The check leaves out that one line.

Revisions
---------

The two revisions' functional SDCs differ in exactly 141 lines, the maximum
delays below. The Liberty models are equal, as they hold no port budgets and
both were written from the same database here.

==============================================  ==========  ==========
ports (maximum, against ``clk_core``)           A (ns)      B (ns)
==============================================  ==========  ==========
``hit_up_*``, ``hit_dn_*`` inputs (66)          2.6000      3.4000
``tower_valid``, ``tower_data`` (33)            3.0000      3.4000
``tower_ready``                                 3.0000      3.4000
``decision_valid``, ``decision_word`` (41)      3.0000      3.8000
==============================================  ==========  ==========

Inputs
------

With the defaults and no signed-off level in the build folder, ``make
views`` printed for each revision, for example::

   views-a: missing .../touchup/6_final.odb .../touchup/6_final.gds build/signoff/full/parasitics/slow_1p08V_125C.spef build/signoff/full/parasitics/fast_1p32V_m40C.spef
   views-a: the views are written from the signed-off level and its sign-off run's extraction (make signoff-a)

A SPEF dated before its database stopped the target with ``... is older than
.../3_3_place_gp.odb, so it is not that database's extraction``, and a copy of
the slow SPEF without its first 50 nets stopped the Liberty session with
``views: 50 drivers with loads lack parasitics``.

Not checked
-----------

The target has not run on a signed-off level, so sign-off's SPEF (its
divider, its scaled capacitance unit), the routed database's clock tree and
the copy of a real GDS are untried. The GDS is not read back. The models'
figures mean nothing here, since the placed database has no tree (clock to
``hit_up_ready`` about 30.7 ns at the slow corner), and they have not been
compared with flat timing of the block.
