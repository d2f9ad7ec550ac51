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

Hiding the tile pins behind a buffer of the top's own did not help: the tree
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

Top routes 2 and 3
==================

Both start again from synthesis, which now keeps the RTL's bus ports, and
take the fixes above into the flow one at a time, judged at global route.

Tile-row bus drivers (dropped). A first attempt put a BUFx24 in front of the
tile pins of each of the 2,219 act and wgt nets and let repair_design build
gain-based trees. CUGR's first route then ended with a total wire overflow of
1,310 (470 in top route 1), and the leaf clusters of the clock spread from
-44 to +178 ps around their mean on the routed wires. The west strip, where
every one of those buffers sits, has no room for them. Both changes were
taken out.

Leaf levelling at both corners. The clock tree stage pads any leaf cluster
that is more than 20 ps early at SS or 15 ps early at FF against the mean of
the top's registers, and the first repair stage does the same on the first
route's clock wires::

    clk_route_leaf round 0: 558 groups; slow mean 568.0 ps, groups -34.4 to +22.3;
        fast mean 310.3 ps, groups -17.6 to +18.3; 27 early

Repair on a second route. Top route 1 repaired on its first CUGR route and
then routed again, and that second route detoured differently (-442 ps). The
flow now repairs on a first route, routes the repaired design again and
repairs on that, and the detailed router follows a third route of nearly the
same netlist.

scan_en bound. Top route 2 ran with scan_en bounded at 4 ns, the test ports'
budget. Its last global route read setup -47 ps on 5 endpoints, hold -22.5
ps, an overflow of 327 and 6,943 hold buffers, but the early sign-off of its
placement failed the specification's limit on set_max_delay (1 ns at most),
so its detailed route was stopped and the bound went back to 1 ns.

scan_en tree. With the 1 ns bound, placement now builds the scan_en tree by
location (``flow/top/scan_enable_tree.tcl``): 4,993 loads under 233 BUFx4f
clusters of at most 24 and 27 BUFx12f above them, after the buffers of
timing-driven placement are taken out. The worst scan_en path is +26 ps at
placement and +122 ps at the last global route, where top route 1 missed by
38 ps after routing.

Top route 3 at global route
---------------------------

::

    route 1 (CTS database):    overflow 412, setup -321.1 ps on 27, hold -26.1 ps before repair
    route 2 (repaired once):   overflow 526, setup -359.1 ps on 19, hold  -1.7 ps before repair
    route 3 (repaired twice):  overflow 591, setup -508.2 ps on 22, hold  +3.3 ps

Each route reads well after its own repair (route 2's repair ended at +10
ps), but the next route of the repaired design detours the same few nets
again. The 22 endpoints of route 3 are the class of top route 1: the weight
skid's output for one bit fans out from the middle of the west strip to the
weight sequencer's row registers of all four tile rows, and the branch to
rows 2 and 3 (a BUFx6f at y = 146 um, registers at 216 and 292 um) reads
96 fF, about 550 um of wire for 150 um of distance, with 1.84 ns of slew::

    place8447/Y (BUFx6f_ASAP7_75t_R)                  96.00 fF   1202.3
    u_weight_seq.gen_row[2].data[50]_reg/D   slew 1837.2    614.5   1816.7
    slack (VIOLATED)                                              -508.2

Repair before the detailed route cannot see the final wires of these nets.
Repair on the extracted parasitics of the routed database can: on top route
1's routed database, repair_design, repair_timing and 100 hold buffers took
setup from -358.6 to +1.0 ps and hold from -32.0 to +5.1 ps, before the
changed nets were routed again. That rerouting, with the detailed router,
is a full pass over the die (the router keeps the routed nets but visits
every region), so it was not part of this run's flow; the timing ECO stage
here only swaps RVT cells to LVT, which keeps every wire.

Top route 3 to the final database
---------------------------------

The detailed router converged to 0 violations in seven iterations and
1 hour 58 minutes on 10 threads (8,864, 1,133, 709, 35, 2, 2, 0). Hold
repair placed 8,065 buffers after the tree, 447 and 259 at the two repair
stages. The timing ECO then read the extracted database and swapped 44 RVT
cells to LVT::

    routed, extracted:          setup -428.7 ps at SS (21 endpoints), hold -17.0 ps at FF (15 endpoints)
    round 0, 40 cells to LVT:   setup -324.2 ps at SS (7 endpoints),  hold -17.0 ps at FF (15 endpoints)
    round 1, 4 cells to LVT:    setup -318.2 ps at SS (7 endpoints),  hold -17.0 ps at FF (15 endpoints)

Routed wire: 286.9 mm on M6, 156.9 mm on M4, 148.6 mm on M3, 69.6 mm on
M7, 52.7 mm on M5 and 10.4 mm on M2. Per 2 um bin the busiest layer reaches
0.72 of its tracks, in the middle of the west strip, where the skids sit
(median 0.13). The whole sign-off of this database is in
``runs/top_signoff.rst``.

.. image:: top_route3.png

.. image:: top_congestion3.png

For the next run
----------------

- Repair on the routed database and routes of the changed nets
  (``TOP_ECO_ROUTE = 1``, ``flow/top/eco_route.tcl``), for the weight
  sequencer's detoured nets and the last hold misses. It has not yet run to
  the end: on top route 1 its detailed route had reached half of its first
  pass in about an hour on 4 threads beside the main route when it was
  stopped.
