Constance-IQC interface
=======================

The block has one compute clock ``clk`` (1.0 GHz) for the data path and one
fabric clock ``hclk`` (250 MHz) for the AHB-Lite slave. The two are
asynchronous. All inputs are sampled on the rising edge of their clock.

Ports
-----

======================= ===== ====== ==========================================
Port                    Dir   Clock  Function
======================= ===== ====== ==========================================
``clk``                 in           compute clock, southwest corner
``rst_n``               in    async  compute reset, active low
``in_valid``            in    clk    a sample word is present
``in_a_i[7:0]``         in    clk    lane a (earlier sample), I
``in_a_q[7:0]``         in    clk    lane a, Q
``in_b_i[7:0]``         in    clk    lane b (later sample), I
``in_b_q[7:0]``         in    clk    lane b, Q
``out_valid``           out   clk    a corrected pair is present
``out_first``           out   clk    the pair is pair 0 of a block
``out_a_index[5:0]``    out   clk    bin k of lane a (0 to 31)
``out_a_i[11:0]``       out   clk    lane a, I
``out_a_q[11:0]``       out   clk    lane a, Q
``out_b_index[5:0]``    out   clk    bin of lane b (32, or 64 - k)
``out_b_i[11:0]``       out   clk    lane b, I
``out_b_q[11:0]``       out   clk    lane b, Q
``hclk``                in           fabric clock
``hresetn``             in    hclk   fabric reset, active low, deasserted synchronously
``hsel``                in    hclk   slave select
``haddr[7:0]``          in    hclk   byte address
``htrans[1:0]``         in    hclk   IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``hwrite``              in    hclk   write
``hsize[2:0]``          in    hclk   transfer size, only 2 (32 bits) is legal
``hwdata[31:0]``        in    hclk   write data
``hready``              in    hclk   the previous transfer is complete
``hrdata[31:0]``        out   hclk   read data
``hreadyout``           out   hclk   this slave's transfer is complete
``hresp``               out   hclk   0 OKAY, 1 ERROR
``scan_en``             in           scan shift enable, 0 in functional mode
``scan_in[15:0]``       in           scan chain inputs
``scan_out[15:0]``      out          scan chain outputs, tied low in the RTL
======================= ===== ====== ==========================================

Samples
-------

A word is accepted at every rising edge of ``clk`` with ``in_valid`` high,
once the compute domain is out of reset. There is no backpressure. Lane a
carries the earlier sample of the word. Words are counted from the end of the
compute reset, and every 32 accepted words form one block of 64 samples. The
stream has no block marker, so both polarizations must start from the same
word.

After ``rst_n`` rises, the first edge of ``clk`` at which it reads high is
edge 1 (the synchronizer can take one more edge to resolve). A word is
accepted from edge 5 on, or edge 6 when the synchronizer takes the extra
edge. The source must hold ``in_valid`` low from the start of the reset until
edge 6 after ``rst_n`` rises, so that the first valid word starts block 0 in
both instances.

Gaps of any length and pattern are allowed between words. A block enters the
pairing memory only after its FFT has been pushed on by the first
``FLUSH_WORDS`` valid words of the next block (see the table of latencies).
When the input stops, the last block stays inside until the input resumes, so
a sequence that must be seen in full ends with one more block, which the
testbench calls the flush block.

Bins
----

Each block leaves as 32 pairs in 32 consecutive cycles with ``out_valid``
high. Pair p carries bin p on lane a and bin 64 - p on lane b, except pair 0,
which carries bin 0 on lane a and bin 32 on lane b. ``out_first`` is high with
pair 0 only. Bins are saturated 12-bit I and Q.

In cycles with ``out_valid`` low, ``out_first`` is low and the index and data
outputs hold the values of the last pair. Before the first pair after
power-up they are undefined. A compute reset does not change them.

