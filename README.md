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

The picture is drawn by `scripts/layout_picture.py` from revision A's final
DEF of run route17 and revision B's of run revb17 (`48f0610`). It shows the
eight SRAMs (dark, the two hit buffers along the south edge), the cells (blue)
and fill (light), the readout band's outline over the hit buffers (orange),
and the tower pins of revision A on the west edge (green) and of revision B on
the north edge (purple). Signal wiring is left out.

## Status

The RTL on `main` carries the repairs of release 1.1 (`runs/fix11.rst`):
decisions of every kind within 76 cycles of their T at any event spacing of
five cycles or more, event ages correct at any skew between the hit streams,
HELD without waiting for the tower stream, `tower_ready` at most every other
cycle while a hold is pending, late tower events flagged also when the fits
end after T + 40, no decision after T + 76 when tower events are discarded
first, non-last hit words with bit 30 set kept as hits, no BIST access once
`bist_en` is sampled low, and no AXI access accepted once the core has
cleared. A second set (`runs/fix11b.rst`) parks loaded events that wait for the
fit lanes, so a full event after a small event that waited for the lanes, or
after a realign discard, is fitted; keeps a tower event that a hold stopped part-way;
never sets HELD in the cycle in which the stopping event moves; discards every
tower event behind a decision in one cycle; and applies a commit at a bank
swap with no later event begun. A third set (`runs/fix11c.rst`) gives each
loader three park banks and keeps parking while a commit waits, so a full
event at least 48 cycles after the previous one is always fitted, also behind
several waiting events; and lets a decision take its own tower event in the
cycle in which older ones are discarded. The bench, coverage and mutant
checks pass on it (run mut34b). The sign-off mode `shift` now leaves
`scan_en` free, so that sign-off times its paths; on a routed level (run route19) they fail, as below.

Release 1.1 is not signed off. Its first layout, run route18, did not close
(`runs/route18.rst`): the placer split the kick unit across the map banks, and
the touch-up stopped with a tool error. The flow now holds the kick unit's
field registers in the channel between the bank rows, and the repairs remove
no buffers, which avoided that error. The second layout, run route19
(`runs/route19.rst`), reached sign-off on both revisions, and both failed:

- setup in shift mode, -6.955 ns (A) and -7.743 ns (B), from `scan_en`
  through chains of up to 45 small buffers that the flow built while its
  constraints left scan_en's setup paths out. The flow's constraints now time
  them against 28 ns from the port (`75fe7f1`), which needs a new layout;
- setup in functional mode, -0.023 ns (A) on two endpoints, where the
  touch-up's estimate was 0.074 ns off; the repair's setup margin is now
  0.1 ns;
- crossings in shift mode, which the configurations now cover (`48d3940`;
  the check passes on route19's level of A when run alone).

On the same level the own routed check found 12 readout bus nets that the
repair and touch-up rerouted round the downstream hit buffer instead of over
it in the band, after sizing up their drivers for a capacitance miss; the
first readout stage is now placed in the larger flip-flop from the start
(`a84efaf`). None of these mends has been through a layout to sign-off yet,
and no layout figure below is of release 1.1.

The third layout, run route22 (`runs/route22.rst`), builds both sets of RTL
repairs with these mends. It reached detailed route with no violation and
global-route overflow 0, but its repair on the routed level stopped three
times with signal 11 in the router's `repair_antennas`: the router names new
diodes from the count of those already placed, and the global-route stage had
left gaps in their numbering. The repair stages now close the gaps first
(`78ea195`). With that, the repair's first antenna round ran, and the detailed
route after it stopped with DRT-1231 (diode pins without access point). The
detailed router is not told of renamed instances; the gaps are now closed by
destroying and re-making the diodes, where they arise (`46e12ef`), and a
separate session on route22's routed level then ran the antenna round and
its detailed route to the end. Route22's RTL has since been changed by the
third set of repairs, so route22 will not be signed off.

A trial of the third set's RTL to global route (run place34,
`runs/fix11c.rst`) placed it at 57.7% of the fixed core (route22: 53.0%); the
floorplan check's utilization target is now 56 +- 3. The placer put the
upstream best and part of the kick unit above the map banks, the global
route ended with an overflow of 1 after 100 extra iterations, and its repair
stalled at -2.72 ns on the kick unit. The flow now holds the kick unit's
input registers in the channel between the bank rows, with a target density
of 0.65 (`320c0ca`); with that, run place34c's global route converged with
overflow 0 and its repair reached -0.385 ns, near route22's -0.45 ns.

The fourth layout, run route23 (`runs/route23.rst`), is `make signoff` on
`320c0ca` from place34c's stages. Detailed route ended with 0 violations,
and the repair on the routed level took sign-off's extraction from -1.438 ns
of setup and -0.069 ns of hold to +0.106 ns and +0.020 ns on its estimate,
with two antenna rounds that left no net over the rule. The touch-up,
revision B and sign-off have not run on it yet.

Release 1.0 (tag `v1.0`, run rel1 on `71c0cb6`, `runs/rel1.rst`) is the last
signed-off build, of the RTL before these repairs. Both revisions passed
sign-off there, with `signoff run --release` too, and every own check. The
layout figures in the table below are release 1.0's. Its figures are in
`runs/signoff.csv`, and its hand-off views are recorded in `runs/rel1.rst`.

The design rows in `signoff/pending` are the project's own keys, which the
release bars do not judge. They stay open with their figures:

