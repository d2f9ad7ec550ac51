==========================
Southerly-DPE interface
==========================

Southerly-DPE takes activation blocks and weight blocks on two 144-bit
valid/ready inputs from the operand buffer and returns result beats of four
FP32 sums on a 128-bit valid/ready output to the vector unit. The three
stream ports are on clk. A small APB3 register set on pclk reports weight
errors and counters. The arithmetic, the pass rules and the pipeline behind
these ports are in the Southerly-DPE specification.


Ports
=====

=========  =====  =====  =====  ==============================================
Port       Dir    Bits   Clock  Description
=========  =====  =====  =====  ==============================================
clk        in     1             core clock, 1.0 ns
rst_n      in     1      async  core reset, active low
pclk       in     1             APB clock, 10 ns, asynchronous to clk
presetn    in     1      async  APB reset, active low
act_valid  in     1      clk    activation block valid
act_ready  out    1      clk    activation block ready, registered
act_data   in     144    clk    activation block
act_tag    in     4      clk    activation tag
wgt_valid  in     1      clk    weight block valid
wgt_ready  out    1      clk    weight block ready, registered
wgt_data   in     144    clk    weight block
wgt_tag    in     6      clk    weight tag
res_valid  out    1      clk    result beat valid, registered
res_ready  in     1      clk    result beat ready, never a function of
                                res_valid
res_data   out    128    clk    four FP32 sums
res_tag    out    5      clk    column number
psel       in     1      pclk   APB select
penable    in     1      pclk   APB enable
pwrite     in     1      pclk   APB write
paddr      in     12     pclk   APB byte address
pwdata     in     32     pclk   APB write data
prdata     out    32     pclk   APB read data
pready     out    1      pclk   APB ready
pslverr    out    1      pclk   APB error
scan_en    in     1      clk    scan shift enable, 0 in functional use
scan_in    in     17            scan chain inputs, [15:0] clk, [16] pclk
scan_out   out    17            scan chain outputs, [15:0] clk, [16] pclk
=========  =====  =====  =====  ==============================================

Blocks use the layout of the specification's section Number format:
mantissas in [127:0], pair shifts in [135:128] and the exponent in
[143:136].


Transfers
=========

The three stream ports follow the same rules.

- A transfer takes place at a rising clk edge at which valid and ready are
  both 1.
- Once valid is 1, it stays 1 with data and tag unchanged until the
  transfer. The block relies on this for its inputs and keeps it on res_*
  except when rst_n clears res_valid (Resets at the ports).
- A source may withdraw a block or weight while rst_n holds its ready at 0.
- Ready may be 1 while valid is 0, and res_valid can rise while res_ready
  is 0. act_ready, wgt_ready and res_valid are registers, so none of them
  depends on the other side in the same cycle.
- act_ready and wgt_ready follow the fill level of their skid only. They
  do not follow res_ready, so a source can keep sending while the results are
  held, until the skid is full.

res_ready must never depend on res_valid. The block holds its whole
pipeline within 4 clk edges of any low res_ready, whether a result is
pending or not, so a sink that waits for res_valid before it raises
res_ready can freeze the block with no beat to offer, and it stays frozen.
A sink that is able to take a beat keeps res_ready high.


Activation tag
==============

======  ===============  =================================================
Bits    Field            Meaning
======  ===============  =================================================
[1:0]   row              accumulator row, 0 to 3
[2]     weight_last      last block that uses the current weight set
[3]     pass_last        last block of the pass
======  ===============  =================================================

A block that follows a ``weight_last`` block uses the next weight set and
waits until that set is ready. A ``pass_last`` block ends the pass, after
which the 32 result beats of the pass are sent.


Weight tag
==========

======  ===============  =================================================
Bits    Field            Meaning
======  ===============  =================================================
[4:0]   column           column number c = 8y + 2x + k
[5]     set_last         last block of the weight set
======  ===============  =================================================

A set is one block for each of the 32 columns, in any order, ending with
a ``set_last`` block. The set is ready for activations after its
``set_last`` block. Two sets, one in each bank, can be loaded before any
block uses them. The weights of a third set wait in the weight skid until
a ``weight_last`` block frees a bank, so a source must not hold back the
activations of the earlier sets until that third set has been accepted.