- Leaf pads in front of the cluster's driver rather than of its registers,
  so that the tree's own BUFx12 keeps driving the leaf wire (15 clock pins
  at 100.9 ps of slew behind a BUFx4 pad, against 60).
- The power grid's M5 to M8 via stacks with fewer rows of cuts, so that their
  M6 shapes stay within 0.64 um (M6.W.2), and the cause of the 13.9% VSS
  drop at one cell in a horizontal channel traced.
- The clock skew over both levels at SS (138 ps against 100) comes from
  the tiles' early registers against the top's late ones; the levelling aim
  must count the tiles' spread.


Top routes 4 to 6
=================

These runs start from the floorplan with the fixes of the first full pass:
scan_en by case analysis in func and sized for 10 ns, the power grid's
four-row via stacks and M5 straps past the outermost channel rails, the kit's
hold buffers, and clock levelling ahead of the tree's drivers (see the
specification's sections Modes and scan, Power grid and Clock tree).

Where the hold buffers were
---------------------------

A report of the hold misses at FF on top route 3's tree, before repair
(2,699 endpoints below 0 ps, on placement parasitics), gave the cause::

    SI  pins  2,225   mostly -20 to 0 ps   Q to SI of the next flop in a chain
    D   pins    474   233 of them -50 to -40 ps   act_data and wgt_data into the port registers

Every leaf group had its own chain of up to six BUFx4 pads in front of its
registers (1,912 pads), levelled to the latest group, so two registers
parted early in the tree, and the pessimism removal gave back only the
common part (15.7 ps on a drain path with 230 ps of clock path each side
below the split at FF). The port inputs carry 0 ps of minimum input delay
from the mean arrival with 5% derates on both clock paths.

Top route 4: pins along the whole west edge
--------------------------------------------

The act and wgt pins were spread evenly over the west edge in bit order,
so that the port registers and the skids' bit slices would spread along the
strip. At the last global route the total wire overflow was 0 (591 in top
route 3), setup +16.3 ps at SS and hold +3.2 ps at FF with no slew miss.
But every skid entry gate then reached 148 registers over the strip's whole
height, its subtree got five levels, and the top's registers came to a mean
arrival of 601.3 ps at SS after the tree (614.4 ps on the global route),
which leaves no room under the 600 ps insertion cap once the tiles are
levelled to it. Hold repair placed 3,884 buffers after the tree.

Top route 5: pins as before
---------------------------

With the pins placed by the pin placer as in top route 3, the same fixes
gave overflow 0 at the last global route too, setup +15.8 ps and hold
-1.2 ps at one endpoint, and a mean arrival at the top's registers of
553.9 ps after the tree and 575.1 ps on the global route. So the overflow of
top route 3 came from the cells in the strip (the hold buffers and the
scan_en tree), not from the pins, and the pins stay where the pin placer
puts them. Two leaf groups stayed 56 ps early on the global route: repair
had put a buffer on their leaf net, which the levelling could not pad for
its registers alone. Such a group now gets its pads right in front of its
registers. 24 tile-row bus pins were over the slew limit after the last
route, up to 34 ps, so repair on the global routes keeps a 25% margin.

Top route 6
-----------

Top route 5 with those two changes, and 10 threads throughout::

    stage              hold buffers   leaf pads   setup (SS)   hold (FF)   overflow
    clock tree + repair        3,452        183     +27.4 ps      +3.5 ps
    first global route           198         45
    second global route           20
    last global route                                +14.7 ps      +7.0 ps          1

The leaf groups end within -12.5 to +17.2 ps of their mean at SS and -9.8 to
+21.2 ps at FF, the mean arrival at the top's registers is 576.8 ps at SS
against 582.6 ps for the middle of the tiles' spread, and no pin misses its
slew or capacitance limit.

The detailed router converged to 0 violations in 1 hour 22 minutes on 10
threads (first pass 28 minutes with 5,188 violations, against 39 minutes and
8,864 in top route 3). Routed wire: 326.5 mm on M6, 120.1 mm on M3, 96.0 mm
on M4, 67.5 mm on M7, 40.6 mm on M5 and 7.7 mm on M2, 658 mm in all against
720 mm. Per 2 um bin the busiest layer reaches 0.63 of its tracks (0.72 in
top route 3), median 0.19.

On the extracted database setup is +39.6 ps at SS with no endpoint below 0,
so the timing ECO swapped no cell, and hold is -7.5 ps at FF on one
endpoint::

    scan_in[9] (input port, 0 ps from the mean arrival, 329.3 ps at the pin)
      -> u_broadcast.gen_row[0].valid_reg/SI, a bare wire from the south edge
    capture clock 331.2 ps at FF, behind its own gate and five of the tree
    builder's delay buffers, against 292.2 ps for the mean

The path has no cell to slow, so the ECO's hold swap found nothing. A hold
buffer on that net needs a route of it, which the repair-and-reroute stage
would do.

.. image:: top_route6.png

.. image:: top_congestion6.png

Top route 7
===========

Top route 6 with the fixes that top sign-off 3 asked for, from global
placement on, 9 to 10 threads beside the tile's run 3:

- A BUFx4 next to each port that meets logic and next to every scan_in
  (``flow/top/port_buffers.tcl``), 49 in all: sign-off found 38 ports that
  met logic bare, and scan_in[9] missing hold over a bare wire.
