Faster speed grade
==================

The level ``iqc_fast`` is the frozen RTL synthesized again for ``clk`` at
833 ps and placed and routed in the released outline, with the released
pins, macro row and feed points. It has its own settings
(``fast/config.mk``), flow variant, stamps and constraints. This record
covers the trial synthesis and placement, the runs that decided something,
and the closed layout. Figures name their run in ``runs/runs.csv``.

Released layout at 833 ps
-------------------------

The released routed layout, timed with the grade's functional constraints
on its own extraction (run fast-released-833), misses setup at SS by
163.6 ps, with 48.3 ns of negative slack over 738 endpoints: the FFT twiddle
products, the combiner's products, the update's products and sums, and the
polyphase sums. The worst path is the one that set the released figure, a
twiddle product whose ripple final adder takes most of the stage.

Trial synthesis
---------------

All trials map to LVT and RVT only, with ABC's speed script at 833 ps.
Cells and cell area are those of the synthesized netlist, and placed timing
is functional mode at SS on the placement estimate with scan flops, clock
gates, OCV and uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Run
     - Synthesis
     - Cells
     - Area (um2)
     - Placed WNS / TNS (ps)
   * - fast-t1
     - released options (Kogge-Stone adders, array multipliers)
     - 59,758
     - 7,499.7
     - -83.4 / -7,767
   * - fast-t2
     - radix-4 Booth multipliers (``-booth``)
     - 59,542
     - 7,428.7
     - -74.4 / -8,485
   * - fast-t3
     - ``-booth`` and carry-save trees for add chains (``-arith_tree``)
     - 59,892
     - 7,465.9
     - -163.0 / -12,172
   * - fast-t7
     - ``-booth`` with ABC's area script, which maps for delay
     - 86,474
     - 10,064.7
     - -77.9 / -6,699
   * - fast-t5, fast-t6
     - ``-booth`` with ABC's delay target at 600 ps and 700 ps
     - 59,542
     - 7,428.7
     - netlist identical to fast-t2

In fast-t1 to fast-t3 the placement's buffering was still free to use SLVT.
Booth partial products took 9 ps off the worst path and 0.9% off the area,
and the grade keeps them. The carry-save trees for add chains made the
twiddle products slower, and the area script cost 35% more cells, far past
the 10% that the plan treats as a sign of sizing rather than structure. The
speed script ignores ABC's delay target, so a tighter target changes
nothing.

Placement gate
--------------

The gate asks for placed timing within 42 ps (5% of the period) with LVT
and RVT only. Four ways of repairing the Booth netlist after detailed
placement were tried on the same floorplan:

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Run
     - Repair after detailed placement
     - WNS / TNS (ps)
     - SLVT
   * - fast-t4
     - the stock step (sizing, buffering, cloning, threshold swaps)
     - -5.1 / -57
     - 2.6%
   * - fast-p3
     - the stock repair, then every SLVT cell back to LVT and a second
       repair without threshold swaps
     - -65.2
     - 0.0%
   * - fast-p4
     - every RVT gate on the worst path to a failing endpoint to LVT, then
       a repair without threshold swaps
     - -68.7 / -2,223
     - 0.0%
   * - fast-p5
     - copies of every register that reaches more than 18 gates through
       synthesis buffers, one for each cluster of 12, after global
       placement (439 registers into 1,772 copies), ahead of fast-p4's
       repair
     - -165.4 before the repair
     - 0.0%

The resizer's threshold swaps ignore the dont-use list: with SLVT barred
(``set_dont_use``) a trial repair still raised the SLVT cells from 225 to
2,403, and with ``-skip_vt_swap -skip_crit_vt_swap`` it added none. The
floorplan's own repair did the same (246 SLVT cells), so the grade's
floorplan hook swaps them back to LVT. The only repair that met the gate,
fast-t4, did it with SLVT. The register copies were placed at their
clusters after global placement and made the operand paths longer; they
were dropped. The grade keeps fast-p4's repair (``fast/place_repair.tcl``),
and its placed layout in run fast-2 reads -77.4 ps and -3.73 ns with 0.0%
SLVT, so the placement gate is missed by 35 ps. The worst placed path is a
twiddle product's top bit through 22 gates of Booth selection, carry-save
tree and final adder, all LVT. The gate stands open in ``signoff/pending``
with this record as its reason, and the flow goes on to the tree, where
SLVT is allowed.

Full passes
-----------

fast-1 (the working tree of commit 4d1f749). Placement with the stock
repair: -38.5 ps and 1.6% SLVT, which the floorplan and the stock step had
put in against the dont-use list. After the tree the functional timing on
the placement estimate read -64.0 ps and -16.3 ns. The tree stage repairs
setup on the flow constraints, which leave ``scan_en`` free, and at 833 ps
those paths miss by about 110 ps, so the repair ended at -108.7 ps on
``scan_en`` and left the functional paths. Routed, setup read -69.1 ps and
hold -0.4 ps at FF. The sign-off run of this layout (run fast-1-signoff)
passed the layout, equivalence, crossings, DRC, LVS and timing-model
checks and failed on slack, and showed the testbench runs that fail at
833 ps (corrected since, ``runs/testbench_period.rst``). Its drop on the released grid was 2.26% at 114.9 mW.

