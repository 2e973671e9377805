Per-pair freeze ECO
===================

The per-pair freeze is a functional ECO on the routed database of
``iqc_eco`` (``make pairfreeze``), signed off as ``iqc_pairfreeze``
(``signoff/iqc_pairfreeze.toml``). The figures below come from run
pairfreeze-2, which built every stage from the changed points on with the
stages of commit 749ad95, unless a line names an earlier run. The earlier
runs (pairfreeze-dev1 to dev3 and pairfreeze-1) are in ``runs/runs.csv``.
Run release-1.4 built the level again from an empty build folder, in a
clean clone of commit 5fdb3e3, and its databases, netlists, SPEF and GDS came
out byte for byte equal to those of run pairfreeze-2 (the GDS and SPEF
dates aside). Its sign-off with the release bars ended in SIGNOFF PASS with
30 checks and the same figures (``runs/release_1.4_signoff.txt``), and its
digests are kept as those of release 1.4 (``runs/release_1.4_digests.txt``).

Stages
------

Each stage is an OpenROAD script in ``eco/pairfreeze/`` on the database of
the stage before, and saves its own (``7_1_cones.odb`` to ``7_8_swap.odb``,
then ``6_1_fill.odb`` and the flow's final report and GDS).

**Synthesis and changed points.** The patched copy was synthesized with the
released settings. Five modules that the patch does not touch came out
different from the released netlist (``iqc_adapt``, ``iqc_polyphase``, the
second FFT layer and both twiddle stages), and a first comparison found 437
changed points, among them registers of the second twiddle stage that
synthesis had kept as constants in one run and not in the other. The
level's netlist therefore takes only the four changed modules from the new
run. The comparison then read::

    points: 14507 in the changed netlist, 274 new, 13649 equal in structure, 584 to prove
    points: 346 proved equal, 238 differ
    cones: 1797 cells and 137 new registers for 238 changed and 274 new points

The 238 changed points are the 32 bits of ``hrdata``, the write enables,
write addresses and write data of the three weight macros and their read
enables, the written flags, the cancel marks, the host grant's registers
and ``control_wanted``. The macro write enables are among them, as design
review P4 asks.

**Cones.** ``copy_cones.tcl`` copied the cones and removed the start cells
left without a load::

    cells added: 1934
    start cells removed: 1040
    points reconnected: 238

**Placement.** Each new cell started at the mean of its placed pins and was
legalized with every start cell locked (mean displacement 2.12 um, worst
9.91 um). The copies carry the synthesized sizes, so they are sized on the
placement estimate with the start cells and the nets that they drive held
(1934 cells became 1952). In run pairfreeze-dev2 the unsized copies missed
setup by 38.0 ps at a macro read enable, where an ``AO21x1`` drove 17.4 fF
with a 267 ps slew, and in run pairfreeze-dev3 six of their pins kept up to
0.34 ns of slew against 0.32 ns, so the design repair now has 20% margins.

**Scan.** The ``hclk`` flops joined chain 15, the ``clk`` flops went after
the nearest flop of their clock, and the compute order was cut again into
fifteen slices: 242 scan inputs were connected again, and the chains are
427 or 428 flops long, chain 15 207 (design review P3). In run
pairfreeze-dev1 the new shift wires loaded the functional outputs of start
flops (a twiddle register's QN carried 13.4 fF) and setup missed by up to
29.0 ps at SS in unchanged logic. Every flop with a new successor now
drives it through a buffer beside it (228 buffers), and the 19 shift
buffers that the new order left without a load were removed.

**Clock.** The 137 new flops take their clocks from the existing
trees without changing the trunk, the other sinks or the macro clock
schedule. The flow cloned each clock gate once for every group of nearby
registers, so the 32 flops of the block sample, behind the sample clock
gate, are split by place into groups of at most eight, each on a new clone
of that gate. The other new flops are split the same way, and each group
hangs on a clone of the leaf buffer nearest to it, on that buffer's input:
8 clones on ``hclk`` and 8 on ``clk``. In run pairfreeze-1 these flops took
free room on existing leaves instead, and the 32 compute copies of the
mask, placed together, reached leaves up to 47 um away. Two clock pins then
read 68.8 ps of slew at TT against 60 ps, the one check that failed there.

**Route.** The nets whose pins changed lose their wires and are routed
again with the released layer settings. In run pairfreeze-dev2 the
detailed router stopped with DRT-1231 on a start flop beside a new cell, the
trap that the flow's notes give, so the nets of every cell within two sites
of a new one are routed again too (4,880 nets in the first route).
Every route ended with no violation and no antenna.

**Repair.** The routed ECO, extracted on its own, read::

    routed ECO: setup slow -9.6 fast 326.6, hold slow 23.5 fast -0.5 ps

Short ends got hold buffers, and paths that missed setup went from RVT to
LVT from the endpoint back, start cells included, since the flavours share
one footprint and pin shapes and the leakage-recovery ECO made the same
swaps. Clock cells keep their masters. The timer frees its paths at the
next search, and a first version of the stage that timed again inside a
path loop, or after each inserted buffer, crashed OpenSTA; every end is now
timed first and the buffers go in afterwards. Four hold buffers went in and 101 cells went to LVT. The second
route and a stage that only swaps thresholds then read::

    routed ECO: setup slow -5.8 fast 326.7, hold slow 23.5 fast 4.8 ps
    setup swaps: 12, hold buffers: 0
    after the swaps, on the same extraction: setup slow 2.1 fast 326.7, hold slow 23.5 fast 4.8 ps

Function
--------

The level's sign-off ran the patched testbench's twelve runs on the RTL and
both netlists (16 of 16 bench items, 24 of 24 gate-level items), with
coverage at 99.4% of lines and 99.1% of branches and every drawn mutant of
the patched RTL caught. The patched AHB unit test
(``tests/unit/ahb/run.sh`` in ``build/pairfreeze/src``) passed on the
patched RTL with all six seeds, from 17,377 to 17,389 checks each with
none failed (working tree of commit d06d116).

The loop and pairing unit tests have their own patches
(``eco/pairfreeze/loop_unit.patch`` and ``eco/pairfreeze/pairing_unit.patch``),
and ``make pairfreeze-unit`` runs them with the AHB unit test on a patched
copy. Every released check runs on the patched RTL with the mask at zero, with
the same stimulus and the same counts as on the released RTL. The new checks
hold pairs 2, 17, 20 and 21 throughout with host loads into them, change
every free bit at each block start under sustained input (pairs 0, 1 and 31
held and freed ten to thirteen times each), read the held weights after a
compute reset, check every host grant while a held pair is in its
write-back cycle, and check that the pairing side holds the block's mask
from pair 0's issue to the next while the register changes every cycle. The
run of commit 5fdb3e3's working tree with the two patches passed in 72 s::

    mask: pairs [2, 17, 20, 21] held throughout with 38 host loads, 792 held pair visits in adapting blocks, 24 host writes in a held pair's write-back cycle, 45 held weights read after the compute reset
    LOOP UNIT PASS
    pairing mask sustained: 384 pairs compared, block mask of 12 blocks held over 392 cycles, 0 failures
    FRONT UNIT PASS
    seed 1: 17382 passed, 0 failed

Each new check was run on throwaway mutants of the patched RTL and failed on
each of them:

======================================== =========================================================================
Mutant                                   First failing line
======================================== =========================================================================
bit selected in cycle 0 (issue index)    ``write-back in cycle 243: got (0, 1, 1), expected None`` (46 failures)
bit selected a cycle ahead (P1)          ``write-back in cycle 211: got (1, 1, 1), expected None`` (98)
bit selected in cycle 2                  ``write-back in cycle 308: got None, expected (31, 1, 1)`` (49)
gate at the macro pin alone              ``held bin 8 read (29091, -29973) after the compute reset, expected zero`` (199)
bit read at write-back, not carried      ``write-back in cycle 234: got None, expected (24, 1, 1)`` (419)
host grant sees the held write           ``write 74 of bin 47 started in cycle 271 granted in cycle 274, expected 273`` (5)
written flags set by a held write        ``held bin 8 read (29091, -29973) after the compute reset, expected zero`` (193)
lane b not held                          ``held bin 43 read (229, 31697), its last host load was (-10119, 32216)`` (1522)
mask sampled at every pair               ``block mask 2978240001 in cycle 39, expected 337062409 sampled at the pair 0 issue`` (45)
mask taken from a second stage           ``block mask 2900050457 in cycle 38, expected 0`` (49)
======================================== =========================================================================

The released loop and pairing tests, unpatched, also build and pass on the
patched RTL under Verilator, which ties the missing mask inputs to zero, so
that pass says nothing about the mask. Under Icarus the released loop test
fails on the floating mask (2,737 failures).

The ECO was run a second time from an empty level folder, from synthesis to
GDS, on the same database of ``iqc_eco`` (run pairfreeze-rebuild, commit
5fdb3e3, 32 min 53 s beside the release run). Every stage database, the
netlists, the cones, the chain description, the fill list and the
floorplan came out byte for byte equal to those of run pairfreeze-2, and
the frozen exceptions equal to ``signoff/iqc_pairfreeze_frozen.toml``.

Before and after
----------------

================================== ============ ============ ============
Item                               Limit        iqc_eco      After
================================== ============ ============ ============
cells placed                                    61,265       62,410
cells added, removed (frozen)                                2,204, 1,059
cells resized, moved (frozen)                                112, 0
nets routed again (frozen)                                   5,586
registers                                       6,481        6,618
chains (compute, ``hclk``)                      422-423, 143 427-428, 207
setup, func, SS                    0            +3.0 ps      +2.1 ps
setup, func, TT                    0            +267.4 ps    +265.7 ps
hold, func, SS                     0            +30.2 ps     +23.5 ps
hold, func, FF                     0            +10.4 ps     +4.8 ps
setup, shift, SS                   0            +911.9 ps    +909.6 ps
clock-pin slew, TT                 60 ps                     58.4 ps
clock insertion, SS (own)          350 ps       301.7 ps     318.6 ps
clock skew, SS (own)               80 ps        40.4 ps      60.6 ps
port-register mean, SS (own)       within 5 ps  261.2 ps     259.7 ps
port-register mean, FF (own)       within 5 ps  159.3 ps     158.1 ps
utilization, floorplan (own)       52% +- 1     51.85%       52.45%
RVT share (own)                    at least 35% 91.6%        90.6%
SLVT share (own)                   at most 25%  0.3%         0.3%
standard-cell leakage, TT (own)                 15.26 uW     16.17 uW
power on the workload, TT                       100.15 mW    100.37 mW
static drop VDD, VSS, centred      2.0% share   1.88%, 1.99% 1.88%, 2.00%
DRC, LVS                           pass         pass         pass
================================== ============ ============ ============

Standard-cell leakage and the threshold shares come from
``scripts/own_leakage.tcl`` and ``scripts/own_measure.tcl``, power, drop and
slack from the sign-off runs (``iqc_eco`` from run release-1.3). The port
registers' mean clock arrival is timed on both levels in the same run, one
corner a session. With the chip's bump array half a pitch east the drop
reads 2.67% on VDD and 2.50% on VSS, over the block's 2.0% share as on
``iqc`` (listed in ``signoff/pending``), and half a pitch north 1.68% and
1.47% (runs of ``signoff/iqc_pairfreeze.toml`` with ``-D shift=_shifted``
and ``_shifted_y`` on the layout of run pairfreeze-2).

Layout
------

.. image:: pairfreeze_route.png

The routed layout of run pairfreeze-2, with the ECO's cells in red over the
start layout in grey: the AHB slave and FREEZE at the north edge, the block
sample by the pairing memory, and the selection, loop stages and the copied
enable and data logic of the weight banks by the macro row in the east.

Not checked
-----------

* The [frozen] table keeps no M1 to M7 wires, since the ECO routes nets
  again, and the placement item does not compare fill: 20,944 start fillers
  gave way to new cells or fill of other widths, and 52,699 are back on
  their sites under their names.
* The changed points rest on the comparison of the two synthesized
  netlists, and the equivalence of the routed layout with the level's
  netlist on the sign-off's equiv check.
* The loop unit test assumes the pairing side's timing of the block mask,
  and the pairing test checks that timing on its own, so the path through
  both modules and the AHB crossing rests on the patched testbench. The
  loop test's released coverage guards are tuned to seed 1: seeds 2 and 4
  fail a guard (``no host read granted at boundary offsets [1]``) on the
  patched RTL, and seed 2 fails the same guard on the released RTL.
* The drop on VSS with the array centred reads 2.00% (1.996%), at the
  block's 2.0% share with no margin, against 1.99% on ``iqc_eco``.
* Hold at FF keeps 4.8 ps, on a scan input of the block sample behind a new
  clock gate clone, against 10.4 ps on ``iqc_eco``.
