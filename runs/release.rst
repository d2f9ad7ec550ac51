Release run
===========

Three runs of ``make signoff`` (flow/signoff.sh) from a clean clone of the
repository, each with ``build/`` a link to an empty folder. The third is
the release run of v1.0; the second ran through at an earlier commit,
with two faults in its own steps that later commits mend; the first was
broken by a memory fault and put together again.

Release run 3
-------------

Commit a4ceda9, begun on 2026-12-26 at 19:42 UTC::

    OPENROAD_THREADS=8 SIGNOFF_JOBS=14 make signoff

One invocation from the empty folder, not stopped or resumed. Beside it ran
six seeds of the top's drc check on 9 cores up to 22:25 UTC
(runs/drc_coverage.rst), and from 23:22 UTC ``make handoff`` and ``make
check-views`` in the same clone (below), so the times are those of a
shared machine. The commit tagged v1.0 differs from a4ceda9 only in
README.md, doc/integration.rst and the records under runs/ other than
runs/signoff.csv; the flow, the sign-off and the own checks read none of
them.

=============  ========  ==================================================================
Step           Time      Result
=============  ========  ==================================================================
tile           4,121 s   every database the same as tile route 3's
signoff-tile   661 s     SIGNOFF PASS dpe_tile: 27 passed; its rows of runs/signoff.csv unchanged
top            7,673 s   every database the same as top route 10's (detailed route 6,438 s)
signoff-top    2,153 s   SIGNOFF PASS dpe: 29 passed; its rows of runs/signoff.csv unchanged
own-final      141 s     pass: four-state reset, tile scan shift, Vt shares
own-flat       1,114 s   pass: flat timing in both modes at SS, TT and FF
own-clock      769 s     FAIL at SS and TT, as recorded (signoff/pending); FF passes
own-scan-top   591 s     pass: all 17 chains of the top's final netlist
own-power      2,147 s   pass: idle power against sustained
own-ir         301 s     pass: static IR drop over both levels
=============  ========  ==================================================================

The build took 11,794 s (3 h 17 min) and the whole invocation 19,672 s
(5 h 28 min). It ended with both verdicts, SIGNOFF PASS for dpe_tile and for dpe,
and ``9 passed, 1 failed`` (own-clock), so make exited non-zero: while the
clock row stays in signoff/pending, own-clock fails in every run.

Databases. All 37 stage databases and netlists of both levels (``*.odb``,
``*.v``, ``*.def``) are byte for byte those of tile route 3 and top route
10, the databases of tile sign-off 9 and top sign-off 9. Their SPEF files
differ only in the ``*DATE`` line, and their GDS streams only in the
writer's dates (``tests/own/gds_same.py``: 5,531,785 records the same for
the tile, 16,940,237 for the top). The detailed route of the top took the
same passes as before (5,608, 934, 669, 5 and 0 violations).

Sign-off. Both runs wrote their figures with ``--record``, and the clone's
runs/signoff.csv came out the same as the committed one, whose rows came
from commit e340b61: the figures of the README's table. The top's drc drew
D again, the same 304 windows as both earlier release runs
(``tests/own/drc_windows.py`` on its clips), with 146,476 stock markers and
no judged one.

Own checks against the README, all of them run this time:

- Flat timing: the same figures in every mode and corner (func setup +5.5,
  +193.8 and +278.2 ps at SS, TT and FF; hold +13.7 ps at SS and +2.5 ps
  at FF; shift passes at all three).
- Clock over both levels: the same figures at every corner. At SS the
  insertion is 493.0 to 642.0 ps and the skew 149.0 ps, at TT 373.4 to
  485.6 ps and 112.2 ps, both failing as recorded; at FF 304.5 to 395.2 ps
  and 90.7 ps, a pass. The adjacent tile clock pins are within 13.6, 13.1
  and 12.6 ps.
- Scan shift through the top's 17 chains on the final netlists: pass, with
  3,106 and 3,107 flops on the clk chains and 144 on the pclk chain, no
  wrong or unknown bit.
