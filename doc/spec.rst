=============================
Southerly-DPE specification
=============================

Southerly-DPE is a block floating-point dot-product engine for one compute
cluster of an inference accelerator. It is closed in ASAP7 at 1.0 GHz as one
hard macro, the top ``dpe`` with 16 instances of the hardened tile
``dpe_tile``. Each tile holds two dot-product columns, so the block has 32
columns. An activation block of 16 elements arrives every cycle and is
broadcast to all 32 columns. Each column multiplies it with the weight block
that it holds, sums the 16 products exactly, converts the sum exactly to FP32
and adds it into one of four FP32 accumulators, one for each interleaved
activation row. With 16 multiplier lanes per column that is 512
multiply-accumulates per cycle.

The ports, the tags and the register map are given in the Southerly-DPE
interface description. The reference model under ``model/`` implements the
arithmetic and pass rules below bit for bit, and the RTL must match it.


Number format
=============

Activations and weights use the same 144-bit block.

============  =============================================================
Bits          Contents
============  =============================================================
[127:0]       16 mantissas, 8-bit two's complement, element i in [8i+7:8i]
[135:128]     8 pair shifts, shift k applies to elements 2k and 2k+1
[143:136]     shared exponent E, bias 127
============  =============================================================

Element i has the value m\ :sub:`i` × 2^(E − 127 − s\ :sub:`i/2` − 6).
E = 255 makes the whole block NaN, whatever its mantissas.

=====================  =====  =====  ============
Element                E      shift  Value
=====================  =====  =====  ============
0x40                   127    0      1.0
0xC0                   127    0      −1.0
0x40                   127    1      0.5
0x60                   127    0      1.5
0x01                   127    0      2^−6
0x40                   128    0      2.0
=====================  =====  =====  ============


Block dot product
=================

Within a column, element i of the activation block a and of the weight
block w gives the product

    p\ :sub:`i` = (m\ :sub:`a,i` × m\ :sub:`w,i`) << (2 − s\ :sub:`a` − s\ :sub:`w`)

which is an exact 18-bit signed integer (the largest magnitude is
(−128)(−128) << 2 = 2^16). The 16 products are summed into an exact 22-bit
signed integer S, with \|S\| ≤ 2^20. The block dot product is
S × 2^(E\ :sub:`a` + E\ :sub:`w` − 268).

S has at most 21 significant bits, so the conversion to FP32 is exact and
never rounds. It follows these rules in order:

1. If either block has E = 255, the result is the quiet NaN 0x7FC00000.
2. If S = 0, the result is +0 (0x00000000).
3. Let p be the bit position of the leading one of \|S\|. The biased
   exponent is b = p + E\ :sub:`a` + E\ :sub:`w` − 141.
4. If b ≥ 255, the result is infinity with the sign of S.
5. If b ≤ 0, the result is +0. The flush always gives positive zero.
6. Otherwise the result has the sign of S, exponent b, and as fraction the
   bits of \|S\| below its leading one, left-aligned in 23 bits.

Worked examples, with every element of both blocks equal unless noted:

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 10 14

   * - Activation and weight
     - S
     - p
     - b
     - FP32
   * - 0x40, E = 127 and 0x40, E = 127 (16 × 1.0 × 1.0)
     - 2^18
     - 18
     - 131
     - 0x41800000 (16.0)
   * - element 0 only: 0x60, E = 127 and 0xC0, E = 127, shift 1
       (1.5 × −0.5)
     - −12288
     - 13
     - 126
     - 0xBF400000 (−0.75)
   * - 0x40, E = 62 and 0x40, E = 62
     - 2^18
     - 18
     - 1
     - 0x00800000 (2^−126)
   * - 0x40, E = 61 and 0x40, E = 61
     - 2^18
     - 18
     - −1
     - 0x00000000 (flushed)
   * - 0xC0, E = 127 and 0x40, E = 254
     - −2^18
     - 18
     - 258
     - 0xFF800000 (−infinity)
   * - 0x40, E = 255 and 0x40, E = 127
     - 2^18
     -
     -
     - 0x7FC00000 (NaN)

In the second example the product is (96 × −64) << 1 = −12288 = −3 × 2^12.
The bit below the leading one is set, so the fraction is 0x400000.


FP32 accumulation
=================

Each accumulator computes acc = acc + x with FP32 addition. The exact sum
of the two values is rounded to a 24-bit significand, to nearest with ties to
even, with an unbounded exponent. If the biased exponent of the rounded
result is then ≤ 0 the result is +0, and if it is ≥ 255 the result is
infinity with the sign of the sum. The remaining rules are:

- An exact zero sum is +0, so −0 never appears in the design.
- NaN in either operand gives 0x7FC00000, and once an accumulator holds NaN
  it keeps it until the pass ends.
- Infinity plus the opposite infinity gives 0x7FC00000. Infinity plus a
  finite value gives that infinity.
- Inputs are never subnormal, since the conversion flushes them. A
  subnormal operand would be read as zero.

==========================  ==========================  ==============
acc                         x                           Result
==========================  ==========================  ==============
0x41800000 (16.0)           0x42000000 (32.0)           0x42400000
0x4B800000 (2^24)           0x3F800000 (1.0)            0x4B800000
0x4B800000 (2^24)           0x40400000 (3.0)            0x4B800002
0x41800000 (16.0)           0xC1800000 (−16.0)          0x00000000
0x7F800000 (+infinity)      0xFF800000 (−infinity)      0x7FC00000
0x7F7FFFFF (largest)        0x7F7FFFFF                  0x7F800000
==========================  ==========================  ==============

The second and third rows are the two ways a tie can round. 2^24 + 1 lies
halfway between 2^24 and 2^24 + 2 and goes to the even significand 2^24,
while 2^24 + 3 goes up to 2^24 + 4.


Passes and weight sets
======================

A weight set is one weight block for each of the 32 columns. Each column
holds two weight banks, so one set can be in use while the next one loads.
Every activation block carries a tag with its row (0 to 3) and two flags:

``weight_last``
    This is the last block that uses the current weight set. The next block
    uses the next set, which is in the other bank, and waits in the
    activation skid until that set is ready. The accumulators carry on.

``pass_last``
    This block ends the pass. After it, the four sums of each column become
    that column's result, and every accumulator restarts from +0. The weight
    set stays in use.

A block may carry both flags. A pass is the run of blocks up to and
including a ``pass_last`` block, and it may span several weight sets.

