Constance-IQC integration notes
===============================

Constance-IQC is delivered as one hard block, ``iqc``, hardened flat on ASAP7
at 1.0 GHz. It contains about 61,300 cells (61,265 in run closure-signoff) and
ten ``fakeregfile_32x46`` macros in a row along its south edge. Samples from
the deskew block enter on the west edge, corrected bins leave on the east edge
to the per-subcarrier equalizers, and the AHB-Lite slave and the scan ports
sit on the north edge. The compute clock ``clk`` enters at the southwest
corner, where the chip's clock spine ends beside the ADC.

The chip carries two instances of the same layout, one per polarization. They
share no logic, and each instance has a separate AHB-Lite slave, scan chains
and supply pins. What the ports do is given in the interface specification,
and the block's structure, floorplan and clocking in the specification.

Figures below come from the routed layout of run closure-signoff, the
closed design, which ended in SIGNOFF PASS. Its floorplan, pins and supply
straps are those of run freeze-signoff (commit 7351620), and figures that
only that run measured name it. Each table names the run in its last
column. "Our STA" marks a figure that we measured for these notes on the
database and extracted parasitics of the run named, with the functional
constraints unless stated, because the sign-off report does not print it.
Run release-1.0 rebuilt the closed database byte for byte, and our STA on it
uses ``views/boundary_timing.tcl``.

Instances on the chip
---------------------

Both instances use the same GDS, LEF, Liberty, netlist and parasitics. We
expect them to stand in R0, the orientation in which the block was signed off,
with their west edges towards the deskew block, their east edges towards the
equalizers and their southwest corners at the end of the clock spine. In any
other orientation the edges and corners named in these notes move with the
instance, and the bump pattern below must be checked again.

The static IR figure assumes the chip's bump array centred on each instance,
with a VDD bump at the centre (see Supplies and IR drop). Two instances keep
that pattern when their centres lie an even number of bump pitches apart,
counting rows and columns together. With the 25 um pitch, centres 100 um apart
north to south leave a gap of only 4.69 um between the outlines, which is
little room for the lower instance's 117 north-edge pins to escape. A step of
150 um (six pitches) leaves 54.69 um.

Both instances must be reset together and fed the same ``in_valid`` pattern,
so that their blocks of 64 subbands, and therefore their bins, leave in the
same cycles (see Resets). Their ``clk`` pins must be balanced against each
other and against the equalizers' registers (see Clocks).

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Item
     - Value
     - Run
   * - Outline (die)
     - 190.62 um by 95.31 um (18,168.0 um2), origin at the southwest corner
     - freeze-signoff
   * - Core
     - 186.30 um by 90.99 um, 2.16 um inside the outline on each side
     - freeze-signoff
   * - Macro row
     - ten macros of 6.08 um by 16.80 um from x = 22.90 um to 167.68 um,
       y = 2.16 um to 18.96 um, in five back-to-back pairs
     - freeze-signoff

All signal pins lie on the outline. Pins on the west and east edges are M4
shapes of 0.192 um by 0.024 um, and pins on the north edge are M5 shapes of
0.024 um by 0.192 um, each centred on a track of its layer (0.012 um + n x
0.048 um). The south edge has no pins. Positions below are pin centres along
the edge, in um from the southwest corner (y on the west and east edges, x on
the north edge). Within a bus, bit 0 has the lowest position and the bits
follow in order.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 30 10

   * - Interface
     - Ports
     - Edge, layer
     - Position (um)
     - Run
   * - Compute clock
     - ``clk``
     - west, M4
     - 1.980
     - freeze-signoff
   * - Compute reset
     - ``rst_n``
     - west, M4
     - 2.988
     - freeze-signoff
   * - Samples
     - ``in_valid``
     - west, M4
     - 33.228
     - freeze-signoff
   * -
     - ``in_a_i[7:0]``, ``in_a_q[7:0]``, ``in_b_i[7:0]``, ``in_b_q[7:0]``
     - west, M4
     - 34.716 to 45.180, 46.668 to 57.132, 58.620 to 69.084,
       70.572 to 81.036 (step 1.488)
     - freeze-signoff
   * - Bins
     - ``out_valid``, ``out_first``
     - east, M4
     - 33.228, 33.852
     - freeze-signoff
   * -
     - ``out_a_i[11:0]``, ``out_a_index[5:0]``, ``out_a_q[11:0]``
     - east, M4
     - 38.460 to 45.660, 46.332 to 49.596, 50.268 to 57.468
     - freeze-signoff
   * -
     - ``out_b_i[11:0]``, ``out_b_index[5:0]``, ``out_b_q[11:0]``
     - east, M4
     - 62.028 to 69.276, 69.900 to 73.212, 73.836 to 81.036
     - freeze-signoff
   * - Scan
     - ``scan_en``
     - north, M5
     - 28.572
     - freeze-signoff
   * -
     - ``scan_in[15:0]``
     - north, M5
     - 31.500 to 75.180 (step about 2.9)
     - freeze-signoff
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``
     - north, M5
     - 79.164, 79.548, 79.980
     - freeze-signoff
   * -
     - ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``
     - north, M5
     - 80.364 to 83.052, 83.436 to 83.868, 84.252, 84.636 to 85.404
     - freeze-signoff
   * -
     - ``hwdata[31:0]``, ``hready``
     - north, M5
     - 85.788 to 97.836, 98.220
     - freeze-signoff
   * -
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - north, M5
     - 98.604 to 110.652, 111.036, 111.420 (AHB-Lite step 0.384)
     - freeze-signoff
   * - Scan
     - ``scan_out[15:0]``
     - north, M5
     - 115.452 to 162.012 (step about 3.1)
     - freeze-signoff
   * - Supplies
     - ``VDD``, ``VSS``
     - inside, M9
     - 36 straps each, see Supplies and IR drop
     - freeze-signoff

