# Constance-IQC

Constance-IQC is the per-polarization digital-subcarrier I/Q imbalance
corrector of a coherent DSP. A 64-branch polyphase filter bank and a 64-point
FFT split the sample stream (two 8-bit complex samples per cycle) into 64
subbands, a widely linear combiner cancels each subband's leakage from the
conjugate of its mirror with cross weights that adapt by LMS, and the
corrected bins leave two per cycle to the equalizers. An AHB-Lite slave holds
control, status and indirect weight access. The block is hardened flat on
ASAP7 at 1.0 GHz as the level `iqc`, with ten `fakeregfile_32x46` macros,
and its leakage-recovery ECO is signed off as the level `iqc_eco`.

![Routed layout of the closed design, cells coloured by unit, with a legend](runs/closure_route.png)

The picture is the routed layout of the closed design (run closure-signoff,
the working tree of commit 05cb1cf): the macro row along the south edge, the
polyphase filter in the southwest, the FFT in the west and centre, the
pairing memory, combiner and weight loop in the east. The legend gives the
units, macros, clock tree, hold cells and other repair cells.

## Status

**Release 1.0** is declared at commit 05cb1cf. `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit, placed beside
the locked limits (run release-1.0), rebuilt both levels from an empty build
folder and ended both sign-off runs in SIGNOFF PASS with the release bars:
`iqc` with 29 checks passed and `iqc_eco` with 30, lock, goals and record
among them, and nothing open. The project's own scripts passed on both
levels, and the views were built and read back. The release run's figures
equal those of runs closure-signoff and eco-signoff, which the table
names, and its routed databases and netlists are byte-identical to theirs.
Nothing is open on the sign-off list. Whole sign-off runs of both levels
with `--record` on the release clone's layouts then rewrote
`runs/signoff.csv` unchanged. Commits after 05cb1cf add records and
documents only (`runs/release_signoff.txt`).

The RTL is frozen at commit 7351620. Since the freeze, hold repair was
taken to its cause (`runs/hold_repair.rst`): the 5,867 hold buffers of the
freeze layout served mostly scan inputs under a 20 ps repair margin, and a
12 ps margin matched to how far routing moved hold, with the kit's RVT delay
cells freed for hold repair only, leaves 1,584 hold cells. The
leakage-recovery ECO then swaps 15,981 cells with slack to a higher
threshold on the closed database (`runs/eco.rst`). The outline is
190.62 um by 95.31 um (18,168.0 um2), and the locked limits hold it as a
goal.

| Target | Limit | `iqc` | `iqc_eco` | Run | State |
|---|---|---|---|---|---|
| Hold-repair cells | about 1,500 | 1,584 (5,867 at the freeze) | unchanged | closure-signoff | met |
| Throughput | 32 cycles a block | 32.00 | 32.00 | closure-signoff, eco-signoff | met |
| Testbench, coverage, mutants | sign-off bars | pass, 11 runs; 99.4% lines, 99.1% branches; 30 of 30 and 20 of 20 | same RTL, pass | closure-signoff, eco-signoff | met |
| Compute clock setup at SS | 1.0 GHz, WNS >= 0 | +3.4 ps | +3.0 ps | closure-signoff, eco-signoff | met |
| Hold at SS, TT, FF | >= 0 | +6.4 ps worst (FF) | +10.4 ps worst (FF) | closure-signoff, eco-signoff | met |
| Fabric clock and scan shift | 250 MHz, 100 MHz | met in func and shift | met in func and shift | closure-signoff, eco-signoff | met |
| Port budgets and port-register skew | as specified | pass; clk 8.7 ps worst (SS), limit 50 ps | pass; clk 8.6 ps worst (SS) | closure-signoff, eco-signoff | met |
| Starting utilization | 52% of the area left by macros and halos | 51.85% | 51.85% | own measurement | met |
| Insertion delay at SS | at most 350 ps | 302.0 ps | 301.7 ps | own measurement | met |
| Skew at SS | at most 80 ps | 40.5 ps; macro clocks 32.2 ps before to 14.2 ps after their launching registers | 40.4 ps | own measurement | met |
| Clock-pin slew at TT | at most 60 ps | 43.9 ps | 43.4 ps | closure-signoff, eco-signoff | met |
| Static IR drop | 3% per rail | 1.88% VDD, 1.99% VSS | 1.88% VDD, 1.99% VSS | closure-signoff, eco-signoff | met |
| DRC, LVS | no class beyond a stock block's; LVS clean | pass on 40 of 200 windows, and on four more draws; LVS pass | pass; LVS pass | closure-signoff, eco-signoff | met |
| SLVT share | at most 25% | 0.8% | 0.3% | own measurement | met |
| RVT share after leakage recovery | at least 35% | 65.6% | 91.6% | own measurement | met |
| Standard-cell leakage at TT | reported before and after | 41.82 uW | 15.26 uW (63.5% less) | own measurement | reported |
| Outline | 18,168.5 um2 at most (goal) | 18,168.0 um2 | 18,168.0 um2 | closure-signoff, eco-signoff | met |
| Cells | about 52,000 planned | 59,784 synthesis, 61,265 routed | 61,265 | closure-signoff | size corrected in the specification |

Limits of these figures, as the sign-off command and our scripts state
them: the DRC deck runs on 40 of the die's 200 windows a draw, drawn by the
command, and draws 2 to 5 on the closed layout also passed
(`runs/other_draws.txt`); IR drop is static, with each macro at its Liberty
power plus the specification's 2.5 mW; paths through the macros use their
typical timing view with a doubled derate. Setup at SS has 3.4 ps to spare
before the ECO and 3.0 ps after it, which the ECO's 3 ps setup margin
allowed. Other draws of the mutants check pass the bars but leave survivors
that no test through the ports can reach, listed with their reasons in
`runs/other_draws.txt`.

Figures name their run in `runs/runs.csv`. `runs/signoff.csv` holds the
figures that whole sign-off runs with `--record` wrote for both levels.
`runs/trial_netlist.rst`, `runs/first_pass.rst`, `runs/closure.rst`,
`runs/hold_repair.rst` and `runs/eco.rst` record the deciding runs. The
design is flat, so the specification's flat timing across a hierarchy does
not apply. In a clean clone with no locked limits beside it, the lock check
reads not applicable.

## Hand-off

`make views` builds the hand-off views of both levels into
`build/views/iqc/` and `build/views/iqc_eco/`: GDS, a LEF abstract, Liberty
models at SS, TT and FF (with `_min` copies for the shortest clock to
output), the netlist, the SPEF, and stand-alone SDC for the `func` and
`shift` modes. Each view is read back by the tool that would use it and
compared with the block's own timing (`views_check.txt` in each folder;
the release run's is in `runs/views_check.txt`). The models' inputs agree
with flat timing within 0.01 ps, and their outputs' clock to output reads up
to 10 ps long at SS.
Views, netlists, SPEF and GDS are built, never committed. The integration
notes (`doc/integration.rst`) give the instances, pins, supplies and feed,
clocks and latency, resets, scan, port budgets and the views' limits.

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
`make own-faults`; output in `runs/own_faults.txt`). It takes about 15
minutes on twelve cores.

`make signoff` rebuilds both levels from a clean checkout to GDS (the flow,
then `make eco` on a copy of the closed database), runs `signoff run` for
`iqc` and `iqc_eco` side by side and the project's own scripts on both (the
four-state reset check `scripts/own_xcheck.sh`, the scan shift simulation
`scripts/own_scan_shift.py` on both netlists, the target measurements
`scripts/own_measure.tcl`, and for the ECO the threshold shares and
`scripts/own_leakage.tcl`), then builds and reads back the views.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars to both
runs. It took about two hours on twelve cores in run release-1.0, with other
runs beside it (`runs/release_signoff.txt`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make eco`, `make views`, `make model` (reference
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
- KLayout (layout pictures and GDS read-back), Python 3 with NumPy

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
| `views/` | hand-off views and their read-back |
| `signoff/` | sign-off configurations of both levels, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records, report excerpts and pictures |
