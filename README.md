# Constance-IQC

Constance-IQC is the per-polarization digital-subcarrier I/Q imbalance
corrector of a coherent DSP. A 64-branch polyphase filter bank and a 64-point
FFT split the sample stream (two 8-bit complex samples per cycle) into 64
subbands, a widely linear combiner adds to each subband the conjugate of its
mirror through cross weights that adapt by LMS, and the corrected bins leave
two per cycle to the equalizers. Adaptation cancels the part of the image
that a subband and its mirror have in common, such as that of a
frequency-independent gain and phase imbalance; the part that differs
between them, such as that of an I/Q time skew, needs per-bin weights loaded
by the host. An AHB-Lite slave holds
control, status and indirect weight access. The block is hardened flat on
ASAP7 at 1.0 GHz as the level `iqc`, with ten `fakeregfile_32x46` macros.
Its leakage-recovery ECO is signed off as the level `iqc_eco`, the same
design in a die of at most 15,000 um2 as the level `iqc_compact`, and a
1.2 GHz speed grade for the released slot as the level `iqc_fast`. The
per-pair freeze (register FREEZE, one adaptation hold bit per mirror pair)
is a functional ECO on the routed layout of `iqc_eco`, the level
`iqc_pairfreeze`.

![Routed layout of the closed design, cells coloured by unit, with a legend](runs/closure_route.png)

The picture is the routed layout of the closed design (run closure-signoff,
the working tree of commit 05cb1cf): the macro row along the south edge, the
polyphase filter in the southwest, the FFT in the west and centre, the
pairing memory, combiner and weight loop in the east. The legend gives the
units, macros, clock tree, hold cells and other repair cells. The compact
layout is in `runs/compact_route.png` and the faster grade's in
`runs/fast_route.png` (run fast-2).

## Status

**Release 1.4** is declared at commit 5fdb3e3. Run release-1.4 (`make -j3
signoff SIGNOFF_FLAGS=--release`, once, in a clean clone of that commit
beside the locked limits, from an empty build folder, 04:39 to 07:51 UTC,
exit status 0) built all five levels to GDS, and `iqc` (29 checks),
`iqc_eco` (30), `iqc_compact` (29), `iqc_fast` (29) and `iqc_pairfreeze`
(30) ended in SIGNOFF PASS with the release bars. All five are signed off.
In the same run the shifted-array runs showed the open drops listed below,
the own scripts passed (the four-state reset check then ran on the RTL and
on the netlists of `iqc_fast` and `iqc_pairfreeze` only), the four released levels rebuilt
equal to the digests of the release that declared them (1.0, 1.1 and 1.2),
the views of the five levels read back with 54 of 54 items each, the LEF
abstract of `iqc_pairfreeze` matched that of `iqc_eco` (216 pins and 286
shapes), and every bad input of the own scripts was caught
(`runs/release_1.4_signoff.txt`, `runs/views_check.txt`). The digests of
`iqc_pairfreeze` are kept as those of release 1.4
(`runs/release_1.4_digests.txt`), and `make signoff` compares them from now
on. Before the run 80 GB were free on the build folder's disk, against the
19 GB estimated for five levels, and the run wrote 20 GB. Commits after
5fdb3e3 add records, documents, the unit tests of the patched RTL
(`make pairfreeze-unit`) and the four-state check on three more netlists,
and leave every level's RTL, settings and flow stages as released.

The four-state reset check runs in `make signoff` on the RTL and on the
routed netlist of every level. Run reset-netlists (`make -j3 signoff
SIGNOFF_FLAGS=--release`, once, in a clean clone of commit afee0d5 beside
the locked limits, from an empty build folder, 15:58 to 18:51 UTC on
2026-12-26, exit status 0) rebuilt all five levels equal to their release
digests, signed them off again with the same checks (SIGNOFF PASS, 29, 30,
29, 29 and 30) and figures, and passed the four-state check on the RTL and
on the netlists of `iqc`, `iqc_eco`, `iqc_compact`, `iqc_fast` (at 833 ps)
and `iqc_pairfreeze`: no control output unknown after reset on any of them
(`runs/reset_netlists_signoff.txt`). Views, pins and the own scripts' bad
inputs gave the results of run release-1.4.

Release 1.3 corrected two faults of the testbench that the faster grade's
clock showed (design review, T1 and T2; `runs/testbench_period.rst`). The
workload now counts block spacing in whole `clk` cycles, and the host case
places each transfer by moving `hclk`, so that all 32 write and read
positions are reached at 4:1, 4.8:1 and, in a run added for every level,
2.2:1. With it every level passes 12 of 12 testbench runs on RTL and on
both netlists, coverage reaches 99.4% of lines and 99.1% of branches, and
30 of 30 and 20 of 20 drawn mutants are caught at both periods. The
write-back part of the host case, now reached at 4.8:1, found no fault in
the design.

