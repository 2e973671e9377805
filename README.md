# Constance-IQC

Constance-IQC is the per-polarization digital-subcarrier I/Q imbalance
corrector of a coherent DSP. A 64-branch polyphase filter bank and a 64-point
FFT split the sample stream (two 8-bit complex samples per cycle) into 64
subbands, a widely linear combiner cancels each subband's leakage from the
conjugate of its mirror with cross weights that adapt by LMS, and the
corrected bins leave two per cycle to the equalizers. An AHB-Lite slave holds
control, status and indirect weight access. The block is hardened flat on
ASAP7 at 1.0 GHz as the level `iqc`, with ten `fakeregfile_32x46` macros.

![Routed layout, cells coloured by unit](runs/third_pass_route.png)

The picture is the routed layout of the third full pass (commit 17cfd78): the
macro row sits along the south edge, the polyphase filter in the southwest,
the FFT in the west and centre, the pairing and weight loop in the east.

## Status

The design is **signed off**: `make signoff` from a clean checkout of commit
80e532a (run clean-signoff, `runs/clean_checkout_signoff.txt`) rebuilt the
whole flow into an empty build folder and ended the whole sign-off run in
SIGNOFF PASS with nothing on the open-items list, and the project's own
scripts passed on the same layout. Its figures and its routed database equal
those of the third full pass (run third-pass, commit 17cfd78,
`runs/closure.rst`), whose paths and picture are in `runs/`. The RTL is
frozen at commit a0d4b8f. At the 52% starting utilization its outline is
190.08 um by 95.04 um (18,065.2 um2), with a core of 185.76 um by 90.72 um,
ready to join the locked limits. The leakage-recovery ECO (`iqc_eco`) has
not been started.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 32 cycles a block | 32.00 | clean-signoff, 80e532a | met |
| Testbench, coverage, mutants | sign-off bars | pass; 99.4% lines, 99.0% branches; 30 of 30 and 20 of 20 | clean-signoff, 80e532a | met |
| Compute clock setup at SS | 1.0 GHz, WNS >= 0 | +5.8 ps | clean-signoff, 80e532a | met |
| Hold at SS, TT, FF | >= 0 | +10.2 ps worst (FF) | clean-signoff, 80e532a | met |
| Fabric clock and scan shift | 250 MHz, 100 MHz | met in func and shift | clean-signoff, 80e532a | met |
| Port budgets and port-register skew | as specified | pass; clk 9.0 ps at SS, 9.3 ps worst (FF), limit 50 ps | clean-signoff, 80e532a | met |
| Starting utilization | 52% of the area left by macros and halos | 52.00% | clean-signoff, own measurement | met |
| Insertion delay at SS | at most 350 ps | 299.7 ps | clean-signoff, own measurement | met |
| Skew at SS | at most 80 ps | 42.9 ps | clean-signoff, own measurement | met |
| Clock-pin slew at TT | at most 60 ps | 52.2 ps | clean-signoff, 80e532a | met |
| Static IR drop | 3% per rail | 1.87% VDD, 1.96% VSS | clean-signoff, 80e532a | met |
| DRC, LVS | no class beyond a stock block's; LVS clean | no judged marker on 40 of 200 windows; LVS pass | clean-signoff, 80e532a | met |
| SLVT share | at most 25% | 0.2% | clean-signoff, own measurement | met |
| RVT share after leakage recovery | at least 35% | 68.4% before any ECO | clean-signoff, own measurement | ECO not run |
| Cells | about 52,000 planned | 59,518 synthesis, 65,130 routed | clean-signoff, 80e532a | size corrected in the specification |

Limits of these figures, as the sign-off command and our scripts state them:
the DRC deck runs on 40 of the die's 200 windows, drawn by the command, and
no other draw has been run; IR drop is static, with each macro at its
Liberty power plus the specification's 2.5 mW; paths through the macros use
their typical timing view with a doubled derate. Setup at SS has 5.8 ps to
spare.

Figures name their run in `runs/runs.csv`, and `runs/signoff.csv` holds the
figures recorded on the third pass. `runs/trial_netlist.rst`,
`runs/first_pass.rst` and `runs/closure.rst` record the deciding runs. The
design is flat, so the specification's flat timing across a hierarchy does
not apply. In the clean clone the lock check had no locked limits beside it
to compare and reads not applicable; run in the working checkout at the same
commit, it passed.

## Use

The test command is

    make ci

which `.ci/run` calls after it has installed what it needs. It runs the
sign-off command's lock, design, bench and mutants checks, the flow through
global placement with its own checks (constraints that match nothing,
unconstrained endpoints, illegal macros, unconnected supplies), the early
sign-off run on the placed database, the floorplan and scan check with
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
