Tile clock tree and routing
===========================

The first run of dpe_tile past placement, from ``3_place.odb`` of placement
run 3 through the clock tree, repair, global route, detailed route and fill
to ``6_final.odb`` and its GDS. Setup
is at SS and hold at FF, with 5% OCV, the locked uncertainty and propagated
clocks. The constraints were read again after the tree with
``clock_tree_built`` set, so the port delays count from the mean register
arrival.

==============================  =========  =========  =========  ========  =====  ==========
Stage                           WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC    Area (um2)
==============================  =========  =========  =========  ========  =====  ==========
placement, ideal clocks         -48.8      -1.6       -80.3      0         n/a    3,812
tree built, before repair       -74.4      n/a        -109.5     n/a       n/a    n/a
after setup and hold repair     -8.2       -0.16      +7.1       n/a       n/a    4,160
global route, after repair      -21.4      -0.66      +8.5       0         n/a    4,201
detailed route, extracted       -13.0      -0.02      +6.6       0         0      4,201
==============================  =========  =========  =========  ========  =====  ==========

The tree and after-repair rows use placement parasitics, the global route row
the router's, and the last row parasitics extracted with the platform's
rules, each corner in a session of its own. Hold after the tree is the worst over both corners (-109.5 ps
at SS, -81 ps at FF).

Clock tree
----------

The tree builder's first tree had about 320 ps of mean insertion at SS. Every
clock gate was the RVT ICGx1 that the RTL names, each gate level cost about
30 ps, and two buffers sat in front of the root gate. The gates are now
swapped to the LVT ICGx2 in the database, and the buffers in front of the
root gate are removed, so the clk pin drives the root gate directly. The tree
builder also balanced the reset, stall and tile enable registers with a chain
of eleven BUFx12. That chain is replaced by a chain of BUFx4 that the stage
grows one buffer at a time until those registers are within 10 ps of the mean
leaf arrival::

    Control branch: 22.6 ps against a mean of 252.1 ps
    ...
    Control branch: 239.4 ps against a mean of 247.2 ps

After repair the late arrivals at the registers are 222 to 265 ps at SS (mean
245 ps, spread 43 ps) and 128 to 153 ps at FF (mean 142 ps, spread 26 ps).
These figures include about 25 ps at the clk pin itself from the port driver
in the constraints.

Hold on the chain inputs
------------------------

``repair_timing -hold`` added buffers elsewhere but never improved the
res_in and tok_in endpoints, which carry the 80 ps budget::

    780 |       0 |    1219 |            0 |    +2.3% | -81.070 | -9192.423 | res_in_data_q[57]$_DFF_P_/D

We stopped that run. The hold stage now puts a chain of RVT BUFx2 in front of
each of the 136 endpoints behind these ports, one buffer per round, until
each meets the 10 ps margin. That took 1,152 buffers in 11 rounds. The
following ``repair_timing -hold`` then fixed the other 1,186 endpoints with
2,055 buffers. Most of these are short paths between registers on different
gated branches, such as res_in_data_q to res_out_data.

Routing
-------

Global routing on M2 to M5 with a 0.25 adjustment had no overflow (M2 47%,
M3 38%, M4 22%, M5 3% of the resources). The ASAP7 technology LEF has no
antenna rules and the kit no diode cell, so ``check_antennas`` had nothing to
find. Detailed routing with 4 threads took 30 minutes, 8 of them in the first
iteration, and converged::

    [INFO DRT-0199]   Number of violations = 5958.
    [INFO DRT-0199]   Number of violations = 795.
    [INFO DRT-0199]   Number of violations = 499.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.

After routing the late arrivals at the registers are 208 to 253 ps at SS
(mean 231 ps) and 121 to 149 ps at FF (mean 135 ps). Of the 34,076 cells
outside taps and fill, 8,163 are LVT and 25,913 RVT, and none is SLVT.

Open items
----------

Five multiply_products endpoints of column 1 miss setup by up to 13.0 ps
with extracted parasitics. No signoff run has been made on this database.

Setup met after repair on placement parasitics (+0.04 ps) and again after
repair on global route parasitics (+0.04 ps), and both times legalisation of
the repair and hold buffers gave part of it back (-8.2 ps and -21.4 ps, on the
adder tree and multiply paths). The mean insertion of about 245 ps is inside
the tile's 250 ps share but not well under it. The hold buffer count follows
the 43 ps arrival spread between the gated branches. No cell is SLVT.

Not yet rerun with later changes: the scan stitching now also removes the
buffer and tie cell that fed each scan_out in the RTL (four of each, left
behind as a second driver of the port in the written netlist, which the scan
shift check found), and two comments in ``cts.tcl`` were corrected. Both
change the stage inputs, so the next ``make tile-final`` rebuilds from the
scan stage.

.. image:: tile_route.png