================================================ ================================
Latency                                          Value
================================================ ================================
Word accepted to its branch output               6 cycles
``FLUSH_WORDS``: valid words of block m + 1      31
after which block m is complete in the pairing
memory
Last of those words to the block's last write    23 cycles
into the pairing memory (17 in the FFT, 6 in
the filter)
Last write into the pairing memory to the        7 cycles
block's first ``out_valid``
Burst                                            32 cycles, one pair each
Sustained rate                                   one block every 32 cycles
================================================ ================================

Cycles are counted from the ``clk`` cycle in which a word is presented at
the ports, which ends with the edge that accepts it. With any pattern of gaps,
the first pair of block m leaves 30 cycles after word 30 of block m + 1. With
the input sustained, that is 61 cycles after the last word of block m, and
each later block follows 32 cycles after the one before.

Registers
---------

The slave decodes ``haddr[7:0]``. Registers are 32 bits wide, and bits not
listed read as zero and ignore writes.

======== ======== ==== ======================================================
Address  Name     Type Fields
======== ======== ==== ======================================================
0x00     CTRL     RW   [0] enable, [1] freeze, [11:8] step exponent s
0x04     STATUS   RO   [0] compute ready, [1] control pending, [2] weight busy
0x08     WCMD     RW   [5:0] bin, [8] write; a write starts a weight command
0x0C     WDATA    RW   [15:0] weight I, [31:16] weight Q, for a weight write
0x10     WREAD    RO   [15:0] weight I, [31:16] weight Q, from the last read
0x14     FREEZE   RW   [31:0] bit p holds pair p (``iqc_pairfreeze`` only)
======== ======== ==== ======================================================

The levels ``iqc``, ``iqc_eco``, ``iqc_compact`` and ``iqc_fast`` have no
register at 0x14, which is an unused address there. Addresses 0x18 to 0xFC
are unused on every level.

All registers reset to zero on ``hresetn``. STATUS *weight busy* is the
exception. Counting the ``hclk`` edges at which ``hresetn`` reads high, a
STATUS read whose address phase ends at the first or second such edge
returns weight busy 1, and a WCMD whose address phase ends at any of the
first three gets ERROR. Weight busy stays high longer while an acknowledge
from before the reset returns to idle, and a WCMD in that time gets ERROR
too. Other addresses read as zero and ignore writes, with an OKAY response.

* CTRL. enable = 0 passes bins unchanged and stops adaptation. freeze = 1
  keeps the weights but stops adaptation. Each weight moves by
  ``c 2^-s`` per block (see the specification).
* STATUS. *compute ready* is the compute domain's reset state, synchronized
  to ``hclk``. *control pending* is high from a CTRL write, a FREEZE write
  or a reset of either domain until the compute side has taken the word:
  for ``hresetn`` from the first ``hclk`` edge at which it reads low, and for
  ``rst_n`` from the ``hclk`` edge after *compute ready* falls.
  *weight busy* is high from a WCMD write until its command is complete and
  the handshake has returned to idle.
* WCMD. Writing it starts a read or write of weight ``bin``. Counting the
  first ``clk`` edge after the end of the WCMD data phase as edge 1, the
  command is granted at edge 5 at the earliest and at edge 12 at the latest
  (each one edge later when a synchronizer takes the extra edge), and waits
  in between for a free port. A write command stores WDATA as it is at the
  WCMD write; a later WDATA write does not change the command. A read command
  loads WREAD when it completes. The host polls
  STATUS until *weight busy* is low. A WCMD write while *weight busy* is high
  or *compute ready* is low gets an ERROR response and starts nothing.
* FREEZE, on ``iqc_pairfreeze``. Bit p = 1 holds both weights of pair p
  (bins p and 64 - p, or bins 0 and 32 for p = 0) at their values, as CTRL
  freeze does for every pair. The bins of a held pair are still corrected
  with the held weights. Host loads and reads of its weights work as
  before, and a loaded value stands. CTRL enable = 0 and CTRL freeze = 1
  stop all adaptation whatever FREEZE holds. With FREEZE at zero the level
  is cycle for cycle the released block.