The bin pins are spread from 33.2 um to 81.0 um with two empty stretches of
about 4.6 um, after ``out_first`` and after ``out_a_q[11]``. The chip can
ignore them.

Keep-outs and routing layers
----------------------------

Signals and clocks inside the block route on M1 to M7. The clock trunk from
the ``clk`` pin and the upper levels of the ``clk`` tree use M6 and M7. M8 and
M9 carry only the power grid, in straps of 1.6 um at a pitch of 5.2 um for
each supply, VDD and VSS alternating with 1.0 um between them, horizontal on
M8 across the core and vertical on M9 over the full core height. The sign-off
routing check found no net above M7 and no supply wire above M9.

For the chip this means:

* The top routes nothing over the block on M1 to M7, where the whole outline
  is used.
* The top routes no signal over the block on M8 or M9. Its only wiring there
  is the supply connection from the bumps to the block's M9 straps.
* The chip's M8 and M9 grid stops at the outline, or meets the block's straps
  at the same positions and widths.
* The strips in front of the pin groups stay open for routing to the pins on
  M4 (west and east) and M5 (north).

Inside the block the cells stay within the core and the power straps end at
its edge, so the outer 2.16 um holds only the pin stubs and the wires to them.
Each macro has a 2 um placement halo. The four channels between the macro
pairs are 20.7 um to 21.1 um wide, so they hold tapped rows and no placement
blockage was needed. Tap cells are inside the block.

Supplies and IR drop
--------------------

The supply pins are the M9 straps themselves, 36 for VDD and 36 for VSS, each
1.6 um wide and running from y = 2.151 um to 93.159 um. VDD straps are centred
at x = 5.76 um + n x 5.2 um and VSS straps at x = 3.16 um + n x 5.2 um, for n
from 0 to 35. The block has one supply domain.

Static drop was judged with the chip's bumps as the only feed, because feeding
all straps would hide most of the drop. The model is a bump array of 25 um
pitch with 16 um pads, centred on the block with a VDD pad at the centre, the
two supplies alternating along each row and from row to row. Twenty-one pads
lie wholly over the block (11 VDD and 10 VSS). Each pad feeds all M9 straps of
its supply that lie wholly under it, at points 2 um apart along the strap (240
points for VDD and 232 for VSS). If the chip feeds the block in any other way,
the figures below do not hold, and the drop must be judged again with the
chip's feed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Figure
     - VDD
     - VSS
     - Run
   * - Static drop inside the block, at TT (0.70 V), estimate
     - 1.88% (13.2 mV)
     - 1.99% (13.9 mV)
     - closure-signoff
   * - Worst point
     - P2 macro, (98.5, 10.7) um
     - W2 macro, (164.6, 9.9) um
     - closure-signoff
   * - Power in the analysis, ``test=workload``, TT, estimate
     - 100.6 mW
     -
     - closure-signoff
   * - Left to the chip within the 3% limit
     - 1.12 points (7.8 mV)
     - 1.01 points (7.1 mV)
     - closure-signoff

The limit of 3% per rail holds for the whole path from the bump to the cells,
and the drops of the levels add. The block used 1.88% of VDD and 1.99% of VSS.
We therefore take a share of 2.0% per rail for the block and leave 1.0% per
rail to the chip, for everything between the bump and the block's M9 straps.
Note that the block was judged against the full 3% in its sign-off run, so
this split rests on the measured figures and not on a tighter block limit.

The two instances draw about 203 mW between them on that workload at TT. The
block's share holds only while each instance sees the bumps as modelled.

The same array was also run half a pitch (12.5 um) off centre. Shifted east,
a column of pads leaves each end of the die and the feed points span x = 26.6
to 164.4 um instead of 13.6 to 177.4 um, so the macros at both ends of the
row are fed from farther away and the share is exceeded. Shifted north, a
row of pads comes to lie over the macro row and the drop falls.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Static drop at TT, estimate
     - VDD
     - VSS
     - Run
   * - Array centred (11 VDD and 10 VSS pads)
     - 1.88%
     - 1.99%
     - closure-signoff
   * - Array shifted by 12.5 um east (9 and 9 pads)
     - 2.66%
     - 2.50%
     - ir-shifted, release-1.3
   * - Array shifted by 12.5 um north (14 and 14 pads)
     - 1.68%
     - 1.47%
     - ir-shifted, release-1.3