For column c and row r, the result of a pass is the FP32 sum, in issue
order, of the block dot products of every block of row r in the pass with
the weight block of column c in the set that the block used. The sum starts
from +0, so a row that got no block in the pass reports +0.

As an example, let every element of activation blocks A0 and A1 be 1.0,
every element of weight set W0 be 1.0 and every element of W1 be 2.0. A0 is
sent on row 0 with ``weight_last`` and A1 on row 0 with ``pass_last`` (and
with ``weight_last`` too if another set follows). Row 0 of every column then
reports 16 + 32 = 48 (0x42400000), and rows 1 to 3 report +0. This is how a
dot product longer than 16 elements uses its own weights.

The sustained workload uses passes of 32 blocks, 8 for each row with the
rows interleaved, and sets both flags on the 32nd block. Each column then
keeps one weight block for the whole pass, so each sum is the dot product of
that row's 128 activation elements with the column's 16 weights repeated 8
times.

The weights of a set may arrive in any column order, each tagged with its
column number. The last block of the set carries ``set_last``, and the bank
is ready from then on.


Throughput
==========

=============================================  ==============================
Workload                                       Rate
=============================================  ==============================
passes of 32 blocks, 4 rows, one set per pass  1 block per cycle
a fresh set for every pass of 4 blocks         4 blocks per 32 cycles
passes of n < 32 blocks                        n blocks per 32 cycles at most
passes on two rows only                        2 blocks per 4 cycles
passes on one row only                         1 block per 4 cycles
=============================================  ==============================

A 32-block pass keeps the array busy for 32 cycles. In that time the weight
port loads the next set (32 blocks at one per cycle) into the free bank, and
the drain sends the 32 result beats of the previous pass at one per cycle.
Both are hidden, and the block sustains one activation block per cycle.
This is the rate that the bench's workload run measures (FIGURE
act_rate_pct).

A dot product that needs a fresh weight block for every 16 of its elements
is limited by the weight port. A weight block of column c covers 16 elements
of that column's weight vector and is used once by each of the four rows,
because the four accumulators hold one partial sum per row. Every 4
activation blocks therefore need 32 new weight blocks, and the port delivers
one per cycle, so the rate is 4 activation blocks per 32 cycles (12.5%). This
bound comes from the port width and the four accumulators alone, so no
design with these port widths and four accumulators does better. A
128-element dot product with its own weights is one 32-block pass with
``weight_last`` on every 4th block and runs at this rate.

Passes shorter than 32 blocks are limited by the drain. Each pass produces
32 beats, one per cycle, and a ``pass_last`` block issues no earlier than 32
advance edges after the previous one (see Issue rules). Passes that do not
interleave all four rows are also slowed by the row hold.


Pipeline
========

A block passes through four registers in the top and then the column
pipeline in every tile.

Top
    Port register, skid buffer, broadcast row register (one for each tile
    row, level with it in the west strip), tile input register.

Column
    Multiply, adder tree, conversion, four-stage accumulation loop, result
    register.

An advance edge is a rising clk edge at which the stall register that a
stage sees is 0. Every tile register except the reset, stall and tile-enable
registers, and every top stage from the skid read side to the write side of
the drain's collection buffer, changes only at advance edges. The top and the
tiles see the stall at the same edge, so the offsets below are exact in
advance edges.

For an activation block issued from the skid into the row registers at
advance edge I:

======  ======================================================================
Edge    Register that loads
======  ======================================================================
P       port register, at the transfer (P ≤ I − 2)
P + 1   skid entry
I       broadcast row register (the issue edge)
I + 1   tile input register
I + 2   multiply, 16 products with both exponents (uses the bank in the tag)
I + 3   adder tree, the exact sum S as sign and 21-bit magnitude
I + 4   conversion to FP32
I + 5   loop stage A, read the row accumulator, compare and swap
I + 6   loop stage B, align and add
I + 7   loop stage C, normalise
I + 8   loop stage D, round and write the row accumulator
I + 9   result register, 4 × FP32, only after a ``pass_last`` block
======  ======================================================================

The port register and the skid entry load on the transfer alone, so P and
P + 1 are plain clk edges. The other rows count advance edges.

For a weight block issued into the weight row register at advance edge J,
the tile weight input register loads at J + 1 and the bank is written at
J + 2. A multiply at edge M reads the bank as it was before edge M.

The loop is four stages long because blocks of one row are four edges apart
when the four rows are interleaved. Stage A of a block reads the accumulator
that stage D of the previous block of its row wrote, which the row hold
guarantees (see Issue rules). The first block of each row in a pass reads +0
instead. The result register loads at I + 9 from the accumulators as the
``pass_last`` block left them. Blocks of the next pass write an accumulator
at I + 9 at the earliest, so the capture never sees them.


Stall
=====

The result port is the only place where the block can be held from outside.
res_ready is sampled by a register at the port, and the stall then reaches
every tile and every stalled top stage through a register tree of equal
depth. Let e0 be the first edge that samples res_ready low.

======  ==========================================================  =====================
Edge    Register that loads 1                                       Tiles and top stages
======  ==========================================================  =====================
e0      res_ready sample register                                   advance
e1      top stall register                                          advance
e2      one stall register for each tile row, and a top copy        advance
e3      tile stall registers, and the top's west and east copies    advance (last)
e4                                                                  hold
======  ==========================================================  =====================

From e4 on, no tile register and no stalled top stage changes until
res_ready is sampled high again. The stall latency is therefore 4 edges.
Release is symmetric. If f0 is the first edge that samples res_ready high,
f4 is the first advance edge again, so the number of held edges equals the
number of low samples.

The stall registers of the top have no reset, so res_ready samples from the
last 4 edges of rst_n still hold the block after it. With d0 the first edge
that samples rst_n high, a low sample at d1 holds the top's stages at d5,
the first edge after the internal reset, and STALLS counts it. The tile's
own stall register is cleared by the tile reset, which changes nothing,
because the tiles are off and empty until a block arrives after the reset.

The stall acts through the stage clock gates, not through flop enables.
Each stage's valid flag is clocked through a gate that only the stall
closes, and its data through a gate that the incoming valid opens (see
Clocks and clock gating). A single block followed by idle cycles therefore
moves on and is counted once.

Three places stay outside the stall:

- The input port registers and the skid write sides load on a transfer
  alone, and act_ready and wgt_ready come from the skid fill level.
- The output register and the read side of the collection buffer advance on
  res_ready itself, in the same cycle, so a beat is never lost or presented
  twice.