The fabric passes CTRL, and FREEZE where it exists, to the compute side as
one control word, which each block samples whole at the read of its pair 0. The word is
``{step[3:0], freeze, enable}`` (6 bits) on the released levels and
``{mask[31:0], step[3:0], freeze, enable}`` (38 bits) on
``iqc_pairfreeze``, where the mask is FREEZE.

Software holds pairs by writing FREEZE and then polling STATUS until
*control pending* is low before it relies on the hold. Every block whose
pair 0 is read after that uses the new mask. A block already in the loop
finishes under the previous word, so a pair can still be updated up to 41
``clk`` cycles after *control pending* falls. To hold a pair at loaded
weights, software writes FREEZE, lets that time pass after *control
pending* is low, and then loads the weights.

Weights are Q1.15. Weight k of pair p: bin k = p for k = 0 to 31, bin 64 - p
for k = 33 to 63, and bin 32 belongs to pair 0.

AHB-Lite transfers
------------------

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are all high. IDLE and BUSY transfers, and cycles with
``hsel`` or ``hready`` low, get a zero-wait OKAY and change nothing. A taken transfer
completes with no wait state, except:

* ``hsize`` other than 2, or ``haddr[1:0]`` other than 0: ERROR.
* WCMD write refused (above): ERROR.

An ERROR takes two cycles: ``hreadyout`` low with ``hresp`` high, then both
high. The refused write has no effect. A write takes effect at the end of its
data phase, so a read of the same register in the next transfer returns the
new value. Back-to-back transfers are allowed.

Concurrent requests
-------------------

============================================ ==============================================
Requests that meet                           Outcome
============================================ ==============================================
Host write and a loop update of one weight   The host's value stands. The loop's update of
                                             that weight for pairs in flight is dropped.
Host read and the write-back of that weight  The read waits to the next free cycle and
in one cycle                                 returns the written value.
Host read or write and loop traffic on other The access waits for a free port of its bank,
words                                        and is granted at edge 12 at the latest,
                                             counted as for WCMD (Registers), or edge 13
                                             when a synchronizer takes the extra edge.
CTRL write and a block boundary              The word applies to whole blocks, from the
                                             first block whose pair 0 is read after the
                                             compute side takes it. With no send in
                                             flight, the send starts at the first hclk
                                             edge after the data phase; counting the
                                             first clk edge after that hclk edge as edge
                                             1, a block whose pair 0 is read at edge 2 or
                                             earlier keeps the old word, one read at edge
                                             4 or later has the new word, and one read at
                                             edge 3 has either, as the synchronizer
                                             resolves. A block whose pair 0 is read at
                                             edge N has ``out_first`` high in the
                                             ``clk`` cycle that ends with edge N + 7.
Several CTRL writes before the word is taken A word whose send has started is delivered,
                                             then the last value written. No block uses a
                                             mix of two words.
WCMD while the compute domain is in reset    ERROR, nothing starts.
Weight command in flight at ``rst_n``        If the fabric's request is still raised when
                                             the compute reset ends, the command is
                                             performed after it, once or twice. A second
                                             write leaves the same value. A command whose
                                             acknowledge has reached the fabric is complete,
                                             and the reset then clears it with every weight.
Weight command in flight at ``hresetn``      Performed in full, with the addressed weight
                                             and data, or not at all. WREAD is not loaded.
============================================ ==============================================

On ``iqc_pairfreeze`` a FREEZE write sends the control word as a CTRL write
does, so the rows above hold with CTRL read as CTRL or FREEZE, including
the edges at which a write reaches a block. The meetings that involve
FREEZE have these outcomes:

============================================ ==============================================
Requests that meet                           Outcome
============================================ ==============================================
FREEZE and CTRL in consecutive transfers     Both take effect, in either order. With no
                                             send in flight, the first send starts at the
                                             end of the second write's data phase and
                                             carries only the first write. The second
                                             write makes the fabric send again once that
                                             handshake has ended, with both values.
                                             Blocks whose pair 0 is read between the two
                                             captures use the first word. With a send in
                                             flight, one later send carries both.
                                             *control pending* stays high until the last
                                             word has been taken.
