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

The picture shows the routed design of run route9 (commits `fee8b75` and
`dfeb233`): the eight SRAMs (dark), the cells (blue) and fill (light), and the
Metal5 wiring along the south edge (orange), where the readout bus crosses the
hit buffers. It is drawn from the routed DEF by `scripts/layout_picture.py`;
other wiring is left out.

## Status

The design is **not signed off**, and no sign-off verdict on a routed GDS
exists yet. The RTL is frozen at `4075f40` and passes its testbench, coverage
and mutant checks. The build folder of route7, signoff7 and eco5 was lost
with a machine, and run route9 rebuilt the level from the checkout with the
reworked clock tree: no global-route overflow, no detailed-route violation,
GDS, clock insertion 2.329 ns and clk_axi matched within 6 ps on the flow's
extraction, skew 0.610 ns against 0.6. On sign-off's extraction the routed
level misses setup by 1.123 ns and hold by 0.036 ns. The repair on the routed
database (run eco6) brought these to -0.347 ns and +0.020 ns (estimates) and
rerouted with no violation, then stopped in its antenna repair on a global
route congestion error (`GRT-0232`), so the repaired level, its GDS and the
full sign-off run were not reached. Figures are in `runs/route9.rst`.
Figures of route7 and signoff7 below are those of the previous clock tree,
kept where no later run has measured the target.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | one event per 48 cycles | 48 cycles (`FIGURE event_interval_cycles`) | `baf971e`, ci3 |
| fits per event | 272 | 272 (`FIGURE fits_per_event`) | `baf971e`, ci3 |
| decision latency | at most 76 cycles | 70 in the workload, 76 in the R2 worst case | `baf971e`, ci3 |
| testbench | every run passes | 12 of 12 | `baf971e`, ci3 |
| coverage | 90% of lines and branches | 96.96% of lines, 94.89% of branches | `baf971e`, ci3 |
| mutants | 26 of 30, 14 of 20 caught | 28 of 30, 19 of 20 | `baf971e`, ci3 |
| size | about 33,000 cells | 94,471 logic cells after synthesis, buffers and ties aside (size check passes at most 99,000) | `9cb48c7`, size1 |
| outline | about 1.6:1 at 50% | 2,889.12 x 1,806.84 um core, 1.599:1, 50.2% | `854e70a`, place4 |
| floorplan and scan targets | `scripts/check_floorplan.tcl` | 17 of 17 | `854e70a`, place4; `debe80c`, route8 (placement of route9) |
| scan chains | 6, equal within 5% | 3,237 to 3,238 flip-flops, 2 lockup latches | `854e70a`, place4 |
| constraints, early sign-off | `signoff run --early` | PARTIAL: sdc, constrained, exceptions pass | `baf971e`, ci3 |
| setup slack, placed, slow corner | no worse than -0.38 ns | -0.24 ns (func SDC, one endpoint) | `854e70a`, place4 |
| control outputs after reset | none unknown (Icarus, four-state) | 1,650 samples, none unknown (synthesised netlist) | `baf971e`, xsim1 |
| CI time | about 20 minutes | 1,185 s on a fresh clone; 1,599 s, 1,608 s and 1,521 s beside routing and sign-off runs; 620 s on a fresh clone of `4955dea` | `baf971e`, ci3; `cc8a93c`, ci6; `ddca7d8`, ci7; `e175f58`, ci8; `4955dea`, ci10 |
| global route overflow | none | 0 | `dfeb233`, route9 |
| detailed route | no violation, signals on Metal2 to Metal5 | 0 violations; Metal2 to Metal5 only, nothing on TopMetal2 (`scripts/check_routed.tcl`) | `dfeb233`, route9 |
| readout bus over the hit buffers | every bus net on Metal5 inside the band | 111 of 136 over the upstream buffer and 79 of 136 over the downstream one; 137 wires cross a buffer outside the band | `dfeb233`, route9 |
| setup and hold, routed, every mode and corner | 0 ns | setup -1.123 ns, hold -0.036 ns on sign-off's SPEF (slow corner, read by the repair); route7: -1.827 and -0.127 ns (signoff7) | `dfeb233`, route9, eco6 |
| setup and hold after the repair on the routed database | 0 ns | -0.347 ns (16 endpoints at u_config clock gate enables) and +0.020 ns, estimates before rerouting; stage stopped at its antenna repair | `dfeb233`, eco6 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | route9 on sign-off's SPEF, as counted by the repair before it ran: 18 slew, 39 fanout and 63 capacitance misses (72 buffers inserted; not judged by sign-off since). route7: 43 slew and 43 capacitance misses at the slow corner, SRAM outputs up to 83.6 fF against 64 at the fast corner | `dfeb233`, eco6; `0b345b3`, signoff7 |
| antenna | no violation | 219 nets after detailed routing (route9), 232 after the repair's reroute, not repaired (eco6 stopped) | `dfeb233`, route9, eco6 |
| clock insertion and skew | 2.7 ns, 0.6 ns | 2.329 ns, 0.610 ns (flow's extraction, `scripts/clock_tree.tcl`; two SRAM clock nets without parasitics); 2.590 ns, 0.528 ns at the clock-tree stage | `dfeb233`, route9 (clock tree of `fee8b75`) |
| clk_axi insertion against clk_core | within 0.3 ns | 0.006 ns at the latest arrivals | `dfeb233`, route9 |
| SRAM clock pins against capture registers | not later | every pin no later (two SRAM clock nets without parasitics) | `dfeb233`, route9 |
| clock slew | 150 ps (typical corner) | route7: 248.68 ps at 2 pins of the clk_ro reset synchroniser (signoff7); not judged on route9; the repair moved 55 such pins to leaf nets (eco6) | `0b345b3`, signoff7; `dfeb233`, eco6 |
| scan shift simulation | every chain shifts | 6 of 6 chains on the placed netlist; the routed netlist was refused (net names) | `507cc4c`, scan4; `0b345b3`, route7 |
| placement, macros, grid, routing, LVS | pass | pass | `0b345b3`, route7, signoff7 |
| sign-off's netlist checks (equiv, rtl, structure, crossings, gatesim, power, ir) | pass | not run: 67 nets share their buffer's name, so the netlist was refused | `0b345b3`, route7, signoff7 |
| static IR drop | 3% per rail | not run (netlist refused) | `0b345b3`, signoff7 |
| DRC | clean | not run on route9; the kit's deck did not finish on route7 | `0b345b3`, signoff7 |
| revision B | signed off | not started | |

Runs ci1, ci3 to ci8 and ci10 are `.ci/run` on a fresh clone with an empty HOME (ci9 is not counted, see the run table); every run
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

The test command is `make ci`. It runs the reference model's self-checks,
then side by side `signoff run signoff/mmt.toml --only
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
