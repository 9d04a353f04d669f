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

The picture shows the cells (light) and the eight SRAMs (dark) after global
placement, from commit `e35839a`, drawn by `scripts/layout_picture.py`. It is
not a routed layout.

## Status

The design is **not signed off**. The RTL is complete at full size and passes
its testbench, coverage and mutant checks. The flow has been run through
detailed placement only, and placed timing misses by 2.15 ns. Clock trees,
routing, GDS, the full sign-off run and revision B are still open.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | one event per 48 cycles | 48 cycles (`FIGURE event_interval_cycles`) | `ddf2371`, bench2 |
| fits per event | 272 | 272 (`FIGURE fits_per_event`) | `ddf2371`, bench2 |
| decision latency | at most 76 cycles | 70 in the workload, 76 in the R2 worst case | `ddf2371`, bench2 |
| testbench | every run passes | 12 of 12 | `e35839a`, ci1 |
| coverage | 90% of lines and branches | 96.3% of lines, 93.8% of branches | `e35839a`, ci1 |
| mutants | 26 of 30, 14 of 20 caught | 29 of 30, 20 of 20 | `e35839a`, ci1 |
| size | about 33,000 cells | 84,696 cells without buffers, 107,513 placed | `e35839a`, place2 |
| outline | about 1.6:1 at 50% | 2,832 x 1,773 um core, 1.597:1, 50.9% | `e35839a`, place2 |
| floorplan and scan targets | `scripts/check_floorplan.tcl` | 17 of 17 | `e35839a`, place2 |
| constraints, early sign-off | `signoff run --early` | PARTIAL, lock, sdc, constrained, exceptions pass | `e35839a`, early1 |
| setup slack, placed, slow corner | no worse than -0.38 ns | -2.15 ns (func SDC, before repair) | `e35839a`, place2 |
| setup and hold, routed, every mode and corner | 0 ns | not run | |
| clock insertion and skew | 2.7 ns, 0.6 ns | not run | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| revision B | signed off | not started | |

Run ci1 is `.ci/run` on a fresh clone of `e35839a` with an empty HOME; the
other runs are recorded in `runs/index.rst`.

The planned size of about 33,000 cells was an estimate; at six lanes, the
least that meets throughput, the function synthesises to 84,696 cells. The
locked planned size (`cells = 66000`) is twice the statement of work's figure;
the size check allows 1.5 times it, so it does not judge the 33,000. The
outline follows the measured area. `runs/place1.rst` gives the
breakdown and the timing groups that miss.

Known open items of the design, listed in the specification: decisions for
events whose last words come less than five cycles apart can exceed 76 cycles,
a realign discard can overflow the next full event, and event times wrap at
1,024 cycles. One mutant (`fit_idle` stuck at 1) survives and is shown in
`runs/mutants.rst` to change no output.

Each miss stands in `signoff/pending` with its figure. The design is one flat
level, so flat timing across a hierarchy does not apply.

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
