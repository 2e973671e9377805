Testbench at two clock periods
==============================

The testbench was written for ``clk`` at 1.0 ns against the 4 ns ``hclk``. At
the faster grade's 833 ps two of its runs failed for reasons of the
testbench alone (design review, T1 and T2), so the grade's bench, netlist
simulations, coverage and mutants checks could not pass. This record shows
the released testbench and the corrected one at both periods.

Faults and fixes
----------------

``test=workload`` measured the block rate as the time between the second and
the last block start, divided by the number of blocks and by the period, and
compared that real number with 32.0 for equality. At 833 ps with a 100 fs
precision the quotient is not exactly 32.0, although every block takes 32
cycles. The testbench now counts ``clk`` edges and requires exactly 32
cycles between every pair of measured block starts. ``FIGURE
cycles_per_block`` is now the mean of those whole-cycle spacings, with the
same name and format.

``test=host`` placed its 64 transfers by fixed offsets in steps of four
cycles, with a one-cycle input gap between groups to turn the phase, which
reaches every cycle position only when ``hclk`` is exactly four ``clk``
cycles. Each WCMD is now placed by moving ``hclk`` (the testbench's own
alignment task, already used by the write-back part) so that its data phase
ends in its planned cycle of the block, 0.16 ns before the ``clk`` edge that
closes it. The case holds one write and one read at each offset from -16 to
15 (``tests/gen_cases.py``, regenerated ``tests/cases/host.hex``; the other
cases are unchanged). The coverage check at 32 positions both ways and the
write-back part are kept, and ``test=host +clk_ns=1.8`` runs the case at the
slowest ratio of 2.2 to 1 for every level.

The testbench diff is 28 lines added and 5 removed. The generator's diff is
4 lines added and 10 removed, and 79 of the host case's 30,192 lines
changed.

Before and after
----------------

``signoff run --only design,bench`` in a clean clone, for ``iqc`` (1.0 ns)
and ``iqc_fast`` (833 ps). Before: commit 4493bc5, the released testbench
and case, with the grade's extra workload run at 834 ps. After: the
testbench, case and run lists of commit 86a2319.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Before, 1.0 ns
     - Before, 833 ps
     - After, 1.0 ns
     - After, 833 ps
   * - ``test=workload``
     - pass
     - fail
     - pass
     - pass
   * - ``test=workload,clk_ns=0.834``
     - not a run
     - pass
     - not a run
     - not a run
   * - ``test=host``
     - pass
     - fail
     - pass
     - pass
   * - ``test=host,clk_ns=1.8``
     - not a run
     - not a run
     - pass
     - pass
   * - the other nine runs
     - pass
     - pass
     - pass
     - pass

Before, at 833 ps::

    OPEN  bench        14 of 16 items passed, 20 s
      fail run/test=workload: BENCH FAIL: sustained rate 32.00 cycles per block, 32 specified (test workload, 880.4 ns)
      fail run/test=host: BENCH FAIL: positions not covered: writes f7dfbf7d, reads f7dfbe7d (test host, 6116.4 ns),
        after: host: writes cover 27 and reads 26 of the 32 cycle positions around a block start, 8 late loads seen

Before, at 1.0 ns::

    PASS  bench        15 of 15 items passed, 20 s

After, at 1.0 ns and at 833 ps::

    PASS  bench        16 of 16 items passed, 22 s
    PASS  bench        16 of 16 items passed, 21 s
    figures: bench_cycles_per_block=32 bench_min_cycles_per_block=32 bench_max_cycles_per_block=32 rtl_simulation_s=0.488

With the corrected testbench ``test=host`` prints at 4 to 1, 4.8 to 1 and
2.2 to 1 alike::

    host: writes cover 32 and reads 32 of the 32 cycle positions around a block start, 9 late loads seen
    host: 80 reads of adapting weights around their write-back, 46 of them new, 19 held back by it

The released case reached 27 and 26 positions at 4.8 to 1 and 17 and 17 at
2.2 to 1. The write-back part, now reached at 4.8 to 1, found no fault in
the design. The 12 runs of each level take 0.49 s of simulation together.
Sign-off reads ``hclk`` as applied at 4.0 ns and 4.004 ns, since the host
runs stretch it, within its 1%.

Failing inputs
--------------

Each corrected check was run once on a bad input, in a scratch copy that
did not land:

- the corrected testbench with the released host case, at 4.8 to 1:
  ``host: writes cover 8 and reads 8`` and ``BENCH FAIL: positions not
  covered: writes 11111111, reads 11111111 (test host, 6115.5 ns)``, and
  the same at 4 to 1 and 2.2 to 1;
- a workload case with a one-cycle input gap before block 10, which starts
  block 9 one cycle late, at 833 ps: ``FIGURE cycles_per_block 32.05`` and
  ``BENCH FAIL: block 9 starts 33 cycles after block 8, 32 specified (test
  workload, 880.4 ns)``.

Coverage and mutants
--------------------

With the corrected testbench, ``signoff run --only coverage,mutants`` gave
the same figures for ``iqc`` at 1.0 ns and ``iqc_fast`` at 833 ps: lines
99.4% (704 of 708) and branches 99.1% (211 of 213), with only four lines of
``rtl/iqc_polyphase.sv`` unreached; 30 of 30 drawn mutants caught (one
proved equivalent and one set aside, both replaced) and 20 of 20 in control
logic (two proved equivalent). No mutant survived, so no test was added.

Sign-off of the grade
---------------------

The whole sign-off of ``iqc_fast`` with ``--record`` on the closed layout of
run fast-2 (database unchanged, run fast-2-record, commit 86a2319 with the
grade's testbench rows taken out of ``signoff/pending``) now passes, and
its power comes from its own workload run at 833 ps::

    PASS  bench        16 of 16 items passed, 301 s
    PASS  power        4 of 4 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 477 s
    PASS  mutants      2 of 2 items passed, 508 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=114.97 period_ns=0.833 setup_slack_ns=0.005024 hold_slack_ns=0.004383 ...
    SIGNOFF PASS iqc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop is unchanged at 1.86% on VDD and 1.88% on VSS. With the same
testbench, ``--only bench,gatesim`` passed 16 of 16 and 24 of 24 items on
``iqc``, ``iqc_eco`` and ``iqc_compact`` (netlist simulations of each
run on the synthesized and final netlists from three random starts and from
all ones). The whole sign-off of every level with this testbench is in the
release run (``runs/release_1.3_signoff.txt``).
