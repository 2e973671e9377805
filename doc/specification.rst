Constance-IQC specification
===========================

Constance-IQC corrects I/Q imbalance per digital subcarrier for one
polarization. A 64-branch polyphase filter bank and a 64-point FFT split the
sample stream into 64 subbands. Each subband k is combined with the conjugate
of its mirror 64 - k by a widely linear 2x2 combiner whose cross weights adapt
by LMS, and the corrected bins go to the per-subcarrier equalizers. The block is
hardened flat on ASAP7 at 1.0 GHz as the level ``iqc``. The leakage-recovery
ECO is signed off as ``iqc_eco``. The chip carries two instances, one per
polarization.

What the ports and registers show is specified in the interface
specification (``doc/interface.rst``). This document gives the arithmetic, the
internal structure, the floorplan and the clocking.

Arithmetic
----------

All values are two's-complement integers. ``rne(v, n)`` is ``v / 2^n``
rounded to the nearest integer, ties to even, and ``rne(v, 0) = v``.
``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``. Complex values are
pairs (I, Q), and every operation below acts on I and Q with the same rule.

Samples and blocks
~~~~~~~~~~~~~~~~~~

A sample is 8-bit I and 8-bit Q. Counting valid input words from the end of
the compute reset, word w of block m (w = 0 to 31) carries samples
x[64m + 2w] on lane a and x[64m + 2w + 1] on lane b. Samples before the first
block after a reset are zero.

Polyphase filter
~~~~~~~~~~~~~~~~

Branch b (0 to 63) of block m is

``acc_b[m] = sum over t = 0 .. TAPS-1 of h[63 - b + 64t] * x[64(m - t) + b]``

``y_b[m] = sat12(rne(acc_b[m], 5))``

with real 10-bit coefficients h[0 .. 64 TAPS - 1]. The products are exact
(18 bits) and so is the sum. The reversed index within each 64-tap segment
makes the branches a true polyphase split of the prototype (design review R4).

The prototype is a Kaiser-windowed sinc lowpass of length 64 TAPS with its
cutoff at half a subband spacing, scaled so that the largest coefficient is
511. The script ``model/coefficients.py`` derives it, writes
``rtl/iqc_coefficients.sv``, and checks the analysis bank's response against
the stopband target in the table below. The check fails on a table whose
segments are reversed.

The stopband is the worst sidelobe of the analysis bank beyond 1.5 subband
spacings from a subband centre. The figures below are those that
``model/coefficients.py`` prints for the 10-bit table.

====== ========== ============ ==================== ===============
TAPS   Kaiser     target       10-bit table         segments
       beta                                         reversed
====== ========== ============ ==================== ===============
2      6.2        -30 dB       -60.7 dB             -12.0 dB
3      7.5        -45 dB       -70.7 dB             -16.1 dB
4      8.2        -50 dB       -69.2 dB             -13.7 dB
====== ========== ============ ==================== ===============

A tone exactly at a subband centre, or halfway between two centres, gives the
same bins with the right table and with reversed segments, because reversing
the segments swaps tap t with tap TAPS - 1 - t and every tap adds in phase
there. Tests of the coefficient order therefore use tones a quarter spacing
off centre.

With the built table (TAPS 2, coefficient sum 26,004), the DC gain of branch
b, ``sum over t of h[63 - b + 64t] / 32``, runs from 9.4 to 16.0, with a mean
of 12.7. The FFT sums the 64 branches and halves three times, so a tone at a
subband centre gives 101.6 times its amplitude in its bin and saturates it
above an amplitude of about 20 at the input. Wideband traffic spreads its
power over the bins and can use the full 8-bit input range.

FFT
~~~

The FFT is numerically a radix-4 decimation-in-frequency transform of the 64
branch outputs, in three stages. Let ``a_q`` (q = 0 to 3) be the four inputs
of a butterfly. The butterfly forms

* ``B0 = a0 + a1 + a2 + a3``
* ``B1 = a0 - j a1 - a2 + j a3``
* ``B2 = a0 - a1 + a2 - a3``
* ``B3 = a0 + j a1 - a2 - j a3``

exactly, and then ``H_q = sat12(rne(B_q, 1))``.

* Stage 1: for n = 0 to 15, ``a_q = y[n + 16q]``; output
  ``u[n + 16q] = tw(H_q, n q)``.
* Stage 2: for each group g = 0 to 3 and n = 0 to 3,
  ``a_q = u[16g + n + 4q]``; output ``v[16g + n + 4q] = tw(H_q, 4 n q)``.
* Stage 3: for each group g = 0 to 15, ``a_q = v[4g + q]``; output
  ``X_pos[4g + q] = H_q`` with no twiddle.

Position ``p = 16 q1 + 4 q2 + q3`` of the stage-3 output holds bin
``k = q1 + 4 q2 + 16 q3``.

A twiddle product is ``tw(H, e) = (sat12(rne(Hi Wi - Hq Wq, 10)),
sat12(rne(Hi Wq + Hq Wi, 10)))`` where ``W = (Wi, Wq)`` is the 12-bit
constant ``round(1024 cos(2 pi e / 64)), round(-1024 sin(2 pi e / 64))``
(Python ``round``). For e = 0 the product is skipped, which gives the same
bits. A radix-2-squared structure may be used wherever it gives the same bits,
which holds when both radix-2 layers of a stage are summed exactly and halved
once.

The FFT emits two bins per cycle. In each of its 32 output words, lane a
carries bin j and lane b bin j + 32 (j = 0 to 31, in the order the structure
gives). The word index j goes with the data.

Pairing
~~~~~~~

Bin k is written to bank k[5] at address k[4:0], so lane a always writes bank
0 and lane b bank 1 at address j. Pair p (0 to 31) reads bin p from bank 0 at
address p and its mirror from bank 1 at address ``(32 - p) mod 32``, which is
bin 64 - p for p = 1 to 31 and bin 32 for p = 0. Both writes of a cycle and
both reads of a cycle therefore hit different banks (design review R1); the
model checks this over every cycle of a block.

