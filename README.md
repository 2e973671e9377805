# Constance-IQC

Constance-IQC is the per-polarization digital-subcarrier I/Q imbalance
corrector of a coherent DSP. A 64-branch polyphase filter bank and a 64-point
FFT split the sample stream (two 8-bit complex samples per cycle) into 64
subbands, a widely linear combiner cancels each subband's leakage from the
conjugate of its mirror with cross weights that adapt by LMS, and the
corrected bins leave two per cycle to the equalizers. An AHB-Lite slave holds
control, status and indirect weight access. The block is hardened flat on
ASAP7 at 1.0 GHz as the level `iqc`, with ten `fakeregfile_32x46` macros.

![Routed layout, cells coloured by unit](runs/freeze_route.png)

The picture is the routed layout of run freeze-signoff (commit 7351620): the
macro row sits along the south edge, the polyphase filter in the southwest,
the FFT in the west and centre, the pairing and weight loop in the east.

## Status

The design is **signed off**: `make signoff` from a clean checkout of commit
7351620 (run freeze-signoff, `runs/freeze_signoff.txt`) rebuilt the whole
flow into an empty build folder and ended the whole sign-off run in SIGNOFF
PASS with nothing on the open-items list, and the project's own scripts
passed on the same layout. The RTL is frozen at that commit. It was first
frozen at a0d4b8f. A test written for another draw of the mutants check then
found that an acknowledge from before `hresetn` could end the next weight
command, and the fabric now refuses WCMD for three `hclk` cycles after
`hresetn` (`runs/closure.rst`). At the 52% starting utilization the outline
is 190.62 um by 95.31 um (18,168.0 um2), with a core of 186.30 um by
90.99 um, ready to join the locked limits. The leakage-recovery ECO
(`iqc_eco`) has not been started.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 32 cycles a block | 32.00 | freeze-signoff, 7351620 | met |
| Testbench, coverage, mutants | sign-off bars | pass, 11 runs; 99.4% lines, 99.1% branches; 30 of 30 and 20 of 20 | freeze-signoff, 7351620 | met |
| Compute clock setup at SS | 1.0 GHz, WNS >= 0 | +6.6 ps | freeze-signoff, 7351620 | met |
| Hold at SS, TT, FF | >= 0 | +14.4 ps worst (FF) | freeze-signoff, 7351620 | met |
| Fabric clock and scan shift | 250 MHz, 100 MHz | met in func and shift | freeze-signoff, 7351620 | met |
| Port budgets and port-register skew | as specified | pass; clk 8.3 ps worst (SS), limit 50 ps | freeze-signoff, 7351620 | met |
| Starting utilization | 52% of the area left by macros and halos | 51.85% | freeze-signoff, own measurement | met |
| Insertion delay at SS | at most 350 ps | 299.1 ps | freeze-signoff, own measurement | met |
| Skew at SS | at most 80 ps | 36.3 ps | freeze-signoff, own measurement | met |
| Clock-pin slew at TT | at most 60 ps | 44.4 ps | freeze-signoff, 7351620 | met |
| Static IR drop | 3% per rail | 1.87% VDD, 1.99% VSS | freeze-signoff, 7351620 | met |
| DRC, LVS | no class beyond a stock block's; LVS clean | no judged marker on 40 of 200 windows; LVS pass | freeze-signoff, 7351620 | met |
| SLVT share | at most 25% | 0.7% | freeze-signoff, own measurement | met |
| RVT share after leakage recovery | at least 35% | 67.9% before any ECO | freeze-signoff, own measurement | ECO not run |
| Cells | about 52,000 planned | 59,784 synthesis, 65,537 routed | freeze-signoff, 7351620 | size corrected in the specification |

Limits of these figures, as the sign-off command and our scripts state them:
the DRC deck runs on 40 of the die's 200 windows, drawn by the command, and
one other draw (on the layout of commit 80e532a) also passed; IR drop is
static, with each macro at its Liberty power plus the specification's
2.5 mW; paths through the macros use their typical timing view with a
doubled derate. Setup at SS has 6.6 ps to spare. Other draws of the mutants
check pass the bars but leave survivors that no test through the ports can
reach, listed with their reasons in `runs/other_draws.txt`.

Figures name their run in `runs/runs.csv`, and `runs/signoff.csv` holds the
figures that a whole sign-off run with `--record` wrote on the layout of run
freeze-signoff, in the working checkout at commit f351518; that run also
ended in SIGNOFF PASS, with the lock check passing. `runs/trial_netlist.rst`,
`runs/first_pass.rst` and `runs/closure.rst` record the deciding runs, and
`runs/clean_checkout_signoff.txt` the clean-checkout run of the RTL before
the fix. The design is flat, so the specification's flat timing across a
hierarchy does not apply. In a clean clone the lock check has no locked
limits beside it to compare and reads not applicable.

## Use

The test command is

    make ci

which `.ci/run` calls after it has installed what it needs. It runs the
sign-off command's lock, design, bench, coverage and mutants checks, the
flow through global placement with its own checks (constraints that match
nothing, unconstrained endpoints, illegal macros, unconnected supplies), the
early sign-off run on the placed database, the floorplan and scan check with
its fault demonstration, and `scripts/own_faults.sh`, which gives each of
the project's own sign-off scripts its bad inputs and fails unless every one
is caught (also `make own-faults`; output in `runs/own_faults.txt`). It takes about 13 minutes on twelve cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make gds`, `make signoff` (the whole flow from a clean checkout, the whole
sign-off run and the project's own scripts: the four-state reset check
`scripts/own_xcheck.sh`, the scan shift simulation
`scripts/own_scan_shift.py` and the target measurements
`scripts/own_measure.tcl`), `make model`
(reference model self checks), `make coefficients` (regenerates
`rtl/iqc_coefficients.sv` from `model/coefficients.py`).
`python3 tests/gen_cases.py` regenerates the testbench cases in
`tests/cases/`. The unit tests of each RTL block are under `tests/unit/`.

## Tools

The project needs these tools of the machine, none of them copied into the
repository:

- `signoff`, the sign-off command: only its SIGNOFF PASS signs the design off
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
- Yosys with `read_slang`, Verilator 5, Icarus Verilog
- KLayout (layout pictures), Python 3 with NumPy

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the project's own model of `fakeregfile_32x46` |
| `model/` | bit-exact reference model and coefficient generator |
| `tb/`, `tests/` | top-level testbench, case generator and cases, unit tests |
| `constraints/` | SDC for the flow and the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | flow settings, floorplan, grid, scan and check scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records, report excerpts and pictures |
