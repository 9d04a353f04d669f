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

The picture shows the routed design after its repair on the routed database
and the touch-up (run touchup3, flow of `bc28438` on route14): the eight SRAMs
(dark; the two hit buffers lie under the wiring along the south edge), the
cells (blue) and fill (light), and the Metal5 wiring along the south edge
(orange), where the readout bus crosses the hit buffers. It is drawn from the
routed DEF by `scripts/layout_picture.py`; other wiring is left out.

## Status

The design is **not signed off**: the last whole sign-off run (signoff16)
fails on setup by 0.160 ns, and the readout bus leaves its band in places. The RTL was frozen at `4075f40`; one
change followed, with its reason from a run (`fc0f272`, the coefficient clock
gate enables, see the specification's RTL freeze section), and passes its
testbench, coverage, mutant checks and the proof `make coef-pick-proof`.

Run route13 routed that RTL with wire values fitted to sign-off's extraction
(flow of `85f0f96`), run eco10 repaired it on the routed database (`2c119a1`)
and run touchup1 sized up the drivers of what still missed (`3fb19cb`).
`make signoff` on eco10 (run signoff14) and `signoff run` on touchup1 (run
signoff15) were both cut off in their drc check when the machine that held the
build was shut down, so neither has a verdict. Their logs show setup and hold
passing in every mode and corner and no antenna miss; LVS, IR, clocks,
routing, gatesim, equivalence and the bench checks passed in signoff14, and
one capacitance pin is left 0.7 fF over its limit on touchup1. The last
complete verdict is signoff13's on eco9: SIGNOFF FAIL. Of the own checks,
`clk_axi` arrives 0.343 ns ahead of `clk_core` (limit 0.3) and the readout bus
leaves its band in places; clock skew (0.577 ns) and the others pass.

The machine that held those builds was replaced, so run route14 rebuilt the
level from the checkout (`5b8336e`, 88 minutes from synthesis to GDS on
twelve threads), with the `clk_axi` chain now built at the clock-tree stage
0.15 ns behind `clk_core` on the placement estimate. Run eco11 repaired it
and run touchup3 sized up the drivers of what still missed (`bc28438`). On
touchup3, `clk_axi` is 0.088 ns ahead of `clk_core` (limit 0.3 ns) and every
clock-tree target passes (own16). `make signoff` on touchup3 (run signoff16)
gives SIGNOFF FAIL: setup misses by 0.160 ns at 10 of 40,892 endpoints (the
hit table's clock gate enables, loader coefficient registers and BIST read
data), which the repair had estimated at +0.051 ns, and the electrical check
fails only on a pending row that had nothing left under it. Hold, antennas,
slew and capacitance, DRC, LVS, IR, clocks, routing, power, gatesim,
equivalence and the bench checks pass (27 checks). The touch-up now also
repairs setup and hold on sign-off's extraction (`8526388`); on eco11 that
passed sign-off's slack, electrical and antenna checks (trial4, +0.056 ns
setup, +0.022 ns hold), and run touchup5 built that level in the flow
(`293f5ae`), but it has not had a sign-off run. Of the own checks, only the readout bus band misses.

