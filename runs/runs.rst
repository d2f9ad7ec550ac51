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
tile route 2          clock tree   -23.5     -0.74     +8.4       n/a       n/a    n/a          tile_route.rst
tile route 2          final        -6.2      n/a       +4.9       0         0      4,200        tile_route.rst
tile route 2          ECO          +6.3      0         +4.9       0         0      4,200        tile_route.rst
tile sign-off 2       sign-off     +6.3      0         +6.5       0         0      4,170        tile_signoff.rst
top route 1           clock tree   -16.2     -0.02     -14.6      n/a       n/a    n/a          top_route.rst
top route 1           global rt.   -442.2    -1.57     -0.3       470       n/a    n/a          top_route.rst
top sign-off 1        final        -358.7    -3.87     -33.9      n/a       0      3,661        top_signoff.rst
top route 2           global rt.   -47.0     -0.08     -22.5      327       n/a    n/a          top_route.rst
top route 3           placement    +26.1     0         -21.0      n/a       n/a    n/a          top_route.rst
top route 3           clock tree   -15.9     -0.02     -14.5      n/a       n/a    n/a          top_route.rst
top route 3           global rt.   -508.2    -3.14     +3.3       591       n/a    n/a          top_route.rst
top route 3           ECO          -318.2    n/a       -17.0      n/a       0      n/a          top_route.rst
top sign-off 2        sign-off     -318.2    -0.98     -14.4      n/a       0      3,657        top_signoff.rst
top route 4           global rt.   +16.3     0         +3.2       0         n/a    n/a          top_route.rst
top route 5           global rt.   +15.8     0         -1.2       0         n/a    n/a          top_route.rst
top route 6           placement    +32.4     0         -20.8      n/a       n/a    n/a          top_route.rst
top route 6           clock tree   +27.4     0         +3.5       n/a       n/a    n/a          top_route.rst
top route 6           global rt.   +14.7     0         +7.0       1         n/a    n/a          top_route.rst
tile route 3          clock tree   -8.2      n/a       +7.1       n/a       n/a    4,160        tile_route.rst
tile route 3          global rt.   -24.8     -0.69     +7.9       0         n/a    4,201        tile_route.rst
tile route 3          ECO          +5.5      0         +5.7       0         0      4,201        tile_route.rst
top route 7           placement    +32.4     0         -20.8      n/a       n/a    n/a          top_route.rst
top route 7           clock tree   +36.6     0         +3.5       n/a       n/a    n/a          top_route.rst
top route 7           global rt.   +11.0     0         +9.0       0         n/a    n/a          top_route.rst
top route 7           final        +60.1     0         +4.6       n/a       0      n/a          top_route.rst
tile sign-off 4       sign-off     +5.5      0         +7.4       0         0      4,171        tile_signoff.rst
top sign-off 4        sign-off     +57.3     0         +4.6       n/a       0      3,201        top_signoff.rst
top route 8           placement    +120.6    0         -20.3      n/a       n/a    n/a          top_route.rst
top route 8           clock tree   +3.9      0         -4.6       n/a       n/a    n/a          top_route.rst
top route 8           global rt.   +32.8     0         +8.9       3         n/a    n/a          top_route.rst
top route 8           final        +61.9     0         +6.2       n/a       0      n/a          top_route.rst
tile sign-off 5       sign-off     +5.5      0         +7.4       0         0      4,171        tile_signoff.rst
tile sign-off 6       sign-off     +5.5      0         +7.4       0         0      4,171        tile_signoff.rst
top sign-off 5        sign-off     +57.1     0         +0.8       n/a       0      3,268        top_signoff.rst
top route 9           placement    +87.3     0         -20.1      n/a       n/a    n/a          top_route.rst
top route 9           clock tree   -1.3      -0.00     +5.9       n/a       n/a    n/a          top_route.rst
top route 9           global rt.   +5.2      0         +7.9       3         n/a    n/a          top_route.rst
top route 9           final        +56.6     0         +4.4       n/a       0      n/a          top_route.rst
tile sign-off 7       sign-off     +5.5      0         +7.4       0         0      4,171        tile_signoff.rst
top sign-off 6        sign-off     +50.8     0         +4.4       n/a       0      3,415        top_signoff.rst
tile sign-off 8       sign-off     +5.5      0         +7.4       0         0      4,171        tile_signoff.rst
top route 10          placement    +87.3     0         -20.1      n/a       n/a    n/a          top_route.rst
top route 10          clock tree   -1.3      -0.00     +5.9       n/a       n/a    n/a          top_route.rst
top route 10          global rt.   +35.8     0         +8.3       2         n/a    n/a          top_route.rst
top route 10          final        +56.6     0         +3.1       n/a       0      n/a          top_route.rst
top route 10          ECO          +56.6     0         +5.8       n/a       0      n/a          top_route.rst
tile sign-off 9       sign-off     +5.5      0         +7.4       0         0      4,171        tile_signoff.rst
top sign-off 8        sign-off     +49.9     0         +5.8       n/a       0      3,418        top_signoff.rst
top sign-off 9        sign-off     +49.9     0         +5.8       n/a       0      3,418        top_signoff.rst
top route 11          global rt.   -5.6      -0.01     -8.1       7         n/a    n/a          top_route.rst
tile sign-off 10      sign-off     +5.5      0         +7.4       0         0      4,171        tile_signoff.rst
top route 12          clock tree   -17.3     -0.07     -3.5       n/a       n/a    n/a          top_route.rst
top route 12          global rt.   -5.6      -0.01     -8.1       7         n/a    n/a          top_route.rst
top route 12          final        +72.5     0         -29.6      n/a       0      n/a          top_route.rst
top route 12          ECO          +72.5     0         -23.0      n/a       0      n/a          top_route.rst
top route 12          ECO route    +72.5     0         +0.3       n/a       1,737  n/a          top_route.rst
release run 2 (tile)  sign-off     +5.5      0         +7.4       0         0      4,171        release.rst
release run 2 (top)   sign-off     +49.9     0         +5.8       n/a       0      3,418        release.rst
release run 3 (tile)  sign-off     +5.5      0         +7.4       0         0      4,171        release.rst
release run 3 (top)   sign-off     +49.9     0         +5.8       n/a       0      3,418        release.rst
tile sign-off 11      sign-off     +5.5      0         +7.4       0         0      4,171        tile_signoff.rst
top route 13          placement    +66.4     0         -20.4      n/a       n/a    n/a          top_route.rst
top route 13          clock tree   +17.2     0         +3.1       n/a       n/a    n/a          top_route.rst
top route 13          global rt.   +0.0      0         +7.9       11        n/a    n/a          top_route.rst
top route 13          final        +12.6     0         +2.8       n/a       0      n/a          top_route.rst
top route 13          ECO          +12.6     0         +2.8       n/a       0      n/a          top_route.rst
top sign-off 10       sign-off     +12.6     0         +2.8       n/a       0      3,442        top_signoff.rst
top sign-off 11       sign-off     +12.6     0         +2.8       n/a       0      3,442        top_signoff.rst
top route 14          clock tree   +17.2     0         +3.1       n/a       n/a    n/a          top_route.rst
top route 14          global rt.   -0.7      -0.00     +3.2       4         n/a    n/a          top_route.rst
top route 14          final        +42.0     0         -15.1      n/a       0      n/a          top_route.rst
top route 14          ECO          +42.0     0         -9.1       n/a       0      n/a          top_route.rst
top sign-off 12       sign-off     +42.0     0         +2.7       n/a       0      3,449        top_signoff.rst
top route 14          hold ECO     +42.0     0         +2.7       n/a       1,392  n/a          top_route.rst
top route 15          port ECO     +12.6     0         +2.0       n/a       n/a    n/a          top_route.rst
top route 15          final        +9.0      0         -8.7       n/a       0      n/a          top_route.rst
top route 15          ECO          +9.0      0         +1.6       n/a       0      n/a          top_route.rst
top sign-off 13       sign-off     +9.0      0         +1.6       n/a       0      3,451        top_signoff.rst
====================  ===========  ========  ========  =========  ========  =====  ===========  =================

Area is the placed cell area, or the synthesised area where marked (syn).
The DRC count is the detailed router's. The tile sign-off row gives the
figures of the whole sign-off run, whose area leaves out taps and fill. The
top's overflow is CUGR's total wire overflow after its last stage. The
top's area is not listed, since the tiles dominate its design area. Top
route 14's rows other than its sign-off give hold in the flow's own timing,
whose clk inputs count 15 ps more (``TOP_INPUT_HOLD_MARGIN``); its hold ECO
row gives the hold before the ECO's new routes, and the router's count after
its first pass, when it was stopped. Top route 15's port ECO row gives hold in
the flow's own timing with the clk inputs' minimum delays 20 ps lower
(``TOP_ECO_INPUT_HOLD_MARGIN``), before every net was routed again.