- The reset, stall and tile-enable registers, the sticky errors, the
  counters and the APB crossings.

Because the whole block holds on any low res_ready, result pending or not,
the result sink must never make res_ready depend on res_valid. A sink that
waits for res_valid before raising res_ready freezes the block after reset
or between passes with no beat to offer, and nothing then moves again. The
rule is stated for the port in the interface description.


Buffers
=======

The collection buffer is what the stall latency sizes. Its write side
follows the stall, and its read side follows res_ready itself. The output
register loads a beat from the buffer whenever it is empty, whatever
res_ready is, and otherwise when its beat leaves. When res_ready falls, no
beat leaves the block from e0 on, while beats are still written at the
advance edges e0, e1, e2 and e3. With res_ready high before e0, the beat
written at e0 − 1 is still in the buffer at e0, because the full output
register does not take it. The buffer must hold these 4 beats and the beat
written at e0 − 1, 5 in all, besides the beat in the output register. A
res_ready pattern that rises and falls again does not add to this, because
over any run of edges the write side advances on the same res_ready samples
as the read side, 4 edges later. The buffer has 8 entries.

The input skids are not sized by the stall. Each holds 4 entries behind its
port register. Ready is registered and counts the block that may still
arrive while it is high, so it is 1 when

    entries + (port register full) + (ready now) < 4

and a block is accepted only if it has a place whatever the read side does.
With one block issued every cycle the skid holds one entry, and the sum is
3, so ready stays high. With three entries ready would fall in that steady
state. The stall adds nothing to this, because the read side keeps going
until the stall reaches it and ready follows the fill level, not the stall.


Result drain
============

The drain reads the result registers with read tokens. There is one result
chain for each tile row. A token is issued on the west side into the token
register of its row and moves east with 128 bits of result data. Every tile
pin is registered at both ends, so a token takes two edges per tile. The
tile that the token names puts the named column's result on the chain, and
the other tiles pass the chain on.

For a token issued at advance edge T to tile x:

- tile x′ loads the token into its input register at T + 1 + 2x′,
- tile x reads its result register and loads the chain output at T + 2 + 2x,
- the east chain register loads at T + 9, whatever x is,
- the collection buffer is written at T + 10, and the beat reaches the
  output register at T + 11 at the earliest.

Only one token is issued per edge, across the four rows, so at most one
beat reaches the east side per edge.

Let Is be the issue edge of a ``pass_last`` block. Its result register
loads at Is + 9 and may be read at the edges after that, up to and including
the edge at which the next pass's result loads. Token i (0 to 31) of the pass
is issued at Is + 2 + i and names

    x = 3 − (i >> 3),  y = (i >> 1) & 3,  k = i & 1,  column 8y + 2x + k,

with hops = x. The east tiles are read first:

======  =========  ==================  ==================  ==================
Tile x  Tokens i   Issue edge T        Read, T + 2 + 2x    East, T + 9
======  =========  ==================  ==================  ==================
3       0 to 7     Is + 2 to Is + 9    Is + 10 to Is + 17  Is + 11 to Is + 18
2       8 to 15    Is + 10 to Is + 17  Is + 16 to Is + 23  Is + 19 to Is + 26
1       16 to 23   Is + 18 to Is + 25  Is + 22 to Is + 29  Is + 27 to Is + 34
0       24 to 31   Is + 26 to Is + 33  Is + 28 to Is + 35  Is + 35 to Is + 42
======  =========  ==================  ==================  ==================

The reads of a pass fall on edges Is + 10 to Is + 35. A ``pass_last`` block
issues no earlier than Is + 32, so the next capture is at Is + 41 or later,
and every read lies inside its window with 6 edges to spare. The 32-edge
spacing also keeps the tokens of two passes apart, since one pass issues
tokens on Is + 2 to Is + 33 and the next starts at Is + 34 or later.

Issuing the west tiles first would spread the reads over 38 edges (31 for
the issue and 6 more for the hops) against a window of 32, so the last
reads would see the next pass. East first shortens the spread to 26 edges.

With res_ready high, the first beat of a pass is presented at Is + 13 and
the last at Is + 44, one per cycle. The beat order, and the layout of a
beat, are given in the interface description.


Issue rules
===========

An activation block leaves the skid at an advance edge when all of these
hold:

- the tiles are awake (see Tile enable),
- the bank that activations use is ready,
- no block of the same row was issued at any of the 3 advance edges before,
- for a ``pass_last`` block, at least 32 advance edges have passed since the
  previous ``pass_last`` block issued.

The third rule is the row hold. Without it a pass tagged 0, 1, 0, 1 would
read the row 0 accumulator for the third block while the first block's sum
is still in the loop, and row 0 would lose a product. Four interleaved rows
never meet the hold. The hold also applies across pass boundaries, so a new
pass that starts with the last row of the previous pass waits too.

A weight block leaves the weight skid at an advance edge when the tiles are
awake and the bank being loaded is not ready.


Weight banks
============

The weight-load sequencer keeps ``ready[1:0]``, ``act_bank`` (the bank for
the next issued activation block) and ``load_bank`` (the bank for the next
weight set). After reset no bank is ready and both pointers are 0.

- Issuing a ``weight_last`` block clears ``ready[act_bank]`` and toggles
  ``act_bank``.
- A weight block issues only while ``ready[load_bank]`` is 0. Issuing a
  ``set_last`` block sets ``ready[load_bank]`` and toggles ``load_bank``.

A weight for a bank that is still in use therefore waits in the weight
skid. The bank being loaded is either the one freed by the last
``weight_last`` block or one that nothing has used since reset. In the first
case every block that used it has multiplied before the first write lands,
because a weight issued at J > I writes at J + 2 while the block issued at I
multiplies at I + 2. An activation can only free a ready bank and a set can
only fill a bank that is not ready, so the two updates never meet on one
bank.

The sequencer records which columns have been written in the current set.

Repeated column
    A column written twice in one set sets the sticky ``weight_dup`` error.
    Every write goes to the bank, so the column keeps the later block.

Missing column
    If a column has not been written when ``set_last`` issues, the sticky
    ``weight_missing`` error is set. The bank still becomes ready, and the
    missing column keeps the last block written to it in this bank, which
    normally belongs to the set that used the bank before (even across a
    rst_n). The banks have no reset, so a column that was never loaded since
    power-up holds an undefined value and its results are undefined.

Either error leaves the following sets aligned, since every set ends at its
own ``set_last``. The errors are cleared from the APB side.


Tile enable
===========

