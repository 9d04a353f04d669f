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

The picture shows the routed and repaired design of run eco7 (commit
`e4b95ea`, flow of `8f42da3`): the eight SRAMs (dark), the cells (blue) and
fill (light), and the Metal5 wiring along the south edge (orange), where the
readout bus crosses the hit buffers. It is drawn from the routed DEF by
`scripts/layout_picture.py`; other wiring is left out.

## Status

The design is **not signed off**. The RTL was frozen at `4075f40`; one
change followed, with its reason from a run (`fc0f272`, the coefficient clock
gate enables, see the specification's RTL freeze section), and passes its
testbench, coverage, mutant checks and the proof `make coef-pick-proof`.

Run route10 rebuilt the level on a new machine from the checkout at
`8f42da3`: no global-route overflow, antenna repair at global route kept its
routes (0 violations on the global routes), detailed route with no violation,
40 antenna nets after it. The repair on the routed database (run eco7) read
sign-off's extraction (setup -1.247 ns, hold -0.034 ns), repaired, rerouted
with no violation, cleared every antenna violation in two rounds and wrote
the GDS. Its own fanout buffers, placed while the changed nets had no
parasitics, made setup worse on the flow's extraction (-2.247 ns), so the
repair needs parasitics for the nets it changes before it is run again.
`signoff run` on eco7 (run signoff10) passes the netlist checks (equivalence,
gate-level simulation, crossings, power, IR), LVS, clocks and hold; setup
misses by 2.876 ns and some slew, capacitance and fanout limits are missed,
all listed as pending; `structure` failed on 20 unread inputs that the
specification ignores, listed since. Its DRC did not finish in
the session (one deck part of nine still running, the others with 0 errors),
so the run has no verdict; see `runs/signoff10.rst`. The RTL
change was judged through global route in run route11 (the `u_config` gate
enables left the worst list at the clock tree); the full route of that RTL
is next. Figures are in `runs/route10.rst` and `runs/route11.rst`.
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
| setup slack, placed, slow corner | no worse than -0.38 ns | -0.24 ns (func SDC, one endpoint) | `854e70a`, place4 |
| control outputs after reset | none unknown (Icarus, four-state) | 1,650 samples, none unknown, on the repaired netlist | `e4b95ea`, eco7 (`make reset-xsim`) |
| CI time | about 20 minutes | 1,185 s on a fresh clone; 1,599 s, 1,608 s and 1,521 s beside routing and sign-off runs; 620 s on a fresh clone of `4955dea`; 1,220 s on a fresh clone of `54df5db` beside a sign-off run; 1,179 s on a fresh clone of `4fd2fdf` | `baf971e`, ci3; `cc8a93c`, ci6; `ddca7d8`, ci7; `e175f58`, ci8; `4955dea`, ci10; `54df5db`, ci11; `4fd2fdf`, ci12 |
| global route overflow | none | 0 | `8f42da3`, route10; `fc0f272`, route11 |
| detailed route | no violation, signals on Metal2 to Metal5 | 0 violations; Metal2 to Metal5 only, nothing on TopMetal2 (`scripts/check_routed.tcl`) | `8f42da3`, route10, eco7 |
| readout bus over the hit buffers | every bus net on Metal5 inside the band | 106 of 136 over the upstream buffer and 87 of 136 over the downstream one; 130 wires cross a buffer outside the band | `8f42da3`, route10, eco7 |
| setup and hold, routed, every mode and corner | 0 ns | sign-off on eco7: setup -2.876 ns at the slow corner (111 endpoints), hold met at every corner and mode; before the repair -1.247 ns and -0.034 ns on sign-off's SPEF | `e4b95ea`, signoff10; `8f42da3`, route10 |
| setup and hold after the repair on the routed database | 0 ns | flow's extraction: setup -2.247 ns (26 endpoints, through the repair's own fanout buffers), hold +0.008 ns; the repair's estimate before rerouting was -0.337 ns at 14 `u_config` clock gate enables, the reason for `fc0f272` | `8f42da3`, eco7 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | sign-off on eco7: 11 slew pins (2.576 ns against 2.507), 44 capacitance pins (396.4 fF against 300) and one fanout of 9 at the slow corner; an SRAM output 69.46 fF against 64 at the fast corner | `e4b95ea`, signoff10 |
| antenna | no violation | pass (sign-off's antenna check on eco7); 40 nets after detailed routing (route10), cleared by the repair | `e4b95ea`, signoff10; `8f42da3`, route10, eco7 |
| clock insertion and skew | 2.7 ns, 0.6 ns | 2.341 ns, 0.635 ns (flow's extraction, `scripts/clock_tree.tcl`; earliest sink an SRAM clock pin); one branch net with 9 loads against 8 | `8f42da3`, eco7 |
| clk_axi insertion against clk_core | within 0.3 ns | 0.002 ns at the latest arrivals | `8f42da3`, eco7 |
| SRAM clock pins against capture registers | not later | every pin no later (eco7); route11's tree has one SRAM 23 ps late, listed as pending | `8f42da3`, eco7; `fc0f272`, route11 |
| clock slew | 150 ps (typical corner) | met (sign-off's clocks check, 22 of 22) | `e4b95ea`, signoff10 |
| scan shift simulation | every chain shifts | 6 of 6 chains (3,237 to 3,238 flip-flops, 3,911 shift cycles) on the repaired netlist | `e4b95ea`, eco7 (`make scan-shift`) |
| placement, macros, grid, routing, LVS | pass | pass (LVS 11 of 11, SRAMs as black boxes) | `e4b95ea`, signoff10 |
| sign-off's netlist checks (equiv, rtl, structure, crossings, gatesim, power, ir) | pass | equiv, rtl, crossings, gatesim (24 of 24), power and ir pass; structure fails on 20 unread inputs that the specification ignores, listed under `[[allow]]` since (`daccadd`) | `e4b95ea`, signoff10 |
| static IR drop | 3% per rail | pass (sign-off's ir check); flow's own analysis 0.79% on VDD, 1.01% on VSS | `e4b95ea`, signoff10; `8f42da3`, eco7 |
| DRC | clean | not judged: in signoff10 every deck part that ended (front, back, wells, extra1 to extra5) reported 0 errors, and extra0's own log ends with 0 errors after 7,878 s, seven minutes before the session ended and before sign-off wrote its verdict | `e4b95ea`, signoff10 |
| revision B | signed off | not started | |

Runs ci1, ci3 to ci8 and ci10 to ci12 are `.ci/run` on a fresh clone with an empty HOME (ci9 is not counted, see the run table); every run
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
signoff/mmt.toml` (every check, both modes) on the repaired level and then the
project's own checks (`make own-checks`: scan shift simulation, four-state
reset simulation, clock insertion and skew, routed floorplan targets). Each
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