Results
=======

A pass produces 32 beats, one for each column.

=============  ==========================================
Bits           Contents
=============  ==========================================
res_data       row r sum in [32r+31:32r], FP32
res_tag[4:0]   column number
=============  ==========================================

A row that got no block in the pass reports +0 (0x00000000). The beats of
each pass leave in this order, east tiles first:

====  ======  ====  ======  ====  ======  ====  ======
Beat  Column  Beat  Column  Beat  Column  Beat  Column
====  ======  ====  ======  ====  ======  ====  ======
0     6       8     4       16    2       24    0
1     7       9     5       17    3       25    1
2     14      10    12      18    10      26    8
3     15      11    13      19    11      27    9
4     22      12    20      20    18      28    16
5     23      13    21      21    19      29    17
6     30      14    28      22    26      30    24
7     31      15    29      23    27      31    25
====  ======  ====  ======  ====  ======  ====  ======

Beats of one pass always leave before those of the next. With res_ready
high, the tiles on and nothing holding the block, the first beat of a pass is
valid 15 clk cycles after the transfer of its ``pass_last`` block, and the
beats follow one per cycle.


Resets at the ports
===================

Both resets are asynchronous at the port and synchronised inside. Their
minimum lengths are given in the specification's section Resets.

Let s0 be the first clk edge that samples rst_n low and d0 the first that
samples it high. "From edge e" below means from just after e.

- act_ready, wgt_ready and res_valid are 0 from s4 until d5. Transfers at
  s4 and before are still taken, and an activation block accepted then is
  dropped by the reset. A beat taken at s4 or before is a valid beat.
- act_ready and wgt_ready are 1 again from d5 on, so the first transfer can
  take place at d6.
- Every block and beat that was inside the block when the reset arrived is
  dropped, and so is every weight whose bank write would fall after s5. A
  weight taken at s1 or before can still reach its bank. The weight banks
  keep their contents but neither is ready, so the first activation after a
  reset waits for a weight set.

Let q0 be the first pclk edge that samples presetn low and r0 the first that
samples it high. pready is 0 from q2 until r2 and 1 from r2 on. An access
may start at any time after presetn rises. It waits with pready at 0 until
r2 and then completes with the read data and error of the register as it is
after the reset.

Neither reset stops the other clock domain. The specification lists what
each reset alone does to the state on both sides.


APB
===

The APB slave is APB3 on pclk. pready is 1 except during reset, so every
access has no wait states. Read data and pslverr are taken at the end of the
setup phase and held through the access phase. A write returns prdata 0.

==========  =======  ======  ===========  ======================================
Address     Name     Access  Reset value  Contents
==========  =======  ======  ===========  ======================================
0x000       ID       RO      0x44504531   identifier, "DPE1"
0x004       STATUS   RO      0x00000000   errors, busy and request pending
0x008       CTRL     WO      0x00000000   clear errors and snapshot the counters
0x010       BLOCKS   RO      0x00000000   activation blocks accepted, snapshot
0x014       BEATS    RO      0x00000000   result beats delivered, snapshot
0x018       STALLS   RO      0x00000000   stalled clk edges, snapshot
==========  =======  ======  ===========  ======================================

Every other address, including unaligned ones, reads 0 and answers with
pslverr 1, for reads and writes alike. A write to a read-only register is
ignored and answers without error. A read of CTRL returns 0 without error.

STATUS
------

=======  ================  =====================================================
Bits     Field             Meaning
=======  ================  =====================================================
[0]      weight_dup        sticky, a column was written twice in one weight set
[1]      weight_missing    sticky, a set ended with a column not written
[2]      busy              the tiles are enabled
[3]      pending           a CTRL request has not completed
[31:4]                     0
=======  ================  =====================================================

Bits [2:0] live on clk and reach STATUS through two-flop synchronisers, so a
change shows 2 to 3 pclk edges later. The sticky errors are cleared by
rst_n and by a CTRL clear, not by presetn.

CTRL
----