The top raises the tile enable as soon as a block or a weight is in either
port register or skid, and rst_n turns it off. It drops the enable at the
edge after 16 advance edges in a row with nothing in a port register or
skid, nothing issued and no token left to issue. Held edges neither count
nor restart the count. This is longer than the 9 edges that the column
pipeline or the token chain needs to empty, so a tile is never stopped with
work in it.

Blocks and weights issue only once the enable has been on at each of the 3
edges before, when it has reached the tile root gates. A block that arrives
while the tiles are off, or at the edge at which the enable drops, issues 2
edges later than it would otherwise. For example, a block taken at P while
the tiles are off turns the enable on at P + 1 and issues at P + 4 at the
earliest, against P + 2 with the tiles on.


Clocks and clock gating
=======================

===========  ======  ========  ======================================
Clock        Port    Period    Domain
===========  ======  ========  ======================================
core         clk     1.0 ns    datapath, drain, control, APB counters
APB          pclk    10 ns     APB register set, asynchronous to clk
===========  ======  ========  ======================================

The clk tree has three levels.

1. Free-running clk. In the top it clocks the reset synchroniser, the reset
   and stall trees, the port valid bits and ready registers, the tile-enable
   logic, the sticky errors and the clk side of the APB crossings. In each
   tile it clocks the reset, tile-enable and stall registers, which sit
   ahead of the root gate on a branch padded to the tile's leaf insertion.
2. The tile root gate, one per tile. Its enable is the registered tile
   enable OR the registered reset, so a closed gate can always reopen and an
   idle tile still sees reset and stall.
3. Stage and bank gates, below the root gate in the tiles and directly on
   clk in the top. A stage's valid flags sit behind a gate whose enable is
   not stall, and its data behind a gate whose enable is incoming valid and
   not stall. Each weight bank has its own gate, opened by a write to it.
   The top's stage gates also close while the tiles are off.

Every gate's enable is ORed with the local reset, so every flop sees reset,
and every gate's test enable is scan_en. There are two exceptions, both in
front of flops that have no reset. The reset never opens the weight bank
gates, so a weight set loaded before rst_n is still in its bank afterwards,
while a write already on its way can still open them (see Resets). The
reset never opens the gate of the counter snapshot on clk either, because a
core reset must not change the snapshot while pclk may be copying it. All
gates are ICGx1_ASAP7_75t_R behind the ``dpe_clock_gate`` wrapper, which
with ``dpe_sync`` is the only place where kit cells are named.

At idle, with no valid input, no weight load and pclk running, only the top
tree up to the tile root gates, the free-running registers and the pclk
domain switch. This is what holds idle power within its limit.


Resets
======

Both resets are active low, synchronised on their own clock by two flops and
then applied synchronously. No flop has an asynchronous reset.

rst_n passes through ``dpe_sync`` and a registered tree of equal depth to
every tile and every top stage, with the last register of each branch in the
tile or next to the stage. Let s0 be the first clk edge that samples rst_n
low. The internal reset is at the top stages and at the tile reset registers
after s4, and the flops behind the gates are reset at s5. The ready outputs
use a copy of the reset one edge ahead, so they are 0 from s4 on, before the
logic behind them is in reset. At the end of the reset they stay 0 in the
first cycle after the internal reset falls. The exact edges are in the
interface description.

Each reset alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - State
     - rst_n alone
     - presetn alone
   * - act_ready, wgt_ready, res_valid
     - 0 during the reset and one cycle after
     - unchanged
   * - skids, pipelines, tokens, collection buffer
     - emptied, so accepted blocks and pending beats are dropped
     - unchanged, traffic keeps flowing
   * - weight banks
     - contents kept, and a weight whose bank write falls at s5 or earlier
       is still written. Both banks not ready, both pointers 0.
     - unchanged
   * - record of written columns, row hold and ``pass_last`` spacing
     - cleared
     - unchanged
   * - accumulators
     - restart from +0
     - unchanged
   * - sticky errors, counters (clk)
     - cleared
     - unchanged
   * - counter copies read over APB
     - kept, until the next snapshot
     - cleared to 0
   * - CTRL request in flight
     - completes, since the clk side of the handshake has no reset
     - cleared on pclk, so the action may or may not take place on clk, and
       STATUS shows none pending once the reset ends
   * - pready
     - 1
     - 0 during the reset

Minimum lengths:

==========  ===================
Reset       Minimum low time
==========  ===================
rst_n       8 clk cycles
presetn     4 pclk cycles, with clk running
==========  ===================

For rst_n, every flop needs the internal reset at two consecutive edges. The
first opens the tile root gates and the stage gates, whose enables include
the reset, and the second resets the flops behind them. rst_n is
asynchronous to clk, and the synchroniser can lose one cycle at each end of
the pulse to metastability, which makes 4 cycles. The tree delays the reset
by the same number of edges everywhere and adds nothing to the length. The
clk side of the APB crossings has no reset, so no handshake needs clearing.
The logic thus needs 4 cycles, and the specification asks for 8 to keep a factor of two.

For presetn, the internal pclk reset clears the request flags at its first
edge. The clk side follows with its acknowledge within 3 clk cycles, well
inside that pclk cycle, and the acknowledge synchroniser on pclk takes 2 more
edges. After 3 pclk edges of internal reset no request is pending, and with
one cycle lost to sampling the asynchronous presetn that gives 4 cycles. If
clk is stopped during presetn, a request in flight can stay pending after
the reset, and CTRL writes are refused until clk runs.

Every reset length is tested alone and together with the other, from a
random start state, and at each cycle of a CTRL handshake.


Modes and scan
==============

There are two modes. In func, scan_en is 0, which the test protocol
guarantees, and the functional constraints of both levels hold it there by
case analysis. clk and pclk are asynchronous in func, so every path between
them has a 1 ns bound and no hold check.

In shift, both clocks run at 10 ns, and the tester drives clk and pclk from
one timing edge, at the shift edges and at the capture edge alike. The
switch of scan_en between the last shift and the capture edge is timed at
test speed. In shift mode scan_en is an input on clk with the 4 ns budget at
the top (5 ns at the tile). Its paths into the scan enables of the pclk
registers (chain 16 and the pclk clock gates) are timed as synchronous
paths, since the tester drives both clocks from one edge. Every other path
between the clocks keeps the 1 ns bound of the functional mode. Under the
bound, those scan_en paths could not meet the 4 ns shift budget that the
port limits ask for.

