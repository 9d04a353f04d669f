# Bulrush-MMT

Bulrush-MMT is the missing-momentum trigger processor of a fixed-target muon
dark-sector experiment's trigger ASIC. For every beam muon it takes up to 8
upstream and 16 downstream strip-cluster hits and 45 calorimeter tower
energies, fits every combination of one hit per plane in six fit lanes, checks
the bend at the magnet against an integrated-field map and the calorimeter for
a minimum-ionising deposit, and issues one 40-bit decision word. The block is
one flat level, `mmt`, in IHP SG13G2 at 133 MHz, with eight SRAM macros of the
kit.

![placed layout](runs/mmt_placed.png)

The picture is the placed trial netlist (run `place1`), not a routed layout.

## Status

The design is **not signed off**. The RTL is complete at full size and passes
its testbench; the flow has been run through detailed placement only. Clock
trees, routing, GDS, the full sign-off and revision B are still open.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | one event per 48 cycles | 48 cycles (`FIGURE event_interval_cycles`) | `ddf2371`, bench2 |
| fits per event | 272 | 272 (`FIGURE fits_per_event`) | `ddf2371`, bench2 |
| decision latency | at most 76 cycles | 70 in the workload, 76 in the R2 worst case | `ddf2371`, bench2 |
| testbench | all runs pass | 12 of 12 | `ddf2371`, bench2 |
| coverage | 90% of lines and branches | passed | `ddf2371`, mut1 |
| mutants | 26 of 30 and 14 of 20 caught | passed, 8 survivors listed | `ddf2371`, mut1 |
| size | about 33,000 cells | see below | place1 |
| setup slack, placed, slow corner | no worse than -0.38 ns | see below | place1 |
| setup and hold, routed, every mode and corner | 0 ns | not run | |
| clock insertion and skew | 2.7 ns, 0.6 ns | not run | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| revision B | signed off | not started | |

## Running

The project needs the installed `signoff` command, OpenROAD-flow-scripts with
the IHP SG13G2 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. The kit is read from `$PDK_ROOT/ihp-sg13g2`; no kit file
is copied into the repository.

The test command is `make ci`. It runs the reference model's self-checks,
`signoff run signoff/mmt.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its constraint and supply checks,
`signoff run --early` on the placed database, and the floorplan and scan
check. `.ci/run` installs what is missing and calls it.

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
