# Bulrush-MMT

Bulrush-MMT is the missing-momentum trigger processor of a fixed-target muon
dark-sector experiment's trigger ASIC. For every beam muon it takes up to 8
upstream and 16 downstream strip-cluster hits and 45 calorimeter tower
energies, fits every combination of one hit per plane in six fit lanes, checks
the bend at the magnet against an integrated-field map and the calorimeter for
a minimum-ionising deposit, and issues one 40-bit decision word. The block is
one flat level, `mmt`, in IHP SG13G2 at 133 MHz, with eight SRAM macros of the
kit.

![routed layout](runs/mmt_routed.png)

The picture shows the routed design of run route12 before its repair (flow
of `41f5db5`): the eight SRAMs (dark), the cells (blue) and fill (light), and
the Metal5 wiring along the south edge (orange), where the readout bus
crosses the hit buffers. It is drawn from the routed DEF by
`scripts/layout_picture.py`; other wiring is left out.

## Status

The design is **not signed off**. The RTL was frozen at `4075f40`; one
change followed, with its reason from a run (`fc0f272`, the coefficient clock
gate enables, see the specification's RTL freeze section), and passes its
testbench, coverage, mutant checks and the proof `make coef-pick-proof`.

Run route12 routed that RTL with the flow of `41f5db5`: no global-route
overflow, detailed route with no violation, 43 antenna nets after it, every
SRAM clocked ahead of its capture registers. `signoff run` on this routed
level before its repair (run signoff12, variant `base`) passes the netlist
checks, LVS, IR, power, routing, DRC and the bench checks. Its verdict is
SIGNOFF FAIL: antenna (the 43 nets, which the repair on the routed database
takes), clocks (two register clock pins at 260 ps against 150) and record
(no `runs/signoff.csv` yet, which `make signoff` now writes with `--record`)
fail, and setup (-1.238 ns, 71 endpoints, worst in `u_bist`), hold (-0.022 ns
at one SRAM input) and the electrical limits stay open. The repair on the
routed database now gives the nets it changes a placement estimate (run eco7
gave them none, which made setup 2.876 ns short at sign-off), and puts delay
buffers in front of the clock buffer of an SRAM far ahead of its capture
registers (`u_hit_buf_up` by 0.436 ns on sign-off's extraction, behind the
skew of 0.804 ns). Its run on route12 (run eco8) repaired to +0.028 ns setup
and +0.020 ns hold on its estimate before rerouting, and took the SRAM far
ahead from 0.436 to 0.124 ns; it had not ended its last antenna round when
these figures were written, so nothing of it is measured after rerouting.
Figures are in `runs/route12.rst`, `runs/cts13.rst` and
`runs/signoff10.rst`. Figures of older runs below are kept where no later
run has measured the target.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | one event per 48 cycles | 48 cycles (`FIGURE event_interval_cycles`) | `baf971e`, ci3 |
| fits per event | 272 | 272 (`FIGURE fits_per_event`) | `baf971e`, ci3 |
| decision latency | at most 76 cycles | 70 in the workload, 76 in the R2 worst case | `baf971e`, ci3 |
| testbench | every run passes | 12 of 12 runs (17 of 17 bench items) | `fc0f272`, bench11b |
| coverage | 90% of lines and branches | 96.96% of lines, 94.89% of branches | `fc0f272`, bench11b |
| mutants | 26 of 30, 14 of 20 caught | 28 of 30, 19 of 20 | `fc0f272`, bench11b |
| size | about 33,000 cells | 94,471 logic cells after synthesis, buffers and ties aside (size check passes at most 99,000) | `9cb48c7`, size1 |
| outline | about 1.6:1 at 50% | 2,889.12 x 1,806.84 um core, 1.599:1, 50.2% | `854e70a`, place4 |
| floorplan and scan targets | `scripts/check_floorplan.tcl` | 17 of 17 | `854e70a`, place4; `8f42da3`, route10; `fc0f272`, route11 |
| scan chains | 6, equal within 5% | 3,237 to 3,238 flip-flops, 2 lockup latches | `854e70a`, place4 |
| constraints, early sign-off | `signoff run --early` | PARTIAL: sdc, constrained, exceptions pass | `baf971e`, ci3 |
| setup slack, placed, slow corner | no worse than -0.38 ns | -0.24 ns (func SDC, one endpoint) | `854e70a`, place4 |
| control outputs after reset | none unknown (Icarus, four-state) | 1,650 samples, none unknown, on the repaired netlist | `e4b95ea`, eco7 (`make reset-xsim`) |
| CI time | about 20 minutes | 1,185 s on a fresh clone; 1,599 s, 1,608 s and 1,521 s beside routing and sign-off runs; 620 s on a fresh clone of `4955dea`; 1,220 s on a fresh clone of `54df5db` beside a sign-off run; 1,179 s on a fresh clone of `4fd2fdf`; 1,417 s on a fresh clone of `64f571a` beside a repair and a sign-off run | `baf971e`, ci3; `cc8a93c`, ci6; `ddca7d8`, ci7; `e175f58`, ci8; `4955dea`, ci10; `54df5db`, ci11; `4fd2fdf`, ci12; `64f571a`, ci13 |
| global route overflow | none | 0 | `8f42da3`, route10; `41f5db5`, route12 |
| detailed route | no violation, signals on Metal2 to Metal5 | 0 violations; Metal2 to Metal5 only, nothing on TopMetal2 (`scripts/check_routed.tcl`) | `41f5db5`, route12 |
| readout bus over the hit buffers | every bus net on Metal5 inside the band | 110 of 136 over the upstream buffer and 82 of 136 over the downstream one; 82 wires cross a buffer outside the band | `41f5db5`, route12 |
| setup and hold, routed, every mode and corner | 0 ns | sign-off on route12 before its repair: setup -1.238 ns at the slow corner (71 endpoints, worst `u_bist.read_sel_d2` to `bist_dout`), hold -0.022 ns at the fast corner (9 endpoints at `u_tower_buf` data inputs) | `41f5db5`, signoff12 |
| setup and hold after the repair on the routed database | 0 ns | the repair's own estimate before rerouting (sign-off's extraction, placement estimate on the nets it changed): setup +0.028 ns, hold +0.020 ns, from -1.238 ns and -0.022 ns; not yet measured after rerouting | `700c09b`, eco8 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | sign-off on route12 before its repair: 89 slew pins (2.935 ns against 2.507) and 49 capacitance pins (395.7 fF against 300) at the slow corner, an SRAM output 80.93 fF against 64 at the fast corner; no fanout miss | `41f5db5`, signoff12 |
| antenna | no violation | sign-off on route12 before its repair: 43 nets; the repair on the routed database takes them | `41f5db5`, signoff12 |
| clock insertion and skew | 2.7 ns, 0.6 ns | 2.428 ns, 0.804 ns on route12 before its repair (`scripts/clock_tree.tcl`, sign-off's extraction, slow corner; earliest sink `u_hit_buf_up`'s clock pins, 0.417 ns ahead of their capture registers); largest clock fanout 8 | `41f5db5`, route12 |
| clk_axi insertion against clk_core | within 0.3 ns | 0.067 ns at the latest arrivals | `41f5db5`, route12 |
| SRAM clock pins against capture registers | not later | every pin ahead, by 0.071 to 0.444 ns | `41f5db5`, route12 |
| clock slew | 150 ps (typical corner) | sign-off on route12 before its repair: 2 register clock pins over, 260.11 ps at `u_config.coef_read[19]` | `41f5db5`, signoff12 |
| scan shift simulation | every chain shifts | 6 of 6 chains (3,237 to 3,238 flip-flops, 3,911 shift cycles) on the repaired netlist | `e4b95ea`, eco7 (`make scan-shift`) |
| placement, macros, grid, routing, LVS | pass | pass (LVS 11 of 11, SRAMs as black boxes) | `41f5db5`, signoff12 |
| sign-off's netlist checks (equiv, rtl, structure, crossings, gatesim, power, ir) | pass | pass, gatesim 24 of 24, structure with the 20 listed unread inputs | `41f5db5`, signoff12 |
| static IR drop | 3% per rail | pass (sign-off's ir check); flow's own analysis 1.01% | `41f5db5`, signoff12, route12 |
| DRC | clean | pass on route12's GDS before its repair (sign-off's drc, 3 of 3; SRAMs as the kit's black boxes, density not checked); the repaired GDS is not checked yet | `41f5db5`, signoff12 |
| revision B | signed off | not started; revision A holds its tower registers, north band and port reach (`scripts/revision_b.tcl`, 4 of 4 on route12) | `5e36f8f` (script), `41f5db5` (layout), route12 |

Runs ci1, ci3 to ci8 and ci10 to ci13 are `.ci/run` on a fresh clone with an empty HOME (ci9 is not counted, see the run table); every run
is recorded in `runs/index.rst`.

The planned size of about 33,000 cells was an estimate. At six lanes, the
least that meets throughput, the function synthesises to 94,471 logic cells
after the pipelining for 133 MHz. The locked planned size (`cells = 66000`) is twice
the statement of work's figure, and the size check allows 1.5 times it, so it
does not judge the 33,000. The outline follows the measured area; its
derivation and the proposed `die_area_um2` are in the specification.

Known open items of the design, listed in the specification: decisions for
events whose last words come less than five cycles apart can exceed 76 cycles,
a realign discard can overflow the next full event, and event times wrap at
1,024 cycles. Three mutants survive and are shown in `runs/mutants.rst` to
change no output.

Each miss stands in `signoff/pending` with its figure. The design is one flat
level, so flat timing across a hierarchy does not apply.

## Running

The project needs the installed `signoff` command, OpenROAD-flow-scripts with
the IHP SG13G2 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. The kit is read from `$PDK_ROOT/ihp-sg13g2`; no kit file
is copied into the repository.

The test command is `make ci`. It runs the reference model's self-checks
and the proof of the coefficient word select (`make coef-pick-proof`, with
its failing variant), then side by side `signoff run signoff/mmt.toml --only
lock,design,bench,coverage,mutants` and the flow through global placement
(in a variant of its own, without the timing-driven passes) with its
constraint, supply, floorplan and scan checks, followed by `signoff run
--early` on the placed database. `.ci/run` installs what is missing and calls
it.

`make signoff` rebuilds the level from the checkout to GDS, repairs it on
the routed database (`make eco`, which reads sign-off's own extraction of the
routed level and works in the flow variant `eco`), runs `signoff run
signoff/mmt.toml --record` (every check, both modes; its figures go to
`runs/signoff.csv`, which is committed with the run) on the repaired level and then the
project's own checks (`make own-checks`: scan shift simulation, four-state
reset simulation, clock insertion and skew, routed floorplan targets, and
revision B's tower registers, north band and port reach with `make revision-b`). Each
flow stage is redone only when the content of its settings or hooks changes.
`make views` writes the hand-off views to `build/views`: GDS, netlist, SPEF,
the two mode SDCs, an abstract LEF and one Liberty model for each of the slow
and fast corners. The view script has so far been run only on a clock-tree
database, in a copy that estimated parasitics instead of reading the SPEF
(LEF and slow Liberty written); the target itself has not been run.

`make cases` regenerates the test cases from the reference model.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, top `mmt` |
| `model/` | reference model and its self-checks |
| `tb/`, `tests/` | testbench, case generator and generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, layout picture |