- Idle power: the same figures, 1.08% (2.751 mW idle against 255.941 mW
  sustained at TT, every net annotated), with 519 of the 630 clock gates
  closed at idle.
- IR over both levels: the same figures, 1.30% on VDD and 1.81% on VSS.
- ``make own-stall-latency`` and ``make own-clock-gating`` are not in
  ``make signoff`` and did not run on this build; their figures are
  release run 2's, on the same databases.

Hand-off. ``make handoff`` on the same build took 2,060 s (the six top
views sessions, 303 to 426 s each, and the scan chain description) and
``make check-views`` 306 s. Every file of the hand-off but the two GDS
streams and the two final SPEF files is byte for byte that of the hand-off
put together on the working build after release run 2 (below): the LEF,
the Liberty views of both levels, the netlists, the SDC and the scan chain
description (``MD5SUMS``); those four differ in their writers' dates, as
above. check-views passes: LEF, GDS labels and netlist agree (557 ports on
the planned sides), and all 944 arc comparisons are within 2.5 ps of the
flat run with the derates at SS and 2.3 ps at FF, in func and shift mode,
the worst res_tag[0]'s rising output at 10 fF (700.8 against 703.2 ps),
as the README gives.

Release run 2
-------------

Commit 67b8429, begun on 2026-12-26 at 02:13 UTC::

    OPENROAD_THREADS=8 SIGNOFF_JOBS=14 make signoff

One invocation from the empty folder, not stopped or resumed. Beside it ran
three seeds of the top's drc check on 6 cores up to 04:50 UTC
(runs/drc_coverage.rst), and from 05:23 UTC the hand-off views and their
check (below), so the times are those of a shared machine.

=============  ========  ==================================================================
Step           Time      Result
=============  ========  ==================================================================
tile           3,482 s   every database the same as tile route 3's
signoff-tile   405 s     SIGNOFF PASS dpe_tile: 27 passed; its rows of runs/signoff.csv unchanged
top            6,953 s   every database the same as top route 10's (detailed route 5,800 s)
signoff-top    1,979 s   SIGNOFF PASS dpe: 29 passed; its rows of runs/signoff.csv unchanged
own-final      131 s     pass: four-state reset, tile scan shift, Vt shares
own-flat       960 s     pass: flat timing in both modes at SS, TT and FF
own-clock      369 s     FAIL at SS and TT, as recorded (signoff/pending); FF not run
own-scan-top   2 s       FAIL before it ran: ``SCAN_THREADS is '8', expected 1 to 4``
own-power      1,713 s   pass: idle power against sustained
own-ir         232 s     pass: static IR drop over both levels
=============  ========  ==================================================================

The build took 10,435 s (2 h 54 min) and the whole invocation 16,227 s
(4 h 30 min). It ended with both verdicts, SIGNOFF PASS for dpe_tile and
for dpe, and ``8 passed, 2 failed`` (own-clock and own-scan-top), so make
exited non-zero: while the clock row stays in signoff/pending, own-clock
fails in every run.

Databases. All 37 stage databases and netlists of both levels (``*.odb``,
``*.v``, ``*.def``) are byte for byte those of tile route 3 and top route
10, the databases of tile sign-off 9 and top sign-off 9. Their SPEF files
differ only in the ``*DATE`` line, and their GDS streams only in the
writer's dates (``tests/own/gds_same.py``: 5,531,785 records the same for
the tile, 16,940,237 for the top). On 8 threads the tile came out as it
did on 12 in the first run, and the detailed route of the top took the
same passes (5,608, 934, 669, 5 and 0 violations).

Sign-off. Both runs wrote their figures with ``--record``, and the clone's
runs/signoff.csv came out the same as the committed one, whose rows came
from commit e340b61: the figures of the README's table. The top's drc drew
the same 304 windows as in the first run (146,476 stock markers, no judged
one).

Own checks against the README:

- Flat timing: the same figures in every mode and corner (func setup +5.5,
  +193.8 and +278.2 ps at SS, TT and FF; hold +13.7 ps at SS and +2.5 ps
  at FF).
