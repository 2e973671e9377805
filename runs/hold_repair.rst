Hold repair at its cause
========================

The freeze layout (run freeze-signoff, commit 7351620) signed off with 5,867
hold buffers, inserted by the repair after the clock tree. They took the
design from 59,784 synthesized cells to 65,537 routed, and they sat in the
channels of the macro row as much as anywhere. We counted them by the
endpoint that each one serves, read the causes, changed the repair settings
and took the design through the flow and the whole sign-off run again. The
RTL did not change.

Count
-----

``scripts/hold_cells.tcl`` follows each hold cell (``hold*``) of the tree
stage's database to the pins that it serves. On the freeze layout 5,636 of
the 5,867 cells that the repair reported were still named so:

===================================== =======
Endpoints served                      Cells
===================================== =======
scan input (SI) of a flop             4,459
SI and a gate                         902
logic only, towards macro inputs      162
flop data input (D)                   113
===================================== =======

To see which corner asked for them, ``scripts/hold_slack.tcl`` takes the
hold cells out of that database again and lists every endpoint within 40 ps
of a miss at the placement estimate. Under the old 20 ps margin 5,482
endpoints were short at the fast corner and 310 at the slow one, which were
nearly all short at the fast corner as well. By class the fast corner's
5,482 were 4,690 scan inputs, 619 data inputs and 171 macro inputs (133 write
data, 25 write address, 13 enables and read address).

Causes
------

* Margin. Hold was repaired to 20 ps (``HOLD_SLACK_MARGIN``) at the
  placement estimate, and sign-off found +14.4 ps. ``scripts/hold_slack.tcl``
  on the tree stage's database and on the routed one with sign-off's SPEF,
  compared by ``scripts/hold_drift.py``, gives what routing took from each of
  9,168 endpoints at the fast corner: -0.3 ps at the median, -3.8 ps at the
  first percentile and -11.1 ps at worst. A margin of 12 ps covers that.
* Scan links. A scan input takes the QN of the previous flop in its chain
  through no logic, so its hold slack is the flop's clock to QN less the
  hold time, the 8 ps of uncertainty and the skew between the two flops'
  leaves. Most links fall between 12 and 20 ps, which is why the margin
  counted for so much.
* Macros. They were not the cause. ``scripts/own_measure.tcl`` now reports
  each macro's write clock against the registers that launch into it. On the
  freeze layout the macros are clocked between 30.2 ps before and 13.9 ps
  after those registers at SS, so their 50 ps input hold took 171 endpoints.
  Scheduling the macro clocks earlier would have left the other 5,300 as
  they were.
* Delay cells. The platform's ``*xp*`` entry bars the kit's ``HB1xp67`` to
  ``HB4xp67`` with its weak cells, so an endpoint far short took a string of
  BUFx2.

Fix
---

* ``HOLD_SLACK_MARGIN`` is 12 ps, derived in the specification (Hold
  repair), and moved to the clock tree settings, the only stage that repairs
  hold.
* The RVT delay cells are freed for hold repair alone in the tree stage's
  hook (``IQC_HOLD_CELLS``) and barred again after it. The repair picks
  ``HB4xp67_ASAP7_75t_R``.
* Setup and hold repair run as two calls, so that the delay cells serve only
  hold.

A trial of the tree stage at 12 ps without the delay cells inserted 1,859
cells, and with them 1,584, for 1,681 endpoints short.

The first whole run with these settings (run closure-1) inserted 1,584
cells and failed one check of sign-off, ``electrical``: the slew at the
scan-out buffer of chain 0 was 352.2 ps at SS against the 320 ps limit. The
chain ends in the far west and its output pin lies at the north centre,
and the old hold buffers had broken that 110 um wire. At the placement
estimate the pin had 303.6 ps, so routing added 16%. The tree stage now
repairs slew to 80% of each limit (``SLEW_MARGIN`` 20), which put 37 buffers
on 19 nets where 26 went on 14, and the second run (run closure-signoff)
passed.

Results
-------

Sign-off figures come from the whole sign-off run with ``--record`` on each
layout, own figures from ``scripts/own_measure.tcl``, standard-cell leakage
from sign-off's power report at TT (its per-instance table, macros left
out), all with the bench's workload.

=================================== ============ ============== ===============
Figure                              Limit        freeze-signoff closure-signoff
=================================== ============ ============== ===============
hold-repair cells                   about 1,500  5,867          1,584
routed cells                                     65,537         61,265
cell area                                        8,504.7 um2    8,240.1 um2
setup slack, SS                     >= 0         +6.6 ps        +3.4 ps
setup slack, FF                     >= 0         +344.6 ps      +347.3 ps
hold slack, SS                      >= 0         +19.5 ps       +24.7 ps
hold slack, FF                      >= 0         +14.4 ps       +6.4 ps
insertion delay, SS (own)           350 ps       299.1 ps       302.0 ps
skew at the flops, SS (own)         80 ps        36.3 ps        40.5 ps
macro clock against launching regs               -30.2 to +13.9 -32.2 to +14.2
clock-pin slew, TT                  60 ps        44.4 ps        43.9 ps
standard-cell leakage, TT                        45.2 uW        44.8 uW
total power, TT                                  101.3 mW       100.6 mW
static IR drop, worst rail          3%           1.99%          1.99%
=================================== ============ ============== ===============

Setup at SS lost 3.2 ps. The worst path is the same FFT twiddle multiplier
stage as before (``runs/closure_setup_ss.txt``), and routing moved it, not
the hold cells, which sit on scan and short paths. Hold at FF is 6.4 ps, on
a data path inside the first FFT layer (``runs/closure_hold_ff.txt``), close
to the flow's own figure after routing (6.4 ps). The hold cells were RVT
already, so their leakage was small, and the leakage figure hardly moves.
The leakage-recovery ECO (``runs/eco.rst``) starts from this database.

The tree and its figures at the flops stay within the targets, and the
clock structure of the specification is unchanged, so no new review row was
needed. Other draws of the sampled DRC windows (``--seed`` 2 to 5) are in
``runs/other_draws.txt``.

Not checked
-----------

The margin rests on one layout's drift. A layout whose routing differs more
would need the count again, which ``scripts/hold_slack.tcl`` and
``scripts/hold_drift.py`` give in a few minutes.