- Chain 16 starts on the pclk synchronisers' first stages. The stitch's
  filter had matched database handles, not names, so chain 16 ended on one;
  it now ends on ``u_apb_regs.prdata[4]_reg``.
- Pads right in front of a register group are BUFx12, the tree's buffer, in
  place of BUFx4 (the 112.7 ps clock pin slew on tile_reset).

Placement through detailed routing used the tile views of tile route 2, the
database that tile sign-offs 2 and 3 judged, since tile run 3 was routing at
the same time. The final stage and every run after it time the top with the
views of tile route 3. Both tile databases share the clock tree and the pins.
A rebuild from the committed files places the top against the new views.

::

    stage                hold buffers   leaf pads   setup (SS)   hold (FF)   overflow
    placement                                        +32.4 ps     -20.8 ps
    clock tree + repair         3,444        183     +36.6 ps      +3.5 ps
    first global route            219         42
    second global route            28
    last global route                                +11.0 ps      +9.0 ps          0
    routed, extracted                                +60.1 ps      +4.6 ps

The detailed router converged to 0 violations in 1 hour 38 minutes on 10
threads (5,124 violations after the first pass at 35 minutes, then 546, 268,
3 and 0). Routed wire: 327.2 mm on M6, 119.7 mm on M3, 95.6 mm on M4, 67.3 mm
on M7, 41.0 mm on M5 and 7.7 mm on M2. Per 2 um bin the busiest layer reaches
0.61 of its tracks, median 0.19. Setup and hold met on the extracted
database, so the timing ECO swapped no cell.

The port buffers moved each port to a new net and left the port's name on
the net behind the buffer. The database was right, but write_verilog named
the port's net after the port, so the netlist drove scan_in from inside and
the gate-level build stopped (Verilator, ASSIGNIN). The final stage now
gives each port's net its port's name back (67 nets, the port buffers' and
those that repair had renamed), and the port buffer script does the same at
insertion for later runs (``flow/top/port_names.tcl``).

.. image:: top_route7.png

.. image:: top_congestion7.png


Top route 8
===========

Top route 7 with the fixes that top sign-off 4 asked for, from the
floorplan on, 10 threads (12 for the final stage), at commit 1d23fcd and,
for the final stage, d28cf7d:

- M8 and M9 straps 1.96 um wide in place of 1.6 (the kit allows 2 um), at
  the same pitch; the bump points in the sign-off configuration follow their
  centres (``flow/top/bumps.py``).
- Port buffers on rst_n and presetn at placement: their hold is a false
  path, so hold repair never gave them a delay cell. 68 port buffers in all.
  The repair after the first global route buffers any data input that hold
  repair left bare (none here).
- Leaf nets wider than 90 um are split in the repair after the first global
  route, ahead of the levelling: 4 nets (159.5 to 278.4 um), 11 BUFx12.
- The timing ECO of the final stage swaps RVT drivers of slew misses to LVT.

::

    stage                hold buffers   leaf pads   setup (SS)   hold (FF)   overflow
    placement                                        +120.6 ps    -20.3 ps
    clock tree + repair         3,616        213       +3.9 ps     -4.6 ps
    first global route            354        201     -128.0 ps   -33.9 ps   (before repair)
    second global route            58                 -76.5 ps    +2.7 ps   (before repair)
    last global route                                 +32.8 ps    +8.9 ps          3
    routed, extracted                                 +61.9 ps    +6.2 ps

The last global route left 3 overflowing edges and two tile-row bus
drivers over the slew limit at its estimate (345.6 and 320.4 ps against
320). The detailed router converged to 0 violations in 1 hour 48 minutes
(4,615 after the first pass at 33 minutes, then 506, 284, 13 and 0) beside
a tile sign-off at ``-j 4``. Routed wire: 325.7 mm on M6, 119.4 mm on M3,
96.6 mm on M4, 66.8 mm on M7, 40.2 mm on M5 and 7.2 mm on M2; per 2 um bin
the busiest layer reaches 0.61 of its tracks, median 0.19.

On the extracted routes five tile-row bus buffers (BUFx3 and BUFx4, each
driving one bus bit to the four tiles of a row) were 7 to 49 ps over the
320 ps slew limit at SS. The repair and reroute stage (``TOP_ECO_ROUTE=1``)
resized three cells and added one hold buffer, and its detailed route, which
visits the whole die, was at 30% with 394 violations after 10 minutes; it
was stopped. A timing session on the routed database showed that LVT
drivers meet the limit, so the final stage's ECO now swaps the RVT drivers
of slew misses to LVT (the same layout, no new wire) and undoes a round
that makes hold worse. It swapped the five and left no slew, capacitance or
fanout miss; setup and hold stayed at +61.9 and +6.2 ps.

.. image:: top_route8.png

.. image:: top_congestion8.png


Top route 9
===========

Top route 8 with the fixes that its flat run and top sign-off 5 asked for,
from synthesis's scan stage on, 10 threads, at commit 914abdc:

- The tile views give every data input the kit's max_transition of 320 ps,
  with setup taken from a model written at that slew and hold from one at an
  ideal edge (``flow/tile/views.tcl``). Top route 8's flat run missed one
  tile-row bus bit by 30.9 ps at SS at 1.27 ns of slew, which the old views
  did not see.
