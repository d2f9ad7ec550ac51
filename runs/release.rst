Release run
===========

``make signoff`` (flow/signoff.sh) from a clean clone of the repository at
commit 118274a, with ``build/`` a link to an empty folder, begun on
2026-12-25 at 20:17 UTC. It builds both levels from the sources, runs the
whole sign-off of each with ``--record``, then the own checks on the final
databases.

Thread counts
-------------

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
signoff-tile       12 (-j)    393 s             SIGNOFF PASS, 27 checks, runs/signoff.csv unchanged
top to 5_1_cts     12         about 10 min      every database the same as top route 10's
top from 5_cts     12         stopped           ``5_cts.odb`` differs (see above)
tile (again)       8          0 s               up to date
signoff-tile       12 (-j)    481 s             SIGNOFF PASS, 27 checks, runs/signoff.csv unchanged
top from 5_cts     8          (running)
=================  =========  ================  ============================================

The tile's GDS stream differs from the signed-off one only in the writer's
dates (``tests/own/gds_same.py``: 5,531,785 records the same, 105 dates left
out).