The paths between the clocks also keep their hold checks in shift, in both
directions. At the capture edge scan_en is 0, so the first stage of a
synchroniser takes D from flops of the other clock that the same tester edge
launches. The first stages of the CTRL request synchroniser on clk
(``u_apb_regs.u_request_sync``), fed from the pclk flops ``clear_request``
and ``snapshot_request``, are clocked about 100 ps after the clk port
registers' mean, which itself lies well after pclk's (integration notes,
Clocks and port budgets). Without the check they could take the value
launched at the capture edge itself, not the one that test generation
predicts. From clk to pclk the clk launch comes after the pclk capture, so
that direction holds with margin. The layout flow restores the hold check
from pclk to clk in its repair sessions, which read the functional
constraints (flow/top/session.tcl, ``read_flow_constraints``), so that
repair pads these paths.

Hold repair at both levels runs with scan_en released, so that
its paths into the SE pins are repaired too: tile sign-off 3 found 9 of them
6.4 ps short at FF when the tile's repair held scan_en at 0. The scan_en
tree at the top is sized for slew and load only,
with a BUFx4f for each group of up to 48 loads in a 60 um bin and a BUFx12f
over up to 16 of those in a 180 um bin. An earlier 1 ns bound in func left
the tiles' scan_en trees, which the tile constraints never timed, 1,079.8 ps
over it in the flat timing of top route 3, and its 260 buffers added to the
crowding of the west strip. Scan is full scan with mux-D scan flops, stitched in the
netlist after synthesis (scan_out is tied to 0 in the RTL).

Chains never cross clock domains. Each tile has four clk chains. The top
stitches the four chains of tile (x, y) and a sixteenth of its own clk flops
into chain 4y + x, and its pclk flops into chain 16. Every chain starts on
the synchronisers' first stages among its flops, since a first stage at the
end of a chain's top part would feed the scan_out port or a tile's scan_in
as well as its second stage (in top sign-off 3 the stitch's filter had
missed them and chain 16 ended on one; in top sign-off 6 chain 9 ended on
the clk side of the CTRL snapshot request, when only chain 16 had the rule),
and the stitch stops if a chain still ends on one. The top ports
are scan_in[16:0] and scan_out[16:0]. A scan shift simulation runs every
chain. Starting a chain on a first stage puts its scan input, behind the
port buffer, straight onto that flop's SI pin: on top route 10 scan_in[10]
and scan_in[9] then missed hold at SS by 13.6 and 5.1 ps (top sign-off 7)
into the reset synchroniser of the stall control and the clk side of the
CTRL request, whose clocks arrive about 100 ps after the port registers'
mean that the input budgets count from, while FF passed. The timing ECO on
the routed top reads hold at SS as well as FF, and on such a path swaps the
port buffer and the flop to RVT, which gave +1.4 ps at SS in the flow's own
timing of top route 10. A hold miss that is left with every data cell of
its path RVT makes the leaf buffer that clocks the launching register RVT,
unless that leaf clocks a port register (flow/top/eco.tcl).

Each top port that switches has a BUFx4 of its own next to it, inserted
after global placement, unless all its neighbours are buffers or inverters:
sign-off accepts only those, or pads, at a port. Top sign-off 3 found 38
ports that met logic with nothing between, and scan_in[9] missing hold by
30.6 ps at SS over a bare wire that hold repair could not lengthen; top
route 7 then buffered 49 ports, and top sign-off 4 found 19 more that the
script had taken as plain (rst_n and presetn into their synchronisers,
scan_out from the tiles and from chain 16's last flop). Inputs whose only
loads are register D pins are left to hold repair, which puts a delay cell
at each of them (all 310 in top route 7), since 300 more buffers would crowd
the west strip; the resets are not, since their hold is a false path and
hold repair never reaches them. The repair after the first global route
buffers any input that hold repair left bare, before the detailed route.


Partitions and floorplan
========================

The levels are ``dpe`` and ``dpe_tile``. The tile instances are named
``u_tile_x<X>y<Y>``, with x from 0 to 3 west to east and y from 0 to 3 south
to north. Column number 8y + 2x + k names column k of tile (x, y).

::

              north
     +------+---------------------------+------+
     |      | x0y3 | x1y3 | x2y3 | x3y3 |      |
     |      |------+------+------+------|      |
     | west | x0y2 | x1y2 | x2y2 | x3y2 | east |
     | 20um |------+------+------+------| 18um |
     |      | x0y1 | x1y1 | x2y1 | x3y1 |      |
     |      |------+------+------+------|      |
     |      | x0y0 | x1y0 | x2y0 | x3y0 |      |
     +------+---------------------------+------+
     |  south strip 10um: APB, resets,         |
     |  clocks, scan                           |
     +-----------------------------------------+

Tile pins
---------

Every tile pin is a flop at the tile boundary.

=========================================  =====  =====  ========================
Pin                                        Dir    Bits   Side
=========================================  =====  =====  ========================
act_valid, act_tag, act_data               in     149    west
wgt_valid, wgt_bank, wgt_data              in     147    west
tok_in_valid, tok_in_hops, tok_in_col      in     8      west
res_in_data                                in     128    west
tok_out_valid, tok_out_hops, tok_out_col   out    8      east
res_out_data                               out    128    east
clk, reset, stall, tile_en                 in     4      south, clk in the middle
scan_en, scan_in[3:0]                      in     5      south
scan_out[3:0]                              out    4      south
=========================================  =====  =====  ========================

The tile's act_tag is {bank, pass_last, row[1:0]}, since the top resolves
``weight_last`` into the bank bit. wgt_valid has one bit for each column of
the tile. tok_in_hops counts the tiles still to pass, 0 meaning this tile,
and the tile passes hops − 1 (modulo 4) on. The tile puts its own result[k]
on res_out_data when the token arrives with no hops left, with k =
tok_in_col[0], and passes res_in_data on otherwise.

The west edge holds 432 pins on 81 um, one every 0.19 um, or about every
fourth M4 track. West and east pins are on M4, south pins on M3.

Tile views
----------

The top reads the tile as a hard macro from its abstract (LEF) and one
Liberty timing view per corner, each written in an OpenROAD session of its
own from the routed tile with its extracted parasitics
(flow/tile/views.tcl), from the functional constraints without port drivers.
The model's checks at the data pins are scalars, taken at one input slew.
Each data input carries the kit's max_transition of 320 ps (that of every
ASAP7 cell library), and each check is taken where it is hardest: setup and
recovery from a model written at 320 ps on every data input, hold and
removal from one written at an ideal edge. Any slew within the limit then
meets the view's checks in the flat design too; at wgt_data[123] the setup
at SS went from -50.1 ps to +9.9 ps. The abstract gives each M5 supply strap
as abutting pieces of about 5.3 um (section Power grid).