- A 2.592 um column of tapped rows in the middle of each vertical channel,
  under a soft keep-out, for the repair buffers of the tile-row buses.
- The tile abstract gives its M5 supply straps as 5.4 um pieces of the same
  shape, so that the sign-off's drop analysis spreads each tile's current
  along its straps.
- The leaf split counts the net's driver, from 60 um, and takes nets of the
  tree whose loads are mostly clock gates and registers as well.

A first placement with the views' limit and no column (top route 9, first
placement) left 150 slew violations after repair, 110 of them at tile pins,
up to 598 ps, since the buffers that repair put over the tiles were
legalised into the horizontal channels up to 80 um from their pins; its
global route overflowed by 586 with 763.4 mm of wire, against 3 in top
route 8. It was not routed. With the columns::

    stage                hold buffers   leaf pads   setup (SS)   hold (FF)   overflow
    placement                                        +87.3 ps     -20.1 ps
    clock tree + repair         3,677         97       -1.3 ps     +5.9 ps
    first global route            165        183     +25.8 ps    -16.2 ps   (before repair)
    second global route            27                  +4.1 ps    +5.5 ps   (before repair)
    last global route                                  +5.2 ps    +7.9 ps          3

Placement left 26 slew violations (up to 413 ps at u_tile_x3y3's
wgt_data[118]); the repairs after the tree and the first global route took
them, and the last global route had no slew, capacitance or fanout miss at
its estimate, with 687.2 mm of wire. It put 1,278 repeaters in the columns
(936 BUFx3, 101 BUFx12f, 77 BUFx2, 53 BUFx6f, 50 BUFx12 and a few others),
beside 7,248 taps. The leaf split took 13 nets with 25 BUFx12. A timing
session at TT on the last global route's estimate found no clock pin over
45 ps.

The detailed router converged to 0 violations in 1 hour 43 minutes on 10
threads (2,989 after the first pass at about 52 minutes, the first 35 of
them beside tile sign-off 7 at ``-j 4``; then 888, 635, 10, 3, 2, 2 and 0),
peak memory 16.8 GB. Routed wire: 308.3 mm on M6, 119.0 mm on M3,
114.3 mm on M4, 61.8 mm on M7, 40.6 mm on M5 and 9.2 mm on M2; per 2 um bin
the busiest layer reaches 0.68 of its tracks, median 0.18. On the extracted
routes setup was +56.6 ps at SS and hold +4.4 ps at FF, with no slew,
capacitance or fanout miss, so the final stage's ECO swapped nothing.

.. image:: top_route9.png

.. image:: top_congestion9.png


Top route 10
============

