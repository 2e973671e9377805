Leakage-recovery ECO
====================

The ECO swaps threshold flavours on the closed database (``make eco``) and
is signed off on its own (``signoff/iqc_eco.toml``). The figures below come
from the run on the closed layout of run closure-signoff (run eco-signoff,
the working tree of commit 05cb1cf), and the development run on the freeze
layout (commit 7351620) is given where it decided something.

Swaps
-----

The swap kept the 671 cells that drive a clock net and took the other LVT
and SLVT cells as candidates. Eleven rounds, from 300 ps of slack down to
8 ps, swapped 15,981 cells:

======================= ============ ============ ============ ========
Class                   LVT to RVT   SLVT to RVT  SLVT to LVT  All
======================= ============ ============ ============ ========
flops                   6,002        0            0            6,002
logic                   7,554        205          40           7,799
buffers and inverters   2,147        23           10           2,180
all                     15,703       228          50           15,981
======================= ============ ============ ============ ========

The first round (300 ps) took 7,735 cells and had to take back none. From
200 ps on, each round took back part of its swaps (32 of 1,912 at 200 ps,
370 of 391 at 8 ps, where the round gained nothing), so the last rounds
gained little. The ECO session's worst setup at SS went from 3.4 ps to
3.0 ps, the margin being 3 ps and the start already close to it, and its
worst hold at FF from 6.4 ps to 10.4 ps. 4,921 LVT and 196 SLVT cells
remain where the slack ran out.

Results
-------

================================== ============ ============ ============
Item                               Limit        Before       After
================================== ============ ============ ============
RVT share of cells (own)           at least 35% 65.6%        91.6%
LVT share of cells (own)                        33.6%        8.0%
SLVT share of cells (own)          at most 25%  0.8%         0.3%
standard-cell leakage, TT (own)                 41.82 uW     15.26 uW
standard-cell leakage, TT                       44.8 uW      16.6 uW
leakage with macros, TT                         1.334 mW     1.306 mW
power, TT                                       100.64 mW    100.15 mW
setup, func, SS                    0            +3.4 ps      +3.0 ps
setup, func, TT                    0            +292.6 ps    +267.4 ps
setup, func, FF                    0            +347.3 ps    +330.9 ps
hold, func, SS                     0            +24.7 ps     +30.2 ps
hold, func, TT                     0            +15.6 ps     +19.1 ps
hold, func, FF                     0            +6.4 ps      +10.4 ps
setup, shift, SS                   0            +934.0 ps    +911.9 ps
hold, shift, FF                    0            +6.4 ps      +10.4 ps
clock latency                                   259.3 ps     259.0 ps
clock skew                                      36.1 ps      35.9 ps
clock insertion, SS (own)          350 ps       302.0 ps     301.7 ps
clock skew, SS (own)               80 ps        40.5 ps      40.4 ps
================================== ============ ============ ============

Leakage marked own is OpenSTA's (``scripts/own_leakage.tcl``) at TT with
the kit's TT NLDM views, macros left out, at the default input duty of 0.5,
both figures in one session on the same SPEF. It fell by 63.5%. The other
leakage figures are sign-off's at TT with the bench's workload, from its
per-instance power table with the macros left out, and they fell by 63%.
The other figures without a mark are sign-off's, before from run
closure-signoff and after from run eco-signoff. The clock figures move by
less than a picosecond because the RVT flops' clock pins load the tree
slightly less.

The wires did not change: sign-off's frozen check passed on ports, pins,
pin order, outline, placement, clock tree and every metal and via layer
from M1 to M9.

Sign-off
--------

``signoff run signoff/iqc_eco.toml -j 8 --record`` on the ECO database, in
the working checkout beside the locked limits:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       23 of 23 items passed, 326 s
  PASS  equiv        6 of 6 items passed, 360 s
  PASS  lvs          7 of 7 items passed, 473 s
  PASS  slack        36 of 36 items passed, 209 s
  PASS  clocks       16 of 16 items passed, 475 s
  PASS  power        4 of 4 items passed, 608 s
  PASS  ir           2 of 2 items passed, 760 s
  PASS  drc          3 of 3 items passed, 883 s
  PASS  mutants      2 of 2 items passed, 912 s
  figures: ... power_mw=100.15 period_ns=1 setup_slack_ns=0.003037 hold_slack_ns=0.010377 ...
  SIGNOFF PASS iqc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The development run on the freeze layout swapped 15,956 cells and predicted
3.1 ps of setup at SS and 15.4 ps of hold at FF, against sign-off's 3.06 ps
and 15.95 ps, which is what the margins of the specification (Leakage
recovery) rest on. Against the start's GDS only the implant layers and the
M1 pin markers differ, because the kit's flavours of 18 cells carry
different numbers of pin marker shapes.

What failed on the way
----------------------

The first two attempts of the swap stopped with a segmentation fault in
``sta::Path::vertex``, once after the first round. The script kept the path
ends of ``find_timing_paths`` across a second search and across master
swaps, and the timer frees them at either. The script now reads the cells of
each failing path at once.

The development run kept a hold margin of 3 ps, against the 5 ps of
``eco/eco.mk``. No hold path came within 15 ps in any round, so the swaps
are the same.

Not checked here: shift mode and TT in the ECO session itself (sign-off
timed both), and leakage with the bench's activity.