| row | figure |
|---|---|
| `planned_size` | 94,471 logic cells at six lanes (run size1) against about 33,000 planned; six lanes is the least that meets throughput |
| `mask_map_shadow` | missed: the requirements have the AXI4-Lite port write masks and the map through shadow registers that apply between events; the block takes strip-mask and map writes only while held, so every change of a dead strip or a map word stops the trigger (a full reload is 1,280 writes) |
| `readout_bus_band` | 124 of 136 readout bus nets cross `u_hit_buf_dn` in the band on run route19's layout (own routed check); stage 1 is the larger flip-flop since `a84efaf`, not yet through a layout |

The sign-off rows `mmt:slack` and `mmt_b:slack` for setup at func slow and
shift slow hold run route19's misses (above) until a layout with their mends
has been signed off.

Mutant check mut34b leaves four survivors, 7, 25, 108 and 109, which are
shown in `runs/mutants.rst` to change no output. Every run is listed in
`runs/index.rst`.

From the size row down, the figures are of release 1.0's layout, built from
the RTL before the repairs.

| target | specification | revision A | revision B |
|---|---|---|---|
| throughput, fits per event | one event per 48 cycles, 272 fits | 48 cycles, 272 fits (`96fb598`, mut34b) | same RTL |
| decision latency | at most 76 cycles | 69 in the workload, every decision of every run within 76 of its own T (`96fb598`, mut34b); 75 in the R2 worst case (`aa85447`, fix11) | same RTL |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 caught | 17 of 17; 99.32% lines, 98.21% branches; 28 of 30, 18 of 20 (`96fb598`, mut34b) | same RTL |
| size | about 33,000 cells | 94,471 logic cells (`9cb48c7`, size1), a design row | same |
| outline | core 2,889.12 x 1,806.84 um, die at most 5,322,586 um2 | core 2,889.12 x 1,806.84 um, die 5,322,586 um2 (`71c0cb6`, rel1) | as A, frozen (`71c0cb6`, rel1) |
| setup and hold, every mode and corner, sign-off's extraction | 0 ns | +0.057 ns, +0.015 ns (`71c0cb6`, rel1) | +0.048 ns, +0.021 ns (`71c0cb6`, rel1) |
| slew, capacitance, fanout, antenna | no violation | pass (`71c0cb6`, rel1) | pass (`71c0cb6`, rel1) |
| DRC, LVS | clean | pass, extra DRC rules included (`71c0cb6`, rel1) | pass, extra DRC rules included (`71c0cb6`, rel1) |
| sign-off verdict | SIGNOFF PASS | PASS, and PASS with `--release` (`71c0cb6`, rel1) | PASS, and PASS with `--release` (`71c0cb6`, rel1) |
| readout bus over the hit buffers | every bus net on Metal5 inside the band | 136 nets across `u_hit_buf_dn` and 137 across `u_hit_buf_up` on Metal5 inside the band, 0 wires over a hit buffer outside it (`71c0cb6`, rel1, own check) | not checked (the routed check holds A's pins) |
| clock insertion and skew | 2.7 ns, 0.6 ns | 2.201 ns, 0.495 ns (`71c0cb6`, rel1, own check) | 2.201 ns, 0.495 ns, tree frozen (`71c0cb6`, rel1, own check) |
| static IR drop, block's share | 3% per rail with the chip | 0.124% VSS (1.49 mV), 0.078% VDD (`71c0cb6`, rel1) | 0.124% VSS, 0.078% VDD, grid frozen (`71c0cb6`, rel1) |
| cells added, resized or moved | at most 1,500 (revision B) | | 149 (65, 43, 41), frozen check pass (`71c0cb6`, rel1) |
| CI time | about 20 minutes | 757 s on a fresh clone of `dcb8f48` (ci42) | same run |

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
(`make revb`: the stage in variant `revb`, then its touch-up on sign-off's
extraction of the stage's level in variant `revb_touchup`) while revision A's
sign-off runs, then runs
`signoff run --record` on B (`signoff/mmt.toml` and `signoff/mmt_b.toml`; the
figures go to `runs/signoff.csv`, which is committed with the run). Each
level's own checks follow its sign-off run (`make own-checks`: scan shift
simulation, four-state reset simulation, clock insertion and skew, routed
floorplan targets, and revision B's reach on A with `make revision-b` or B's
comparison with A with `make revision-b-compare`). Both levels run to their
end, and the target fails if a sign-off verdict other than PASS or OPEN or an
own check failed on either. `FLOW_CORES` sets the flow's threads and
`SIGNOFF_CORES` those of each sign-off run. Each flow stage is redone only
when the content of its settings or hooks changes.
`make views` writes the hand-off views of revision A to `build/views/a` and
of revision B to `build/views/b`, as listed in the integration notes, and
reads them back. It reads each level's final database and GDS and the
extraction of that level's sign-off run (`make signoff-a`, `make
signoff-b`), and stops with the names of the files that are missing. It ran
on route17's and revb17's signed-off levels (run views17) and on the release
build's (run rel1).

After `make signoff`, the release bars run on the same build with `signoff run
signoff/mmt.toml --release --out build/signoff/rel_a` and `signoff run
signoff/mmt_b.toml --release --out build/signoff/rel_b` (run rel1).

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
| `scripts/` | the project's own checks, the layout picture, the pin tables of the integration notes and the wire parasitics fit |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, layout picture |
