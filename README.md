# Constance-IQC

Constance-IQC is the per-polarization digital-subcarrier I/Q imbalance
corrector of a coherent DSP. A 64-branch polyphase filter bank and a 64-point
FFT split the sample stream (two 8-bit complex samples per cycle) into 64
subbands, a widely linear combiner cancels each subband's leakage from the
conjugate of its mirror with cross weights that adapt by LMS, and the
corrected bins leave two per cycle to the equalizers. An AHB-Lite slave holds
control, status and indirect weight access. The block is hardened flat on
ASAP7 at 1.0 GHz as the level `iqc`, with ten `fakeregfile_32x46` macros.
Its leakage-recovery ECO is signed off as the level `iqc_eco`, and the same
design in a die of at most 15,000 um2 as the level `iqc_compact`.

![Routed layout of the closed design, cells coloured by unit, with a legend](runs/closure_route.png)

The picture is the routed layout of the closed design (run closure-signoff,
the working tree of commit 05cb1cf): the macro row along the south edge, the
polyphase filter in the southwest, the FFT in the west and centre, the
pairing memory, combiner and weight loop in the east. The legend gives the
units, macros, clock tree, hold cells and other repair cells. The compact
layout is in `runs/compact_route.png`.

## Status

**Release 1.1** is declared at commit 02999dc. A clean clone placed beside
the locked limits built the three levels from an empty build folder with
`make -j2 signoff SIGNOFF_FLAGS=--release` at commit 24dcbcc (run
release-1.1). The released levels rebuilt byte-identical to release 1.0 by
their digests, and `iqc` ended in SIGNOFF PASS, but the three sign-off runs
side by side ran out of memory, and the kernel killed those of `iqc_eco` and
`iqc_compact`. The run under an empty environment also stopped the views'
read-back, which needs `PYTHON_EXE`. `make signoff` then signs off the
compact level after the released ones, and the same command at 02999dc in
the same clone, with every stage up to date, signed off all three levels
with the release bars (run release-1.1b): `iqc` with 29 checks passed,
`iqc_eco` with 30 and `iqc_compact` with 29, lock, goals and record among
them, and nothing on the open list. The own scripts passed on each level,
the digests matched, and the views of the three levels were built and read
back (`runs/release_1.1_signoff.txt`). Commits after 02999dc are records and
documents.

**Release 1.0** is declared at commit 05cb1cf (run release-1.0,
`runs/release_signoff.txt`), with `iqc` and `iqc_eco`. Their digests are
kept in `runs/release_1.0_digests.txt`, and `make signoff` compares every
rebuild of the released levels with them.

**Compact derivative.** `iqc_compact` is the released netlist in a 304-row
outline of 172.80 um by 86.40 um (14,929.9 um2), with its own settings and
flow variant (`compact/`), a hold ECO by threshold swap on its routed
database, and its own feed points. Its whole sign-off run ended in SIGNOFF
PASS with 28 checks passed (run compact-signoff, the working tree of commit
a4cf755), and its own scripts passed. One
target of the derivative is open: with the chip's bump array shifted by
half a pitch, the static drop exceeds the block's 2.0% share (2.12% VDD and
2.04% VSS shifted east, 2.68% and 2.42% shifted north, run
compact-ir-shifted). Three attempts missed it, the last with the widest M8
and M9 straps that the kit allows (2.02% and 2.13% east): the macro row's
current has too far to go to the nearest pads once the array is off centre.
The derivative is therefore not signed off at every target, and the
integration notes ask for the array centred on each instance. The record is
`runs/compact.rst`.

