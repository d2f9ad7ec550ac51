=============================
Southerly-DPE design review
=============================

The architecture plan was reviewed against the requirements by reviewers
who had no part in it, each working concrete cases through the plan. Their
findings R1 to R13 are those of the Design review of the architecture plan,
and the plan was fixed as below before design work started. C1 is a further
case worked through the plan in the same way. It changed the activation tag,
and the fix is part of the specification. F1 to F3 are design faults that the
first whole sign-off runs of both levels showed, F4 and F5 faults that the
third ones showed, and F6 and F7 faults found by working cases through the
signed-off top. Their fixes are part of the specification too.

Bench runs are named by their plusargs. Coverage marked planned does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A pass tagged 0, 1, 0, 1 reads the row 0 accumulator for the third
       block while the first block's sum is still in the four-stage loop,
       so row 0 loses a product.
     - Serious
     - The top holds a block while a block of its row was issued at any of
       the 3 previous advance edges, across pass boundaries too.
     - +test=passes (one-, two- and three-row passes, and a pass that starts
       with the row that ended the last one), +test=cases, both against the
       model
   * - R2
     - With res_ready low at one edge only, an output register on the
       registered res_ready loads the next beat over the untaken one and
       then presents a beat twice. Frozen by the stall, it loads four beats
       over the held one.
     - Serious
     - The output register and the collection buffer's read side advance on
       res_ready itself, the write side follows the stall, and the buffer
       has 8 entries for the 4 beats that arrive after res_ready falls.
     - +test=ready, asserting that res_data and res_tag hold while res_valid
       is 1 and res_ready 0, with single-cycle, long and random drops
   * - R3
     - A sink that raises res_ready only after it sees res_valid freezes
       the block after reset or between passes, since the block holds on
       every low res_ready.
     - Serious
     - The interface description requires that res_ready never depends on
       res_valid, the integration notes repeat it, and the testbench's sink
       obeys it.
     - +test=ready and +test=idle, asserting that the testbench's own sink
       raises res_ready without res_valid
   * - R4
     - Once a tile's root gate closes, its enable register behind the gate
       is never clocked again, so the gate never reopens, and an idle tile
       misses reset and stall.
     - Serious
     - The tile's reset, enable and stall registers sit ahead of the root
       gate on a branch padded to the leaf insertion, the gate opens on
       enable or reset, and scan_en drives its test enable. The top's
       synchronisers, reset and stall trees, valid bits and tile-enable logic
       are never gated.
     - +test=idle (a block after a long idle, rst_n while idle, res_ready
       low while idle), +test=resets
   * - R5
     - An east strip 12 um wide has rows shorter than the 14 um that the
       stock tap placement needs, which leaves about 700 um² of legal rows
       for about 600 um² of cells.
     - Serious
     - The west strip is 20 um and the east strip 18 um wide, and any
       shorter row that holds cells gets taps from the project's own script.
     - signoff placement on the top, the floorplan check in CI (flow/check_floorplan.py)
   * - R6
     - Against an ideal clock, a result output leaves about 600 ps after the
       edge against 470 ps allowed, and input hold at the fast corner fails
       by about 250 ps.
     - Serious
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival`` after the tree), and the port registers arrive
       within 30 ps of that mean. The specification derives about 470 ps for
       inputs and 320 ps of spare on outputs.
     - signoff timing on the top in both modes, ``signoff run --early`` in CI;
       tests/own/clock_tree.tcl (``make own-clock``) holds the clk port
       registers within 30 ps of that mean at SS, TT and FF
   * - R7
     - At the fast corner, result and token chain data between tiles
       arrives about 36 ps after the launching edge, against about 36 ps of
       hold, uncertainty and OCV on the unshared clock path, and the
       vertical channels hold no cells for a fix.
     - Serious
     - The tile's res_in and tok_in inputs carry a hold budget of at least
       80 ps at the fast corner, met inside the tile, and adjacent tile clock
       pins are within 30 ps.
     - flat timing of the top with all 16 tiles, hold at every corner
       (tests/own/flat_timing.tcl, ``make own-flat``)
   * - R8
     - A 128-element dot product with its own weights needs 8 weight blocks
       per column, and 32 columns that use each weight block for four rows
       need eight weight blocks per cycle against the port's one.
     - Serious
     - None possible. The requirements fix one weight block per column,
       four accumulators and the port widths, so no design closes this. The
       specification states what a pass computes and the rate for this case
       (4 blocks per 32 cycles), and the throughput is measured on 32-block
       passes.
     - +test=workload (FIGURE act_rate_pct), +test=weight_rate
   * - R9
     - If act_ready followed the stall, a block accepted on the freezing
       edge would be lost.
     - Minor
     - The port registers and the skid write sides load on a transfer
       alone, and the ready outputs come from the skid fill level.
     - +test=ready and +test=random, checking that no block is lost or
       repeated
   * - R10
     - With a stage's valid flag behind a gate that its own valid opens, a
       single block followed by idle cycles is held and accumulated again at
       every edge.
     - Minor
     - Valid flags sit behind a gate that only the stall closes.
     - +test=passes (single blocks between idle gaps), +test=idle
   * - R11
     - A repeated or missing weight column tag shifts every later weight
       set.
     - Minor
     - The weight tag carries ``set_last``, a bank is ready at its
       ``set_last`` block, and a repeat or a gap sets a sticky APB error.
       The specification states which block the column keeps.
     - +test=weight_errors (a bad set followed by good ones), +test=cases
   * - R12
     - The stage budget is about 780 ps, not 900, because clock-to-output,
       setup, uncertainty and 5% OCV on clock and data take about 220 ps.
     - Minor
     - Stages are sized to about 780 ps, and the sum and conversion stages
       are checked first.
     - signoff timing on the tile and on the top
   * - R13
     - A token takes two cycles per tile, not one, so tokens issued west
       first spread the reads of a 32-block pass over 38 edges against a
       window of 32.
     - Minor
     - Tokens for the east tiles are issued first, which puts every read of
       a pass on edges Is + 10 to Is + 35.
     - +test=workload, where the drain with res_ready high never holds the
       block and every beat is checked against the model
   * - C1
     - A dot product longer than 16 elements cannot use its own weights,
       because a single pass-last flag both swapped the weights and
       restarted the accumulators.
     - Serious
     - The activation tag carries separate ``weight_last`` and
       ``pass_last`` flags. A pass may span several weight sets.
     - +test=passes (a pass over three sets), +test=cases (the 48 example
       and a 128-element dot product with its own weights)
   * - F1
     - The top bounded scan_en at 1 ns in func while the tile held it at 0,
       so the tiles' scan_en trees were never timed and the flat timing
       missed the bound by 1,079.8 ps at SS. The 1 ns tree took 260 buffers
       in the strips.
     - Serious
     - scan_en is 0 in func by the test protocol, by case analysis at both
       levels. In shift it is a clocked input in the shift port budget, and
       the top's tree is sized for 10 ns.
     - tests/own/flat_timing.tcl in both modes at SS and FF; signoff timing
       of both levels in shift mode
   * - F2
     - Hold was met by 8,065 buffers after the top's tree, most on scan inputs
       and the port registers, because every leaf group had its own chain of
       pads after the tree parted, where pessimism removal gives nothing back.
     - Serious
     - Pads go ahead of the highest driver whose subtree needs them, aimed at
       the 99th percentile at SS and the mean at FF, and hold repair may use
       the kit's hold buffers.
     - hold buffer count and hold slack in runs/top_route.rst; signoff slack
       at FF
   * - F3
     - The tile's power run used its own bench's light activity (3.85 mW), so
       the top's sign-off power counted each tile at a quarter of its load
       (84.3 mW against 258.8 mW flat).
     - Minor
     - The tile bench's +test=workload drives a tile as the top's sustained
       workload does, and the tile's power run uses it (14.70 mW).
     - signoff power of the tile; the top's power against the flat figure of
       tests/own/power.tcl
   * - F4
     - In shift mode scan_en, clocked by clk with a 4 ns input budget, reaches
       the scan enables of the pclk registers. As a crossing under the 1 ns
       bound that path could not meet the budget, and as a false path it left
       a crossing without a bound.
     - Serious
     - The tester drives clk and pclk from one edge in shift, so those paths
       are synchronous and keep their setup and hold checks; every other
       path between the clocks keeps the crossing bound. Hold repair at both
       levels runs with scan_en released, which closed 9 SE pins of the tile
       that missed hold by 6.4 ps at FF.
     - signoff constrained, exceptions, sdc and slack in shift mode at both
       levels; tests/own/flat_timing.tcl in shift mode
   * - F5
     - 38 top ports met logic with no buffer between, and scan_in[9] reached
       its scan input over a bare wire that hold repair could not lengthen
       (-30.6 ps at SS).
     - Minor
     - A BUFx4 next to each port that meets logic and next to every scan_in,
       inserted after global placement, with the port's net keeping its name.
     - signoff electrical (port_buffers) and slack of the top
   * - F6
     - A block and a beat transferred at the same clk edge just before a
       snapshot's copy edge: the snapshot holds the beat and not the block,
       because BLOCKS counted the port register's valid, one edge after the
       transfer, while BEATS and STALLS counted at the transfer.
     - Minor
     - BLOCKS counts the block at its transfer, so the three counters share
       one copy boundary.
     - ``+test=apb``, whose last part sweeps the event edge across the
       copy edge (alone as ``+test=snapshot_edge``)
   * - F7
     - Shift mode dropped hold on the crossings between clk and pclk. At the
       capture edge scan_en is 0, so the first stage of the CTRL request
       synchroniser on clk takes the request flops' value launched by pclk at
       that same edge, about 260 ps earlier at FF.
     - Serious
     - Shift mode keeps the hold checks of the crossings, and the flow
       restores the check from pclk to clk in its repair sessions so that
       repair pads those paths.
     - signoff slack of the top in shift mode; tests/own/flat_timing.tcl in
       shift mode