fast-2 (commit d0abec9). fast-p4's placement repair, setup repair after the
tree on the functional constraints (``IQC_TREE_SETUP_SDC``), the grid
designed over the macro row, and the routed ECOs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - Synthesis
     -
     -
     - 59,542
     - 0.0%
   * - Placement
     - -77.4 / -3,730
     - -11.6
     - 64,617
     - 0.0%
   * - Tree (placement estimate)
     - +7.3 / 0
     - +11.5
     - 67,405
     - 3.7%
   * - Routed (own extraction)
     - -4.4 / -24.2
     - +3.1
     - 67,405
     - 3.7%
   * - Setup ECO
     - +5.1 / 0
     - +3.1
     - 67,405
     - 3.7%
   * - Recovery
     - +5.0 / 0
     - +4.4
     - 67,405
     - 2.06%

Global routing ended with no overflow (``congestion.txt``). The tree stage
inserted 1,590 hold cells. The setup ECO swapped 19 gates from RVT to LVT
and 8 from LVT to SLVT on 23 endpoints, the hold ECO found 3 endpoints
between 3.1 ps and 4.2 ps, all positive, with no gate it could swap, and the
recovery swapped 13,591 cells to a higher threshold.

Closed layout
-------------

.. image:: fast_route.png

The routed layout of run fast-2 (``fast_route.png``; the placed layout is
``fast_place.png`` and the congestion map at global routing
``fast_congestion.png`` with ``fast_congestion.txt``). The units sit where
they sit in ``iqc``. Its whole sign-off run (run fast-2-signoff) ended::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN iqc_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The grade's views, written from this layout with its own constraints into
``build/views/iqc_fast/``, read back with 54 of 54 items passed, among them
the written SDC's clock periods against the grade's own constraints. Its
LEF abstract has the released abstract's 216 pins, supply pins included,
shape for shape, and its obstructions on M1 to M8 start at y = 0.133 um
instead of 0.139 um. Which shape moved that edge was not traced.

The worst setup path at SS (``fast_setup_ss.txt``, +5.0 ps) runs in the
polyphase filter from a tap select to a product sum, and the worst hold path
at FF (``fast_hold_ff.txt``, +4.4 ps) is a scan-chain link from the
combiner into a product register of the FFT's second twiddle stage, one of
the three endpoints that the hold ECO listed with no gate to swap. The twiddle
products that limited placement end with slack after the tree's repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``iqc`` (closure-signoff)
     - ``iqc_fast`` (fast-2, fast-2-signoff)
   * - Cells, synthesis and routed
     - 59,784 and 61,265
     - 59,542 and 68,053
   * - Cell area, routed
     - 8,240.1 um2
     - 8,792.4 um2
   * - Utilization (own)
     - 51.85% at the floorplan
     - 53.99% at global placement (51.4% at the floorplan)
   * - Setup WNS and TNS at SS
     - +3.4 ps, 0
     - +5.0 ps, 0
   * - Hold at FF
     - +6.4 ps
     - +4.4 ps
   * - Hold-repair cells
     - 1,584
     - 1,590
   * - Insertion delay and skew at SS (own)
     - 302.0 ps, 40.5 ps
     - 311.7 ps, 53.4 ps
   * - Port-register mean at SS and FF (own)
     - 261.5 ps, 159.5 ps
     - 261.5 ps, 158.8 ps
   * - Power at TT
     - 100.6 mW
     - 114.9 mW
   * - Static drop, VDD and VSS
     - 1.88%, 1.99%
     - 1.86%, 1.88%
   * - SLVT, LVT and RVT shares (own)
     - 0.8%, 33.6%, 65.6%
     - 2.06%, 14.29%, 83.65%
   * - Standard-cell leakage at TT (own)
     - 41.82 uW (15.26 uW after the ECO of ``iqc_eco``)
     - 65.85 uW routed, 36.56 uW after recovery

Not checked or left open
------------------------

- The placement gate (above).
- The drop with the bump array half a pitch east is 2.55% on VDD and 2.22%
  on VSS, over the block's 2.0% share, as on ``iqc`` (run ir-shifted,
  integration notes); listed in ``signoff/pending``.
- The tree stage's slew margin was not measured again for the grade; the
  released 20% was kept and sign-off's slew checks passed.
- The flow constraints' ``scan_en`` paths are not repaired for 833 ps and
  miss by 475 ps at SS (integration notes, Faster speed grade); no sign-off
  mode times them.