| Target | Limit | `iqc` | `iqc_eco` | `iqc_compact` | State |
|---|---|---|---|---|---|
| Throughput | 32 cycles a block | 32.00 (closure-signoff) | 32.00 (eco-signoff) | 32.00 (compact-signoff) | met |
| Testbench, coverage, mutants | sign-off bars | pass, 11 runs; 99.4% lines, 99.1% branches; 30 of 30 and 20 of 20 (closure-signoff) | same RTL, pass (eco-signoff) | same RTL, pass (compact-signoff) | met |
| Compute clock setup at SS | 1.0 GHz, WNS >= 0 | +3.4 ps (closure-signoff) | +3.0 ps (eco-signoff) | +3.5 ps (compact-signoff) | met |
| Hold at SS, TT, FF | >= 0 | +6.4 ps worst, FF (closure-signoff) | +10.4 ps, FF (eco-signoff) | +2.7 ps, FF (compact-signoff) | met |
| Fabric clock and scan shift | 250 MHz, 100 MHz | met in func and shift (closure-signoff) | met (eco-signoff) | met (compact-signoff) | met |
| Port budgets and port-register skew | as specified, 50 ps | pass; 8.7 ps (closure-signoff) | pass; 8.6 ps (eco-signoff) | pass; 13.6 ps (compact-signoff) | met |
| Hold-repair cells | about 1,500 | 1,584 (closure-signoff) | unchanged | 1,737 (compact-signoff) | met for `iqc`; 16% over for `iqc_compact` |
| Outline | `iqc`: 18,168.5 um2; `iqc_compact`: 15,000 um2 (goals) | 18,168.0 um2 | 18,168.0 um2 | 14,929.9 um2 | met |
| Starting utilization (own) | `iqc` 52%, `iqc_compact` 65%, within one point | 51.85% | 51.85% | 65.00% (compact-signoff) | met |
| Insertion delay at SS (own) | at most 350 ps | 302.0 ps | 301.7 ps | 302.7 ps (compact-signoff) | met |
| Skew at SS (own) | at most 80 ps | 40.5 ps | 40.4 ps | 44.1 ps (compact-signoff) | met |
| Clock-pin slew at TT | at most 60 ps | 43.9 ps (closure-signoff) | 43.4 ps (eco-signoff) | 44.8 ps (compact-signoff) | met |
| Static IR drop, array centred | 3% per rail; block share 2.0% | 1.88% VDD, 1.99% VSS (closure-signoff) | same | 1.65% VDD, 1.72% VSS (compact-signoff) | met |
| Static IR drop, array half a pitch off | block share 2.0% | not run | not run | 2.12% and 2.04% east, 2.68% and 2.42% north (compact-ir-shifted) | open for `iqc_compact` |
| DRC, LVS | no class beyond a stock block's; LVS clean | pass, and four more draws (closure-signoff) | pass (eco-signoff) | pass (compact-signoff) | met |
| SLVT share (own) | at most 25% | 0.8% | 0.3% | 0.3% (compact-signoff) | met |
| RVT share (own) | at least 35% (after recovery for `iqc_eco`) | 65.6% | 91.6% | 65.9% (compact-signoff) | met |
| Standard-cell leakage at TT (own) | reported | 41.82 uW | 15.26 uW | 38.34 uW (compact-signoff) | reported |
| Cells | about 52,000 planned | 59,784 synthesis, 61,265 routed | 61,265 | 61,413 routed | size corrected in the specification |

Own figures of `iqc` and `iqc_eco` come from runs closure-signoff and
eco-signoff. Limits of these figures, as the sign-off command and our scripts
state them: the DRC deck runs on 40 of the die's 200 windows a draw, drawn
by the command; IR drop is static, with each macro at its Liberty power plus
the specification's 2.5 mW; paths through the macros use their typical
timing view with a doubled derate. Setup at SS has 3.0 to 3.5 ps to spare on
every level, and hold at FF 2.7 ps on `iqc_compact`, on FFT delay-line links
that the hold ECO could not reach without new cells. The hold-repair count
of `iqc_compact` is 1,737 against the released figure of about 1,500; its
shorter wires leave more links short. Other draws of the mutants check pass
the bars but leave survivors that no test through the ports can reach,
listed with their reasons in `runs/other_draws.txt`.