Top route 9 with the scan stitch that top sign-off 6 asked for (every chain
takes its synchronisers' first stages first, flow/top/stitch.tcl), from
global placement on, 8 threads, at commit 0bfe057. The placement and the
clock tree came out as on top route 9 (placement +87.3 ps at SS and -20.1 ps
at FF, clock tree +repair -1.3 and +5.9 ps, the same arrivals); the global
routes differ from there::

    stage                hold buffers   leaf pads   setup (SS)   hold (FF)   overflow
    placement                                        +87.3 ps     -20.1 ps
    clock tree + repair         3,673         97       -1.3 ps     +5.9 ps
    first global route            190        179     +26.2 ps    -17.4 ps   (before repair)
    second global route            28                 +34.2 ps     +6.4 ps   (before repair)
    last global route                                 +35.8 ps     +8.3 ps          2

The scan chains have the lengths of top route 9 (298 or 299 top flops and
four tile chains each, 144 pclk flops in chain 16), and no chain ends on a
synchroniser's first stage. The last global route had no slew, capacitance
or fanout miss at its estimate, with 687.7 mm of wire.

The detailed router converged to 0 violations in 2 hours 6 minutes on 8
threads (5,608 after the first pass, then 934, 669, 5 and 0), peak memory
16.6 GB; from its second pass on it shared the machine with top route 11's
router on 7 threads. Routed wire: 308.5 mm on M6, 118.7 mm on M3, 114.5 mm
on M4, 63.0 mm on M7, 39.8 mm on M5 and 9.2 mm on M2; per 2 um bin the
busiest layer reaches 0.62 of its tracks, median 0.18. On the extracted
routes setup was +56.6 ps at SS and hold +3.1 ps at FF, with no slew,
capacitance or fanout miss, so the final stage's ECO, which read hold at FF
only, swapped nothing. Top sign-off 7 then found hold missing at SS on two
scan inputs that the stitch now takes straight to a synchroniser's first
stage (see there). With the ECO reading hold at SS as well (commit e340b61)
the final stage ran again on the same routed database: it swapped the two
port buffers and the two first stages to RVT, for setup +56.6 ps at SS and
hold +1.4 ps at SS and +5.8 ps at FF in the flow's own timing.

.. image:: top_route10.png

.. image:: top_congestion10.png


Clock tree trials on top route 10's placement
=============================================

Top sign-off 6's clock figures (insertion 638.7 ps, skew 148.1 ps at SS)
asked for the top's own registers to come earlier. Each trial ran the clock
tree stage, its repair and the first global route from top route 10's
placement in a scratch folder, on 2 to 4 threads, and was judged by the
arrivals that the flow reports at the clock tree stage (the top's registers
and the tile pins, at SS)::

    trial                                              top registers (SS)     tile pins (SS)
    top route 10 (tree builder, as committed)          553.7 to 593.8 ps      370.8 to 384.5 ps
    macro clustering of 4 gates within 40 um           the same               the same
    sink clustering of 8 registers instead of 30       the same               the same
    -no_insertion_delay                                590.1 to 628.2 ps      396.3 to 410.1 ps
    no net repair, long nets split by location         669.6 to 727.1 ps      472.9 to 486.7 ps
    root levelling by predicted skew                   553.7 to 593.8 ps      345.3 to 359.0 ps
    a tree of our own to the first-level sinks         459.9 to 491.8 ps      266.9 to 280.7 ps

The tree builder's options did not move the top's tree, or made it later.
A root levelling that predicts the skew over both levels from the top's
registers, the tile pins and the tile view's clock tree paths, and takes the
pad count that minimises it, put three pads ahead of the tile root at the
clock tree stage instead of four; after the first global route it took two
more, as matching the means does, for a predicted 142.1 ps at SS. It was
left out. The last trial is the gate tree below.

Gate tree trial
===============

At the clock tree stage of top route 10 the tree builder's H-tree for the
top's 53 first-level clock gates stopped at 15 sinks per leaf net, so each
of its four leaf nets reached about 14 gates over a 144 by 101 um region,
and its net repair buffered those nets in series: the clock pins of the
gates in front of the large register groups read 422 to 462 ps at SS (u_drain.u_output_gate 452.3 ps behind wire13577
and wire13576, u_broadcast.gen_row[3]'s data gate 422.3 ps behind wire13582
and wire13581). With ``TOP_GATE_TREE=1`` (flow/top/gate_tree.tcl) the 110
first-level sinks (the gates and the registers whose clock comes through
buffers alone) leave that tree after it is built, its 84 buffers that then
drive nothing are removed, and the sinks get 26 BUFx12 group buffers (at
most 8 sinks within 40 um each) under three BUFx24 region buffers (west of
the west vertical channel, between the outer channels, east of the east
one), whose long nets the net repair buffers. From top route 10's placement::

                                          top route 10          gate tree
    top registers, clock tree stage       553.7 to 593.8 ps     459.9 to 491.8 ps
    tile pins, clock tree stage           370.8 to 384.5 ps     266.9 to 280.7 ps
    pads ahead of the tile root           4, then 2             0, then 1
    pads ahead of the top's root          0                     1, then 0
    leaf pads                             97, then 179          291, then 112
    hold buffers                          3,673, 190, 28        3,194, 591, 58
    mean arrival after the first          627.1 ps top,         515.1 ps top,
    global route (SS)                     633.1 ps tiles        501.4 ps tiles

("then" is after the first global route.) At the last global route the
gate tree's run read -5.6 ps setup at SS on 2 endpoints and -8.1 ps hold at
FF on 16, with an overflow of 7, against +35.8 ps, +8.3 ps and 2 for top
route 10, and no top clock pin over 45 ps at TT on its estimate. Its
detailed route (top route 11, ``TOP_GATE_TREE=1`` on 7 threads from top
route 10's placement) read 6,031 violations after its first pass and was
stopped in its second, to leave the machine to top sign-offs 8 and 9.


Top route 12
============

Top route 10 with the gate tree (``TOP_GATE_TREE=1``, the default at that
commit) from the clock tree stage on, at commit ada8590, 8 threads, on top
route 10's placement. Up to the last global route it came out exactly as
the gate tree trial (top route 11, which ran on 7 threads)::

    stage                hold buffers   leaf pads   setup (SS)   hold (FF)   overflow
    clock tree + repair         3,194        291      -17.3 ps     -3.5 ps
    first global route            591        112       -0.4 ps    -22.7 ps   (before repair)
    second global route            58                 +16.6 ps     -3.5 ps   (before repair)
    last global route                                  -5.6 ps     -8.1 ps          7

At the clock tree stage the top's registers read 459.9 to 491.8 ps at SS
and the tile pins 266.9 to 280.7 ps; the rows were levelled with 6 pads
ahead of the row drivers (row pins unpadded at 166.7, 218.7, 270.5 and
283.5 ps), and no pad went ahead of the tile root. After the first global
route the mean arrivals at SS were 515.1 ps at the top's registers and
501.4 ps at the tiles'.

The detailed router converged to 0 violations in 2 hours 15 minutes on 8
threads (6,031 after the first pass, then 1,016, 654, 8, 2, 2 and 0 in the
later passes), peak memory 16.8 GB, beside tile sign-off 10 on 4 threads.
Routed wire: 306.3 mm on M6, 118.7 mm on M3, 115.4 mm on M4, 62.4 mm on
M7, 39.8 mm on M5 and 9.2 mm on M2; per 2 um bin the busiest layer reaches 0.67 of its tracks,
median 0.17. On the extracted routes setup was +72.5 ps at SS, and hold
missed by 29.6 ps at FF and 30.9 ps at SS on 4 endpoints, the worst on
scan_in[0] into the scan input of u_wgt_skid.gen_entry[3].data[26]_reg,
whose clock arrives 54 ps after the top's registers' mean at FF (304.5
against 250.5 ps), through one BUFx4 port buffer. The final stage's Vt
swaps (8 cells to RVT) left -23.0 ps at FF and -13.4 ps at SS, since RVT is
the slowest flavour in use and the path has two cells.

The flat clock check (tests/own/clock_tree.tcl) on the final database of
this route, after the Vt swaps::

    corner   insertion, both levels   skew      top alone   tiles alone   adjacent pins
    SS       390.8 to 514.5 ps        123.8 ps  123.8 ps    119.4 ps      14.4 ps
    TT       295.5 to 402.9 ps        107.5 ps  101.8 ps    93.1 ps       13.9 ps
    FF       241.0 to 336.5 ps        95.5 ps   88.9 ps     77.7 ps       13.2 ps

Against top route 10 (493.0 to 642.0 ps, 149.0 ps at SS; 112.2 ps at TT;
90.7 ps at FF) the insertion now meets 600 ps at every corner and the skew
at SS fell by 25 ps, but SS and TT still miss 100 ps. The tiles alone give
119.4 ps at SS, as the bound in the specification predicts for pins at
about 280 ps (What limits the skew over both levels), so no placement of
the top's registers can close SS; at TT the top's own registers (late
arrivals alone 343.8 to 402.9 ps) set the figure.

The repair on the routed database (``TOP_ECO_ROUTE=1``, flow/top/eco_route.tcl)
then ran on it: it split no clock leaf, added no port buffer and found no
setup miss, and four hold buffers took hold to +0.3 ps at FF in its own
timing. Its detailed route, which visits the whole die, read 1,737
violations after its first pass (1,180 metal spacing on M1 and 557 on M2),
and the same 1,737 after the second; it was stopped halfway through the
third, after 1 hour 44 minutes, as not converging. The markers were not
read one by one.

Top route 12 therefore has no database that meets hold, and was not signed
off. ``TOP_GATE_TREE`` stays 0 by default, so that the flow builds the
signed-off top route 10. Next for the gate tree: hold margin on the scan
inputs' paths before the detailed route (the last global route left
-8.1 ps at FF with no repair after it, and the routed wires made it
-29.6 ps), and a look at the eco route's M1 and M2 markers. The skew at SS
stays above 100 ps with it in any case (tiles alone 119.4 ps), which the
specification traces to the tile's own tree (What limits the skew over both
levels).