=======  ===========  ===================================================
Bits     Field        Write 1
=======  ===========  ===================================================
[0]      clear        clear both sticky errors
[1]      snapshot     copy the three counters into BLOCKS, BEATS, STALLS
[31:2]                ignored
=======  ===========  ===================================================

A write with bit 0 or bit 1 set starts a request to clk for each bit that
is set. STATUS.pending reads 1 from the end of the write until both sides
of every started request have returned to idle, 5 pclk cycles with clk
running at 1.0 ns. A write with neither bit set does nothing.

The clear acts on the errors at one clk edge, 3 to 4 clk edges after the
request rises on pclk. The snapshot loads all three counters into a clk
register at one clk edge, 3 to 4 clk edges after the request rises on pclk,
as the clear does. The pclk copies that BLOCKS, BEATS and STALLS read are
loaded from that register at one pclk edge before STATUS.pending falls.

Counters
--------

==========  =========================================================
Counter     Counts
==========  =========================================================
BLOCKS      activation transfers at the port
BEATS       result transfers at the port
STALLS      clk edges at which the stalled stages held
==========  =========================================================

The counters are 32 bits wide, count on clk and wrap. rst_n clears the
counters, and STALLS counts the held edges from d4 on (Resets at the ports).
It counts every held edge whether or not work is in flight, so it keeps
counting while res_ready is low at idle. The registers read over APB hold
the last snapshot. presetn clears them to 0 until a snapshot requested after
it, and rst_n leaves them alone until the next snapshot.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - CTRL write while STATUS.pending is 1 at its setup phase
     - Ignored, and answered with pslverr 1.
   * - CTRL write with both bits set
     - Both requests start and complete independently.
   * - CTRL clear and a new weight error at the same clk edge
     - The new error wins and stays set.
   * - CTRL clear and a weight error at nearby edges
     - An error set before the clear edge is cleared, one after it stays.
       The order against the APB write is free.
   * - Snapshot and counted events at nearby edges
     - The three counters are copied at the same clk edge (CTRL), so they
       agree with one another. An event at that edge or at the edge before
       falls into the next snapshot. The order against the APB write is free.
   * - Read of BLOCKS, BEATS or STALLS while a snapshot is pending
     - Returns the old or the new copy. All three change at one pclk edge,
       so software reads them once STATUS.pending is 0.
   * - STATUS read while an error or busy changes on clk
     - Returns the old or the new value. The order is free.
   * - rst_n during a CTRL request
     - The request completes. A clear acts on errors that are being reset
       anyway, and a snapshot copies the counters as they are, 0 once the
       reset has reached them.
   * - presetn during a CTRL request
     - The request is cleared on pclk. Its action may or may not take place
       on clk. STATUS.pending is 0 when the reset ends if presetn met its
       minimum length with clk running.
   * - APB access while the pclk reset is asserted
     - Waits with pready 0 and completes after the reset, as described in
       Resets at the ports.
   * - Activation and weight transfers in the same cycle
     - Independent. Each is taken if its ready is 1.
   * - Weight for a bank that is still in use
     - Waits in the weight skid. wgt_ready falls once the skid is full.
   * - Activation whose weight set is not ready
     - Waits in the activation skid. act_ready falls once the skid is full.
   * - Activation of a row that was issued at any of the 3 previous
       advance edges
     - Waits, then issues in order. Blocks never overtake each other.
   * - ``pass_last`` block less than 32 advance edges after the previous
       one
     - Waits, then issues in order.
   * - ``weight_last`` block and ``set_last`` weight issued at the same edge
     - Both take effect. They always concern different banks.
   * - Column written twice in one set
     - The later block is kept, and weight_dup is set.
   * - Set that ends with a column not written
     - The bank becomes ready, the column keeps the block last written to
       it in that bank, and weight_missing is set.
   * - res_ready low while res_valid is 1
     - The beat is held with res_data and res_tag unchanged.
   * - res_ready low while beats are on their way
     - Up to 4 more beats enter the collection buffer before the pipeline
       holds. None is lost or repeated.
   * - res_ready low, or a reset, while the tiles are off
     - Acts as usual. The tile reset and stall registers are never gated.
