Top clock tree and routing
==========================

The first run of dpe past placement, on the views of the final tile (tile
route run 2), through the clock trees, repair, global route, detailed route,
fill and GDS. Setup is at SS and hold at FF, with 5% OCV, the locked
uncertainty and propagated clocks.

Clock tree
----------

The tree builder's first tree put the 16 tile clock pins on its macro tree
together with the top's 53 clock gates and balanced that tree against the
registers with chains of delay buffers, so the tile pins arrived at 450 to
558 ps at SS and the top's registers at 664 to 852 ps::

    clkbuf_1_0_1_clk/Y (BUFx12_ASAP7_75t_L)      708.76
    delaybuf_105_clk/Y (BUFx12_ASAP7_75t_L)      742.11
    ...
    delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)      1104.89
    u_tile_x0y2/clk (dpe_tile)                  1108.92

Hiding the tile pins behind a buffer of our own did not help: the tree
builder built through it and delayed it the same way. The stage now takes
the tile pins off the clock net while the tree builder makes the top's own
tree, and then builds the tile tree of the plan by script
(``flow/top/cts.tcl``): a trunk up the middle vertical channel, a row driver
in the channel below each tile row (the south strip for row 0), and a west
and an east branch buffer, between tile columns 0 and 1 and between 2 and 3,
that reach two tile pins each over equal wires. Row drivers get BUFx4 pads
until every row is within half a buffer of the latest.

The tree builder's own tree spread the top's leaf clusters over 410 to
549 ps. Without its balancing (``-no_insertion_delay``) the spread was 308
to 604 ps. The stage keeps its balancing and levels every leaf cluster to
the latest one of the first round with BUFx4 pads, and then pads whichever
root is early until the top's registers meet the tiles' registers (the
tile pin plus the middle of the view's clock tree path, 196 ps at SS)::

    Leaf round 0: 558 groups, means 410.5 / 459.8 / 483.8 / 549.4 ps (min, median, 90%, max)
    Leaf round 6: 558 groups, means 548.1 / 560.4 / 570.0 / 573.6 ps
    Leaf pads: 1911
    Mean arrival: tile registers 545.5 ps, top registers 558.2 ps
    top clk registers 4779, arrival 546.0 to 592.2 ps, mean 558.2 ps
    tile row 3 clk pins, x 0 to 3: 358.9 358.4 358.6 358.1
    tile row 0 clk pins, x 0 to 3: 346.5 346.0 346.2 345.7

Adjacent tile pins are within 13 ps. The levelling holds at SS but not at
FF, where the port registers sit about 40 ps after the mean arrival of all
registers that the port budgets count from, so every input needs about
50 ps of hold delay. Hold repair after the tree took 8,062 buffers, against
a cap of 10% that stopped the first attempt (RSZ-0060).

Global route
------------

FastRoute met about 1,100 overflowing edges, nearly all on M6 over the north
tile row, since M6 is the only horizontal layer above the tiles, and stopped
after 15 of its extra iterations::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (524, 177) usage=65535 limit=3300

CUGR ends its maze stage with a total wire overflow of about 450 in 20 seconds, and
the stage uses it. CUGR has no incremental mode, so the design repaired on
its parasitics is routed again in a session of its own. A second CUGR run
in the same session counted the first run's wires again (51,102) and left
nets without guides (GRT-0076).

The detailed router then found no access point for act_data[0] of every
tile (DRT-0073), the lowest west pin, 1 um above the tile corner. The tile
corners were on the placement grid but off the top's M4 and M5 tracks, on
which the tile's own pins sit. The floorplan now puts every tile corner on
a grid of 0.432 by 2.160 um, which moved the die to 399.276 by 371.520 um.

Timing at global route
----------------------

Repair on the first route's parasitics left +3.2 ps, but the second route
detours differently and read -442 ps on 56 endpoints. The worst paths are
the tile-row buses, which leave the west strip on a BUFx3 or BUFx4 and run
about 300 um over the row on M6 with no place for a repeater::

    u_weight_seq.gen_row[3].data[90]_reg/QN (SDFHx1_ASAP7_75t_L)   633.3
    place8815/Y (BUFx4_ASAP7_75t_R)          114.1 fF  slew 391.2   842.6
    u_tile_x3y3/wgt_data[90] (dpe_tile)                slew 1759.1 1431.9
    slack (VIOLATED)                                                -145.0

The same route gave 164 maximum-slew violations, the worst on the weight
sequencer's row registers, whose inputs fan out from the weight skid up and
down the 20 um west strip (1.5 ns slew).

Detailed route
--------------

The detailed router converged to 0 violations in eight iterations and 1 hour
55 minutes on 8 threads, part of it beside CI::

    [INFO DRT-0199]   Number of violations = 9676.
    [INFO DRT-0199]   Number of violations = 1097.
    [INFO DRT-0199]   Number of violations = 37.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Fill, extraction and the GDS with the tile's GDS merged followed. Routed
wire usage per 2 um bin peaks at 0.77 of the tracks in the west strip's
middle, where the skids sit (median 0.13), and M6 carries 282 mm of the
713 mm of signal wire. The first sign-off of this database is in
``runs/top_signoff.rst``.

For the next run
----------------

- The tile-row bus drivers must be strong where the bus leaves the west
  strip. A BUFx24 into about 300 um of M6 and four tile pins gives roughly
  130 ps by Elmore's estimate, against the 589 ps of the BUFx4 above. The
  placement stage gets a step that sizes every driver of a tile act or wgt
  pin net up, before the routes are made.
- Repair and route should settle before the detailed route: a second repair
  round on the second CUGR route, or one route that is repaired in place.
- The weight sequencer's row registers need their inputs buffered along the
  west strip, since one skid output reaches all four tile rows.
- The levelling of the top's leaf clusters should count both corners, so
  that the port registers stay within 30 ps of their mean at FF too and the
  inputs need little hold delay.
