Mutants: first draw and the tests that answered it
===================================================

Run ``mut1``, ``signoff run signoff/mmt.toml --only coverage,mutants`` on
commit ``ddf2371``. Coverage passed (90% of lines and branches reached). The
mutant check passed its bars, with eight survivors::

   survivor 0 (all): rtl/mmt_hit_ingest.sv:349: '6'(descs_reserved_next) + 6'(hit_ready) <= 6'd15' stuck at 1
   survivor 11 (all): rtl/mmt_tower_ingest.sv:228: 'in_event_next && count_next >= 6'(TOWERS - 1)' stuck at 1
   survivor 23 (all): rtl/mmt_fit_core.sv:273: 'issue_active || control_busy || best_busy || selector_busy' stuck at 0
   survivor 29 (all): rtl/mmt_config.sv:459: 'holding_write & coef_valid' inverted
   survivor 103 (control): rtl/mmt_calo_matcher.sv:227: tower_done stuck at 1
   survivor 106 (control): rtl/mmt_event_control.sv:285: push stuck at 1
   survivor 110 (control): rtl/mmt_calo_matcher.sv:421: mip_epoch stuck at 1
   survivor 111 (control): rtl/mmt_axi_slave.sv:174: '~(req_valid & ~req_write)' stuck at 1

Each got a directed check in commit ``42fe8f5``: a burst segment that fills the
downstream descriptor FIFO and the decision queue (0, 106), a hold requested
inside a tower event (11), a write to an unmapped hole with read-back of every
register (29), an event without towers after a core reset (103), a read-back
of the holding registers before each commit (110), and a core reset during a
read at six offsets (111).

=====================  =========  =========
draw                   mut1       after
=====================  =========  =========
all modules            26 of 30   29 of 30
control logic          16 of 20   20 of 20
=====================  =========  =========

The figures after the change come from a mutant run on the working tree before
commit ``42fe8f5``; CI repeats the check on every landing. Survivor 23 remains.
``fit_idle`` only feeds the idle and drained conditions, which also need the
decision queue empty, and a fitted event's ticket enters that queue in the
cycle its fit starts and leaves only after the fit's result has reached the
matcher, so the mutant changes no output. A probe over all twelve runs saw the
fit core busy for 10,232 cycles and never with the queue empty.

While writing these tests three design limits were found and are listed in the
specification (Latency and deadline) as open: pairing at one event per five
cycles breaks the bound for events closer than five cycles, a realign discard
can overflow the next full event, and event times wrap at 1,024 cycles.
