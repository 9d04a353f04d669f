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

Release 1.0 (tag `v1.0`, run rel1 on `71c0cb6`, `runs/rel1.rst`) is the last
signed-off build, of the RTL before the release 1.1 repairs. Both revisions
passed sign-off there, with `signoff run --release` too, and every own check.
Its figures are in `runs/signoff.csv`, and its hand-off views are recorded in
`runs/rel1.rst`. The layout figures in the table below are release 1.0's.

The RTL on `main` is newer than every signed-off layout. It carries four sets
of release 1.1 repairs:

- `runs/fix11.rst`: decisions of every kind within 76 cycles of their T at
  any event spacing of five cycles or more, event ages correct at any skew
  between the hit streams, HELD without waiting for the tower stream,
  `tower_ready` at most every other cycle while a hold is pending, late tower
  events flagged also when the fits end after T + 40, no decision after
  T + 76 when tower events are discarded first, non-last hit words with bit
  30 set kept as hits, no BIST access once `bist_en` is sampled low, and no
  AXI access accepted once the core has cleared;
- `runs/fix11b.rst`: a tower event that a hold stopped part-way is kept,
  HELD is never set in the cycle in which the stopping event moves, and every
  tower event behind a decision is discarded in one cycle;
- `runs/fix11c.rst`: a decision takes its own tower event in the cycle in
  which older ones are discarded;
- `runs/fix11d.rst`: every event's terms go to a term bank of its own, five
  per loader, and the loader begins the next event at once, so a full event
  whose T is at least 48 cycles after the T of every earlier event is fitted
  also behind bursts of small events (every bench run, and 39,744 probe
  points without a miss); a commit is bound to the first event
  that neither loader has begun and waits only for the events begun before
  it.

The bench, coverage and mutant checks pass on it (run ci49). The sign-off
mode `shift` leaves `scan_en` free, and the flow times its setup paths against
28 ns from the port (`75fe7f1`).

No layout of release 1.1 has been signed off:

- route18 (`runs/route18.rst`) did not close: the placer split the kick unit
  across the map banks, and the touch-up stopped with a tool error;
- route19 (`runs/route19.rst`) reached sign-off on both revisions and failed
  setup in shift mode, -6.955 ns (A) and -7.743 ns (B), from `scan_en`
  through chains of small buffers, and setup in functional mode, -0.023 ns
  (A) on two endpoints; 12 readout bus nets left the band. The constraints,
  the repair's setup margin and the first readout stage have been mended
  since, and none of these mends has been through a layout to sign-off;
- route22 (`runs/route22.rst`) stopped in the repair's antenna rounds, whose
  causes (diode numbering, DRT-1231) are mended (`78ea195`, `46e12ef`);
- route23 (`runs/route23.rst`), of the third set's RTL, reached a clean
  repair on the routed level in one session, was rebuilt on a new machine in
  the next and stopped in its detailed route, because the fourth set
  replaces its RTL;
- route38 (`runs/route38.rst`) is `make signoff` on `0bc43ca`, the fourth
  set's RTL. It fills 62% of the fixed core after detailed placement, and the
  placement hook's repair ended at -0.168 ns on 39 endpoints, at the
  upstream loader's count of events still writing terms. Its global route
  converged with overflow 0, and the global route's setup repair ended at
  -0.986 ns on 336 endpoints (`u_hit_front.u_ingest_dn.hit_ready`), where
  route23's ended at -0.385 ns on 35. The cause has not been read. The run
  was in the global route's hold repair when the session ended.

A `make signoff` of `49bf4be` from a clean checkout, made outside this
project's build folders (run ext49), failed on items that `signoff/pending`
did not list: the size check, the slew at `u_map_bank2`'s clock pins, hold at
its BIST pins, port skew at `u_bist.port_bm` and clock slew at four hit table
entries. They now stand in `signoff/pending` with their figures
(`runs/route41.rst`). The size check counts 108,010 cells since the flow
takes Brent-Kung adders (run size41b), against the specification's 99,000.
On the clock tree of run route41, each SRAM's own clock buffer sits at the
driver of the net above it, up to 2 mm from the macro (0.447 ns of slew at
`u_strip_mask`). Such pins now move behind a buffer placed at them, fed
from the nearest tree buffer of the right arrival, which gave at most
0.107 ns at every SRAM clock pin on the clock tree of run cts41b; this has
not been through a route or sign-off. The bench
now offers AXI write addresses and data apart, which catches a slave that
drops one half while it waits for the other.

The RTL on `main` still overflows a full event, with the old epoch, when a
commit is taken while an event that one hit stream lacks waits for its
realign discard. The bench run `commit_realign` (`make
bench-commit-realign`, outside CI) fails 25 of its 30 commit points (run
realign44, `runs/route44.rst`). It is not mended: the loader on the other
stream cannot tell the next event from the late half of the lacking one
before the event's last word, and the worst-latency budget leaves no cycle to
load a half again after it. It is listed as `commit_realign` in
`signoff/pending`.