The tile views carry no derates, since the model writer leaves them out,
and the top's timing derates a macro's arc as one cell delay. A clock to
output arc then takes 5% of all of it, much as the tile's own paths would,
but a setup or hold check at a tile input is not derated at all, where
inside the tile its data path would be late and its clock path early. By
that reasoning, which was not measured, the top's own timing at the tile
inputs is optimistic by about 5% of the tile's clock insertion and input
path together, some 15 ps at SS. The flat timing over both levels
(tests/own/flat_timing.tcl) times the tiles' cells with the derates and
passes in both modes at every corner. The top's hand-off views do carry the
derates (integration notes, Hand-off views).

Sizes
-----

The RTL is frozen, and the outline below is fixed with it. Any RTL change
from here on needs a reason from a report, a review or a failing test.

The tile is sized from its cells. The frozen RTL synthesises to 28,341 cells
and, once every flop is a scan flop, to 3,643.9 um² of cell area. At the
starting utilisation of 58% that needs 6,282.6 um² of core, a square of
79.26 um. Rounded up to the site width (0.054 um) and the row height
(0.270 um), the core is 79.272 by 79.380 um (294 rows), and with a margin of
1.08 um on each side the tile is 81.432 by 81.540 um.

Tiles sit on a pitch of the tile size plus a channel, and every tile corner
lies on the placement grid and on the top's routing tracks, because the
tile's pins sit on its own tracks. That puts the corners on a grid of
0.432 um across (the site width and the M5 track pitch) and 2.160 um up (the
row height and the M4 track pitch). The largest pitch on that grid with
channels of at most 12 um is 93.312 um across and 92.880 um up, which leaves
channels of 11.880 um between columns and 11.340 um between rows, and an
array of 4 × 81.432 + 3 × 11.880 = 361.368 um across and 4 × 81.540 + 3 ×
11.340 = 360.180 um high. The strips then give

- width: 19.872 (west) + 361.368 + 18.036 (east) = 399.276 um,
- height: 10.800 (south) + 360.180 + 0.540 (north edge) = 371.520 um.

=====================  ======================  ======================
Outline                Tile (um)               Top (um)
=====================  ======================  ======================
die                    81.432 × 81.540         399.276 × 371.520
core                   79.272 × 79.380         398.196 × 370.440
aspect ratio           1.00                    1.075
=====================  ======================  ======================

The top's core lies two row heights (0.540 um) inside the die on every side,
because pdngen drops the vias of a rail that lies on the die edge. The north
tile row keeps the same margin. The floorplan check in CI holds both levels
to these figures.

The west strip holds the port registers, both skids, the four broadcast row
registers and four weight row registers (each level with its tile row), the
weight-load sequencer and the token issue. The east strip holds the east
chain registers, the collection buffer and the output register. The south
strip holds the APB register set, the synchronisers, the reset and clock
entry and the scan ports. The strip widths are set by the row length that
taps need rather than by cell area, because the stock tap placement skips
rows shorter than 14 um beside a macro. An east strip of 12 um was too
narrow, and any row shorter than 14 um that holds cells gets taps from the project's
own script.

The horizontal channels hold the stall registers, the clock tree buffers and
any repeaters. Each tile row's activation and weight buses run east over the
row on M6 and drop to the tile pins in the vertical channel west of each
tile. Result and token chains cross each vertical channel straight on M4.
The middle of each vertical channel holds one column of repeaters for the
tile-row buses: short rows 2.592 um wide, each with a tap, under a soft
keep-out that the global placer leaves to repair buffers, and a hard
keep-out over the rest of the channel. The floorplan check in CI holds every
cell in a vertical channel to its column, and to taps and repeaters.

The column and a slew limit on the tile's inputs came from top route 8,
where each bus bit had one driver in the west strip for the four tiles of
its row, about 300 um of wire: 240 tile input pins on 141 of those nets saw
more than the kit's 320 ps of slew at SS, up to 1.27 ns, and the flat timing
of both levels missed setup by 30.9 ps at SS on one of them, while
sign-off, reading tile views with no limit on their inputs, passed it by
168 ps. The tile views now give each data input the kit's max_transition of
320 ps, and take setup from a model written at that slew (section Tile
views). With that limit and no cells in the vertical channels, repair's
buffers were legalised into the horizontal channels up to 80 um from their
pins, and placement left 150 slew violations (up to 598 ps) with setup at
+18.5 ps at SS, and the global route overflowed by 586 (top route 9, first
placement). With the columns, placement left 26 violations (up to 413 ps)
and setup at +87.3 ps, which the later repairs take.

In the tile, column 0 fills the south half and column 1 the north half, and
data flows west to east. Input registers and multipliers are on the west
side, the adder tree in the middle, and conversion, accumulation and the
result registers on the east side.

Pin sides of the top
--------------------

=====  ===============================================================
Side   Ports
=====  ===============================================================
west   act_valid, act_ready, act_data, act_tag, wgt_valid, wgt_ready,
       wgt_data, wgt_tag (302 pins)
east   res_valid, res_ready, res_data, res_tag (135 pins)
south  clk, pclk, rst_n, presetn, APB, scan_en, scan_in, scan_out
=====  ===============================================================

Power grid
----------

Tiles route signals and power on M1 to M5. Their grid is M1 and M2 rails
with vertical M5 straps, and the M5 straps are the tile's supply pins. The
top routes signals up to M7, over the tiles on M6 and M7, and its power mesh
is on M8 and M9. The mesh reaches the tile straps and the strip rails through
stacked vias. The chip feeds VDD and VSS from its bump array, one site of
each rail every 40 um in each direction, which gives about 80 sites of each
rail over the die. These sites are the top's power sources in the IR
analysis.

Each via stack from the top's M5 straps to M8 has four rows of cuts, so
its M6 and M7 shapes are 0.29 um tall, within M6's 0.64 um limit on
vertical width. Stacks as tall as the 1.6 um M8 strap broke that rule at
every crossing (1,718 drc markers in top sign-off 2). The top's M5 straps
stop half a row short of each tile, beyond the outermost rail of every
channel row. When they stopped at that rail, the rail had its M2 to M5 vias
only in the strips, and VSS dropped by 13.9% at a clock buffer in the channel
between tile rows 0 and 1 (top sign-off 2).

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. The tile gets 1% from its M5 straps to its cells,
and the top gets 2% from the bumps to the tile straps and strip rails.
The M8 and M9 straps are 1.96 um wide at a pitch of 10.8 um per rail, near
the kit's 2 um limit: with 1.6 um straps (top route 7) the mesh took about
10.7 of the 14.1 mV that the west strip's cells dropped on VSS, since the
first column of VSS bumps lies 35 um east of the die's edge.