- Clock over both levels: the same insertion and skew at SS and TT
  (642.0 ps and 149.0 ps at SS, 112.2 ps at TT, both failing as recorded).
  The adjacent tile clock pins came out within 13.6 ps at SS, where the
  README and the records gave 13.1 ps; the check's summary on top route 10
  from before says 13.6 ps too, so the records were wrong and are now
  corrected. FF did not run, since make stopped at the failing corners;
  ``make signoff`` now runs every corner (``make -k``), and
  ``make own-clock-FF`` on the same build gave insertion 304.5 to
  395.2 ps, skew 90.7 ps and adjacent tile pins within 12.6 ps, a pass, as
  recorded.
- Scan shift through the top's 17 chains did not run: the step handed the
  scan script ``OPENROAD_THREADS`` (8), and the script takes 1 to 4. It now
  takes its own count (``OWN_SCAN_THREADS``, 4). ``make own-scan-top
  OWN_SCAN_THREADS=4`` on the same build's final netlists passed through
  all 17 chains (3,106 and 3,107 flops on the clk chains, 144 on the pclk
  chain, no wrong or unknown bit) in 567 s.
- Idle power: the same figures, 1.08% (2.751 mW idle against 255.941 mW
  sustained at TT, every net annotated), with 519 of the 630 clock gates
  closed at idle.
- IR over both levels: the same figures, 1.30% on VDD and 1.81% on VSS.
- Outside ``make signoff``, on the same build: ``make own-stall-latency``
  gave 4 cycles at gate level, and ``make own-clock-gating`` the same
  gate delays of each level at SS, TT and FF as recorded (mean 25.0, 21.7
  and 20.4 ps at SS for the tile's two levels and the top's one).

Hand-off. ``make handoff`` on the same build took 1,745 s (the six top
views sessions and the scan chain description) and ``make check-views``
276 s. The top's LEF, SDC, netlist and scan chain description are the same
as those of the earlier hand-off of top route 10, and its late and early
func views at SS and FF are the same as those that the previous views
check read (runs/top_signoff.rst, Timing views with on-chip variation).
Its shift views at SS and FF list scan_en's clk and pclk arcs in the other
order, and are the same line for line once sorted; the model writer's
order of a pin's arcs is not fixed from one session to the next.
check-views gave what the README gives: LEF, GDS labels and netlist agree
(557 ports on the planned sides), every arc within 3 ps of the flat run with the derates except res_valid's
late rising arc at SS in both modes (3.1 ps), so it fails with those two
problems.

Found and changed after this run (no stage up to the final databases changed):

- own-scan-top's thread count (commit c9d91f9);
- ``make -k`` for the flat timing and clock checks in flow/signoff.sh
  (commit 1664ac5);
- the adjacent tile pin figure at SS in the README, the specification's
  pending row, the integration notes and runs/top_signoff.rst (commit
  19879d1).
