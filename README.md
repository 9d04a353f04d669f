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
(run eco9, flow of `d931e32` on route12): the eight SRAMs (dark), the cells
(blue) and fill (light), and the Metal5 wiring along the south edge (orange),
where the readout bus crosses the hit buffers. It is drawn from the routed
DEF by `scripts/layout_picture.py`; other wiring is left out.

## Status

The design is **not signed off**. The RTL was frozen at `4075f40`; one
change followed, with its reason from a run (`fc0f272`, the coefficient clock
gate enables, see the specification's RTL freeze section), and passes its
testbench, coverage, mutant checks and the proof `make coef-pick-proof`.

Run route12 routed that RTL with the flow of `41f5db5`, and run eco9 repaired
it on the routed database (`d931e32`). `make signoff` on eco9 (run signoff13,
every check in both modes, `--record`) gives SIGNOFF FAIL: one antenna net
fails, and setup (-0.437 ns, 30 endpoints, the BIST read data), hold
(-0.037 ns, two SRAM inputs) and 9 slew and 34 capacitance pins stay open;
DRC, LVS, clocks, IR, power, routing, gatesim, equivalence and the bench
checks pass. Of the own checks, clock skew misses by 7 ps (0.607 ns) and the
readout bus leaves its band in places; the others pass.

The repair had estimated +0.028 ns. A fit of route12's routed nets against
sign-off's extraction (probe rcfit1) showed the platform's wire values far
off on this kit (Metal2 and Metal3 resistance five and three times too high,
Metal5 capacitance less than half, vias 2 ohm against 20). The flow now reads
fitted values (`85f0f96`); run route13 with them is routed to 0 violations,
with a clock-tree estimate of 2.035 ns insertion and 0.397 ns skew and less
than half the hold buffers. Its repair and sign-off are the next runs.
Figures are in `runs/route12.rst`, `runs/rcfit1.rst` and `runs/route13.rst`.
Figures of older runs below are kept where no later run has measured the
target.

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
| setup slack, placed, slow corner | no worse than -0.38 ns | -0.24 ns (func SDC, one endpoint); not measured this way on the placement with the fitted wire values, whose flow report reads -0.93 ns after detailed placement (route12: -0.80) | `854e70a`, place4; `85f0f96`, route13 |
| control outputs after reset | none unknown (Icarus, four-state) | 1,650 samples, none unknown, on the repaired netlist | `d931e32`, eco9 (`make reset-xsim`) |
| CI time | about 20 minutes | 1,185 s on a fresh clone; 1,599 s, 1,608 s and 1,521 s beside routing and sign-off runs; 620 s on a fresh clone of `4955dea`; 1,220 s on a fresh clone of `54df5db` beside a sign-off run; 1,179 s on a fresh clone of `4fd2fdf`; 1,417 s on a fresh clone of `64f571a` beside a repair and a sign-off run; 1,349 s on a fresh clone of `f472f5a` beside a routing and a sign-off run | `baf971e`, ci3; `cc8a93c`, ci6; `ddca7d8`, ci7; `e175f58`, ci8; `4955dea`, ci10; `54df5db`, ci11; `4fd2fdf`, ci12; `64f571a`, ci13; `f472f5a`, ci14 |
| global route overflow | none | 0 | `8f42da3`, route10; `41f5db5`, route12 |
| detailed route | no violation, signals on Metal2 to Metal5 | 0 violations; Metal2 to Metal5 only, nothing on TopMetal2 (`scripts/check_routed.tcl`) | `41f5db5`, route12 |
| readout bus over the hit buffers | every bus net on Metal5 inside the band | 110 of 136 over the upstream buffer and 82 of 136 over the downstream one; 86 wires cross a buffer outside the band, just above it | `d931e32`, eco9 |
| setup and hold, routed, every mode and corner | 0 ns | sign-off after the repair: setup -0.437 ns at the slow corner (30 endpoints, worst `u_bist.read_sel_d2` to `bist_dout`), hold -0.026 ns slow and -0.037 ns fast (2 endpoints each, `u_tower_buf` inputs); before the repair -1.238 ns and -0.022 ns (signoff12) | `d931e32`, signoff13 on eco9 |
| setup and hold, flow estimates | 0 ns | route13 (fitted wire values) after global route: setup -0.82 ns, TNS -17.28 ns; the repair on eco9 estimated +0.028 ns with the platform values | `85f0f96`, route13; `d931e32`, eco9 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | sign-off after the repair: 9 slew pins (2.544 ns against 2.507) and 34 capacitance pins (396.3 fF against 300) at the slow corner, an SRAM output 80.98 fF against 64 at the fast corner; no fanout miss | `d931e32`, signoff13 |
| antenna | no violation | sign-off after the repair: 1 net (ratio 266.86 against 200); 43 before it | `d931e32`, signoff13 |
| clock insertion and skew | 2.7 ns, 0.6 ns | 2.436 ns, 0.607 ns after the repair (`scripts/clock_tree.tcl`, signoff13's extraction, slow corner; earliest a register at 1.829 ns); 0.804 ns before it; route13 estimates 2.035 ns and 0.397 ns at its clock-tree stage | `d931e32`, eco9; `85f0f96`, route13 |
| clk_axi insertion against clk_core | within 0.3 ns | 0.076 ns at the latest arrivals | `d931e32`, eco9 |
| SRAM clock pins against capture registers | not later | every pin ahead, by 0.034 to 0.277 ns | `d931e32`, eco9 |
| clock slew | 150 ps (typical corner) | sign-off after the repair: pass (2 pins over before it) | `d931e32`, signoff13 |
| scan shift simulation | every chain shifts | 6 of 6 chains (3,237 to 3,238 flip-flops, 3,911 shift cycles) on the repaired netlist | `d931e32`, eco9 (`make scan-shift`) |
| placement, macros, grid, routing, LVS | pass | pass (LVS 11 of 11, SRAMs as black boxes) | `d931e32`, signoff13 |
| sign-off's netlist checks (equiv, rtl, structure, crossings, gatesim, power, ir) | pass | pass, gatesim 24 of 24, structure with the 20 listed unread inputs | `d931e32`, signoff13 |
| static IR drop | 3% per rail | pass (sign-off's ir check); flow's own analysis 1.01% | `41f5db5`, signoff12, route12 |
| DRC | clean | pass on the repaired GDS (sign-off's drc, 3 of 3; SRAMs as the kit's black boxes, density not checked) | `d931e32`, signoff13 |
| revision B | signed off | not started; revision A holds its tower registers, north band and port reach (`scripts/revision_b.tcl`, 4 of 4 on eco9) | `d931e32`, eco9 |

Runs ci1, ci3 to ci8 and ci10 to ci14 are `.ci/run` on a fresh clone with an empty HOME (ci9 is not counted, see the run table); every run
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
| `scripts/` | the project's own checks, the layout picture and the wire parasitics fit |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, layout picture |