**Per-pair freeze.** `iqc_pairfreeze` adds FREEZE at 0x14, which holds the
weights of each mirror pair whose bit is set, as a functional ECO on the
routed database of `iqc_eco` (`eco/pairfreeze/`, `runs/pairfreeze.rst`).
The RTL, testbench and AHB unit-test changes are patches that make applies
to copies, so the released levels and their databases stay as released.
Run release-1.4 built the level from an empty build folder byte for byte
equal to run pairfreeze-2, the first build of the stages of commit 749ad95,
and ended in SIGNOFF PASS with 30 checks, equivalence and the [frozen]
table included (1,059 removed start cells listed, 2,204 cells added, none
moved). The own scripts passed (port registers clocked 1.5 ps and 1.2 ps
earlier than on `iqc_eco` at SS and FF, limit 5 ps). The LEF abstract
matches that of `iqc_eco` pin for pin and shape for shape
(`views/compare_pins.py`: 216 pins and 286 shapes), and its views read back
with 54 of 54 items. With the bump array half a pitch east the drop is
2.67% VDD and 2.50% VSS, over the 2.0% share as on `iqc` (open), and north
1.68% and 1.47%. The loop, pairing and AHB unit tests pass on the patched
RTL (`make pairfreeze-unit`, run pairfreeze-unit).

Earlier releases: **1.3** (commit 24691b9, run release-1.3,
`runs/release_1.3_signoff.txt`) corrected the testbench and signed off the
four levels from a clean clone. **1.2** (commit cfa5408, runs release-1.2 and
release-1.2b, `runs/release_1.2_signoff.txt`) added `iqc_fast` with its
testbench runs open, and its record was completed by commands outside
`make signoff`. **1.1** (commit 02999dc, run release-1.1b) added
`iqc_compact`. **1.0** (commit 05cb1cf, run release-1.0) released `iqc` and
`iqc_eco`. The digests of each release's databases, netlists, SPEF and GDS
are kept in `runs/release_1.0_digests.txt`, `runs/release_1.1_digests.txt`,
`runs/release_1.2_digests.txt` and `runs/release_1.4_digests.txt`.

Open items (`signoff/pending`):

- Static drop with the chip's bump array half a pitch off centre, against
  the block's 2.0% share per rail: east on every outline (`iqc` 2.66% VDD
  and 2.50% VSS, `iqc_fast` 2.55% and 2.22%, `iqc_compact` 2.12% and
  2.04%) and north on the compact outline (2.68% and 2.42%). North on the
  released outline, a row of pads comes over the macro row and the drop
  falls to 1.68% and 1.47% (`iqc_fast` 1.56% and 1.38%). The integration
  notes ask for the array centred in x on each instance (run release-1.3).
  `iqc_pairfreeze` reads 2.67% and 2.50% east (runs pairfreeze-2 and
  release-1.4), as `iqc`.
- The faster grade's placement gate: placed timing with LVT and RVT only
  reads -77.4 ps against 42 ps. Three repairs without SLVT missed it, and
  the one that met it used SLVT. Setup is closed after the tree and by the
  routed setup ECO.
- The `scan_en` tree of `iqc_fast` is not timed at 833 ps by either
  sign-off mode and reaches its last pin 671 ps after the port at SS, so a
  capture straight after shift at full speed is not supported.

**Faster speed grade.** `iqc_fast` is the frozen RTL synthesized again with
radix-4 Booth multipliers, LVT and RVT only, and placed and routed in the
released outline with the released pins, macro row and feed points, its own
constraints at 833 ps, a grid designed again over the macro row, setup and
hold ECOs and a leakage recovery by threshold swap on its routed layout
(`fast/`, `runs/fast.rst`). The port registers are clocked within 0.7 ps of
the released block at SS and FF.

**Compact derivative.** `iqc_compact` (released netlist, 304-row outline of
14,929.9 um2, `compact/`, `runs/compact.rst`) signed off with its array
centred (run compact-signoff). With the chip's bump array half a pitch off
centre the drop exceeds the block's 2.0% share (2.12% VDD and 2.04% VSS
east, 2.68% and 2.42% north, runs compact-ir-shifted and release-1.3), after three attempts,
the last with the widest M8 and M9 straps the kit allows; the integration
notes ask for the array centred on each instance.