- the top's views session reads the SPEF again after the model writer,
  which had left the outputs' wires changed, so the adders came out short
  (runs/top_signoff.rst, Timing views: the model writer's state). Its six
  sessions ran again on top route 10's database in the working build, the
  hand-off was put together by ``make handoff``'s own copy commands, and
  ``tests/own/views_agree.py`` ran on it as ``make check-views`` runs it: it
  passes, with every arc within 2.5 ps at SS and 2.3 ps at FF. Only the
  clock-to-output tables of the twelve Liberty views changed, by up to
  2.3 ps; the release run's other hand-off files stand. ``make`` itself was
  not used for these steps: on that build it took a flow source's date as
  newer than the clock tree stage and began that stage again, and was
  stopped before it wrote anything.

Release run 1
-------------

``make signoff`` from a clean clone of the repository at commit 118274a,
with ``build/`` a link to an empty folder, begun on 2026-12-25 at
20:17 UTC. It builds both levels from the sources, runs the
whole sign-off of each with ``--record``, then the own checks on the final
databases.

Thread counts
~~~~~~~~~~~~~

The run began with ``OPENROAD_THREADS=12 SIGNOFF_JOBS=12``. Every stage of
the tile and of the top up to the top's clock tree stage (``5_1_cts``) gave
databases byte for byte the same as those of the signed-off runs (tile route
3 and top route 10), though those ran on other thread counts. The top's
clock tree repair (``5_cts``) did not: its detailed placement mirrored 6,141
cells against 6,142, for setup -1.5 against -1.3 ps and hold +6.0 against
+5.9 ps. Top route 10 ran that stage and all after it on 8 threads, so the
run was stopped in its first detailed route pass, the top's databases from
``5_cts`` on were set aside, and ``make signoff`` went on with
``OPENROAD_THREADS=8 SIGNOFF_JOBS=12`` at 22:00 UTC. The repair on 8 threads
gave top route 10's ``5_cts.odb`` byte for byte. So the top's figures hold
for 8 threads from the clock tree repair on, and the tile's did not depend
on the thread count in this run.

=================  =========  ================  ============================================
Step               Threads    Time              Result
=================  =========  ================  ============================================
tile               12         4,369 s           ``6_final.odb`` the same as tile route 3's
signoff-tile       12 (-j)    393 s             SIGNOFF PASS, 27 checks, the tile's rows of runs/signoff.csv unchanged
top to 5_1_cts     12         648 s             every database the same as top route 10's
top from 5_cts     12         stopped           ``5_cts.odb`` differs (see above)
tile (again)       8          0 s               up to date
signoff-tile       12 (-j)    481 s             SIGNOFF PASS, 27 checks, rows unchanged
top from 5_cts     8          3,392 s           ``5_cts.odb`` the same as top route 10's; the detailed route killed (below)
signoff-top        12 (-j)    643 s             SIGNOFF FAIL: no ``8_final.odb``
own-final          8          6,135 s           the top again from the detailed route (5,800 s), then the own final checks
own-flat ...       (-j)       (stopped)         stopped to run the sign-offs again (below)
=================  =========  ================  ============================================

The second detailed route converged as top route 10's did (5,608, 934, 669,
5 and 0 violations after its passes) in 5,800 s, and the top's
``7_detail_route.odb``, ``8_final.odb`` and ``8_final.v`` are byte for byte
those of top route 10, the databases of top sign-off 9. The SPEF differs
only in its ``*DATE`` line, and the GDS only in the writer's dates
(``tests/own/gds_same.py``: 16,940,237 records the same, 201 dates left
out). So the build from a clean checkout gives the signed-off design of
both levels.

A third ``make signoff`` in the same folder (``OPENROAD_THREADS=8
SIGNOFF_JOBS=14``, from 01:03 UTC on 2026-12-26) found every stage up to
date and ran the sign-offs::

    tile           1 s      up to date
    signoff-tile   373 s    SIGNOFF PASS dpe_tile: 27 passed
    top            1 s      up to date
    signoff-top    1,923 s  SIGNOFF PASS dpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own-final      132 s    pass

Both sign-offs wrote their figures with ``--record``, and the clone's
runs/signoff.csv came out the same as the committed one, whose rows came
from commit e340b61: the figures of the README's table. The own checks that
follow (flat timing, clock, scan, power, IR) were stopped with the session,
so this run did not run through; release run 2 (above) did.

The top's detailed route was killed by the kernel's out-of-memory killer at
about 23:05 UTC, in its second pass, at 15.4 GB resident: four flat timing
and power sessions of the own checks (on top route 10's databases, outside
this run) had been started beside it, and the 48 GB machine ran out. So the
top step failed, the top's sign-off that followed found no final database,
and the run went on to the own checks, whose first step (``make own-final``)
began the detailed route again. The detailed route needs about 16 GB, and
nothing that loads the flat design should run beside it.

The failed sign-off of the top rewrote the top's rows of the clone's
runs/signoff.csv with the few figures it measured, dropping the others;
that file is not committed, and a whole run of the top writes them again.

The tile's GDS stream differs from the signed-off one only in the writer's
dates (``tests/own/gds_same.py``: 5,531,785 records the same, 105 dates left
out).
