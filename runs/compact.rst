Compact derivative
==================

The level ``iqc_compact`` is the released netlist placed and routed again in
a die of at most 15,000 um2. It shares the RTL, the synthesized netlist, the
ports, pin edges and pin order, the constraints and the macro row with
``iqc``, and has its own settings (``compact/config.mk``), flow variant and
stamps. This record covers the sizing, the runs that decided something, and
the signed-off layout (run compact-signoff).

Sizing
------

The frozen netlist measures 7,973.3 um2 of cells, with the flops counted as
the scan flops that replace them, and the macro row with its halos takes
1,519.0 um2. On the 0.27 um row grid a 2:1 die of 304 rows is 172.80 um by
86.40 um (14,929.9 um2), and 305 rows would already be 15,023 um2, so the
flow takes the row count (``IQC_ROWS = 304``) and not a utilization. The
outline script reported::

    cell_area_um2        7973.3
    macro_row_area_um2   1519.0
    rows                 304
    die_um               172.800 x 86.400
    core_um              168.480 x 82.080
    channel_um           17.95
    utilization_pct      64.8

The own measurement, which counts the cells of the floorplan database, reads
65.00% against the derivative's target of 65% (``iqc`` reads 51.85% against
52%). The channels between the macro pairs came out at 17.65 um to 18.14 um
after rounding to the 0.432 um grid. They hold tapped rows, and the early
sign-off run and the floorplan check passed on them in CI.

Runs
----

compact-1, placement. The released placement density of 0.62 is below the
cell density, so the derivative places at 0.70. Global placement ended its
routability passes at an estimated overflow of 33.6 (the released level
ended at 34.2) and took 6 minutes. Placed timing at SS with the functional
constraints read -10.6 ps of setup (TNS -11.7 ps) in the FFT's first twiddle
multiplier, 1% of the period, so the run went on.

compact-1, global routing. The router cleared its overflow in four extra
iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 4/30
    Total          2032471        378430           18.62%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 312353 um

``scripts/congestion_map.tcl`` reads the router's gcell grid from the
database and gives usage over capacity by region (``runs/compact_congestion.png``
and ``runs/compact_congestion.txt``). No region has an overflowed gcell.
The mean horizontal usage is highest in the east middle region (53.6%), where
the combiner and the LMS update meet above the weight banks, against 51.7%
there on ``iqc``. The peaks of 94% lie in the macro row, as on the released
level. Detailed routing therefore started, and ended with no
violation after 22 minutes.

compact-1, sign-off (run compact-signoff-1). SIGNOFF FAIL on slack alone
(record had no row yet)::

    fail hold/func/SS: -0.000631 ns (at least 0), scan_in[14] to u_adapt/cycle7_left[3][11]$_DFF_P_/SI

Drift. ``scripts/hold_slack.tcl`` at the tree stage's placement estimate and
on the routed extraction, compared by ``scripts/hold_drift.py``, gave the
derivative's own drift::

    7475 endpoints at the fast corner, routed minus estimate in ps:
      worst -14.8  1% -4.8  median -0.3  best 11.0

Only two endpoints moved by more than the 12 ps margin: a macro data input
(-13.0 ps, 19.3 ps left) and the failing scan input, whose wire from the
north edge moved by -14.8 ps at FF and -17.9 ps at SS. A trial of the tree
stage alone at 15 ps found 2,641 short endpoints instead of 1,813 and
inserted 2,456 hold cells instead of 1,737, so the margin stayed at 12 ps and
the last endpoints go to a hold ECO. ``scripts/slew_levels.tcl`` gave the
slew drift: among the pins above 180 ps at the estimate, routing raised slew
by 25% at most (``scan_out_buffer_1/A``, 245 ps to 306 ps against 320 ps),
so the 20% slew margin stays. The derivation is in the specification
(Compact derivative).

Hold ECO, first try. One RVT delay cell before the short pin, then
incremental global routing and detailed routing. The detailed router took
guides for every net and started to route the whole block again::

    Completing 70% with 851881 violations.

We stopped it, since a full reroute would have moved every wire for one
endpoint. The ECO became a threshold swap on the short path, which keeps
every cell and wire.

Hold ECO, second try. The swap session extracted the database itself.
Sign-off then failed LVS::

    fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS

The extraction had reordered the wires that it read, and the GDS writer
joined seven short end segments on M2 (``Joining path ... because of
short-edged begin or end segments`` in the merge log). The ECO now reads
the routed stage report's SPEF and leaves the database unextracted, and the
merge log has no such warning.

Hold ECO, third try. A unit slip in the search bound limited the ECO to
negative endpoints, and a first correction let it swap two clock leaf
buffers, which serve other registers, so gates on clock nets are now left
out. The final stage (``compact/hold_eco.tcl``) found 8 endpoints under
5 ps on the routed extraction and swapped 4 input buffers from LVT to RVT::

    endpoints under 5.0 ps of hold: 8
      scan_in_buffer_14                        BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (setup 432.5 ps)
    short    u_adapt/cycle7_left[3][11]$_DFF_P_/SI                        hold -2.8 to 1.4 ps
    short    u_fft/u_layer1/line_q[0][161]$_DFF_P_/D                      hold 2.7 to 2.7 ps
    repaired u_input/sample_a_q[1]$_DFF_P_/D                              hold 3.2 to 5.5 ps
    cells swapped: 4
    after: setup slow 3.5 ps, hold slow 9.9 ps, hold fast 1.4 ps