The sign-off command draws a hardened block's whole current at one node in
the middle of each of its supply pin shapes. The tile's pins are its 0.12 um
M5 straps, 79 um long at about 3.9 ohm per um. Given whole, each strap's
1.4 mA entered the top up to 5 um from the nearest via stack, and that piece
of strap, which the tile's cells do not draw their current through, gave
most of the command's figure: 3.52% on VDD and 3.59% on VSS at the tiles
(top sign-off 5). The tile's abstract therefore gives each strap as 15
abutting pieces of about 5.3 um (flow/tile/split_supply_pins.py), the same
shape, with the same 89,220 VDD and 87,983 VSS vias from pdngen, so that the
current enters along the strap as the tile's rows draw it. On top route 8's
layout read with that abstract, the command gave 1.09% on VDD and 1.62% on
VSS. The project's own check (tests/own/ir_levels.py) runs the same solver
and adds the tile's own drop from its sign-off, to judge both levels
together against 3%: on top route 8 the top drops 1.09% on VDD and 1.61% on
VSS, and both levels 1.30% and 1.82%.

Clock tree
----------

clk enters at the middle of the south edge. A balanced tree in the
horizontal channels reaches the 16 tile clock pins, which sit at the middle
of each tile's south edge. The top's own flops hang on a tree of their own
below a root buffer next to the clock pin, and the two roots are padded so
that the mean arrival at the top's registers meets the middle of the tiles'
own spread (the tile view's minimum and maximum clock tree path behind its
pin). Clock buffers are LVT, so that the insertion stays short.

The tree builder leaves the top's leaf groups (the registers on one leaf
net) spread over about 120 ps. They are levelled to the 99th percentile of
the group means at SS, and to their mean at FF, with BUFx4 pads. A pad goes
in front of the input of the highest driver whose whole subtree needs it,
so that groups share their pads in the common part of the tree, where the
timer's pessimism removal takes the pads out of hold checks, and every leaf
net keeps its own BUFx12 driver. Both levellings are repeated on the first
global route. Where a leaf net also feeds a repair buffer, the group cannot
be padded at its driver, and its pads go right in front of its registers as
BUFx12, the tree's own buffer: BUFx4 pads there gave 35 tile_reset clock pins
112.7 ps of slew at TT in top sign-off 3. That was not the cause: in top
sign-off 4 the same registers read 111.2 ps behind four leaf nets whose
registers sit 115 to 186 um apart, next to their tiles. A leaf net wider
than 90 um is therefore split into groups of at most 45 um, each behind a
BUFx12 at its centre, so that all its registers pass one more buffer. The
repair after the first global route does it, ahead of the levelling, on the
routed clock wires (flow/top/clock_leaves.tcl). Top route 8 split four nets
this way, and top sign-off 5 then found 21 registers at 89.4 ps behind leaf
nets whose registers sit close together but 50 to 120 um from their
driver; the extent now counts the driver, and a net over 60 um is split. In top route 3 each group had its own chain of pads in front
of its registers, levelled to the latest group: 1,912 pads, 8,065 hold
buffers after the tree and 100.9 ps of clock pin slew where a pad drove a
leaf 100 um wide. Hold repair may use the kit's hold buffers (HBxp67), which
are kept out of the tree builder's reach.

The port registers are the top's clk registers that capture from a
functional input or launch to a functional output (443 of them; the scan
ports carry data only in shift mode). The budgets count from the mean of
the top's clk registers, and the leaf levelling moves whole groups, so a
port register that shares its leaf net with other registers follows them
towards the late end. The flat clock check holds each port register within
30 ps of the port registers' own mean and of the top registers' mean at
SS, TT and FF. The ECO on the routed and extracted top levels them
(flow/top/eco_ports.tcl): each port register more than 20 ps after the top
registers' mean at SS or FF moves its clock pin up its branch, past the
buffers above it, to the net whose arrival at the buffer's input is nearest
the mean at both corners within 50 um of a pin of that net, and each one
more than 20 ps before it gets a BUFx12 pad in front of it, shared by the
port registers of one leaf net. The pins move through the timer's own
commands, so that the hold repair after them times them, and every net is
then routed again from its guide (flow/top/eco_detail_route.tcl), since a
detailed route that starts from the routed wires of the top does not
converge. The extracted parasitics of the nets whose pins changed are those
of their old routes until then, so the new routes can move a leaf by some
ps: the final stage's timing ECO takes what that leaves (section Modes and
scan).

=========================================  ===========
Item                                       Limit
=========================================  ===========
insertion, clk port to any flop            600 ps
skew over all flops of both levels         100 ps
skew between adjacent tile clock pins      30 ps
port registers from their mean arrival     30 ps
=========================================  ===========

Of the insertion the tile gets 250 ps from its clock pin to its leaves
and the top 300 ps to the tile clock pins, which leaves 50 ps. The adjacent-pin limit protects
the result and token chains, which cross a bare 12 um channel and have almost
no hold margin. The tile's res_in and tok_in inputs also carry a hold budget
of at least 80 ps at the fast corner, met inside the tile, since the
vertical channels hold no cells. The signoff on the top counts only its own
registers, so the limits across both levels are checked by a flat timing run
of the top with all 16 tiles.

What limits the skew over both levels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flat check counts the skew as the latest late arrival less the earliest
early one, each with its 5% derate, so two flops with the same nominal
arrival A already differ by 0.1 A. A tile's flops sit 169.3 to 222.4 ps
behind its clock pin at SS (the tile view's minimum and maximum clock tree
paths), so with the tile pins at P the tiles alone give at least
1.05 (P + 222.4) - 0.95 (P + 169.3) = 0.1 P + 72.7 ps, and the spread of the
16 pins comes on top. At SS that leaves 100 ps only with P below about
200 ps and the pins within a few ps, and the top's own registers then have to
sit inside the same window, about 350 to 400 ps nominal. The plan above puts
them far later. On top route 10 at the clock tree stage, the path to a
clock gate in the strips took about 108 ps from the clk port, through the
top's root buffer, to the output of the tree builder's root at the middle of
the die, 120 to 210 ps through its two levels of two buffers with its delay
buffers and the leaf levelling's pads among them, and 100 to 150 ps on the
nets from its last level to the gates,
which it builds with up to 15 gates on one net over a 144 by 101 um region
and then buffers in series; the gated trees below the gates add 120 to 140
ps. The top's registers therefore arrive at 554 to 594 ps at SS, and the
tile root is padded after them. Options of the tree builder did not move
this: sink clustering of 8 instead of 30, macro clustering, or leaving its
net repair to a split of the long nets by location (which made the top's
registers 110 ps later). A root levelling that predicts the skew over both
levels from these terms and takes the pad count that minimises it chose the
same two tile-root pads after the first global route as matching the means
(142.3 against 142.1 ps predicted at SS).

