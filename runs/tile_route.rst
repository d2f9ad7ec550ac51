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

That run was stopped. The hold stage now puts a chain of RVT BUFx2 in front of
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

Run 2: rebuilt from scan stitching, with the ECO
------------------------------------------------

The second run rebuilt the tile from the scan stage with the corrected
stitching (the buffer and tie cell that drove each scan_out in the RTL are
removed) and added two stages after detailed routing: extraction in a session
of its own, and a timing ECO that swaps RVT cells on failing setup paths for
their LVT twins. The flavours share one layout, so no pin or wire moves.

==============================  =========  =========  =========  ========  =====  ==========
Stage                           WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC    Area (um2)
==============================  =========  =========  =========  ========  =====  ==========
clock tree, after repair        -23.5      -0.74      +8.4       n/a       n/a    n/a
detailed route, extracted       -6.2       n/a        +4.9       0         0      4,200
after the ECO (63 cells)        +6.3       0          +4.9       0         0      4,200
==============================  =========  =========  =========  ========  =====  ==========

The router took 36 minutes on 8 threads and converged in eight iterations::

    [INFO DRT-0199]   Number of violations = 5827.
    [INFO DRT-0199]   Number of violations = 852.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The first ECO extracted its parasitics in the session that then saved the
database. extract_parasitics drops the router's patches from the database in
memory, so the saved tile lost them, and the first whole sign-off failed
routing with 7,504 M2 minimum-area markers and drc with 12,700 V1 enclosure
markers. Extraction now runs in its own session (``flow/tile/extract.tcl``),
and the same run passed routing and drc. The same sign-off also failed lvs
on three M2 wires of a few nanometres: KLayout's DEF reader joins a path
whose end segment is that short and loses a sliver at the end. The GDS step
now adds the database's own wire boxes (``flow/common/wire_boxes.py``), and
lvs passed. The sign-off runs are in ``runs/tile_signoff.rst``.

Routed wire usage per 2 um bin, on the busiest layer of each bin, peaks at
0.91 of the tracks along the west edge, where 432 pins sit on 81 um (median
0.32). The clock arrives at the registers at 208 to 254 ps at SS (mean
231 ps) and 121 to 150 ps at FF, including about 25 ps from the port driver.

.. image:: tile_congestion.png

.. image:: tile_route.png

Run 3: hold repair with scan_en released
----------------------------------------

Tile sign-off 3 timed scan_en as a clocked input in shift mode for the first
time and found 9 scan enable pins 6.4 ps short of hold at FF: the flow had
repaired hold in the functional mode only, where scan_en is 0 by case
analysis, so no repair had seen those paths. Run 3 starts again from the
clock tree's hold stage with scan_en released for both hold repairs (the
tree's and the global route's); setup repair still holds it at 0. 5
threads, beside the top's run.

==============================  =========  =========  =========  ========  =====  ==========
Stage                           WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC    Area (um2)
==============================  =========  =========  =========  ========  =====  ==========
clock tree, after repair        -8.2       n/a        +7.1       n/a       n/a    4,160
global route, after repair      -24.8      -0.69      +7.9       0         n/a    4,201
detailed route, extracted       -0.7       n/a        +5.7       0         0      4,201
after the ECO (41 cells)        +5.5       0          +5.7       0         0      4,201
==============================  =========  =========  =========  ========  =====  ==========

The tree's hold repair inserted 1,152 chain buffers on res_in and tok_in (as
before) and 2,058 others, the global route's 61. Stage times: the tree's hold
stage 5 minutes, global route 26, detailed route 60 (0 violations after six
iterations), the rest 4. At SS the clock reaches the registers at 207.7 to
253.8 ps (mean 231.0 ps), at FF at 120.4 to 149.2 ps.

The whole sign-off on this database passed (tile sign-off 4, in
``runs/tile_signoff.rst``): setup +5.5 ps at SS and hold +7.4 ps in both
modes.