The chip must therefore keep the array centred on each instance in x, or
place it so that a column of pads lies within 13.6 um of each end of the
die. The east shift is an open item of the block.

Clocks
------

``clk`` (1.0 GHz) enters on M4 at the west edge, 1.98 um from the southwest
corner. A BUFx16f beside the pin drives a trunk on M6 and M7 to a second
BUFx16f at the centroid of the compute flops, and the tree is built below it
(6 to 8 buffers from the pin). It reaches 6,338 flops and the 20 clock pins of
the macros. ``hclk`` (250 MHz) enters on M5 at the north edge (x = 79.164 um)
and drives a small tree of 143 flops at the north centre. The two clocks are
asynchronous in functional mode, and ``clk`` must run at least 2.2 times as
fast as ``hclk``. Scan shift runs both clocks at 10 ns.

Port budgets count from the mean clock arrival at the block's registers, which
is midway between the early and late arrivals, averaged over the registers.
The chip must therefore treat the ``clk`` pin of each instance as a clock sink
with that mean as its insertion delay. The chip clock tree then reaches the
``clk`` pin earlier than the equalizers' registers by that much, and the
block's registers are clocked together with the chip registers. Both instances
share one layout and present the same figure, so the chip clock tree balances
the two ``clk`` pins against each other and against the equalizers. Any skew
that the chip leaves between them comes out of the port budgets. The same
holds for ``hclk`` against the AHB system, where the budgets are far looser.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` mean arrival at the registers, the latency to present to the
       chip clock tree
     - 259.3 ps
     - 194.8 ps
     - 158.1 ps
     - closure-signoff
   * - ``clk`` latest arrival at a flop, with the 5% late derate (insertion
       delay)
     - 302.0 ps
     - 227.2 ps
     - 184.9 ps
     - closure-signoff, ``scripts/clock_corners.tcl``
   * - ``clk`` spread of late arrivals over the flops (skew)
     - 40.5 ps
     - 30.9 ps
     - 26.5 ps
     - closure-signoff, ``scripts/clock_corners.tcl``
   * - ``clk`` port registers, furthest from the mean
     - 8.7 ps
     - 7.1 ps
     - 6.8 ps
     - closure-signoff
   * - ``hclk`` mean arrival at the registers, the latency to present
     - 106.0 ps
     - 75.8 ps
     - 59.2 ps
     - closure-signoff
   * - ``hclk`` port registers, furthest from the mean
     - 5.6 ps
     - 4.9 ps
     - 4.4 ps
     - closure-signoff
   * - Clock-pin slew, worst
     -
     - 43.9 ps
     -
     - closure-signoff

The specification's limits are 350 ps insertion and 80 ps skew at SS. The
sign-off check holds the port registers within 5% of their clock's period of
the mean (50 ps for ``clk``). The block was timed with 30 ps setup uncertainty
on ``clk``, 100 ps on ``hclk``, 8 ps hold uncertainty on both, and 5% OCV on
cells and nets. Setup at SS had 3.4 ps to spare inside the block and hold at
FF 6.4 ps (run closure-signoff).

Resets
------

The block has two resets. ``rst_n`` resets the compute domain. It is
asynchronous at the pin and passes a two-flop synchronizer and two registered
distribution stages inside the block. ``hresetn`` resets the fabric domain
directly and must be deasserted synchronously to ``hclk`` by the AHB system,
since it is timed as an AHB-Lite input.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - First access accepted after the reset ends
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles
     - Count the first ``clk`` edge at which ``rst_n`` reads high as edge 1.
       A sample word is accepted from edge 5, or from edge 6 when the
       synchronizer takes one more edge. WCMD is refused until STATUS
       compute ready reads 1, which it does from the second ``hclk`` edge
       after ``clk`` edge 4: a STATUS read whose address phase ends at that
       edge or later returns 1. A WCMD whose address phase ends at the third
       ``hclk`` edge after ``clk`` edge 4 is therefore the first that can
       be taken. After ``rst_n`` falls, counting the first ``clk`` edge at
       which it reads low as edge 1, compute ready reads 0 from the second
       ``hclk`` edge after ``clk`` edge 4. A WCMD whose address phase ends
       at the third such edge or later gets ERROR, and an earlier one is a
       command in flight at ``rst_n``. Either synchronizer can add one edge
       of its clock. Other AHB-Lite transfers continue through ``rst_n``.
   * - ``hresetn``
     - 1 ``hclk`` cycle, and 3 ``hclk`` cycles at power-up while ``rst_n``
       is low
     - The transfer whose address phase ends at the first ``hclk`` edge at
       which ``hresetn`` is high is taken. A WCMD in the address phases of
       the first three such edges gets ERROR. From the fourth edge WCMD is
       taken once STATUS weight busy is low and compute ready is 1. Weight
       busy stays high longer while an acknowledge from before the reset
       returns to idle.

The two resets may be released in either order. What each does alone is given
in the interface specification, section Resets.

The project's four-state reset check (an Icarus simulation that starts from
unknown state, applies both resets, runs samples, host commands and
adaptation, and fails on an unknown ``out_valid``, ``out_first``,
``hreadyout`` or ``hresp``) passed in run reset-netlists on the RTL and on
the routed netlists of ``iqc``, ``iqc_eco``, ``iqc_compact``, ``iqc_fast``
(at 833 ps) and ``iqc_pairfreeze``. On a netlist it leaves out ``scan_out``,
whose chain-end flops no reset clears, and the weight read after
adaptation, which gate-level unknowns in the FFT, whose delay lines have no
reset, keep unknown although every two-state start gives the RTL's value. A compute reset restarts block
counting, so a ``rst_n`` of one instance alone puts its blocks out of step
with those of the other.

To keep the two instances' blocks of 64 subbands aligned, the chip must meet
the following:

* Both instances take ``rst_n`` from one source, and both read its release
  high at the same ``clk`` edge. The simplest way is a chip register on
  ``clk`` that drives both pins, with its path timed to the synchronizers of
  both instances.
* ``in_valid`` is low from the start of the reset until edge 6, as the
  interface specification asks. Edge 5 decides the alignment, because one
  instance whose synchronizer resolved at once takes a word there while the
  other may not. Words offered during the reset and at edges 1 to 4 are
  dropped by the block, and the testbench offers them (``test=resets``).
* The first word is presented at edge 6 or later, to both instances in the
  same cycle, and from then on both get exactly the same ``in_valid`` pattern.
  Blocks are counted in valid words, and the stream has no block marker.

The two instances then emit pair p of every block in the same cycle. The
control word of each instance changes at a block boundary that its crossing
decides, so a CTRL write to both may take effect one block apart in the two
polarizations.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops
and chain 15 the ``hclk`` flops, so no chain mixes clocks and there are no
lockup latches. Chain k (0 to 14) holds the compute flops of the k-th of
fifteen slices of equal flop count, from west to east. All scan flops are
``SDFHx1_ASAP7_75t_L``, which has only a QN output, so each flop inverts the
data that it passes on. Counting the flop next to ``scan_in`` as position 1,
the flop at position k holds the shifted-in bit inverted k - 1 times, and
``scan_out`` shows the bit inverted as often as the chain is long. The order
of the flops in each chain is in the chain description that the flow writes
beside the routed database (``scan_chains.json``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 24 24

   * - Chains
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
     - Run
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 422
     - not inverted
     - freeze-signoff
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 423
     - inverted
     - freeze-signoff
   * - 15
     - ``hclk``
     - 143
     - inverted
     - freeze-signoff

That is 6,481 flops in all. The scan shift simulation passed through all 16
chains in run freeze-signoff (866 shift cycles at 10 ns). ``scan_in[15:0]``
and ``scan_en`` lie on the north edge west of the AHB-Lite pins and
``scan_out[15:0]`` east of them, chain 0 westmost. ``scan_out`` is tied low in
the RTL and connected when the chains are stitched after placement, so only
the hand-off netlist holds the chains, and a chip simulation of scan must use
it.

``scan_en`` high selects the scan input of each flop and makes the clock gates
transparent through their SE pins. Shift runs at 100 MHz on both clocks. The
sign-off modes hold ``scan_en`` constant (0 in ``func``, 1 in ``shift``), so
its change between shift and capture is not signed off. The flow constraints
give it 0.4 ns after the ``clk`` mean arrival, and we timed it with them,
which are the functional constraints without the case analysis on
``scan_en``. With 10 ns cycles on the tester the figures below leave ample
time. In functional mode ``scan_en`` must be held low.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - ``scan_en`` on the released layout
     - SS
     - FF
     - Run
   * - Latest SE pin after the ``scan_en`` pin
     - 387.7 ps
     - 263.3 ps
     - release-1.0, our STA
   * - Worst setup slack of its paths
     - +68.2 ps
     - +224.8 ps
     - release-1.0, our STA
   * - Worst hold slack of its paths
     - +122.1 ps
     - +70.5 ps
     - release-1.0, our STA

Port budgets
------------

Input delays give the latest (max) and earliest (min) arrival of a signal at
the pin after the clock edge, counted from the mean clock arrival at the
block's registers. Output delays give the time that the chip needs after the
pin before the next edge (max), and the hold that it needs (min). Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs loaded with 3 fF in these budgets,
so the chip should buffer near the pins. All figures in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 14 14 14

   * - Interface
     - Ports
     - Clock
     - ``func`` input min, max
     - ``func`` output min, max
     - ``shift`` min, max
   * - Samples
     - ``in_*``
     - ``clk``
     - 0, 0.4
     -
     - 0, 4.0
   * - Bins
     - ``out_*``
     - ``clk``
     -
     - 0, 0.5
     - 0, 4.0
   * - AHB-Lite inputs
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - 0, 1.8
     -
     - 0, 4.0
   * - AHB-Lite outputs
     - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - 0, 1.8
     - 0, 4.0
   * - Chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 0, 0.4
     - 0, 0.4
     - 0, 4.0
   * - Chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 0, 1.6
     - 0, 1.6
     - 0, 4.0
   * - Scan enable
     - ``scan_en``
     -
     - held at 0
     -
     - held at 1
   * - Compute reset
     - ``rst_n``
     - none
     - at most 1.0 from the pin to the synchronizer, no hold check
     -
     - as ``func``

Paths between ``clk`` and ``hclk`` are held to one period of the faster clock
(1.0 ns in ``func``, 10 ns in ``shift``) with no hold check. The margins left
inside the block at its ports in ``func`` are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - FF
     - Run
   * - Worst output setup slack on the bins
     - +215.9 ps (``out_a_i[1]``)
     - +347.3 ps (``out_a_q[3]``)
     - release-1.0, our STA
   * - Worst hold slack on an input
     - +24.7 ps (``scan_in[14]``)
     - +11.5 ps (``in_a_q[0]``)
     - release-1.0, our STA

Hand-off views
--------------

``make views`` builds the hand-off views of the closed design into
``build/views/iqc/``, those of the leakage-recovery ECO into
``build/views/iqc_eco/``, and those of the compact derivative and the
faster speed grade into ``build/views/iqc_compact/`` and
``build/views/iqc_fast/``, from the routed databases of the same checkout,
and reads each view back with the tool that would use it
(``views_check.txt`` in each folder). The faster grade's SDC views come from
its own constraints. ``make signoff`` builds them after the sign-off runs.
Views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files in each folder
     - Contents
   * - Layout
     - ``iqc.gds``
     - The routed block. The ten ``fakeregfile_32x46`` cells are empty,
       because the kit has no layout for them.
   * - Abstract
     - ``iqc.lef``
     - Outline, signal pins on M4 and M5, supply pins VDD and VSS on the 36
       M9 straps of each, obstructions on M1 to M8 (M8 holds the block's
       own straps)
   * - Timing
     - ``iqc_SS.lib``, ``iqc_TT.lib``, ``iqc_FF.lib``
     - Timing models, each written in a session with only its corner loaded
       and from constraints without a driving cell. Each output's delay and
       slew tables hold the netlist's latest arrival and slew at the port at
       each load of the table. The models are nominal: the chip's own
       derates apply to their arcs.
   * - Timing, shortest outputs
     - ``iqc_SS_min.lib``, ``iqc_TT_min.lib``, ``iqc_FF_min.lib``
     - The same models with each output's earliest arrival and slew at the
       port, for ``read_liberty -min``. OpenSTA writes only the longest,
       which would make hold at the block's outputs optimistic by up to
       303 ps at SS (``hrdata[27]``, run views-fix).
   * - Netlist
     - ``iqc.v``
     - Final netlist with scan chains, clock tree and repair cells
   * - Parasitics
     - ``iqc.spef``
     - Extracted from the routed database. ASAP7 has one set of extraction
       rules, so the one file serves SS, TT and FF, and it equals the
       sign-off command's extraction at each corner apart from its header.
   * - Constraints
     - ``iqc_func.sdc``, ``iqc_shift.sdc``
     - The functional and shift modes as signed off, written out by OpenSTA
       with the port budgets' reference pins named, so that they source
       nothing. They need the flat netlist and parasitics.

Read back against the block's own timing on its netlist and SPEF with 3 fF
on every output, the models give the input checks within 0.001 ps. At the
outputs the max views read no shorter than the netlist and the min views no
longer, to 0.001 ps, so neither setup nor hold at the block's outputs is
optimistic, and the read-back fails if either is. The table gives clock to
output, model minus netlist, over the 110 clocked outputs (run views-fix,
make views on the release-1.0 databases).

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 42

   * - Level
     - Corner
     - Max view
     - Min view
   * - ``iqc``
     - SS
     - 0.00 ps
     - -0.28 ps (``out_a_i[1]``) to 0.00 ps
   * -
     - TT
     - 0.00 ps
     - -0.21 ps (``out_a_i[1]``) to 0.00 ps
   * -
     - FF
     - 0.00 ps
     - -0.14 ps (``out_a_i[1]``) to 0.00 ps
   * - ``iqc_eco``
     - SS
     - 0.00 to +0.01 ps (``out_b_q[2]``)
     - -0.30 ps (``out_a_q[2]``) to 0.00 ps
   * -
     - TT
     - 0.00 ps
     - -0.25 ps (``out_a_i[1]``) to 0.00 ps
   * -
     - FF
     - 0.00 to +0.01 ps (``out_b_i[5]``)
     - -0.16 ps (``out_a_i[1]``) to 0.00 ps

The tables hold the netlist's arrivals at their own loads. A top reads them
by linear interpolation, which falls short where the arrival curves, so the
max views are raised by up to 0.31 ps to be not short at 3 fF. At other
loads the interpolation can miss the netlist by a few tenths of a
picosecond either way. The views of release 1.0 read the output load twice
and gave clock to output 3.4 to 12.8 ps longer than the netlist in both
views, which left hold at the outputs optimistic. The ECO keeps outline,
pins and supply straps, so both levels share one abstract in all but name.

Compact derivative
------------------

``iqc_compact`` is the same block for a chip that gives each polarization a
smaller slot. It has the same ports, pin edges and pin order, the same
constraints and the same ten macros in the same row order as ``iqc``, and
it was placed and routed again from the same synthesized netlist. Everything
in these notes holds for it except the figures of this section, which come
from its signed-off layout (run compact-signoff) unless a row names another
run. Its views are built into ``build/views/iqc_compact/`` and read back like
those of the released levels.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Item
     - Value
     - Run
   * - Outline (die)
     - 172.80 um by 86.40 um (14,929.9 um2), 304 rows, origin at the
       southwest corner
     - compact-signoff
   * - Core
     - 168.48 um by 82.08 um, 2.16 um inside the outline on each side
     - compact-signoff
   * - Macro row
     - ten macros from x = 20.30 um to 152.56 um, y = 2.16 um to 18.96 um,
       in five back-to-back pairs with channels of 17.6 um to 18.1 um
     - compact-signoff
   * - ``clk``, ``rst_n``
     - west, M4, at 1.980 um and 2.988 um
     - compact-signoff
   * - Samples
     - west, M4, ``in_valid`` at 31.884 um, ``in_a_i[7:0]`` to
       ``in_b_q[7:0]`` from 33.180 um to 73.500 um
     - compact-signoff
   * - Bins
     - east, M4, ``out_valid`` and ``out_first`` at 31.884 um and
       32.460 um, ``out_a_i[11:0]`` to ``out_b_q[11:0]`` from 36.444 um to
       73.500 um
     - compact-signoff
   * - Scan and AHB-Lite
     - north, M5, ``scan_en`` at 25.932 um, ``scan_in[15:0]`` from 28.428 um
       to 66.252 um, ``hclk`` at 70.284 um, the AHB-Lite ports from
       70.668 um to 102.540 um, ``scan_out[15:0]`` from 106.524 um to
       146.892 um
     - compact-signoff
   * - Supplies
     - 32 VDD straps at x = 5.76 um + n x 5.2 um and 33 VSS straps at
       x = 3.16 um + n x 5.2 um on M9, 1.6 um wide, from y = 2.151 um to
       84.249 um
     - compact-signoff

The bump array is centred on the derivative as on the released block, with
a VDD pad at the centre, so 11 VDD and 10 VSS pads lie wholly over it. Its
feed points are kept apart from the released block's. The block's share of
the drop is 2.0% per rail here as well.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Static drop at TT, estimate
     - VDD
     - VSS
     - Run
   * - Array centred (11 VDD and 10 VSS pads)
     - 1.65%
     - 1.72%
     - compact-signoff
   * - Array shifted by 12.5 um east (9 and 9 pads)
     - 2.12%
     - 2.04%
     - compact-ir-shifted
   * - Array shifted by 12.5 um north (7 and 7 pads)
     - 2.68%
     - 2.42%
     - compact-ir-shifted

The drop stays within the 2.0% share only with the array centred. Half a
pitch off centre, in either direction, the outer macros lose their nearest
pads and the share is exceeded, so the chip must place the array centred on
each instance of the derivative, as the released block also assumes. This
is an open item of the derivative. Within the kit's rules for M8 and M9
(at most 2.0 um wide, 1.0 um apart beside wide wires) no grid brings the
shifted arrays under the share: the widest legal grid still read 2.02% and
2.13% shifted east (run compact-ir-regrid).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` mean arrival at the registers, the latency to present
     - 257.5 ps
     - 193.1 ps
     - 156.4 ps
     - compact-signoff, ``scripts/clock_corners.tcl``
   * - ``clk`` latest arrival at a flop (insertion delay)
     - 302.7 ps
     - 228.1 ps
     - 186.1 ps
     - compact-signoff, ``scripts/clock_corners.tcl``
   * - ``clk`` spread of late arrivals over the flops (skew)
     - 44.1 ps
     - 35.0 ps
     - 30.5 ps
     - compact-signoff, ``scripts/clock_corners.tcl``
   * - ``hclk`` mean arrival at the registers, the latency to present
     - 122.0 ps
     - 84.8 ps
     - 64.8 ps
     - compact-signoff, ``scripts/clock_corners.tcl``