| Target | Limit | `iqc` | `iqc_eco` | `iqc_compact` | `iqc_fast` | `iqc_pairfreeze` | State |
|---|---|---|---|---|---|---|---|
| Throughput | 32 cycles a block | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 | met |
| Testbench, RTL and both netlists | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 at 833 ps | 12 of 12 | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.4%, 99.1%; 30 of 30, 20 of 20 | same | same | same, at 833 ps | 99.4%, 99.1%; every drawn mutant caught, on the patched RTL | met |
| Compute clock setup at SS | WNS >= 0 at 1.0 GHz (`iqc_fast` 1.2 GHz) | +3.4 ps | +3.0 ps | +3.5 ps | +5.0 ps | +2.1 ps | met |
| Hold at SS, TT, FF | >= 0 | +6.4 ps, FF | +10.4 ps, FF | +2.7 ps, FF | +4.4 ps, FF | +4.8 ps, FF | met |
| Placement gate | within 5% of the period, LVT and RVT | met at 1.0 GHz | same | not set | -77.4 ps against 42 ps | not set (ECO) | open for `iqc_fast` |
| Fabric clock and scan shift | 250 MHz, 100 MHz | met | met | met | met | met | met |
| Port budgets and port-register skew | as specified | 8.7 ps | 8.6 ps | 13.6 ps | 20.0 ps | 15.4 ps | met |
| Port-register mean against `iqc` (own) | within 10 ps at SS and FF | | | | +0.0 ps SS, -0.7 ps FF | -1.5 ps SS, -1.2 ps FF against `iqc_eco` (5 ps) | met |
| Hold-repair cells | about 1,500 | 1,584 | unchanged | 1,737 | 1,590 | 1,584 and 4 | met for `iqc` and `iqc_fast` |
| Outline | 18,168.5 um2 (`iqc_compact` 15,000 um2) | 18,168.0 um2 | 18,168.0 um2 | 14,929.9 um2 | 18,168.0 um2 | 18,168.0 um2 | met |
| Utilization (own) | `iqc` 52%, `iqc_compact` 65%, `iqc_fast` 54% placed, within one point | 51.85% | 51.85% | 65.00% | 53.99% | 52.45% | met |
| Insertion delay at SS (own) | at most 350 ps | 302.0 ps | 301.7 ps | 302.7 ps | 311.7 ps | 318.6 ps | met |
| Skew at SS (own) | at most 80 ps | 40.5 ps | 40.4 ps | 44.1 ps | 53.4 ps | 60.6 ps | met |
| Static IR drop, array centred | 3% per rail; block share 2.0% | 1.88%, 1.99% | same | 1.65%, 1.72% | 1.86%, 1.88% | 1.88%, 2.00% | met |
| Static IR drop, array half a pitch off | block share 2.0% | 2.66%/2.50% east, 1.68%/1.47% north | same layout as `iqc` | 2.12%/2.04% east, 2.68%/2.42% north | 2.55%/2.22% east, 1.56%/1.38% north | 2.67%/2.50% east, 1.68%/1.47% north | open, east on every outline and north on the compact one |
| Power at TT | reported | 100.6 mW | 100.1 mW | 100.7 mW | 115.0 mW | 100.4 mW | reported |
| DRC, LVS | no class beyond a stock block's; LVS clean | pass | pass | pass | pass | pass | met |
| SLVT share (own) | at most 25% | 0.8% | 0.3% | 0.3% | 2.06% | 0.3% | met |
| RVT share (own) | at least 35% after recovery | 65.6% | 91.6% | 65.9% | 83.65% | 90.6% | met |
| Standard-cell leakage at TT (own) | reported | 41.82 uW | 15.26 uW | 38.34 uW | 65.85 uW routed, 36.56 uW after recovery | 16.17 uW | reported |
| Cells | about 52,000 planned | 59,784 synthesis, 61,265 routed | 61,265 | 61,413 | 59,542 synthesis, 68,053 routed | 60,481 synthesis, 62,410 routed | size corrected in the specification |

