Tile sign-off
=============

Whole ``signoff run signoff/dpe_tile.toml`` on the final tile of tile route
run 2 (``6_final.odb`` after the Vt-swap ECO), in both modes at SS, TT and
FF with extracted parasitics.

First run: fail
---------------

23 checks passed and routing, drc, lvs and record failed::

    FAIL  routing      5 of 14 items passed
            fail rules/Min_Area/M2: 7504 in .../routing/violations.txt
            fail rules/Corner_Spacing/M3: 1923 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 8 items passed
            fail rule/V1.M2.EN.2: 12700 of 'enclosure of V1 by M2 on one side : 5nm'
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 32.517 um, ...
    ERROR record       runs/signoff.csv has no row for dpe_tile

The ECO stage had extracted parasitics in the session that saved its
database, which dropped the router's patches. The three missing M2 wires are
paths that KLayout's DEF reader joins because their last segment is a few
nanometres long, losing a sliver at the end. Extraction now has a session of
its own, and the GDS step adds the database's wire boxes (tile route run 2).
A layout-only rerun (``--only routing,drc,lvs``) then passed all three.

Second run: pass
----------------

The whole run with ``--record`` took 17 minutes with ``-j 4`` and wrote
``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 81 windows; --seed draws others
            note: 9326 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
            note: survivor 103 (control): rtl/dpe_fp32_accum.sv:89: bit 0 of a constant inverted in 'if (reset) begin' ...
    SIGNOFF PASS dpe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================================  ==================
Figure                             Value
=================================  ==================
setup slack, func SS               +6.3 ps
hold slack, func FF                +6.5 ps
clock arrival (mean), SS / FF      214 / 125 ps
clock skew                         41 ps
port register skew                 19 ps
clock slew                         31.5 ps
IR drop                            0.16% (1.1 mV)
power, sustained workload (TT)     3.85 mW
utilisation                        66.7%
cells placed (taps and fill out)   34,068
line / branch coverage             98.9% / 98.6%
mutants caught                     100% / 95% (control)
=================================  ==================

Left open: the drc check ran on 36 of the 81 windows that it draws, and the
mutant survivor 103 (a reset constant in the accumulator's capture flag) is
the one listed in ``runs/mutants.rst``. The IR drop counts the tile alone
from its M5 straps; the top's share is measured at the top.


Tile sign-off 3
===============

The tile database is the one of tile sign-off 2: the tile was routed again
after the constraint change and came out identical (same database hash,
same views). What changed is what sign-off reads. The shift mode now times
scan_en as a clocked input in its 5 ns budget instead of holding it at 1,
and the power run uses the new full-load bench run ``+test=workload``.

The whole run took 23 minutes with ``-j 4`` beside a top sign-off. 26 checks
pass, among them power (14.70 mW at TT, against 3.85 mW with the default
run), goals (die area 6,640 um2), drc (36 of 81 windows) and clocks. One
fails::

    FAIL  slack  hold/shift/FF: -0.006417 ns, scan_en to act_bank_q[1]$_DFF_P_/SE; 9 of 8496 endpoints miss
                 hold/shift/TT: -0.004847 ns, 6 endpoints

scan_en has 0 ps of minimum input delay from the mean clock arrival, and a
few scan enable pins behind the shortest branches of its tree see their
clock late against that mean. The tile flow repairs hold in func mode only,
where scan_en is held at 0, so these paths were never repaired. The next
tile run repairs hold with scan_en free. The run used ``--record``, and its
figures were taken back out of runs/signoff.csv, whose tile rows stay those of
the signed-off tile sign-off 2.

Tile sign-off 4
===============

The database of tile route 3 (hold repaired with scan_en released), judged
by a whole run with ``--record`` at the commit that also carries top route
7's final stage. It took about 25 minutes with ``-j 4`` beside a top
sign-off, and gives SIGNOFF PASS: 27 checks pass, frozen, macros, antenna,
rebuilt, levels, faults and record are not applicable (record: the run
wrote its figures). runs/signoff.csv holds its rows::

    setup_slack_ns 0.005458   hold_slack_ns 0.00738 (worst of both modes, all corners)
    power_mw 14.704 (TT, +test=workload)   cell_area_um2 4171.2   die_area_um2 6640
    timed_endpoints 14428   exceptions 1   wire_length_um 123997

The shift-mode hold misses of tile sign-off 3 are gone. An earlier whole
run on the same database, one commit before, failed only slack, on the
pending row that named those misses (the row was then taken out), and
record.

Tile sign-off 5
===============

The same database (tile route 3) judged again by a whole run with
``--record`` at commit 9243617, meant as the commit of top route 8's
sign-off; the final stage's ECO then changed (commit d28cf7d), so tile
sign-off 6 ran again at that commit. It took 35 minutes
with ``-j 4`` beside the top's detailed route, and gives SIGNOFF PASS with
the figures of tile sign-off 4 unchanged: 27 checks pass; frozen, macros,
antenna, rebuilt, levels, faults and record are not applicable (record: the
run wrote its figures). Static drop 0.213% on VDD and 0.205% on VSS against
the tile's 1%.

Tile sign-off 6
===============

The same database at commit d28cf7d, with ``--record`` and an ``--out`` of
its own, beside top sign-off 5: SIGNOFF PASS with the same figures, and
runs/signoff.csv unchanged.

Tile sign-off 7
===============

The same database (tile route 3) at commit 4b3826f, the commit of top
route 9's sign-off, with ``--record`` and ``-j 4`` beside the top's detailed
route: SIGNOFF PASS in 35 minutes with the figures of tile sign-off 4, and
runs/signoff.csv unchanged. The tile views that top route 9 read were
written again from this database with the input slew limit and the supply
strap pieces; the tile's own sign-off does not read its views.


Tile sign-off 8
===============

The same database (tile route 3) at commit 0bfe057, the commit of top route
10, with ``--record`` and ``-j 4`` beside the top's detailed routes: SIGNOFF
PASS with 27 checks in 23 minutes, with the figures of tile sign-off 4, and
runs/signoff.csv unchanged.

A run at 7656848 was stopped when the top's timing ECO changed, and the
tile was signed off again at the commit of that change.


Tile sign-off 9
===============

The same database at commit e340b61, the commit of top sign-off 8, with
``--record`` and ``-j 4`` beside the top's final stage and sign-off: SIGNOFF
PASS with 27 checks in 20 minutes, with the figures of tile sign-off 4, and
runs/signoff.csv unchanged.


Tile sign-off 10
================

The same database at commit ada8590, the commit of top route 12, with
``--record`` and ``-j 4`` beside the top's detailed route: SIGNOFF PASS with
27 checks in about 16 minutes, with the figures of tile sign-off 4 (setup
+5.5 ps, hold +7.4 ps, power 14.70 mW), and runs/signoff.csv unchanged.


Tile sign-off 11
================

The tile rebuilt from an empty build folder at commit 1d07d23 on 8 threads
(tile-final and tile-views in 42 minutes), then the whole run with
``--record`` and ``-j 6`` beside the top's stages of top route 13: SIGNOFF
PASS with 27 checks in 8 minutes, with the figures of tile sign-off 4
(setup +5.5 ps, hold +7.4 ps, power 14.70 mW, 28,341 cells against the
locked planned 28,000 and its bar of 1.5 times that), and runs/signoff.csv
unchanged.