Figures name their run in `runs/runs.csv`. `runs/signoff.csv` holds the
figures that whole sign-off runs with `--record` wrote for the three levels.
`runs/trial_netlist.rst`, `runs/first_pass.rst`, `runs/closure.rst`,
`runs/hold_repair.rst`, `runs/eco.rst` and `runs/compact.rst` record the
deciding runs. The design is flat, so the specification's flat timing across
a hierarchy does not apply. In a clean clone with no locked limits beside
it, the lock check reads not applicable.

## Hand-off

`make views` builds the hand-off views of the three levels into
`build/views/iqc/`, `build/views/iqc_eco/` and `build/views/iqc_compact/`:
GDS, a LEF abstract, Liberty models at SS, TT and FF (with `_min` copies for
the shortest clock to output), the netlist, the SPEF, and stand-alone SDC
for the `func` and `shift` modes. Each view is read back by the tool that
would use it and compared with the block's own timing (`views_check.txt` in
each folder; the lines of run release-1.1b are in `runs/views_check.txt`,
52 passed for each level). The models' inputs agree with flat timing within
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
sign-off command's lock, design, bench, coverage and mutants checks, the
flow through global placement with its own checks (constraints that match
nothing, unconstrained endpoints, illegal macros, unconnected supplies), the
early sign-off runs of `iqc` and `iqc_eco` on the placed database, the
floorplan and scan check with its fault demonstration, and
`scripts/own_faults.sh`, which gives each of the project's own sign-off
scripts its bad inputs and fails unless every one is caught (also
`make own-faults`; output in `runs/own_faults.txt`). The compact derivative
is then placed from the same netlist (`make compact-ci-flow`), and CI runs
its early sign-off and its floorplan check (utilization against 65%,
keep-outs, pin sides, macro orientation, routing layers). It took 19 to 25
minutes on twelve cores (25 minutes at commit b1554fb). Its routed layout,
sign-off run, views and shifted-array IR runs are left to `make signoff`.

`make signoff` rebuilds the three levels from a clean checkout to GDS (the
flow, `make eco` on a copy of the closed database, and `make compact`, which
places and routes the released netlist again in the compact outline and
ends with its hold ECO), runs `signoff run` for `iqc` and `iqc_eco` side
by side and then for `iqc_compact` (three runs of twelve jobs at once ran
out of the machine's 48 GB), the shifted-array IR runs of the derivative
(`make compact-ir-shifted`), and the project's own scripts on each level
(the four-state reset check `scripts/own_xcheck.sh`, the scan shift
simulation `scripts/own_scan_shift.py` on each netlist, the target
measurements `scripts/own_measure.tcl` with each level's utilization
target, the threshold shares and `scripts/own_leakage.tcl`). It then
compares the released levels' synthesized netlist, databases, netlists,
SPEF and GDS with the digests of release 1.0 (`scripts/release_digest.py`,
which leaves out the dates that the GDS and SPEF writers stamp), and builds
and reads back the views of the three levels. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars to the three runs. Run it
as `make -j2 signoff`, so that the compact layout is built beside the
released one. Run release-1.0, with two levels, took about two hours on
twelve cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make eco`, `make compact` (and its stages
`compact-floorplan` to `compact-gds`, `compact-congestion`,
`compact-hold-eco`, `compact-checks`), `make bumps` (regenerates the feed
points of each outline), `make views`, `make model` (reference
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
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the project's own model of `fakeregfile_32x46` |
| `model/` | bit-exact reference model and coefficient generator |
| `tb/`, `tests/` | top-level testbench, case generator and cases, unit tests |
| `constraints/` | SDC for the flow and the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | flow settings, floorplan, grid, clock, scan and check scripts |
| `eco/` | the leakage-recovery ECO |
| `compact/` | settings, rules and hold ECO of the compact derivative |
| `views/` | hand-off views and their read-back |
| `signoff/` | sign-off configurations of the three levels, feed points of each outline, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records, report excerpts and pictures |