.. image:: top_route12.png

.. image:: top_congestion12.png



Top route 13
============

The top from synthesis on, at commit 1d07d23 on 8 threads, for two changes
to the top alone: BLOCKS counts an activation block at its transfer
(``dpe_skid``), and the repair sessions restore the hold check from pclk to
clk that shift mode now keeps (flow/top/session.tcl). The tile was rebuilt
from an empty build folder at the same commit (tile sign-off 11).
Synthesis gave 11,130 cells, three more than top route 10. From there the
placement differs::

    stage                hold buffers   leaf pads   setup (SS)   hold (FF)   overflow
    placement                                        +66.4 ps     -20.4 ps
    clock tree + repair         3,542        230      +17.2 ps     +3.1 ps
    first global route            351        207      +4.2 ps    -27.1 ps   (before repair)
    second global route            16                  -6.9 ps     +3.9 ps   (before repair)
    last global route                                  +0.0 ps     +7.9 ps         11

At the clock tree stage the top's 4,779 clk registers read 523.3 to 584.4 ps
at SS (553.7 to 593.8 ps on top route 10) and the tile pins 370.8 to
384.5 ps, as before. The clock tree repair padded the two first stages of
the CTRL request synchroniser with 7 hold buffers each, for hold at
FF of +18.2 and +32.6 ps against clear_request and snapshot_request and
+116.9 ps to spare under the 1 ns crossing bound at SS, at placement
parasitics. The second global route's one setup miss (-6.9 ps) was that
bound on ``first_stage[0]``, where the first repair had added hold buffers;
the setup repair took one out.

The last global route left an overflow of 11, against 2 on top route 10,
and its setup slack at SS was 0.0 ps. We started the detailed route anyway,
since a second placement did not fit the session, and it converged: 5,608
violations after the first pass, then 909, 634 and 11, then 1 (an M2
spacing) through five more passes, and 0 in the sixth stubborn-tile pass,
in 1 hour 25 minutes, peak memory 17.1 GB. Routed wire: 306.3 mm on M6,
121.2 mm on M3, 118.4 mm on M4, 57.7 mm on M7, 41.2 mm on M5 and 9.3 mm on
M2 (649.9 mm). Per 2 um bin the busiest layer reaches 0.65 of its tracks,
median 0.19.

On the extracted routes setup was +12.6 ps at SS and hold +2.8 ps at FF and
-12.9 ps at SS. The final stage's hold round swapped 4 cells to RVT, for
+5.0 ps at SS. Its slew round then swapped one cell to LVT, and top sign-off
10 failed electrical on one pin: place12079/A, a BUFx3 input 150 um from its
driver, at 329.4 ps at SS against 320. The round had swapped the load
itself, since it took the cell of the pin over its limit. With the round
taking the net's driver instead (commit febc2f1) the final stage ran again
on the same routed database and swapped the driver place12080 (BUFx3) to
LVT. That left no slew, capacitance or fanout miss, with setup and hold as
before in the flow's own timing.

.. image:: top_route13.png

.. image:: top_congestion13.png


Top route 14
============