Run p44a (`runs/route44.rst`) lays out the RTL of `main` with the map bank
columns 100 um apart (`80468cc`). Without that passage, wires from the
channel between the bank rows, and from above the banks to below them, ran
round the bank block's west end, and run cts41b's global route began its
setup repair at -12.519 ns. P44a's began at -1.785 ns on 918 endpoints and
ended at -0.821 ns on 598 (`u_back_end.u_calo_matcher.stage_projected[15]`),
with overflow 0. Its detailed route ended with 0 violations, 55 nets over
the antenna rule and, at the flow's own estimate, -1.52 ns of setup at a hit
table clock gate's enable. Its `make signoff` of `51abb36`, which repairs
the routed level on sign-off's extraction before sign-off runs, was running
at the stop. Run p44b repeats it from the clock tree with registers far
from their clock driver buffered (`ac9b933`), which brought the worst
register clock slew before the detailed route from 0.247 ns to 0.134 ns at
the slow corner. It was in its detailed route at the stop. No level of
either has been through sign-off, so the items of run ext49 stay in
`signoff/pending`, with p44a's and p44b's estimates beside them.

The design rows in `signoff/pending` are the project's own keys, which the
release bars do not judge. They stay open with their figures:

| row | figure |
|---|---|
| `planned_size` | 108,010 logic cells at six lanes (run size41b) against about 33,000 planned; six lanes is the least that meets throughput |
| `mask_map_shadow` | missed: the requirements have the AXI4-Lite port write masks and the map through shadow registers that apply between events; the block takes strip-mask and map writes only while held, so every change of a dead strip or a map word stops the trigger (a full reload is 1,280 writes) |
| `commit_realign` | 25 of 30 commit points around a realign discard overflow the next full event (run realign44) |
| `readout_bus_band` | 124 of 136 readout bus nets cross `u_hit_buf_dn` in the band on run route19's layout (own routed check); stage 1 is the larger flip-flop since `a84efaf`, not yet through a layout |

The sign-off rows `mmt:slack` and `mmt_b:slack` for setup at func slow and
shift slow hold run route19's misses (above) until a layout with their mends
has been signed off.

A full event less than 48 cycles after a downstream-only event whose side
needs a recompute can still be overflowed (`runs/fix11d.rst`, sweep B); the
rule does not cover it. Mutant check ci49 leaves one survivor, 25, which
`runs/mutants.rst` shows to change no output. Every run is listed in `runs/index.rst`.

From the outline row down, the figures are of release 1.0's layout, built from
the RTL before the repairs.

| target | specification | revision A | revision B |
|---|---|---|---|
| throughput, fits per event | one event per 48 cycles, 272 fits | 48 cycles, 272 fits (`09699f6`, ci49); missed at 25 of 30 commit points around a realign discard (`8506802`, realign44) | same RTL |
| decision latency | at most 76 cycles | 69 in the workload, every decision of every run within 76 of its own T (`09699f6`, ci49); 75 in the R2 worst case (`aa85447`, fix11) | same RTL |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 caught | 17 of 17; 99.34% lines, 98.40% branches; 29 of 30, 20 of 20 (`09699f6`, ci49) | same RTL |
| size | about 33,000 cells; the specification's limit 99,000 | 108,010 logic cells (`6384556`, size41b), over the limit, pending | same RTL |
| outline | core 2,889.12 x 1,806.84 um, die at most 5,322,586 um2 | core 2,889.12 x 1,806.84 um, die 5,322,586 um2 (`71c0cb6`, rel1) | as A, frozen (`71c0cb6`, rel1) |
| setup and hold, every mode and corner, sign-off's extraction | 0 ns | +0.057 ns, +0.015 ns (`71c0cb6`, rel1) | +0.048 ns, +0.021 ns (`71c0cb6`, rel1) |
| slew, capacitance, fanout, antenna | no violation | pass (`71c0cb6`, rel1) | pass (`71c0cb6`, rel1) |
| DRC, LVS | clean | pass, extra DRC rules included (`71c0cb6`, rel1) | pass, extra DRC rules included (`71c0cb6`, rel1) |
| sign-off verdict | SIGNOFF PASS | PASS, and PASS with `--release` (`71c0cb6`, rel1) | PASS, and PASS with `--release` (`71c0cb6`, rel1) |
| readout bus over the hit buffers | every bus net on Metal5 inside the band | 136 nets across `u_hit_buf_dn` and 137 across `u_hit_buf_up` on Metal5 inside the band, 0 wires over a hit buffer outside it (`71c0cb6`, rel1, own check) | not checked (the routed check holds A's pins) |
| clock insertion and skew | 2.7 ns, 0.6 ns | 2.201 ns, 0.495 ns (`71c0cb6`, rel1, own check) | 2.201 ns, 0.495 ns, tree frozen (`71c0cb6`, rel1, own check) |
| static IR drop, block's share | 3% per rail with the chip | 0.124% VSS (1.49 mV), 0.078% VDD (`71c0cb6`, rel1) | 0.124% VSS, 0.078% VDD, grid frozen (`71c0cb6`, rel1) |
| cells added, resized or moved | at most 1,500 (revision B) | | 149 (65, 43, 41), frozen check pass (`71c0cb6`, rel1) |
| CI time | about 20 minutes | 911 s on a fresh clone of `09699f6` (ci49), beside a layout run | same run |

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

`make bench-commit-realign` builds the bench with Verilator and runs its
`commit_realign` test, the commit points around a realign discard. It is not
in the sign-off bench list, because every run there must pass with no mutant
on, and it fails on the RTL of `main` (run realign44).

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