Figures are in `runs/route13.rst`, `runs/route14.rst` and the run table `runs/index.rst`. Figures
of older runs below are kept where no later run has measured the target.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | one event per 48 cycles | 48 cycles (`FIGURE event_interval_cycles`) | `baf971e`, ci3 |
| fits per event | 272 | 272 (`FIGURE fits_per_event`) | `baf971e`, ci3 |
| decision latency | at most 76 cycles | 70 in the workload, 76 in the R2 worst case | `baf971e`, ci3 |
| testbench | every run passes | 17 of 17 bench items | `bc28438`, signoff16 |
| coverage | 90% of lines and branches | 96.96% of lines, 94.89% of branches | `bc28438`, signoff16 |
| mutants | 26 of 30, 14 of 20 caught | 28 of 30, 19 of 20 | `bc28438`, signoff16 |
| size | about 33,000 cells | 94,445 cells in the synthesised netlist, buffers and ties aside (size check passes at most 99,000); 94,471 logic cells in run size1 | `bc28438`, signoff16; `9cb48c7`, size1 |
| outline | about 1.6:1 at 50% | 2,889.12 x 1,806.84 um core, 1.599:1, 50.2% | `854e70a`, place4 |
| floorplan and scan targets | `scripts/check_floorplan.tcl` | 17 of 17 | `854e70a`, place4; `8f42da3`, route10; `fc0f272`, route11 |
| scan chains | 6, equal within 5% | 3,237 to 3,238 flip-flops, 2 lockup latches | `854e70a`, place4 |
| constraints, early sign-off | `signoff run --early` | PARTIAL: sdc, constrained, exceptions pass | `baf971e`, ci3 |
| setup slack, placed, slow corner | no worse than -0.38 ns | -0.24 ns (func SDC, one endpoint); not measured this way on the placement with the fitted wire values, whose flow report reads -0.93 ns after detailed placement (route12: -0.80) | `854e70a`, place4; `85f0f96`, route13 |
| control outputs after reset | none unknown (Icarus, four-state) | 1,650 samples, none unknown, on the touched-up netlist | `bc28438`, touchup3 (own16, `make reset-xsim`) |
| CI time | about 20 minutes | 1,185 s on a fresh clone; 1,599 s, 1,608 s and 1,521 s beside routing and sign-off runs; 620 s on a fresh clone of `4955dea`; 1,220 s on a fresh clone of `54df5db` beside a sign-off run; 1,179 s on a fresh clone of `4fd2fdf`; 1,417 s on a fresh clone of `64f571a` beside a repair and a sign-off run; 1,349 s on a fresh clone of `f472f5a` beside a routing and a sign-off run; 1,083 s on a fresh clone of `2c119a1`; 704 s on a fresh clone of `bc28438` beside a repair run; 595 s on a fresh clone of `8526388` beside a sign-off run; 675 s on a fresh clone of `293f5ae` beside a touch-up run | `baf971e`, ci3; `cc8a93c`, ci6; `ddca7d8`, ci7; `e175f58`, ci8; `4955dea`, ci10; `54df5db`, ci11; `4fd2fdf`, ci12; `64f571a`, ci13; `f472f5a`, ci14; `2c119a1`, ci15; `bc28438`, ci17; `8526388`, ci18; `293f5ae`, ci19 |
| global route overflow | none | 0 | `8f42da3`, route10; `41f5db5`, route12; `5b8336e`, route14 |
| detailed route | no violation, signals on Metal2 to Metal5 | 0 violations; Metal2 1,669 mm, Metal3 2,894 mm, Metal4 1,689 mm, Metal5 2,522 mm, nothing on TopMetal2 (`scripts/check_routed.tcl`) | `bc28438`, touchup3 (own16) |
| readout bus over the hit buffers | every bus net on Metal5 inside the band | 115 wires over the downstream buffer and 112 over the upstream one inside the band, 51 over a hit buffer outside it (353.6 of 414.8 mm of bus wiring on Metal5), a miss | `bc28438`, touchup3 (own16) |
| setup and hold, routed, every mode and corner | 0 ns | sign-off on touchup3: setup -0.160 ns at the slow corner in mode func (10 of 40,892 endpoints, worst `u_fit_core.u_enumerator.issue_active` to a hit table clock gate enable), hold +0.018 ns; with the touch-up's setup and hold repair on eco11 (`--only` run, not a whole sign-off): +0.056 ns and +0.022 ns | `bc28438`, signoff16; `bc28438` and work tree, trial4 |
| setup and hold, flow estimates | 0 ns | repair on route14 from sign-off's extraction: -0.623 / -0.041 ns before, +0.051 / +0.020 ns estimated after; flow's final report +0.23 ns, hold +0.005 ns | `bc28438`, eco11 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over any limit after the touch-up (sign-off's electrical items all pass; the check fails only on its stale pending row); before the 3% margin, touchup1 left 1 capacitance pin 0.7 fF over | `bc28438`, signoff16; `3fb19cb`, signoff15 |
| antenna | no violation | pass, 0 nets | `bc28438`, signoff16 |
| clock insertion and skew | 2.7 ns, 0.6 ns | 2.155 ns, 0.544 ns after the repair and touch-up (`scripts/clock_tree.tcl`, signoff16's extraction, slow corner; earliest an SRAM clock pin at 1.611 ns); eco10: 2.199 ns, 0.577 ns | `bc28438`, touchup3 (own16); `2c119a1`, eco10 (own14) |
| clk_axi insertion against clk_core | within 0.3 ns | 0.088 ns ahead at the latest arrivals (2.066 ns against 2.155 ns), with the chain built 0.15 ns behind at the clock-tree stage; eco10 0.343 ns ahead, a miss | `bc28438`, touchup3 (own16); `2c119a1`, eco10 (own14) |
| SRAM clock pins against capture registers | not later | every pin ahead; the repair read 0.104 to 0.136 ns; the clock-tree script passes | `bc28438`, eco11 and touchup3 (own16) |
| clock slew | 150 ps (typical corner) | pass (sign-off's clocks check, 22 of 22 items) | `bc28438`, signoff16 |
| scan shift simulation | every chain shifts | 6 of 6 chains, 19,424 flip-flops, on the touched-up netlist | `bc28438`, touchup3 (own16, `make scan-shift`) |
| placement, macros, grid, routing, LVS | pass | pass (LVS 11 of 11, SRAMs as black boxes) | `bc28438`, signoff16 |
| sign-off's netlist checks (equiv, rtl, structure, crossings, gatesim, power, ir) | pass | pass, gatesim 24 of 24, power 131.8 mW on the workload (typical corner) | `bc28438`, signoff16 |
| static IR drop | 3% per rail | 0.109% on VSS, 0.082% on VDD (sign-off's ir check) | `bc28438`, signoff16 |
| DRC | clean | pass on the final GDS (3 of 3; SRAMs as the kit's black boxes, density not checked); also on route14's GDS before the repair | `bc28438`, signoff16; drc_base14 |
| revision B | signed off | not started; revision A holds its tower registers (at most 163.1 um from the tower buffer), north band (no logic) and port reach (`scripts/revision_b.tcl`, 4 of 4) | `bc28438`, touchup3 (own16) |

Runs ci1, ci3 to ci8, ci10 to ci15 and ci17 to ci19 are `.ci/run` on a fresh clone with an empty HOME (ci9 is not counted, and ci16 was cut off by a machine shutdown; see the run table); every run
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
and the proofs of the coefficient word select (`make coef-pick-proof`) and of
the enumerator's side switch register (`make side-switch-proof`), each with
its failing variant, then side by side `signoff run signoff/mmt.toml --only
lock,design,bench,coverage,mutants` and the flow through global placement
(in a variant of its own, without the timing-driven passes) with its
constraint, supply, floorplan and scan checks, followed by `signoff run
--early` on the placed database with revision A's and revision B's
configurations. `.ci/run` installs what is missing and calls
it.

`make signoff` rebuilds revision A from the checkout to GDS, repairs it on
the routed database (`make eco`, variant `eco`, on sign-off's own extraction
of the routed level), touches it up (`make touchup`, variant `touchup`, on
sign-off's extraction of the repaired level: drivers of electrical misses,
detoured nets, setup and hold), builds revision B from A's touched-up database
(`make revb`, variant `revb`), runs `signoff run --record` on both levels
(`signoff/mmt.toml` and `signoff/mmt_b.toml`; the figures go to
`runs/signoff.csv`, which is committed with the run) and then the project's
own checks on each (`make own-checks`: scan shift simulation, four-state reset
simulation, clock insertion and skew, routed floorplan targets, and revision
B's reach on A with `make revision-b` or B's comparison with A with `make
revision-b-compare`). A sign-off verdict other than PASS or OPEN stops it
before the own checks, which then run by `make own-checks`. Each flow stage is
redone only when the content of its settings or hooks changes.
`make views` writes the hand-off views of revision A to `build/views/a` and
of revision B to `build/views/b`, as listed in the integration notes, and
reads them back. It reads each level's final database and GDS and the
extraction of that level's sign-off run (`make signoff-a`, `make
signoff-b`), and stops with the names of the files that are missing. It has
run only on CI's globally placed database, with SPEF files of estimated
parasitics in place of sign-off's and a stand-in GDS (run views1). It has not
run on a signed-off level.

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
| `scripts/` | the project's own checks, the layout picture and the wire parasitics fit |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, layout picture |