The top from top route 13's placement (the same database, byte for byte),
at commit cefa97d on 8 threads, for two mends of the top alone. The port
registers are levelled to the mean of the top's clk registers at the end of
the clock tree stage and of the first global route's repair
(``level_port_registers`` in flow/top/session.tcl), and the clk inputs'
hold is repaired against minimum delays 15 ps lower than the SDC's
(``TOP_INPUT_HOLD_MARGIN``), the margin that the flat timing run's earlier
reference needs. The tile is tile route 3 as rebuilt for top route 13.
Hold in the table is the flow's own, with the inputs' 15 ps::

    stage                hold buffers   leaf pads   setup (SS)   hold (FF)   overflow
    placement                                        +66.4 ps     -20.4 ps
    clock tree + repair         3,591        230      +17.2 ps     +3.1 ps
    first global route            353        199      +3.4 ps    -26.1 ps        3   (before repair)
    second global route            18                  -7.3 ps     +0.9 ps        6   (before repair)
    last global route                                  -0.7 ps     +3.2 ps        4

The clock tree stage left the 443 port registers at -10.1 to +14.4 ps
from the top registers' mean at SS and -6.5 to +18.6 ps at FF (placement
parasitics), and the levelling changed nothing there: no port register was
more than 12 ps early, and no move up a branch came nearer the mean. At
the first global route, after the wide leaves' split and the leaf
levelling, they read -16.2 to +33.8 ps at SS, the late end being
``u_apb_regs.event_sample[0]_reg`` as in top sign-off 11. The levelling put
four BUFx12 pads in front of early port_data registers of both skids and
moved event_sample[0]'s clock pin up its branch, for -12.4 to +21.6 ps at
SS and -13.5 to +4.1 ps at FF (the late end now
``u_stall_ctrl.ready_sample_reg``). The input margin cost 49 more hold
buffers at the clock tree stage than top route 13 (3,542).

Two earlier tries of this run stopped:

- In the first, the second global route's setup repair took out two
  buffers on the path into ``u_weight_seq.gen_row[0].u_data_gate``, which
  left one BUFx5 driving 59 pins at 411.9 ps against the 320 ps slew limit
  after the last global route (top route 13's repair had taken out one, on
  another path). The slew and capacitance repair now runs again after the
  setup repair. The detailed route had just started and was stopped.
- In the second, the levelling at the first global route padded the
  early registers and then moved two of them up past their own new pad,
  which left that pad with no load. The detailed router stopped at once
  with DRT-0222 (a pin that no guide visits). A register padded in the
  session is no longer moved, and a net keeps its last load (commit
  cefa97d).

The detailed router converged to 0 violations in 1 hour 23 minutes on 8
threads (5,529 violations after the first pass, then 986, 682, 7, 5, 5, 4,
4 and 0), peak memory 17.2 GB. Routed wire: 306.1 mm on M6, 119.7 mm on M3,
117.1 mm on M4, 57.9 mm on M7, 40.5 mm on M5 and 8.6 mm on M2 (649.9 mm).
Per 2 um bin the busiest layer reaches 0.65 of its tracks, median 0.19.

On the extracted routes setup was +42.0 ps at SS, and hold in the flow's
own timing -15.1 ps at FF and -32.9 ps at SS on four endpoints, all of them
scan inputs into their first flops (scan_in[9], scan_in[10], scan_in[5],
and at SS scan_in[4]); with the SDC's minimum delays those are 15 ps
better. The final stage's hold round swapped 8 cells to RVT, for -9.1 ps at
FF and -14.9 ps at SS in the flow's timing, and its slew round one driver
to LVT. The three worst paths were those of top route 13's flat miss:
scan_in[9] reaches u_apb_regs.u_request_sync.first_stage[0]_reg/SI through
its port buffer and one repair buffer for the long wire from the south
edge, both RVT, with no hold buffer, and that flop's clock arrives 46.6 ps
after u_drain.gen_capture[0].valid_reg's at FF. The repair before the
detailed route had left these paths a few ps above the margin, and the
routed wires took up to 19 ps of it.

Top sign-off 12 on this database passes (runs/top_signoff.rst), but the own
checks show both misses still there: the flat run misses hold on scan_in[9]
by 2.0 ps at SS, 4.5 ps at TT and 7.9 ps at FF (and on scan_in[10] and
scan_in[5] at FF), where top route 13 missed only at FF, by 5.6 ps, and the
clk port registers lie up to 41.1 ps from the top
registers' mean at SS (``u_stall_ctrl.ready_sample_reg``, with
u_drain.res_valid_reg, the drain's read pointer and event_sample[1] on the
same branch at +40 ps). At the first global route the levelling had left
that branch at +21.6 ps in the global route's parasitics, so the second
global route's repair and the routed wires moved it about 20 ps later.

A hold ECO on the routed database (flow/top/eco_hold.tcl, ``TOP_ECO_HOLD=1``,
in a copy of the build) then ran on top route 14's routed and extracted
database: hold repair in the flow's timing put 4 hold buffers on the nets
of scan_in[9], scan_in[10], scan_in[5] and scan_in[4], for +2.7 ps at FF
before the new routes, only those cells were placed, and only their 8 nets
lost their wires. Its detailed route, which visits the whole die, read
1,392 violations after its first pass in 31 minutes (921 metal spacing on
M1 and 471 on M2, with the routed wire unchanged at 649.9 mm), and the
same 1,392 through 60% of its second pass, as the ECO of top route 12 had;
it was stopped as not converging. A detailed route of top route 14's
routed database with no change at all, in a session of its own on 6
threads, then read the same figures: 293 violations at 20% of its first
pass, 1,175 at 70% and 1,392 at its end (921 M1 and 471 M2 metal spacing),
as the ECO's route had at each step. So the violations come from routing
the routed database again in a new session, not from the ECO's cells or
their nets, and an ECO on the routed top needs another way to route its
nets. The markers were not read; that run was stopped in its second pass.
``TOP_ECO_HOLD`` stays 0, so that the flow builds the signed-off top
route 14 without it.