Faster speed grade
------------------

``iqc_fast`` is the same block with ``clk`` at 1.2 GHz (833 ps), for the
same slot as ``iqc``. It has the same outline, ports, pin edges, pin layers
and pin order, the same macro row and positions and the same bump feed
points, so everything in these notes holds for it except the figures of this
section, which come from its closed layout (run fast-2) unless a row names
another run. Its views are built into ``build/views/iqc_fast/`` and read back
like the others, and its functional and shift constraints are
``constraints/iqc_fast_func.sdc`` and ``constraints/iqc_fast_shift.sdc``.
The port budgets stay in picoseconds (400 ps on samples, 500 ps on bins,
1.8 ns on AHB-Lite), the scan ports have 40% of the faster period
(333.2 ps), and ``rst_n`` and the crossings are held to 833 ps. ``hclk``
stays at 250 MHz, so the ratio is 4.8, within the interface's 2.2.

The chip balances its ``clk`` tree to the mean arrival at the block's port
registers, so a drop-in replacement must present the released figure. The
own measurement times both levels in one run, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` mean arrival at the port registers, ``iqc_fast``
     - 261.5 ps
     -
     - 158.8 ps
     - fast-2, ``scripts/own_measure.tcl``
   * - the same on ``iqc``
     - 261.5 ps
     -
     - 159.5 ps
     - fast-2, ``scripts/own_measure.tcl``
   * - ``clk`` mean arrival at all registers
     - 282.2 ps
     - 211.5 ps
     - 171.1 ps
     - fast-2, ``scripts/clock_corners.tcl``
   * - ``clk`` latest arrival at a flop (insertion delay)
     - 311.7 ps
     - 234.0 ps
     - 192.0 ps
     - fast-2, ``scripts/clock_corners.tcl``
   * - ``clk`` spread of late arrivals over the flops (skew)
     - 53.4 ps
     - 40.0 ps
     - 34.8 ps
     - fast-2, ``scripts/clock_corners.tcl``
   * - ``hclk`` mean arrival at the registers
     - 125.2 ps
     - 87.5 ps
     - 67.0 ps
     - fast-2, ``scripts/clock_corners.tcl``

The port registers are clocked within 0.7 ps of the released block, so the
chip keeps its released balance. The core's registers are clocked about
23 ps later on average than in ``iqc``, which only the block's own paths
see.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - FF
     - Run
   * - Worst output setup slack on the bins
     - +23.3 ps (``out_a_i[0]``)
     - +170.7 ps (``out_a_q[1]``)
     - fast-2, ``views/boundary_timing.tcl``
   * - Worst hold slack on an input
     - +23.3 ps (``scan_in[14]``)
     - +14.7 ps (``in_a_q[2]``)
     - fast-2, ``views/boundary_timing.tcl``
   * - ``scan_en`` to the latest SE pin
     - 671.2 ps
     - 479.5 ps
     - fast-2, ``views/boundary_timing.tcl``

The port figures come from ``views/boundary_timing.tcl`` with the grade's
constraints (``VIEWS_CONSTRAINTS=iqc_fast``). The bins keep 23.3 ps inside the block at SS against 215.9 ps on ``iqc``,
since the 500 ps outside the block now leave 333 ps of the period. The
``scan_en`` tree was not repaired for the faster clock, because neither
sign-off mode times it: it reaches the last SE pin 671 ps after the pin at
SS, so ``scan_en`` must settle about 0.7 ns before the next ``clk`` edge,
which shift at 100 MHz allows. A capture at 833 ps straight after shift is
not supported.

The grade takes 115.0 mW at TT (90.9 mW in the macros), about 164 mA at
0.7 V, against 100.6 mW for ``iqc`` (run fast-2-record). Its grid is
designed again over the macro row with the same M8 and M9 straps and feed
points, and its static drop with the array centred is 1.86% on VDD and
1.88% on VSS, within the block's 2.0% share. That share assumes the chip
keeps its own 1.0% per rail at this higher current. With the array shifted
the grade behaves as ``iqc``, so the array must be centred on it in x.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Static drop at TT, estimate
     - VDD
     - VSS
     - Run
   * - Array centred (11 VDD and 10 VSS pads)
     - 1.86%
     - 1.88%
     - fast-2-signoff
   * - Array shifted by 12.5 um east (9 and 9 pads)
     - 2.55%
     - 2.22%
     - ir-shifted, release-1.3
   * - Array shifted by 12.5 um north (14 and 14 pads)
     - 1.56%
     - 1.38%
     - ir-shifted, release-1.3

Per-pair freeze
---------------

``iqc_pairfreeze`` is ``iqc_eco`` with the per-pair freeze, made as a
functional ECO on its routed layout. It is a drop-in replacement in the
slot of ``iqc``: the outline, ports, pins, pin order, macro row, M8 and M9
grid and feed points are those of ``iqc_eco``, and its LEF abstract matches
the one of ``iqc_eco`` pin for pin and shape for shape. Its views are built
into ``build/views/iqc_pairfreeze/`` and use the block's constraint files.

Software holds the adaptation of mirror pair p by setting bit p of FREEZE
(0x14). The write sets *control pending* in STATUS like a CTRL write, and
the new mask counts only once the compute side has taken the word, so
software writes FREEZE, waits for *control pending* low, and then allows
one more block and the loop (41 ``clk`` cycles) before it relies on the
hold, for example before it loads a held pair's weights. FREEZE reads back
what was written, resets to zero with ``hresetn``, and keeps its value
through a compute reset, after which it is sent again by itself. A held
pair's bins are still corrected with its held weights, and host loads and
reads of them work as before. With FREEZE at zero the block behaves cycle
for cycle as ``iqc_eco``, and on the released levels 0x14 stays unused.

What changed inside: FREEZE and a wider send copy of the control word on
``hclk``, the compute copy, the block sample and the hold bit's path
through the weight loop on ``clk``, the new cells' scan and clock
connections, and the routing of the nets they touch. The port budgets,
constraint files, reset and scan ports and the chain count are unchanged;
chain lengths change, and the chain description is the level's own
(``build/flow/results/asap7/iqc/pairfreeze/scan_chains.json``).

The chip balances its ``clk`` tree to the mean arrival at the block's port
registers, so the level must present the figure of ``iqc_eco``. The own
measurement times both levels in one run, one corner a session (run
pairfreeze-2 unless a row names another run). Run release-1.4 rebuilt the
level byte for byte and gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk`` mean arrival at the port registers, ``iqc_pairfreeze``
     - 259.7 ps
     - 158.1 ps
     - pairfreeze-2, ``scripts/own_measure.tcl``
   * - the same on ``iqc_eco``
     - 261.2 ps
     - 159.3 ps
     - pairfreeze-2, ``scripts/own_measure.tcl``
   * - ``clk`` latest arrival at a flop (insertion delay)
     - 318.6 ps
     -
     - pairfreeze-2, ``scripts/own_measure.tcl``
   * - ``clk`` spread of arrivals over the flops (skew)
     - 60.6 ps
     -
     - pairfreeze-2, ``scripts/own_measure.tcl``

The port registers are clocked 1.5 ps and 1.2 ps earlier than on
``iqc_eco``, within the 5 ps that the chip allows, so the chip keeps its
balance. Insertion delay and skew rise from 301.7 ps and 40.4 ps on
``iqc_eco`` and stay within their limits of 350 ps and 80 ps; which flops
set the new latest arrival was not traced.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Figure
     - ``iqc_eco``
     - ``iqc_pairfreeze``
     - Run
   * - Setup at SS, hold at FF
     - +3.0 ps, +10.4 ps
     - +2.1 ps, +4.8 ps
     - pairfreeze-2 (sign-off)
   * - Power on the workload at TT
     - 100.15 mW
     - 100.37 mW
     - pairfreeze-2 (sign-off)
   * - Standard-cell leakage at TT
     - 15.26 uW
     - 16.17 uW
     - pairfreeze-2, ``scripts/own_leakage.tcl``
   * - Static drop at TT, array centred, VDD and VSS
     - 1.88%, 1.99%
     - 1.88%, 2.00%
     - pairfreeze-2 (sign-off)
   * - Array shifted by 12.5 um east (9 and 9 pads)
     - 2.66%, 2.50%
     - 2.67%, 2.50%
     - ir-shifted on pairfreeze-2 (``iqc``: release-1.3)
   * - Array shifted by 12.5 um north (14 and 14 pads)
     - 1.68%, 1.47%
     - 1.68%, 1.47%
     - ir-shifted on pairfreeze-2 (``iqc``: release-1.3)

The drop on VSS with the array centred sits at the block's 2.0% share with
no margin, and with the array shifted the level behaves as ``iqc``, so the
array must be centred on it in x. The hand-off views are built into
``build/views/iqc_pairfreeze/`` and read back like the others, 54 of 54
items passing in the working tree of commit 749ad95, and its abstract has
the 216 pins and 286 pin shapes of ``iqc_eco`` (``views/compare_pins.py``).

Estimates
---------

* Every path through a macro rests on the register file's only timing view,
  which is typical. It is used at all corners with a derate of 10% instead of
  5%, so setup and hold at the macros are estimates. The worst hold at a
  macro input is within a few picoseconds of the block's worst, so a faster
  real macro view could need hold delay there.
* Power and IR drop count each macro at its Liberty power plus the
  specification's 2.5 mW, 8.0 mW a macro and 80.1 mW of the 100.6 mW in all
  (run closure-signoff). A macro's power is only what its Liberty file and that
  addition give, so both figures are estimates. They are likely high, because
  the specification's 2.5 mW is meant as a macro's whole power.
* The drop is static, at TT, on the activity of one workload run without cell
  delays, so glitches are left out. Current density was not judged.

Not checked
-----------

* Flat timing at the chip level was not run, since there is no chip level
  here. The sign-off run does not compare the block's Liberty views with its
  layout.
* Two instances together were never simulated. The testbench holds one
  instance, and the alignment rules under Resets follow from the RTL and from
  the single-instance reset tests.
* DRC ran the KLayout deck of the flow on 40 of the die's 200 windows a
  draw, drawn by the sign-off command, and five draws on the closed layout
  passed (run closure-signoff and four more draws). Windows of different
  draws may coincide, and windows never drawn were not checked. About 35,000
  markers in 16 to 18 rules that stock blocks break too were not judged.
  The macros, with no layout, were taken as their LEF pins.
* LVS traced the metal and vias of the GDS to the pins, supplies included, but
  ASAP7 has no LVS deck, so no device was extracted, and the macros are black
  boxes.
* Antennas were not checked, because the kit has no antenna rules.
* The switch of ``scan_en`` between shift and capture is covered only by our
  STA above, not by a sign-off mode.
* Clock-path slew was judged at TT only (44.4 ps, limit 60 ps), since our
  constraints set no clock-path transition limit.