Five endpoints stay under 5 ps on the flow's timer because their paths hold
no gate off the clock network that could be swapped (four FFT delay-line
links and the scan input, which reaches 1.4 ps). Sign-off, which differs
from the flow's timer there, found them all positive.

compact-signoff. The whole sign-off run with ``--record`` on the final
layout ended in SIGNOFF PASS (28 checks passed)::

    SIGNOFF PASS iqc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop with the array shifted (run compact-ir-shifted). The same layout
with the bump array moved by half a pitch, as variants of the configuration
(``-D array=compact_shifted`` and ``compact_shifted_y``), read over the
block's 2.0% share in both directions::

    drop/VDD : 2.1203 % (at most 3), 14.8 mV at u_weights/u_bank2/u_macro (149.52, 10.704)
    drop/VSS : 2.042 % (at most 3), 14.3 mV at u_polyphase/u_state0/u_macro (23.344, 9.936)
    drop/VDD : 2.6763 % (at most 3), 18.7 mV at u_pairing/u_pair2/u_macro (89.472, 10.704)
    drop/VSS : 2.4247 % (at most 3), 17 mV at u_pairing/u_pair3/u_macro (113.632, 9.936)

About 80 of the block's 100.7 mW are drawn by the macros along the south
edge. Shifted east, the end macros lose the pad column nearest to them, and
shifted north, the south pad row moves 12.5 um further from the macro row.
The M8 and M9 straps carry that current sideways. As a trial we widened
them from 1.6 um to 2.0 um at the same 5.2 um pitch on a copy of the routed
database, and the east shift then read 1.84% and 1.71% (run
compact-ir-wide-straps). The kit's spacing table asks 1.0 um beside a wire
wider than 1.0 um on a long parallel run, so 1.6 um is the widest strap at
that pitch, and the trial cannot be built. The kit also caps M8 and M9 at
2.0 um (PDN-0107 for a 4.2 um strap), so no legal M8 and M9 grid covers more
than a third of the area for each supply, against 31% as built. As a third
trial the grid of the same routed database was rebuilt with 2.0 um straps at
a 6.0 um pitch, the widest the rules allow (run compact-ir-regrid). It read
2.02% VDD and 2.13% VSS shifted east and 2.24% and 2.74% shifted north,
still over the share, and it would change the plan's pitch. The three
attempts leave the item open (see below). What limits it is the distance
from the end macros and the macro row to the nearest pads of each supply
once the array is off centre, which the grid within the kit's rules cannot
make up.

Comparison
----------

============================== =============================== ===============================
Figure                         ``iqc`` (release-1.0)           ``iqc_compact`` (compact-signoff)
============================== =============================== ===============================
Die area                       18,168.0 um2                    14,929.9 um2
Starting utilization (own)     51.85%                          65.00%
Routed cells (own)             61,265                          61,413
Hold-repair cells              1,584                           1,737
Cell area                      8,240.1 um2                     8,255.6 um2
Wire length                    226,124 um                      220,415 um
Global-route overflow          0                               0
Setup WNS, TNS at SS           +3.4 ps, 0                      +3.5 ps, 0
Hold at FF                     +6.4 ps                         +2.7 ps
Insertion delay at SS (own)    302.0 ps                        302.7 ps
Skew at SS (own)               40.5 ps                         44.1 ps
IR, array centred              1.88% VDD, 1.99% VSS            1.65% VDD, 1.72% VSS
IR, array 12.5 um east         not run                         2.12% VDD, 2.04% VSS
IR, array 12.5 um north        not run                         2.68% VDD, 2.42% VSS
Power at TT                    100.64 mW                       100.66 mW
Standard-cell leakage at TT    41.82 uW                        38.34 uW
SLVT, RVT shares (own)         0.8%, 65.6%                     0.25%, 65.9%
============================== =============================== ===============================

The worst setup path at SS runs in the combiner's second multiplier stage,
``u_combiner/lane_path[0].cycle3_y_q[2]`` to
``u_combiner/lane_path[0].cycle4_wi_yq_low[16]`` (+3.5 ps). The worst hold at
FF is the FFT delay-line link ``u_fft/u_layer1/line_q[0][174]`` to
``line_q[0][161]`` (+2.7 ps), and the scan input ``scan_in[14]`` is the worst
at SS (+12.1 ps after its buffer's swap). The excerpts are in
``runs/compact_setup_ss.txt`` and ``runs/compact_hold_ff.txt``.

Clock figures at SS from the own measurement: the port registers lie within
13.6 ps of the mean arrival (limit 50 ps), and the macros are clocked between
33.8 ps before and 16.9 ps after the registers that launch into them.

.. image:: compact_route.png

The routed layout, cells coloured by unit, with the legend below it. The
placed layout is ``runs/compact_place.png``.

Open and not checked
--------------------

* Static drop with the bump array half a pitch off centre exceeds the 2.0%
  share (2.12% and 2.04% east, 2.68% and 2.42% north). Three attempts missed
  it: the released grid, wider M8 and M9 straps at the same pitch (1.84% and
  1.71% east, which breaks the kit's wide-metal spacing), and the widest
  legal M8 and M9 grid (2.02% and 2.13% east, 2.24% and 2.74% north). The
  integration notes ask for the array centred on each instance.
* Hold at FF has 2.7 ps to spare, less than on ``iqc``, on links that the
  ECO could not reach without new cells.
* Setup at SS has 3.5 ps to spare.
* The shifted arrays were not run on ``iqc``.