Figures of `iqc` and `iqc_eco` come from runs closure-signoff and
eco-signoff, of `iqc_compact` from compact-signoff, of `iqc_fast` from
fast-2 and fast-2-record, and of `iqc_pairfreeze` from pairfreeze-2; the testbench, coverage, mutants and shifted-array
rows and the power of `iqc_eco` come from run release-1.3, which gave the
same setup, hold, centred drop, power and own-script figures as those runs.
Run release-1.4 rebuilt all five levels byte for byte and gave the same
figures again.
A row that names another run takes its figures from that run. Limits of
these figures, as the sign-off command and our scripts state them: the DRC
deck runs on 40 of the die's 200 windows a draw; IR drop is static, with
each macro at its Liberty power plus the specification's 2.5 mW; paths
through the macros use their typical timing view with a doubled derate. Hold
at FF keeps only a few picoseconds on `iqc_compact` and `iqc_fast`, on links
that the hold ECOs could not reach by threshold swaps. The four-state reset
check on a netlist leaves out the adapted weight, which gate-level X
pessimism in the FFT's first layer leaves unknown although every two-state
start gives the RTL's value. Other draws of the mutants check pass the bars
but leave survivors that no test through the ports can reach
(`runs/other_draws.txt`).

Figures name their run in `runs/runs.csv`, and `runs/signoff.csv` holds the
figures that whole sign-off runs with `--record` wrote for the five levels.
`runs/trial_netlist.rst`, `runs/first_pass.rst`, `runs/closure.rst`,
`runs/hold_repair.rst`, `runs/eco.rst`, `runs/compact.rst`,
`runs/fast.rst` and `runs/pairfreeze.rst` record the deciding runs. In a clean clone with no locked
limits beside it, the lock check reads not applicable.

## Hand-off

`make views` builds the hand-off views of the five levels into
`build/views/iqc/`, `build/views/iqc_eco/`, `build/views/iqc_compact/`,
`build/views/iqc_fast/` and `build/views/iqc_pairfreeze/`:
GDS, a LEF abstract, Liberty models at SS, TT and FF (with `_min` copies for
the shortest clock to output), the netlist, the SPEF, and stand-alone SDC
for the `func` and `shift` modes. Each view is read back by the tool that
would use it and compared with the block's own timing (`views_check.txt` in
each folder; the lines of run release-1.3 are in `runs/views_check.txt`,
54 passed for each level). The models' inputs agree with flat timing within
0.001 ps. At
the outputs the max models read no shorter than flat timing and the min
models no longer, within 0.01 ps and 0.30 ps at the budgets' 3 fF load (run
views-fix on the release-1.0 databases). The models of release 1.0 read the
output load twice and gave clock to output up to 12.8 ps longer than flat
timing at SS (`scan_out[4]` of `iqc_eco`), which left hold at the outputs
up to 11.6 ps optimistic. Views, netlists, SPEF and GDS are built, never
committed. The integration notes (`doc/integration.rst`) give the
instances, pins, supplies and feed, clocks and latency, resets, scan, port
budgets, the views' limits and the derivative's figures.

## Use

The test command is

    make ci

which `.ci/run` calls after it has installed what it needs. It runs the
sign-off command's lock, design, bench, coverage and mutants checks of
`iqc` and, on the patched copies (`make pairfreeze-source`), of
`iqc_pairfreeze`, and the flow of each level through global placement with its own
checks (constraints that match nothing, unconstrained endpoints, illegal
macros, unconnected supplies). The released netlist is synthesized once and
placed in the released outline (`make ci-flow`) and in the compact one
(`make compact-ci-flow`), and the faster grade is synthesized and placed
with its own settings (`make fast-ci-flow`). The per-pair freeze's netlist
is synthesized (`make pairfreeze-synth`) and the early sign-off reads it,
since CI routes no ECO. On each placed database CI runs
the early sign-off (that of `iqc` and `iqc_eco` on the released one) and the
floorplan and scan check against that level's utilization target,
keep-outs, pin sides, macro orientation and routing layers, with the check's
fault demonstration on the released one. `scripts/own_faults.sh` gives each
of the project's own sign-off scripts its bad inputs and fails unless every
one is caught (also `make own-faults`; output in `runs/own_faults.txt`).
Steps that do not wait on one another run side by side, each flow with four
threads, and each step leaves its log, time and status in `build/ci`. It
took about 11 minutes on a clean clone at commit fc51545 with an empty HOME
(19 steps passed, run ci-pairfreeze). Routed layouts, the ECO stages, whole
sign-off runs, views and the shifted-array IR runs are left to `make
signoff`.

