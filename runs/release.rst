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
so the release is not yet run through: those steps, one whole uninterrupted
invocation to time, and the v1.0 tag remain.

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
