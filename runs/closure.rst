Second and third full passes
============================

The first pass (``runs/first_pass.rst``) left setup at SS, the clock-pin
slew, the IR drop, one DRC rule and the clock insertion delay and skew open.
We fixed each cause and took the design through the whole flow and the whole
sign-off run twice more (``signoff run signoff/iqc.toml -j 12 --record``,
then the project's own scripts).

Changes
-------

* RTL (commit a0d4b8f): the weight update is registered in cycle 9 and
  written back in cycle 10 (``LOOP_LATENCY``), so the macros' write data
  comes from a register. The first pass missed setup by 27.3 ps on the final
  add, the saturation and the bank select in one cycle. The testbench's
  write-back sweep moved to the bins whose bank is free in the new cycle
  (commit d150d5d); bench, coverage and mutants pass.
* Clock tree (commit ce25b48): a BUFx16f at the southwest pin drives a trunk
  on M6 and M7 to a BUFx16f at the flop centroid, and the tree is built from
  there. Each of the 33 clock gates is cloned per 16 nearby flops (372
  ICGx4 in all), so the gates sit at the leaves of one balanced tree instead
  of each having a four-level tree of its own. Leaves of free flops get one
  BUFx4f to match the gate's delay, and each macro gets a BUFx12 of its own.
  The upper tree levels route on M6 and M7.
* Power grid (commit 06538a9): M7 straps of 0.544 um replace the 1.54 um M7
  landings of the M6-to-M9 stacks, M8 and M9 straps of 1.6 um stand at
  5.2 um, and a dense M5, M6 and M7 macro grid carries each macro's current
  up from its M4 bars. The bump model feeds every M9 strap of a pad's own
  supply under the pad. Global routing kept 0 overflow.
* Third pass only (commit 17cfd78): the trunk is three times the minimum
  width, because the deck forbids M6 and M7 at exactly double
  (``M6.W.3``, two markers on the second pass), and setup is repaired after
  the tree with 10 ps to spare, because routing took 7 ps from the tree's
  estimate.

Results
-------

=========================== ============ ============ ============ ============
Item                        Limit        First pass   Second pass  Third pass
=========================== ============ ============ ============ ============
setup, func, SS             0            -27.3 ps     -8.4 ps      +5.8 ps
hold, worst corner          0            +6.6 ps      +10.1 ps     +10.2 ps
clock-pin slew, TT          60 ps        114.6 ps     53.0 ps      52.2 ps
IR drop, VDD / VSS          3%           11.2 / 10.2  1.87 / 1.96  1.87 / 1.96
DRC (judged rules)          none         69 M7.W.2    2 M6.W.3     none
insertion delay, SS (own)   350 ps       419.8 ps     299.9 ps     299.7 ps
skew, SS (own)              80 ps        86.8 ps      42.8 ps      42.9 ps
power, TT                                102 mW       101.2 mW     101.2 mW
routed cells                             67,081       65,124       65,130
=========================== ============ ============ ============ ============

On the second pass the only setup miss was two endpoints of the
combiner's ``cycle3`` to ``cycle4`` multiplier stage, where a scan flop's QN
drove 42 and then 29 loads through two buffers
(``runs/second_pass_setup_ss.txt``). Equivalence, the RTL comparison and
gate-level simulation pass with the cloned clock gates. The sign-off lines
are in ``runs/second_pass_signoff.txt`` and the own measurements in
``runs/second_pass_measure.txt``.

The third pass (commit 17cfd78) ended in SIGNOFF PASS with nothing on the
open-items list: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (record wrote its figures to
``runs/signoff.csv``). The worst setup path at SS (+5.8 ps, in the FFT
twiddle multiplier) and the worst hold path at FF (+10.2 ps) are in
``runs/third_pass_setup_ss.txt`` and ``runs/third_pass_hold_ff.txt``, the
verdict lines in ``runs/third_pass_signoff.txt``, the own measurements in
``runs/third_pass_measure.txt`` and the four-state and scan shift results in
``runs/third_pass_own.txt``. ``runs/third_pass_route.png`` shows the routed
cells by unit.

Clean-checkout run
------------------

``make signoff`` ran from a fresh clone of commit 80e532a into an empty
build folder at NUM_CORES=12 (run clean-signoff, 63 minutes): synthesis,
floorplan, placement, the clock tree, routing, fill and the GDS, then the
whole ``signoff run signoff/iqc.toml -j 12`` and the project's own scripts.
It ended in SIGNOFF PASS (28 passed; lock, frozen, antenna, rebuilt,
levels and faults not applicable) and all own scripts passed. Lock had
nothing to compare in the clone, since no locked limits stand beside it;
``signoff run signoff/iqc.toml --only lock`` in the working checkout at the
same commit passed. Every figure equals the third pass's: setup +5.8 ps at
SS, hold +10.2 ps at FF, clock-pin slew 52.2 ps, IR 1.96% worst rail,
power 101.2 mW, 65,130 routed cells, insertion 299.7 ps and skew 42.9 ps.
The routed database, its DEF and the final netlist are byte-identical to
the third pass's; the SPEF differs only in its date line and the GDS in
1,260 bytes of equal size (time stamps; not decoded further). The excerpt
is ``runs/clean_checkout_signoff.txt``.

Each own script was also run on its bad inputs (``scripts/own_faults.sh``,
output in ``runs/own_faults.txt``): the four-state check fails on an RTL
copy without ``out_valid``'s reset, the scan shift simulation on a chain
description with one wrong inversion flag and on two swapped flops (its
good example passes), and the measurements on a database without a clock
tree, on a limits file that asks for 100% RVT, and on one that loosens the
skew limit.

Fix after the freeze
--------------------

Other draws of the mutants check (``runs/other_draws.txt``) left seven
survivors, and the tests written for them found a fault in the weight
command's crossing. A new run, ``test=withdraw``, cuts a weight read with
``hresetn`` and issues a new WCMD right behind it, with ``clk`` at 2.2 times
``hclk``. At 1.8 ns and 1.5 ns it failed on the frozen RTL (not at 1.0 ns):
the compute side acknowledged the cut read just before it saw the request
drop, that acknowledge was still in its synchronizer when the new WCMD was
taken, and it then ended the new command and loaded WREAD with the cut
read's word. At the rated clocks the margin was about one ``clk`` cycle, which
a synchronizer's extra edge can use up. The fabric now refuses WCMD for
three ``hclk`` cycles after ``hresetn`` (commit 7351620), which the interface
specification already allowed, and the RTL freeze moved to that commit.

``make signoff`` then ran from a fresh clone of commit 7351620 into an empty
build folder (run freeze-signoff, 55 minutes at NUM_CORES=12) and ended in
SIGNOFF PASS, with every own script passing. The two extra counter flops
moved the outline by one step of the row grid.

=========================== ============ ============ ============
Figure                      Limit        third pass   freeze run
=========================== ============ ============ ============
setup, SS                   0            +5.8 ps      +6.6 ps
hold, worst corner          0            +10.2 ps     +14.4 ps
clock-pin slew, TT          60 ps        52.2 ps      44.4 ps
IR drop, VDD / VSS          3%           1.87 / 1.96  1.87 / 1.99
insertion delay, SS (own)   350 ps       299.7 ps     299.1 ps
skew, SS (own)              80 ps        42.9 ps      36.3 ps
utilization at start (own)  52% +- 1     52.00%       51.85%
power, TT                                101.2 mW     101.3 mW
synthesized / routed cells               59,518 /     59,784 /
                                         65,130       65,537
die                                      190.08 x     190.62 x
                                         95.04 um     95.31 um
=========================== ============ ============ ============

The worst setup path at SS is again in the FFT twiddle multiplier
(``runs/freeze_setup_ss.txt``), and the worst hold path at FF is a twiddle
word register (``runs/freeze_hold_ff.txt``). The verdict lines and figures
are in ``runs/freeze_signoff.txt`` and the routed picture in
``runs/freeze_route.png``.

Not checked in full
-------------------

* The DRC deck ran on 40 of the die's 200 windows, which the command draws;
  another draw (``--seed``) was not run. 34,786 markers of rules that
  stock blocks break too are not judged (third pass and clean-checkout
  run alike).
* IR drop is static, with the macros at their Liberty power plus 2.5 mW
  each (8.0 mW), which is more than the specification's 2.5 mW in all.
* Setup at SS has 5.8 ps to spare on the third pass and 6.6 ps on the
  freeze run. Hold repair after the tree inserted 5,944 and 5,867 buffers,
  most of them for the macros' 50 ps hold at their inputs.
* Other mutant draws leave survivors that no test through the ports can
  reach, each with its reason in ``runs/other_draws.txt``.
* The leakage-recovery ECO has not been run.
