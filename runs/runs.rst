Runs
====

One row for each run that reached a stage. Setup is at SS, hold at FF, both
with 5% OCV and the locked uncertainty. Before the clock tree, clocks are
ideal. Overflow is from a global route of the placed database.

====================  ===========  ========  ========  =========  ========  =====  ===========  =================
Run                   Stage        WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)   Record
====================  ===========  ========  ========  =========  ========  =====  ===========  =================
tile placement 1      placement    -230.1    -76.3     n/a        n/a       n/a    3,335 (syn)  tile_place.rst
tile placement 2      placement    -85.2     -16.3     n/a        n/a       n/a    3,370 (syn)  tile_place.rst
tile placement 3      placement    -48.8     -1.6      -80.3      0         n/a    3,812        tile_place.rst
top placement 1       placement    +3.5      0         -9.9       n/a       n/a    n/a          top_place.rst
tile route 1          clock tree   -8.2      -0.16     +7.1       n/a       n/a    4,160        tile_route.rst
tile route 1          global rt.   -21.4     -0.66     +8.5       0         n/a    4,201        tile_route.rst
tile route 1          final        -13.0     -0.02     +6.6       0         0      4,201        tile_route.rst
====================  ===========  ========  ========  =========  ========  =====  ===========  =================

Area is the placed cell area, or the synthesised area where marked (syn).
The DRC count is the detailed router's. The top's global route and placed
area were not taken in its first run.
