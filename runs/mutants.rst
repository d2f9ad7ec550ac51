Mutant survivors
================

The first mutant runs (``signoff run --only mutants``) passed their bars at
both levels, tile 28 of 30 and 19 of 20, top 26 of 30 and 19 of 20, and left
eight survivors. Each got a directed test where the specification allows a
read that can show it. The benches were then rerun on the unchanged RTL, and
the tile's mutant run was repeated (30 of 30 and 19 of 20).

=========  ====================================================  ==========================================================
Survivor   Change                                                Result
=========  ====================================================  ==========================================================
tile 14    dpe_fp32_accum: operand_inf stuck at 0                caught by +test=edges: an accumulated +inf plus a finite
                                                                 value gave 0x7C000000
tile 28    dpe_fp32_accum: one bit of the ones-below reduction   caught by +test=edges: rounding carries through the low
           inverted                                              fraction bits
tile 103   dpe_fp32_accum: reset value of the capture flag       not catchable: the extra capture after reset writes a
                                                                 result register whose contents are unspecified until the
                                                                 first pass_last capture, which always comes later
top 5      dpe_broadcast: reset value of row 1's valid           caught by +test=resets: a phantom block added twice in
                                                                 columns 8 to 15 after a reset under a held stall
top 22     dpe_fp32_accum: one bit of the sticky mask compare    caught by +test=passes: a sticky bit 15 exponents down
top 26     dpe_fp32_accum: stage B valid stuck at 1              not catchable: each reload writes the value the
                                                                 accumulator already holds
top 28     dpe_fp32_accum: exponent OR of the larger operand     not catchable: only differs for two +0 operands, and the
           stuck at 1                                            result is flushed to +0 either way
top 97     dpe_tile: token input gate enable stuck at 1          not catchable: reloads the token input register on every
                                                                 advance edge, and the output register reads it only after
                                                                 a valid token (a power-only enable)
top 103    dpe_stall_ctrl: ``!tiles_enabled`` stuck at 0 in      not catchable: keeps the drain's east gates open while the
           hold_east                                             tiles are off, loading 0 into capture flags that hold 0
top 108    dpe_column: tree stage gate enable stuck at 1         not catchable: opens a clock gate more often, reloading
                                                                 unchanged values (a power-only enable)
=========  ====================================================  ==========================================================

The ones that are not catchable are listed here as open weaknesses of the
draw, not of the benches.

Top 103 makes hold_east follow the stall alone, so the east chain capture
flags, the collection buffer's write pointer and its entry gates keep their
clock while the tiles are off. The tiles are switched off only after 16
advance edges with no block waiting, nothing issued and the token sequencer
idle, and a token reaches the east chain register 9 advance edges after its
issue. The tiles, the east side and the idle count all hold on the same
stall edges, so when the tiles go off every capture flag and the east
tiles' token outputs are 0, and no token is issued until the tiles are on
again. The extra edges load 0 into flags that already hold 0, and nothing is
written into the buffer. A reset clears both sides at the same edge. The tile
enable has no CTRL field. STATUS.busy reads tiles_enabled, which the mutant
leaves alone, and the counters count port transfers and the stall, so no
port or register read can show the change. It costs clock power at idle only.

Top 108 opens the adder tree stage of one column on every advance edge. The
multiply registers change only at edges where a block enters, and the tree
loads at the next advance edge in both designs, so the extra loads rewrite
the same sum. After a reset the tree may load a different stale sum, but its
valid flag is 0 and the conversion stage loads only behind a valid tree
stage. Top 97 is the same case for the token input register of tile x0y1,
whose output register loads only behind a valid token.

A check on the gate enables themselves would need a reference inside the
design. The design check refuses that (``bench/inside``, seen once on a trial
edit of the bench), and the mutant run simulates a flattened netlist of the
top in which the tile hierarchy is gone. The bench is also at the limit of
12 runs (``bench/runs`` fails at 13), so a new directed test has to go into an
existing run.

The three were checked on mutated copies of the RTL in the build folder, with
the bench built by Verilator as the bench check builds it. The copies were
``hold_east = stall_east`` for 103, and the tree gate enable and the token
input gate enable with their valid replaced by 1 for 108 and 97, in every
column and every tile rather than in the one instance that the draw mutated.
Every run of the bench passed on each copy, and the bench's own port trace of
every run (``+trace_from`` over the whole run, every port at each clk edge and
the APB signals at each falling pclk edge) was identical to the trace of the
unmutated RTL.

The arguments for tile 103, top 26 and top 28 stand. In tile 103 and top 26
the result register or an accumulator takes a value that nothing reads before
the next capture or the next write of that row, and top 28 only differs for
two +0 operands, whose sum is flushed to +0 either way.

=========================================  ====================  ====================
Run                                        All mutants           Control logic
=========================================  ====================  ====================
first top run                              26 of 30              19 of 20
``signoff run --only mutants`` on the top  28 of 30              17 of 20
top sign-off 6 (top route 9)               28 of 30              18 of 20
top sign-off 9 (top route 10)              28 of 30              17 of 20
=========================================  ====================  ====================

The second row is a later run on the same RTL and bench as the copies above.
It set aside and redrew 7 and 10 by rule, and left 26, 28, 97, 103 and 108.
The bench check (``signoff run --only bench``) on the same tree passed all 16
items in 161 s.

Top sign-off 6 set aside and redrew 7 and 10 (all) and 103 (control) by rule,
and left 26, 28, 97 and 108, the cases argued above.

Top sign-off 9 set aside and redrew 7 and 10 (all) by rule, and left 26,
28, 97, 103 and 108, the cases argued above; top sign-off 8 on the same
databases left the same five.

Top sign-off 11, with the snapshot sweep at the end of the apb run, set
aside and redrew 7 and 10 (all) by rule and left 26, 28 and 108, the cases
argued above. Its proof found control mutants 97 and 103 equivalent to the
RTL, as the arguments above say they are, so it counted 108 alone among 20
control mutants (95.0%).
