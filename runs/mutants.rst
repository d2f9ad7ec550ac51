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
top 108    dpe_column: tree stage gate enable stuck at 1         not catchable: opens a clock gate more often, reloading
                                                                 unchanged values (a power-only enable)
=========  ====================================================  ==========================================================

The four that are not catchable are listed here as open weaknesses of the
draw, not of the benches. The top's mutant run was not repeated after the new
tests; it runs in CI.

The whole sign-off run of the top on top route 3 (``runs/top_signoff.rst``)
passed the mutant bars and left a survivor that has no test yet: top 103,
``!tiles_enabled`` stuck at 0 in the drain's hold_east (rtl/dpe_stall_ctrl.sv,
line 65). It is open: no bench case was written for it, and whether a read
allowed by the specification can show it has not been worked out.