FREEZE change at a block boundary            Each block uses the mask sampled at the read
                                             of its pair 0. Pairs of the previous block
                                             that are still in the loop finish under
                                             their own block's mask, including pair 31,
                                             whose write-back comes after the next
                                             block's pair 0 is read.
Host load into a held pair                   The load lands and stands, and host reads
                                             return it. The loop does not write a held
                                             pair, and its held write-back takes no port
                                             from the host.
WCMD during *control pending*                Independent of the control word. The command
                                             starts and completes as it would otherwise.
============================================ ==============================================

Resets
------

========================= ============================================================
Reset                     Effect
========================= ============================================================
``rst_n`` alone           The data path empties, block counting restarts, the state
                          memory history and every weight read as zero, and the compute
                          side's control word is zero (enable = 0) until the fabric
                          sends CTRL again, which it does unasked. AHB registers keep their values.
                          Counting the first ``clk`` edge at which ``rst_n`` reads low as
                          edge 1, pairs continue unchanged up to the cycle that ends with
                          edge 5, and ``out_valid`` is low after edge 5 (one edge later
                          when the synchronizer takes one more edge).
``hresetn`` alone         AHB registers go to zero, and the fabric then sends CTRL = 0,
                          which takes effect at the next block boundary. Data and
                          weights are kept.
Both                      Both effects. The order of release is free.
========================= ============================================================

On ``iqc_pairfreeze`` FREEZE is an AHB register, and with FREEZE set the
resets have these effects:

========================= ============================================================
Reset                     Effect with FREEZE set
========================= ============================================================
``rst_n`` alone           Every weight reads zero, the held ones included, and the held
                          ones stay zero until the host loads them or their bit is
                          cleared, since the loop does not write them. FREEZE keeps its value and is sent again
                          unasked with CTRL. The held pairs are held again from the
                          first block that samples the new word, and until then the
                          compute side's word is zero, so no pair adapts.
``hresetn`` alone         FREEZE reads zero from the end of the reset. The compute side
                          keeps the previous mask, with the rest of its word, until it
                          takes the word that the fabric then sends (CTRL = 0,
                          FREEZE = 0). The held weights keep their values.
Both                      Both effects. FREEZE reads zero, every weight reads zero, and
                          the word sent after the resets is zero. The order of release
                          is free.
========================= ============================================================

Minimum lengths: ``rst_n`` low for at least 16 ``clk`` cycles and 4 ``hclk``
cycles, so that the fabric sees the compute domain leave and regain ready;
``hresetn`` low for at least 1 ``hclk`` cycle. At power-up, ``hresetn`` must be
held low for at least 3 ``hclk`` cycles while ``rst_n`` is low, so that the
fabric's synchronizers settle.

The crossings assume that ``clk`` runs at least 2.2 times as fast as ``hclk``
in functional mode (4 times at the rated clocks). Scan shift runs both clocks
at 10 ns and does not use the crossings. While ``hresetn`` is low, the
slave answers OKAY with ``hreadyout`` high and takes no transfer. While the
compute domain is in reset, samples are not accepted and WCMD is refused.

With ``clk`` at least 2.2 times as fast as ``hclk``, and with every
synchronizer taking its extra edge, the handshakes take at most:

* WCMD, from the end of its data phase until STATUS *weight busy* reads 0:
  7 ``hclk`` cycles and 20 ``clk`` cycles (48 ns at the rated clocks).
* CTRL or FREEZE write with no send in flight, from the end of its data
  phase until *control pending* reads 0: 5 ``hclk`` cycles and 4 ``clk``
  cycles (24 ns at the rated clocks).
* Weight command in flight at ``rst_n``, from the end of the compute reset
  until it is performed: 11 ``clk`` cycles. Counting the first ``clk`` edge
  at which ``rst_n`` reads high as edge 1, it is granted at edge 9, or at
  edge 11 when both synchronizers take the extra edge.