Combiner
~~~~~~~~

For pair p with bins k = p and m (m = 64 - p, or 32 for p = 0):

* ``z_k = cmb(x_k, w_k, x_m)`` and ``z_m = cmb(x_m, w_m, x_k)`` for p = 1 to 31
* ``z_0 = cmb(x_0, w_0, x_0)`` and ``z_32 = cmb(x_32, w_32, x_32)`` for p = 0

``cmb(x, w, y) = sat12(x + rne(w' conj(y), 11))`` with ``w' = w >> 4`` (the
top 12 bits of the 16-bit weight, Q1.11). With ``y = (yi, yq)`` the product is
``(w'i yi + w'q yq, w'q yi - w'i yq)``. While the block's control word has
enable = 0 the weights are taken as zero, so ``z = x``.

Adaptation
~~~~~~~~~~

While the block's control word has enable = 1 and freeze = 0, each pair
updates its weights after use, with step exponent s:

* pairs 1 to 31: ``c = z_k z_m`` (plain complex product,
  ``(zi_k zi_m - zq_k zq_m, zi_k zq_m + zq_k zi_m)``), and both
  ``w_k = sat16(w_k - rne(c, s))`` and ``w_m = sat16(w_m - rne(c, s))``
* pair 0: ``w_0 = sat16(w_0 - rne(z_0^2, s))`` and
  ``w_32 = sat16(w_32 - rne(z_32^2, s))`` (design review R3)

Each pair's update is written back before the pair's next use, so the model
applies the updates of block m before block m + 1.

Both weights of a pair 1 to 31 move by the same amount, so adaptation keeps
their difference from the reset or the last host load, and settles where the
pair's E[z_k z_m] is zero. It cancels the part of the image that bins k and
64 - k have in common, such as that of a frequency-independent gain and phase
imbalance. The part that differs between them, such as that of an I/Q time
skew, stays until the host loads per-bin weights, whose difference adaptation
then keeps.

On the level ``iqc_pairfreeze`` a pair is not updated either in a block
whose mask has the pair's bit set (see Per-pair freeze).

Weights start at zero after a compute reset (each weight reads as zero until
it is written, see Weights below), and a host load replaces a weight from the
next block that the loop reads after the load is performed.

Control word
~~~~~~~~~~~~

The control word (enable, freeze, step) that a block uses is sampled once, at
the read of its pair 0, so a block never mixes two words (design review R5).
On ``iqc_pairfreeze`` the word also carries the 32-bit mask of FREEZE, which
is sampled with the other fields.

Structure
---------

========================= ===================================================
Unit                      Job
========================= ===================================================
``iqc_input``             input registers at the west edge, word counter
``iqc_polyphase``         polyphase filter, coefficient table, block position, state memory (3 macros)
``iqc_fft``               64-point FFT, two lanes
``iqc_pairing``           pairing memory (4 macros), writer and reader
``iqc_combiner``          combiner, saturation, output registers at the east edge
``iqc_adapt``             correlation, LMS update and write-back
``iqc_weights``           weight banks (3 macros), written flags, host access, cancel marks
``iqc_ahb``               AHB-Lite slave, registers, all clock-domain crossings
``iqc_reset``             compute reset synchronizer and distribution
``iqc_regfile``           wrapper of one ``fakeregfile_32x46`` with registered read data
``iqc_clock_gate``        wrapper of ``ICGx1_ASAP7_75t_R``
``iqc_sync``              two-flop synchronizer
========================= ===================================================

The package ``iqc_pkg`` holds TAPS and the fixed latencies.

Size
~~~~

The plan put the design at about 52,000 cells, with 39,000 from synthesis and
10 to 20% more from the clock trees and repair. The trial synthesis of the
full design gave 61,624 cells at TAPS 3, and 59,335, 63,008 and 63,468 at TAPS
2, 3 and 4, so a tap costs about 3,500 cells and no TAPS reaches 52,000. TAPS
is therefore 2, the nearest, and the planned size is corrected to about
60,000 cells after placement and repair (57,724 placed in the trial run). The
FFT (about 27,000 cells) and the adaptation engine (about 12,000) are the
units furthest above their estimates. Nothing is padded or cut, and the
outline is sized from the measured cell area. The routed design of run
freeze-signoff had 65,537 cells, of which 5,867 were hold buffers. The
closed design (run closure-signoff) has 61,265, of which 1,584 are hold
cells (see Hold repair).

Pipeline and stalls
~~~~~~~~~~~~~~~~~~~

Every stage up to the pairing memory carries a valid bit that moves one stage
per cycle, and its data registers load only when that valid is set, through a
clock gate whose enable is that valid. The FFT's delay lines and commutators
advance only when a valid word is at their stage, so a block's last bins reach
the pairing memory only after a fixed number of valid words of the next block
have entered (the interface specification gives the number). Input gaps of any
length and pattern are allowed. From the pairing memory on, the output runs in
bursts of 32 cycles that do not depend on the input.

State memory
~~~~~~~~~~~~

Block m of the input is written into state macro ``m mod 3`` at word address
w, one 32-bit word per input word (lane a in bits 15:0, lane b in bits 31:16,
each sample with I in the low byte). Tap t (1 to TAPS - 1) of block m reads
macro ``(m - t) mod 3`` at the same address. With TAPS = 4, tap 3 reads the
macro that is being written. The write of word w trails its read by a few
cycles, so the old word is read first.

Each macro has a flag that is set when the read side moves past word 31 of
the block being written into that macro, and cleared by the compute reset. A
read whose macro flag was clear at the read is forced to zero after the read
register. Tap t of block m is therefore zero until block m - t has been
received in full since the reset. Setting the flag at the first write instead
would let words from before a reset into the filter with TAPS = 4, since the
macro being filled is also read.

Pairing memory
~~~~~~~~~~~~~~

Two buffers of two banks (four macros). The writer fills one buffer while the
reader empties the other, so no macro is read and written in one cycle. The
reader starts a block in the cycle after the last write of that block and
reads pair p in its cycle p, 32 cycles without a gap. It then releases the
buffer. With the input sustained, the writer starts the next block into the
same buffer no earlier than the cycle after the reader's last read.

Weight loop
~~~~~~~~~~~

Cycle 0 of a pair is the cycle in which its reads are issued to the pairing
and weight macros. The fixed loop timing, counted from there, is:

============ ====================================================
Cycle        Event
============ ====================================================
0            pairing and weight reads issued, control word sampled for pair 0
2            read data registered in ``iqc_regfile``
6            ``out_valid`` with the pair at the east edge (``OUT_LATENCY``)
9            update added, saturated and registered
10           write-back issued to the weight macros (``LOOP_LATENCY``)
============ ====================================================

No stage holds a full multiplier and an adder after it. Each update is
written 10 cycles after its read, long before the pair's next read at least 32
cycles later. The update is registered in cycle 9 and reaches the macros'
write data from a register, because the final add, the saturation and the
bank select in one cycle missed the macros' setup time at SS after routing.

Weights
~~~~~~~

Weight k (16-bit I in bits 15:0, Q in bits 31:16) of pair p lies at address p,
in bank ``p mod 3`` for the lane-a bin (k = p) and bank ``(p + 1) mod 3`` for
the lane-b bin (64 - p, or 32 for p = 0). In every burst cycle the loop reads
two banks and the write-back writes two banks, and these need not be the same
two, because 32 is not a multiple of 3.

Each of the 64 weights has a written flag, cleared by the compute reset and
set by a host write or a write-back of that weight. A loop read or host read
of a weight whose flag is clear returns zero. Weights therefore start at zero
after power-up and after every compute reset, and bins pass unchanged until
the host loads weights or adaptation moves them.

Host access takes a free port cycle (design review R2):

* A host read is granted in a cycle in which the loop does not read the
  host's bank and the write-back does not write the same bank and address.
* A host write is granted in a cycle in which the write-back does not write
  the host's bank and the loop does not read the same bank and address.

The compute side starts a command in the cycle after its synchronized
request rises (``host_start``), and the command can be granted from the next
cycle on. The longest wait, from the ``host_start`` cycle to the grant, is 8
cycles during sustained bursts. With ``host_start`` in the cycle that ends with
edge 4, counted as in the interface specification (Registers, WCMD), the grant
comes at edge 12 at the latest. It occurs where the banks change their
pattern across a block boundary, early in a burst for reads and where the
write-back passes from pair 31 to pair 0 for writes. The
command is done 1 cycle after a write's grant and 3 cycles after a read's.

A host write cancels the write-back of the same weight for every pair that is
in the loop at the grant, so the host's value stands (design review R9). The
cancel marks and flags are in ungated logic. The adaptation engine's clock
gate closes only when the loop holds no pair.

Reset
~~~~~

``rst_n`` goes through a two-flop synchronizer and two registered
distribution stages, replicated by unit. ``hresetn`` is deasserted
synchronously by the AHB system and resets the ``hclk`` domain directly
(design review R6). Every flip-flop is a scan flop with a synchronous reset
where it has a reset. Data registers behind a valid bit have none.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

All crossings lie in ``iqc_ahb``.

* Control word: the fabric holds the word in CTRL and sends a copy with a
  four-phase request and acknowledge. The compute side captures the copy in
  the cycle after its synchronized request rises and acknowledges. The fabric
  sends again after any CTRL write and after either domain's reset ends, and
  keeps the request until the acknowledge comes.
* Weight command: a four-phase handshake. The compute side copies bin,
  direction and data into its own registers when the synchronized request
  rises and uses only that copy (design review R7). The fabric's send
  registers have no reset, so a fabric reset cannot change the copy. For
  three ``hclk`` cycles after a fabric reset the fabric refuses WCMD, so that
  an acknowledge that the compute side raised before it saw the request drop
  has passed its synchronizer before a new request can rise. Without that
  wait, such an acknowledge ended the next command at clock ratios under
  about 3 (``test=withdraw``).
* Status: compute-domain ready through a synchronizer; read data behind the
  weight handshake.

Floorplan
---------

The outline is a 2:1 rectangle, long east to west, sized from the trial
synthesis as macro, halo and channel area plus the cell area over 0.52. The
data flows west to east. The ten macros stand upright in one row against the
south core edge in the order S0 S1 S2 P0 P1 P2 P3 W0 W1 W2, in five
back-to-back pairs (S0 S1, S2 P0, P1 P2, P3 W0, W1 W2). Each macro has a 2 um
halo. A channel of 14 um or more holds tapped rows, and a narrower one is a
hard placement blockage (design review R10). Sample pins are on the west edge
and bin pins on the east edge, both on M4. AHB-Lite and scan pins are on the
north edge on M5. ``clk`` and ``rst_n`` are within 5 um of the southwest
corner.

The RTL is frozen at commit 7351620. It was first frozen at a0d4b8f, and
the one change since then refuses WCMD for three ``hclk`` cycles after
``hresetn`` (see Clock-domain crossings). At the 52% starting utilization
the frozen netlist gives a die of 190.62 um by 95.31 um (18,168.0 um2) and a
core of 186.30 um by 90.99 um, and this outline is the one to join the
locked limits.

Clocking and power
------------------

The ``clk`` tree starts at the southwest pin. A BUFx16f at the pin drives a
trunk on M6 and M7, at three times the minimum width (the kit's rules forbid
exactly double) and double spacing, to a second BUFx16f at the
centroid of the compute flops, and the tree is built below it. Each clock
gate is cloned once for every group of at most 16 nearby flops, and each
clone (ICGx4) drives its group with no buffer behind it, so the gates sit at
the leaves of one balanced tree. A leaf that drives free flops gets one
buffer more (BUFx4f) to match the gate's delay. Each macro has a BUFx12 of
its own beside its clock pins, fed from the input net of the nearest leaf
buffer. The upper levels of the tree are routed on M6 and M7 as well. The
``hclk`` tree is small and local to the north centre.

Signals route on M1 to M7. Power uses the M1 and M2 rails, M5 and M6 straps
at 5.4 um, M7 straps of 0.544 um at 10.8 um, and M8 and M9 straps of 1.6 um
at 5.2 um, with the supply pins on M9. Over the macro row, denser M5, M6 and
M7 straps take the macros' current from their M4 supply bars. Static drop is
judged with the chip's bumps as the only feed: a 25 um array of 16 um pads
with the supplies alternating, each pad feeding the M9 straps of its own
supply that lie under it.

Flops and clock buffers use LVT, logic RVT and LVT, and SLVT only where a
path needs it, below 25% of cells. After closure the leakage-recovery ECO
swaps cells with slack to RVT until RVT is at least 35% of cells.

Leakage recovery
----------------

The ECO changes only masters on the closed database, between the threshold
flavours of one cell. In the kit's LEF the LVT, RVT and SLVT views of each of
the 212 cells have the same size, pins and metal obstructions and differ only
in their implant layers, so no cell moves and every wire stays as routed.
Every cell that drives a clock net, from the ``clk`` and ``hclk`` pins down to
the register and macro clock pins, is kept, so insertion delay and skew do
not move. Every other LVT cell, flops included, goes to RVT, and an SLVT cell
goes to RVT or else to LVT. The swap runs in rounds by slack, from 300 ps
down to 8 ps, and each round takes back its own swaps on any path that then
fails, those with the least leakage saving first.

The ECO times functional mode at SS and FF in one OpenROAD session, on the
SPEF of the flow's final report read for each corner. On the freeze layout
(commit 7351620, run freeze-signoff) that SPEF equals sign-off's at every
corner apart from its header, and endpoint by endpoint the two timers
differed as follows:

=============== =========== ============================== ======================
Check           Endpoints   Flow minus sign-off            Worst, flow / sign-off
=============== =========== ============================== ======================
setup, SS       13,852      -1.82 to +1.82 ps              6.64 / 6.64 ps
                            (0.00 below 100 ps of slack)
hold, FF        13,848      -1.55 to +5.83 ps              13.72 / 14.42 ps
                            (at most +3.28 below 50 ps)
hold, SS        13,848      -0.74 to +0.74 ps              18.77 / 19.51 ps
=============== =========== ============================== ======================

We therefore keep 3 ps of setup and 5 ps of hold in the ECO, which covers the
largest optimistic difference of each (1.82 ps and 3.28 ps) with at least a
picosecond to spare. An endpoint that starts below a margin is held to its
own slack. Shift mode is not timed in the ECO, because its setup has over
900 ps at SS and its worst hold paths end on the same flops as the
functional ones, and neither is TT, which lies between the two corners.
Sign-off times all of them on the result.

On the closed database (run eco-signoff) the ECO swapped 15,981 cells,
6,002 of them flops, and left 4,921 LVT and 196 SLVT cells where the slack
ran out. RVT rose from 65.6% to 91.6% of cells, and standard-cell leakage
at TT fell from 41.82 uW to 15.26 uW, with setup at SS at +3.0 ps and hold
at FF at +10.4 ps in sign-off (``runs/eco.rst``).

Compact derivative
------------------

The level ``iqc_compact`` is the same frozen netlist, with the same ports,
pin edges and pin order, constraints and macro row, placed and routed again
in a die of at most 15,000 um2. Its settings are in ``compact/config.mk``,
which reads the released settings and sets again only what differs, and it
is built as its own flow variant, so the released stages and their stamps
are not touched.

Outline. The frozen netlist measures 7,973.3 um2 of cells with the flops
counted as scan flops, and the macro row with its halos takes 1,519.0 um2.
The die keeps the 2:1 shape and the 2.16 um core margin, so a core of n rows
is 0.27 n um high and 0.54 n + 4.32 um wide. 304 rows give a die of
172.80 um by 86.40 um (14,929.9 um2) and a core of 168.48 um by 82.08 um,
while 305 rows would already give 15,023 um2. The flow is therefore given the
row count (``IQC_ROWS``) and not a utilization, which the outline script
would round up (design review D4). The area beside the macros and halos is
12,309.8 um2, so the starting utilization is 64.8%, against 51.7% for
``iqc``. The own measurement holds each level to its own target within one
point, 65% here and 52% for the released levels (design review D1).

Macro row and channels. The row keeps the five back-to-back pairs, their
order and orientations on the south core edge. With 60.8 um of macros in
168.48 um, the channels are 17.65 um to 18.14 um wide from macro edge to
macro edge after rounding to the 0.432 um grid, and 13.65 um to 14.08 um
between the halos of neighbouring pairs. They hold rows, and the tap cells
stand at most 25 um apart along each row, with an end cap at each halo. The
early sign-off run and the floorplan check judge the taps on this floorplan
(design review M1).

Placement density. The cells fill 65% of the area beside the macros, above
the released placement density of 0.62, at which global placement stops
(GPL-0302). The derivative's placement density is 0.70, which leaves the
placer about 5 points above the cell density for spreading (design review
D5).

Supplies and IR drop. The grid keeps its layers, widths and pitches. The
same power in 18% less area raises the power density by about 22%, so the
released drop of 1.99% would be about 2.4% if it scaled with density alone.
The chip allows 3% per rail and the integration notes give the block 2.0%,
so the derivative is held to 2.0% per rail as well (design review D2). Its
feed points are the pads of the 25 um bump array, centred on the die, that
fall inside its outline, kept in a file of their own so that the released
levels keep theirs (design review D3). The drop is also computed with the
array shifted by half a pitch.

Margins. The tree stage's hold margin and slew margin are settings of each
level (``HOLD_SLACK_MARGIN``, ``IQC_TREE_SLEW_MARGIN``,
``IQC_TREE_SETUP_MARGIN``), whose defaults are the released values. The
derivative's first layout (run compact-1) was built with the released
12 ps, 20% and 10 ps, and its drift from the tree stage's placement
estimate to the routed extraction was then measured endpoint by endpoint
(``scripts/hold_slack.tcl``, ``scripts/hold_drift.py``) and pin by pin
(``scripts/slew_levels.tcl``).

- Hold at FF moved by -0.3 ps at the median, -4.8 ps at 1% of the 7,475
  endpoints under 40 ps, and by more than -12 ps at only two endpoints: a
  macro data input (-13.0 ps, which kept 19.3 ps) and the scan input
  ``scan_in[14]`` to a flop of the LMS update, whose wire from the
  north edge moved by -14.8 ps at FF and -17.9 ps at SS and missed hold by
  0.6 ps at SS in sign-off. Covering that one wire would take a margin of
  18 ps. Already at 15 ps the tree stage found 2,641 short endpoints
  instead of 1,813 and inserted 2,456 hold cells instead of 1,737 (a trial
  of the tree stage alone). The margin therefore stays at 12 ps, and the
  routed layout gets a hold ECO (``compact/hold_eco.tcl``). For each
  endpoint under 5 ps on the layout's own extraction, it swaps the gates of
  the worst hold path to a higher threshold of the same footprint, nearest
  the endpoint first, until hold reaches 5 ps, and passes over a gate whose
  setup slack is under 50 ps. The swap keeps every pin and wire, so nothing
  is placed or routed again. The 5 ps cover the flow timer's largest
  optimism against sign-off at FF (3.3 ps, see Leakage recovery).
- Slew at SS rose by 1.8% at the median and by 37% at 1% of the 21,821
  pins above 120 ps. Of the pins above 180 ps at the estimate, which are the
  ones that can come near the 320 ps limit, none rose by more than 25%
  (``scan_out_buffer_1/A``, 245 ps to 306 ps, the worst pin after routing).
  The larger rises, up to 63%, are on nets of 65 to 69 loads that the
  estimate put at 160 ps and routing at 260 ps. A margin of 20% holds a
  pin to 256 ps at the estimate, which a 25% rise takes exactly to the limit, so
  the 20% stays, and the worst routed pin keeps 14 ps.
- Setup moved from +8.2 ps at the tree stage to +3.5 ps after routing, so
  the tree stage's 10 ps setup margin stays.

The derivative signed off with setup at +3.5 ps at SS, hold at +2.7 ps at
FF, 1,737 hold cells and a static drop of 1.65% on VDD and 1.72% on VSS
with the array centred (run compact-signoff). With the array half a pitch
off centre the drop exceeds the 2.0% share, which no M8 and M9 grid within
the kit's width and spacing rules recovers (``runs/compact.rst``), so the
chip must centre the array on each instance.

Faster speed grade
------------------

The level ``iqc_fast`` is the frozen RTL with ``clk`` at 1.2 GHz (833 ps) in
``func``, in the released block's slot: the same outline (190.62 um by
95.31 um), ports, pin edges, pin layers and pin order, macro row and
positions, and bump feed points, so that its LEF abstract differs from the
released one at most in the supply straps. Its settings are in
``fast/config.mk``, which reads the released settings and sets again only
what differs, and it is built as its own flow variant with its own
synthesis, so the released levels and their stamps are not touched. Every
``clk`` cycle at the ports is as released, so the testbench and its cases
apply with the same latency.

Constraints. Only the ``clk`` period in ``func`` changes. The grade has its
own ``func`` and ``shift`` constraints (``constraints/iqc_fast_*.sdc``),
which differ from the released files only in the period and in the values
that follow from it: the scan ports' 40% of the period (333.2 ps), the
compute reset's bound of one ``clk`` period, and the crossings' bound of one
period of the faster clock (833 ps). ``hclk`` stays at 250 MHz and scan
shift at 100 MHz, with the same uncertainties (30 ps and 100 ps setup, 8 ps
hold) and 5% OCV. The port budgets are delays outside the block and stay in
picoseconds: 400 ps on samples, 500 ps on bins and 1.8 ns each way on
AHB-Lite.

Timing budget. At SS a stage has 833 ps. Uncertainty takes 30 ps, skew up
to 80 ps, OCV about 42 ps and the scan flop about 105 ps, which leaves about
575 ps of logic and wire against 730 ps at 1.0 GHz. Timed with these
constraints, the released layout misses by 163.6 ps on 738 endpoints, in the
FFT twiddle products, the combiner's products, the update's products and
sums, and the polyphase sums.

Synthesis. The multipliers are mapped as radix-4 Booth partial products in
carry-save trees ahead of the Kogge-Stone final adders (``-booth``), in
place of the released netlist's array multipliers, whose ripple final adder
carries the released worst path. Synthesis maps to LVT and RVT only. The
netlist has 59,542 cells and 7,428.7 um2 (7,903.2 um2 with flops counted as
scan flops), against 59,758 cells and 7,499.7 um2 for the released options
at the same period, so the faster structure costs no area.

Placement gate. Placed timing at SS with scan flops, clock gates, OCV and
uncertainty must come within 42 ps (5% of the period) before the clock tree.
Floorplan and placement keep SLVT out: the resizer's threshold swaps ignore
the dont-use list, so every SLVT cell they put in is swapped back to LVT of
the same footprint, and after detailed placement every RVT gate on the worst
path to a failing endpoint goes to LVT, followed by a setup repair that only
sizes, buffers and clones. The placed layout reads -77.4 ps and -3.73 ns
with no SLVT (run fast-2), so the gate is missed by 35 ps. Three repairs
with LVT and RVT alone and a trial of register copies missed it, and the
only repair that met it used SLVT (``runs/fast.rst``). The gate stands open,
and setup is closed after the tree, where SLVT is allowed.

Utilization. The outline is fixed, so the starting utilization follows from
the cell area. Timing-driven placement sizes the netlist already at global
placement, where the grade measures 53.9% against 51.4% at the floorplan
(run fast-1). The grade's target is therefore 54% read at global placement,
held within one point by the floorplan check and the own measurement
(``IQC_UTILIZATION_TOLERANCE``), against the released 51.85%. The placement
density stays at 0.62, above the cell density at every stage of run fast-1.

Clock. The trunk and tree structure are those of ``iqc``. Insertion delay at
most 350 ps and skew at most 80 ps at SS hold as released. The chip balances
its tree to the mean arrival at the port registers of the released block,
so that mean must stay within 10 ps of the released figure at SS and at FF
(design review S1). The own measurement times both levels from their routed
databases in the same run, one corner a session. At 833 ps the flow
constraints' ``scan_en`` paths miss by about 110 ps after the tree, and in
run fast-1 the tree stage's setup repair spent its effort there although no
sign-off mode times ``scan_en``, so the grade repairs setup after the tree on
its functional constraints (``IQC_TREE_SETUP_SDC``) and hold on the flow
constraints.

Margins. The drift of the first layout (run fast-1) from the tree stage's
placement estimate to the routed extraction was measured endpoint by
endpoint (``scripts/hold_slack.tcl``, ``scripts/hold_drift.py``). Hold at FF
moved by -0.4 ps at the median, -6.2 ps at 1% of the 7,562 endpoints under
40 ps, and -14.0 ps at worst, close to the released level's -11.1 ps, so
the tree stage keeps the released hold margin of 12 ps and a hold ECO on the
routed layout takes the few endpoints that routing moves further. Setup
moved from +7.3 ps at the tree to -4.4 ps after routing in run fast-2, so
the tree's 10 ps setup margin stays and a setup ECO takes the rest. The
slew margin stays at the released 20%, and sign-off's slew checks passed on
the closed layout.

Threshold voltage. SLVT stays at most 25% and RVT at least 35% of cells on
the closed layout. SLVT enters only with the setup repair after the tree and
the setup ECO on the routed layout, which swaps gates on failing paths to a
faster flavour of the same footprint. The grade ends with its own recovery
stage on its routed database, by the method of the leakage-recovery ECO
(Leakage recovery), with margins of 10 ps for setup and 5 ps for hold on the
routed stage's extraction. The setup ECO swaps gates on paths under 5 ps
of setup to a faster flavour and the hold ECO gates on paths under 5 ps of
hold to a slower one, each refusing a swap that would take the other below
its guard. On the closed layout 2.06% of cells are SLVT and 83.65% RVT, and
the recovery took standard-cell leakage at TT from 65.85 uW to 36.56 uW
(run fast-2).

Power and IR drop. The macros' Liberty power and the cells' switching power
rise with the clock, while the 2.5 mW a macro for IR analysis does not. At
TT the grade takes 115.0 mW (90.9 mW in the macros) on its workload at
833 ps, against 100.6 mW for ``iqc``, at the low end of the plan's estimate
of 115 to 123 mW (run fast-2-record). On the released grid its drop was 2.26% (run fast-1), over
the block's 2.0% share. The drop peaked over the macro row, where each
back-to-back pair had a 4 um band between its two macro grids with no M5 to
M7 straps, so a third of each macro's supply bars had no vias, and at the
row ends beside each pair, past the last regular M5 strap. The grade's grid
therefore lets each macro grid reach across the pair's middle, puts M5
pairs at the row ends beside each pair, M6 across the row's height and M7
columns over each pair, and keeps M5 on the macros at 0.12 um, because at
0.216 um the kit's wide via onto the macro pins breaks M4.W.3 and M4.W.5.
The settings live in ``fast/config.mk`` and leave the released grid
unchanged where unset. The drop is 1.86% on VDD and 1.88% on VSS with the
array centred (runs fast-2-signoff and fast-2-record), within the 2.0% share, which assumes
that the chip keeps its own 1.0% at the grade's current of about 164 mA at
0.7 V. With the array half a pitch east the drop exceeds the share, as on
``iqc`` (integration notes, Faster speed grade).

Simulation. The grade's design description gives ``clk`` at 0.833 ns, so the
sign-off command runs the testbench and the netlist simulations at 833 ps
against the 4 ns fabric clock, a ratio of 4.8 with five phases. At a time
precision of 1 ps the half period of 416.5 ps rounds to 417 ps and the
testbench's own latency checks drift by 1 ps a cycle, so the grade's runs use
a precision of 100 fs (the design description's ``timescale``), at which the
clock is exactly 833 ps. The testbench counts the spacing of block starts in
whole ``clk`` cycles, and it places each host transfer by moving ``hclk`` so
that the transfer ends in its planned ``clk`` cycle of the block, so the same
runs and cases serve both periods. The host case also runs at the slowest
ratio of 2.2 to 1 (``clk`` at 1.8 ns) for both levels. The own four-state
reset check runs at both clock periods, on the RTL and on the grade's
netlist.

Per-pair freeze
---------------

The level ``iqc_pairfreeze`` holds adaptation per mirror pair. A subcarrier
plan can leave a subband empty or fill it with noise alone, and a pair whose
two bins carry no signal adapts on that noise. Its weights then wander by
about one step per block and leak noise into the neighbouring bins when the
subband is brought back. CTRL freeze holds every pair at once, which is not
enough. The change is a functional ECO of the routed layout of ``iqc_eco``,
signed off with the released limits. The levels ``iqc``, ``iqc_eco``,
``iqc_compact`` and ``iqc_fast`` are not changed, their databases rebuild as
released, and on them 0x14 remains an unused address.

Function. The new register FREEZE (0x14, RW) holds one bit per pair. Bit
p = 1 holds both weights of pair p (bins p and 64 - p, or bins 0 and 32 for
p = 0) at their values, as CTRL freeze does for every pair. The bins of a
held pair are still corrected with the held weights. Host loads and reads of
its weights work as before, and a loaded value stands. CTRL enable = 0 and
CTRL freeze = 1 still stop all adaptation whatever FREEZE holds. FREEZE
resets to zero, and with FREEZE at zero the level is cycle for cycle the
released block. No port is added, so the pins, the LEF abstract and the
constraint files stay as released.

Control word. The mask in FREEZE becomes part of the control word, which
grows from 6 bits (``{step, freeze, enable}``) to 38 bits
(``{mask, step, freeze, enable}``). The fabric's send copy
(``control_send``) widens with it. A FREEZE write sets ``control_wanted``
exactly as a CTRL write does, so the whole word is sent again with the
existing four-phase handshake and *control pending* is high until the
compute side has taken it. The compute side captures the word on
``control_capture`` as before and keeps the mask in a 32-bit copy
(``ctrl_mask``), which the compute reset clears like ``ctrl_enable``. There
is no new crossing. The existing ``set_max_delay`` of one period of the
faster clock and ``set_false_path -hold`` between the two clocks cover the
wider word.

Block sample. The pairing reader samples the mask into ``mask1`` with the
other fields of the word, on the same gated clock, at the end of pair 0's
read cycle, so no block mixes two masks. The copy goes to the weight banks
as ``block_mask``. It has no second stage as the enable has, because the
selection reads it in cycle 1.

Weight loop. The bit of each pair travels with the pair through the loop,
counted as in Weight loop above:

============ =========================================================
Cycle        Event
============ =========================================================
0            reads issued, and for pair 0 the word sampled at the end of the cycle
1            ``block_mask[p]`` registered into ``track_hold[2]``
2 to 9       bit carried in ``track_hold`` beside ``track_index``
10           ``track_hold[10]`` gates the write enable of the write-back
============ =========================================================

The bit is selected in cycle 1 because the block copy holds the pair's own
block's word only from then on. Selecting it in cycle 0 would give pair 0
the previous block's bit, and selecting it a cycle earlier still would do
so for pairs 0 and 1 (design review P1). It is carried with the
pair because pairs of two blocks share the loop. With the input sustained,
the next block's pair 0 is read in pair 31's cycle 1 and ``mask1`` loads at
the end of that cycle, so pair 31 still selects its own block's bit, and
every pair in the loop is written or held under its own block's mask.

The bit gates the write enable of each lane before the enable branches to
the macros, the written flags and the host grant (lane b alike)::

    update_write_a = update_valid & ~track_cancel_a[LOOP_LATENCY] & ~track_hold[LOOP_LATENCY]

A held weight is therefore neither written nor marked as written, and its
bank stays free for the host (``host_bank_written`` reads the gated
enables). Note that a gate at the macro pin alone would still set the
written flag, and after a compute reset a held weight would then read its
value from before the reset instead of zero (design review H1). The write
enable gains one gate. The loop stays at 10 cycles, and the
``out_valid`` latency and the rate of one block per 32 cycles are unchanged.

Reset. FREEZE is cleared by ``hresetn`` and ``ctrl_mask`` by the compute
reset. ``mask1`` and ``track_hold`` have no reset, like the block's other
sampled fields and ``track_index``, because each is loaded before it is
used. The fabric sends the word again after either reset, as released. After
``hresetn`` alone the compute side keeps the old mask until it takes the
word with the mask at zero. After a compute reset alone the written flags
are clear, and the fabric sends FREEZE again with the rest of the word, so
the held pairs are held again from the first block that samples it. The
interface specification gives the outcome of each reset with FREEZE set.

Size. The fabric adds 64 ``hclk`` flops, 32 for FREEZE and 32 for the wider
send copy. The compute side adds 73 ``clk`` flops:

* 32 in ``ctrl_mask``
* 32 in ``mask1``
* 9 in ``track_hold[2]`` to ``track_hold[10]``

The plan estimated about 450 cells with the read-data path, the selection
and the repair. The built ECO (run pairfreeze-2) adds 2,204 cells and
removes 1,059, because each changed point takes its whole cone down to the
registers, so logic that the released cones share is copied rather than
reused. The copies are 1,797 cells, the new registers 137, the shift
buffers 228, the clock clones 20 and the hold buffers 4, and sizing added
18 cells. Utilization on the level's floorplan is 52.45% against the
released 51.85%, within a point of the 52% target.

Implementation. The frozen RTL, the locked testbench and the released
databases stay as they are. The changes to the RTL, to the testbench and to
the unit test of the AHB slave are patches in ``eco/pairfreeze/``, which
make applies to copies under ``build/pairfreeze/src``. The reference model
and the case generator gain the mask in place, and with the mask at zero
they behave exactly as before, so the eleven released cases are generated
byte for byte. The ECO is a chain of scripted stages on the routed database
of ``iqc_eco`` (``make pairfreeze``), each saving its database:

* The patched copy is synthesized with the released synthesis settings.
  Yosys numbers its internal names over the whole run, and the new modules
  moved ABC's result in five modules that the patch does not touch, so the
  level's netlist takes the four changed modules (``iqc``, ``iqc_ahb``,
  ``iqc_pairing``, ``iqc_weights``) from this run and keeps every other
  module as released.
* The changed points are the register, clock gate and macro inputs and the
  output ports whose function differs between the released netlist and the
  new one, with the registers, input ports and macro outputs of both as
  shared cut points. Cones equal in structure are equal; the others are
  proved equal or different by Yosys (``equiv_simple`` and
  ``equiv_induct``). The weight macros' write enables are among the changed
  points, because the new gate sits in front of them (design review P4).
* The fan-in cone of each changed point, down to the cut points, is copied
  into the routed database with every new register, whose names match the
  new netlist. The start cells that no longer drive anything are removed,
  back through their cones.
* The released layout has no spare cells, so this is an all-layer ECO. Fill
  is taken out, each new cell starts at the mean of the pins it connects to
  and is legalized with every start cell locked, and the new cells are sized
  on the placement estimate. Start cells keep their masters and places.
* Every new flop is a scan flop. The ``hclk`` flops join chain 15. The
  ``clk`` flops are inserted after the nearest flop of their clock in shift
  order, and the compute order is cut again into fifteen slices of equal
  count, so the slice boundaries move and no cell does (design review P3).
  Where a flop gets a new successor in shift order, a buffer beside it
  drives the new scan wire, because in a first route those wires loaded
  functional paths of start flops by up to 30 ps at SS. The chain
  description is written again.
* New flops take their clocks from the existing trees. They are split by
  place into groups of at most eight. A group behind a clock gate gets a
  new clone of that gate on its clock, enable and test enable, as the flow
  cloned the gates, and any other group a clone of the leaf buffer nearest
  to it, on that buffer's input. The trunk, the other sinks and the macro
  clock schedule are kept.
* The nets whose pins changed lose their wires and are routed again with
  the released layer settings, and so are the nets of start cells within
  two sites of a new cell, since the detailed router found no pin access on
  such a cell otherwise (DRT-1231). Every other wire stays.
* Setup and hold are read on the routed ECO with its own extraction. Hold
  buffers go in front of short ends, ECO cells go from RVT to LVT on paths
  that miss setup, and their nets are routed again. Fill is placed again,
  each start filler back on its site keeping its name, and the GDS is
  written.

The patched testbench starts its sweep of unused addresses at 0x18 and
checks FREEZE on its own, because the released sweep writes all ones to
0x14 and would hold every pair (design review P2). Its new runs cover held
pairs over many adapting blocks, a FREEZE change at a block boundary, a
compute reset with FREEZE set, a host load into a held pair, FREEZE and
CTRL written in consecutive transfers, and each reset alone in mid-traffic
with FREEZE set. Mutants are drawn on the patched RTL.

Targets. The level is signed off with the released limits
(``signoff/iqc_pairfreeze.limits.toml``) and a [frozen] table against the
routed database of ``iqc_eco``. The table keeps the ports, pins, pin order,
outline, the M8 and M9 power grid, and the placement of every start cell
except those that the ECO moves or removes, each listed with its reason.
The own targets are those of the released block, with one more for the
chip, which balances its clock to the mean arrival at the block's port
registers:

=============================================== ==============================
Target                                          Limit
=============================================== ==============================
Insertion delay, SS                             at most 350 ps
Skew, SS                                        at most 80 ps
Mean clock arrival at the port registers, SS    within 5 ps of ``iqc_eco``
Mean clock arrival at the port registers, FF    within 5 ps of ``iqc_eco``
Utilization                                     52% within one point
Static drop per rail, bump array centred        within the block's 2.0% share
SLVT                                            at most 25% of cells
RVT                                             at least 35% of cells
=============================================== ==============================

Standard-cell leakage at TT and power on the workload are reported against
``iqc_eco``, and the changed cells and rerouted nets are counted.

Timing budget
-------------

At SS a stage has 1000 ps. Uncertainty takes 30 ps, skew up to 80 ps, OCV
about 55 ps, and the scan flop about 105 ps (79 ps clock to QN and 26 ps
setup for ``SDFHx1_ASAP7_75t_L``). That leaves about 730 ps of logic and wire
per stage, and the RTL is pipelined to that figure (design review R11).

Hold repair
~~~~~~~~~~~

Hold is repaired once, after the clock tree, with the placement estimate at
both corners, so the repair must leave each endpoint a margin that covers
what routing takes from it later. We timed every endpoint of the freeze
layout (run freeze-signoff) twice with the flow constraints: at the
placement estimate after the tree, and with sign-off's extracted parasitics
of the routed layout. Routing moved the fast-corner hold slack by -0.3 ps
at the median, by -3.8 ps or less at 99% of the 9,168 endpoints under 40 ps,
and by -11.1 ps at worst. The hold margin is therefore 12 ps
(``HOLD_SLACK_MARGIN``), down from 20 ps.

At 20 ps the repair inserted 5,867 buffers for 5,561 endpoints. With the
hold buffers taken out of that layout, 5,482 endpoints were under 20 ps at
the fast corner, and 4,690 of them were scan inputs (SI), 619 flop data
inputs and only 171 macro inputs. A scan input takes the QN of its
neighbour in the chain through no logic, so its slack is the clock to QN
less the hold time, the 8 ps of uncertainty and the skew between the two
flops' leaves, and most links fall between 12 and 20 ps. The macros' 50 ps
input hold is not the cause: at SS each macro is clocked between 30 ps
before and 14 ps after the registers that launch into it. At 12 ps the
repair of the closed design found 1,681 endpoints short and inserted 1,584
cells.

The kit's delay cells (``HB1xp67`` to ``HB4xp67``) carry the ``xp`` that the
platform's list bars with its weak cells. Their RVT variants are freed for
hold repair alone and barred again before anything else runs, and the
repair takes ``HB4xp67_ASAP7_75t_R``, the most delay per area, so an
endpoint that is far short needs one cell where it needed a string of
buffers.

The same estimate judges slew. Routing raised the slew at the scan-out
buffer of chain 0, whose last flop lies 110 um from its pin, by 16% over the
placement estimate (304 ps to 352 ps against the 320 ps limit at SS), once
no hold buffer broke that wire. The tree stage therefore repairs each net
to 80% of its slew limit (``SLEW_MARGIN`` 20).