Top route 14 was therefore not adopted. Its three changes are behind
switches that are off by default (``TOP_PORT_LEVELLING``,
``TOP_INPUT_HOLD_MARGIN``, ``TOP_GRT_SLEW_AFTER_SETUP``; commit cdb4809),
so that the flow builds top route 13 again, which stays the signed-off top.
Top route 14 ran at commit cefa97d, where all three were on.

.. image:: top_route14.png

.. image:: top_congestion14.png


Top route 15
============

Top route 13's routed database, with the ECO on the routed and extracted
top that levels the clk port registers and repairs hold with the clk
inputs' 20 ps margin (flow/top/eco_ports.tcl, stage 7_4_eco_ports), then
every net routed again from its guide (flow/top/eco_detail_route.tcl,
stage 7_4_eco_ports_route), at commit 7f57ca2 on 8 threads. The flow at
that commit rebuilt top route 13's stages from global placement to the last
global route, on 8 threads, byte for byte as top route 13's files. Its
detailed route stage, whose only inputs are that database and unchanged
scripts, was not run again: top route 13's routed database, from the same
input, was put in its place. The tile is tile route 3 as rebuilt for top
route 13.

The ECO, in the flow's own timing on the extracted routes (clk inputs'
minimum delays 20 ps lower)::

    port registers from the top registers' mean   SS                FF
    before                                        -23.6 to +44.0 ps  -16.4 to +9.3 ps
    after 14 pads and 9 clock pins moved up       -21.0 to +18.2 ps  -21.7 to +8.7 ps

    hold at FF: -16.5 ps on 32 endpoints before, +2.0 ps after 53 hold buffers
    setup at SS: +12.6 ps before and after

The nine late port registers were ``u_apb_regs.event_sample[0]_reg``
(+43.7 ps at SS), seven on one split leaf at +35.6 ps (``u_drain.res_valid_reg``,
the drain's four read pointer registers, ``u_stall_ctrl.ready_sample_reg``
and ``u_apb_regs.event_sample[1]_reg``) and ``u_act_skid.in_ready_reg``
(+26.8 ps). Each moved its clock pin one buffer up its branch, to the net
that drives that buffer. The 14 pads went in front of the drain's early
result registers and the two skids' port_valid registers. Hold repair
found 53 endpoints under its 2 ps margin and gave each one hold buffer:
the scan inputs into their first flops (the worst scan_in[9] into
``u_apb_regs.u_request_sync.first_stage[0]_reg/SI``, at -16.5 ps with the
inputs' margin), the act port's data into ``u_act_skid``'s port registers,
and scan paths inside the top such as the one into
``u_drain.res_data[109]_reg/SI``.

The ECO stage took 55 s. It ran again in a copy of the build at the same
thread count and wrote the same database byte for byte. The detailed route
from the guides converged to 0 violations in 1 hour 18 minutes on 8
threads (5,447 violations after the first pass, then 913, 658, 5, 1, 1 and
0), peak memory 17.1 GB, close to top route 13's own route from the same
guides (5,608, 909, 634, 11, 1, 1, 0). Routed wire: 305.8 mm on M6,
119.8 mm on M3, 117.4 mm on M4, 57.6 mm on M7, 40.7 mm on M5 and 8.8 mm on
M2 (650.2 mm). Per 2 um bin the busiest layer reaches 0.65 of its tracks,
median 0.19.

On the extracted routes setup was +9.0 ps at SS and hold -8.7 ps at FF on
one endpoint, ``u_stall_ctrl.stall_middle_reg`` into the SI pin of
``u_stall_ctrl.stall_root_reg`` (+2.8 ps on top route 13). stall_root_reg
and stall_east_reg had stayed on the split leaf whose seven port registers
moved up, to ``clknet_3_7_0_clk_regs``; the new route of that net put the
leaf buffer's input at its far end, 8.2 ps later at SS, and the two
registers came out 11.6 ps later at SS and 9.1 ps at FF than on top route
13. The ECO's timing could not see it, since the parasitics of the nets
whose pins moved were still those of their old routes. The final stage's
hold round swapped the two flops to RVT, for -0.2 ps at FF, and a
slack-only sign-off run (``--only slack,corners,parasitics``) on that
database failed hold at FF in func and shift mode by 0.15 ps on that path.
The final stage's timing ECO now also swaps the leaf buffer that clocks the
launching register to RVT when a hold miss is left with every data cell of
its path RVT (flow/top/eco.tcl, in commit 7f57ca2): that took
``clk_leaf_split_1317633`` to RVT, for +1.6 ps at FF with setup unchanged,
and the slack-only run passed. Its slew round swapped one driver to LVT,
as on top route 13.

.. image:: top_route15.png

.. image:: top_congestion15.png
