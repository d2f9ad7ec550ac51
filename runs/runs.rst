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
====================  ===========  ========  ========  =========  ========  =====  ===========  =================

Area is the placed cell area, or the synthesised area where marked (syn).
No run has reached detailed routing, so there are no DRC counts yet. The top's
global route and placed area were not taken in its first run.