`make signoff` rebuilds the five levels from a clean checkout to GDS (the
flow, `make eco` on a copy of the closed database, `make compact`, which
places and routes the released netlist again in the compact outline and
ends with its hold ECO, `make fast`, which synthesizes, places and
routes the faster grade and ends with its routed setup and hold ECOs and
its recovery, and `make pairfreeze`, the per-pair freeze's ECO stages on
the routed database of `iqc_eco`), runs `signoff run` two levels at a time
(`iqc` with `iqc_eco`, then `iqc_fast` with `iqc_compact`, then
`iqc_pairfreeze` beside the shifted-array runs; three runs of twelve jobs at
once ran out of the machine's 48 GB), the shifted-array IR runs of the
derivative and of `iqc`, `iqc_fast` and `iqc_pairfreeze` (`make
compact-ir-shifted ir-shifted`), and the project's own scripts on
each level (the four-state reset check `scripts/own_xcheck.sh` on the RTL
and on each level's routed netlist, the scan
shift simulation `scripts/own_scan_shift.py` on each netlist, the target
measurements `scripts/own_measure.tcl` with each level's utilization
target, the threshold shares, the grade's port-register arrival against the
released level, and `scripts/own_leakage.tcl`). It then compares every
level with the digests of the release that declared it (1.0, 1.1, 1.2 and 1.4)
(`scripts/release_digest.py`, which leaves out the dates that the GDS and
SPEF writers stamp), and builds and reads back the views of the five
levels. `make signoff SIGNOFF_FLAGS=--release` applies the release bars to
the five runs. Run it as `make -j3 signoff`, so that the levels' layouts are
built side by side. Note that `make -n signoff` is not a dry run: the
recipe calls make again, so GNU make runs it, sign-off runs included.

A whole `make signoff` of the five levels wrote 20 GB into the build
folder (run release-1.4, measured at its end, with 80 GB free before it), so
`SIGNOFF_WRITES_GB` is 20 GB. Before that run we estimated 19 GB: 15 GB
measured for the four released levels in run release-1.3 and 3.4 GB for
the per-pair freeze, measured in the working build of run pairfreeze-2
(1.6 GB of stage databases, 0.37 GB for its sign-off folder, 1.2 GB for
its two shifted-array runs and 0.17 GB of views). Before run release-1.3
we estimated 11 GB from the build folder of run release-1.2 (9.0 GB)
and the four shifted-array runs added since (about 0.55 GB each), and the
sign-off folders came out larger. Run release-1.2 failed on a full disk, so
`make signoff` now stops before any stage unless the build folder's disk
has twice `SIGNOFF_WRITES_GB` (20 GB) free. Given an impossible need
(`SIGNOFF_WRITES_GB=100000`) it stopped at once with `Only 109 GB free under
build/, and make signoff needs 100000 GB twice over`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make eco`, `make compact` (and its stages
`compact-floorplan` to `compact-gds`, `compact-congestion`,
`compact-hold-eco`, `compact-checks`), `make fast` (and its stages
`fast-synth` to `fast-gds`, `fast-congestion`, `fast-checks`), `make pairfreeze` (and
`pairfreeze-source`, `pairfreeze-synth`, `pairfreeze-points`,
`pairfreeze-checks`, `pairfreeze-frozen`, and `pairfreeze-unit`, the
AHB, loop and pairing unit tests on the patched copy), `make bumps` (regenerates the feed
points of each outline, centred and shifted), `make ir-shifted` (the drop
of `iqc`, `iqc_fast` and `iqc_pairfreeze` with the array shifted), `make views`, `make model` (reference
model self checks), `make coefficients` (regenerates
`rtl/iqc_coefficients.sv` from `model/coefficients.py`).
`python3 tests/gen_cases.py` regenerates the testbench cases in
`tests/cases/`. The unit tests of each RTL block are under `tests/unit/`.

## Tools

The project needs these tools of the machine, none of them copied into the
repository:

- `signoff`, the sign-off command: only its SIGNOFF PASS signs the design off
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
- Yosys with `read_slang`, Verilator 5, Icarus Verilog
- KLayout (layout pictures and GDS read-back), Python 3 with NumPy, and
  `PYTHON_EXE` naming the Python that has the `klayout` module, which the
  views' read-back in `make signoff` calls

## Layout of the repository

| Folder | Contents |
|---|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the project's own model of `fakeregfile_32x46` |
| `model/` | bit-exact reference model and coefficient generator |
| `tb/`, `tests/` | top-level testbench, case generator and cases, unit tests |
| `constraints/` | SDC for the flow and the `func` and `shift` modes, of the released clock and of the faster grade |
| `flow/`, `scripts/`, `Makefile` | flow settings, floorplan, grid, clock, scan and check scripts |
| `eco/` | the leakage-recovery ECO, and the per-pair freeze's patches, stages and design file in `eco/pairfreeze/` |
| `compact/` | settings, rules and hold ECO of the compact derivative |
| `fast/` | settings, rules, placement repair and setup ECO of the faster speed grade |
| `views/` | hand-off views and their read-back |
| `signoff/` | sign-off configurations of the five levels, feed points of each outline, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records, report excerpts and pictures |