On top route 12 the top's clock gates and ungated registers hung on a tree
of our own (flow/top/gate_tree.tcl, ``TOP_GATE_TREE=1``): at the clock tree
stage the top's registers read 459.9 to 491.8 ps at SS and the tile pins
266.9 to 280.7 ps, with no pad ahead of the tile root, and on the routed
database the flat check read an insertion of 390.8 to 514.5 ps and a skew
of 123.8 ps at SS (119.4 ps over the tiles alone), 107.5 ps at TT and 95.5
ps at FF. The option stays off by default, since that routed database
missed hold on scan_in[0] by more than the timing ECO's Vt swaps take
(runs/top_route.rst, Top route 12). Two terms remain.
The tile tree cannot reach all four rows at the time it reaches row 0
(167 ps unpadded): the clk pin sits in the middle of the south edge, and row
3's branch buffers lie about 280 um from it, which the trunk covers in
about 160 ps at SS, so a balanced trunk levels the rows to row 3's time and
not to row 0's. With the pins at about 275 ps the tiles alone give at least
0.1 P + 72.7 = 100 ps, and the pins' 14 ps of spread comes on top. The
tile's own spread is the other term: on the final tile its registers see
207.7 to 253.8 ps at SS from the clock port, the port's driving cell
included and no derate applied, in three families of gated
branches (the root gate, two to four BUFx12, a second gate, two or three
BUFx12) whose ranges overlap by about 30 ps. A trial that padded each of the
tile's 315 leaf nets up to the 98th percentile of their means, with 311
BUFx2 at the clock tree stage (scratch run, not in the flow), narrowed the
registers from 223.2 to 266.2 ps to 254.2 to 277.6 ps there, but after
setup and hold repair and global route they read 261.6 to 298.5 ps against
231.9 to 276.1 ps without it (36.9 against 44.2 ps), 22 ps later at the late
end, so most of the gain did not survive the repairs. Meeting 100 ps at SS
therefore needs the tile's own tree levelled after its repairs, not only at
the clock tree stage, as well as the top's registers inside the tiles'
window at both corners.

Timing budgets
==============

Stage budget
------------

At the slow corner (SS, 0.63 V, 100 C) a 1 ns stage leaves about 780 ps for
logic and wire.

=================================================================  =======
Item                                                               ps
=================================================================  =======
period                                                             1000
clock-to-output, SDFHx1 in LVT                                     77
setup of the capturing flop                                        about 35
setup uncertainty                                                  30
5% late derate on clock-to-output and logic                        40
5% on the unshared clock, launch late and capture early            35
left for logic and wire                                            about 780
=================================================================  =======

The clock derate assumes about 350 ps of unshared clock path on each side,
which is the case for a path from a top register to a tile register. Stage
I + 3 (the 16-input exact sum) and stage I + 4 (leading-one count,
normalising shift and exponent) are checked first. The first placement
confirms the budget, and long paths are fixed in the RTL.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers, which
the SDC takes with ``at_mean_arrival`` once the tree is built, and the port
registers arrive within 30 ps of that mean. Against an ideal clock the
insertion at the port registers would eat most of the budget, and a result
output would leave about 600 ps after the edge.

===================================================  =========  =========
Item (ps)                                            Inputs     Outputs
===================================================  =========  =========
period                                               1000       1000
port delay (act and wgt in, res out)                 400        500
setup uncertainty                                    30         30
setup of the port register                           35
clock-to-output of the port register                            77
output buffer and wire into 10 fF                               30
register spread about the mean, 5% derates           65         45
left for the input path / spare on the output        about 470  about 320
===================================================  =========  =========

res_ready has a 450 ps input delay, which leaves about 420 ps by the same
arithmetic. It feeds its sample register, res_valid, the buffer read pointer
and the enable of the output register's clock gate, so its fanout is a few
pins, not the 133 output flops. Minimum port delays are 0, so every input
needs a little hold delay at the fast corner, which the flow adds.

The flat timing run of the top with its 16 tiles takes the budgets from
the register nearest the mean of all flops, tiles included, which lies
earlier than the top's own mean at FF (8.7 ps on top route 13), so an
input path that meets hold in the top's own timing with less than that to
spare misses it there. The ECO on the routed and extracted top
(flow/top/eco_ports.tcl) therefore repairs hold with the clk inputs'
minimum delays 20 ps lower than the SDC's (``TOP_ECO_INPUT_HOLD_MARGIN``,
through ``read_flow_constraints``), which covers that and what the new
routes take; sign-off, the views and the flat run read the SDC's 0. The
flow's repairs before the detailed route can take the same margin
(``TOP_INPUT_HOLD_MARGIN``), which is 0, since the routed wires took up to
19 ps of it (top route 14).


Eight lanes
===========

``LANES`` sets the multiplier lanes per column. The block is built with 16.
With 8, which the requirements accept if trial synthesis shows that 16 does
not fit, the following would change. It is not built.

- A block takes two cycles in a column. The tile input register holds it
  for two advance edges, the lanes take elements 0 to 7 and then 8 to 15, and
  the two half sums are added exactly before conversion.
- One block issues every second advance edge, which is 256
  multiply-accumulates per cycle. A block slot becomes two edges, and the row
  hold counts block slots, so it holds a block while its row was issued in
  any of the previous three slots (6 edges).
- Blocks of one row are then 8 edges apart, and the accumulation loop is 8
  cycles long.
- The weight port and the drain still take 32 cycles per set and per pass,
  so 16-block passes already reach the full rate of one block per two
  cycles. The weight-limited rate stays 4 blocks per 32 cycles.
- The tile pins, the floorplan and the clocking are unchanged. The multiplier
  and adder tree area roughly halves, while the weight banks and the loop
  stay.
