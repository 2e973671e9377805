Leakage-recovery ECO
====================

The ECO swaps threshold flavours on the closed database (``make eco``) and
is signed off on its own (``signoff/iqc_eco.toml``). The figures below come
from a development run on the freeze layout (commit 7351620, the database of
run freeze-signoff), with the ECO scripts of the working tree. They are to be
replaced by the run on the closed database.

Swaps
-----

The swap kept the 671 cells that drive a clock net and took 19,725 LVT and
SLVT cells as candidates. Eleven rounds, from 300 ps of slack down to 8 ps,
swapped 15,956 cells:

======================= ============ ============ ============ ========
Class                   LVT to RVT   SLVT to RVT  SLVT to LVT  All
======================= ============ ============ ============ ========
flops                   6,010        0            0            6,010
logic                   7,514        204          50           7,768
buffers and inverters   2,139        23           16           2,178
all                     15,663       227          66           15,956
======================= ============ ============ ============ ========

From the round at 200 ps on, every round had to take back part of its swaps
(91 of 1,881 at 200 ps, 343 of 364 at 8 ps), so the last rounds gained
little. The ECO session's worst setup at SS went from 6.6 ps to 3.1 ps, the
margin being 3 ps, and its worst hold at FF from 13.7 ps to 15.4 ps.

Results
-------

================================== ============ ============ ============
Item                               Limit        Before       After
================================== ============ ============ ============
RVT share of cells                 at least 35% 67.9%        92.1%
LVT share of cells                              31.4%        7.6%
SLVT share of cells                at most 25%  0.7%         0.3%
standard-cell leakage, TT (own)                 42.15 uW     15.48 uW
leakage with macros, TT                         1.334 mW     1.306 mW
power, TT                                       101.27 mW    100.77 mW
setup, func, SS                    0            +6.6 ps      +3.1 ps
setup, func, TT                    0            +289.1 ps    +268.6 ps
setup, func, FF                    0            +344.6 ps    +331.2 ps
hold, func, SS                     0            +19.5 ps     +39.2 ps
hold, func, TT                     0            +19.4 ps     +28.8 ps
hold, func, FF                     0            +14.4 ps     +16.0 ps
setup, shift, SS                   0            +934.0 ps    +911.8 ps
hold, shift, FF                    0            +14.4 ps     +16.0 ps
clock latency                                   259.9 ps     259.5 ps
clock skew                                      32.4 ps      32.3 ps
clock insertion, SS (own)          350 ps       299.1 ps     298.9 ps
clock skew, SS (own)               80 ps        36.3 ps      36.3 ps
================================== ============ ============ ============

Leakage is OpenSTA's (``scripts/own_leakage.tcl``) at TT with the kit's
TT NLDM views, macros left out, at the default input duty of 0.5, both
figures in one session on the same SPEF. It fell by 63.3%. The other
figures without a mark are sign-off's, before from run freeze-signoff and
after from the development run of ``signoff/iqc_eco.toml`` on the ECO
database, with the bench's activity for power. Sign-off's leakage includes
the macros and fell by 28 uW, close to the own figure's 26.7 uW. The clock
figures move by less than a picosecond because the RVT flops' clock pins load
the tree slightly less.

The wires did not change: the SPEF of the ECO's final report differs from
the start's only in the cell names of the pin lines, and sign-off's frozen
check passed on ports, pins, pin order, outline, placement, clock tree and
every metal and via layer from M1 to M9.

Sign-off
--------

The ECO's configuration was run twice on the development database. The
first run, from the working tree, passed every check but ``record``, since
``runs/signoff.csv`` holds no row for the ECO yet. The second ran from a
copy of the tree with ``--record``, which wrote that row (``lock`` reads N/A
there, having no locked limits beside it). Its lines:

::

  PASS  placement    4 of 4 items passed, 42 s
  PASS  frozen       23 of 23 items passed, 222 s
  PASS  equiv        6 of 6 items passed, 286 s
  PASS  lvs          7 of 7 items passed, 324 s
  PASS  slack        36 of 36 items passed, 511 s
  PASS  corners      11 of 11 items passed, 511 s
  PASS  routing      6 of 6 items passed, 705 s
  PASS  clocks       16 of 16 items passed, 766 s
  PASS  power        4 of 4 items passed, 908 s
  PASS  ir           2 of 2 items passed, 1050 s
  PASS  drc          3 of 3 items passed, 1162 s
  PASS  mutants      2 of 2 items passed, 1211 s
  figures: ... power_mw=100.77 period_ns=1 setup_slack_ns=0.003064 hold_slack_ns=0.015954 ...
  SIGNOFF PASS iqc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check counted 15,956 cells resized and none added, removed or
moved. The ECO session had predicted 3.1 ps of setup at SS and 15.4 ps of
hold at FF, against sign-off's 3.06 ps and 15.95 ps. LVS traced the GDS's
metal and vias to the cells' pins. Against the start's GDS, only the
implant layers and the M1 pin markers differ, because the kit's flavours of
18 cells carry different numbers of pin marker shapes.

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
