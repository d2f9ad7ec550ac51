DRC window coverage
===================

Tile, on the release run's GDS
------------------------------

On ASAP7 the drc check runs the flow's KLayout deck on a draw of 36 of the
tile's 81 windows (a 9 by 9 grid over the 81.432 x 81.540 um die), and
``--seed`` draws another set. Seeds 1 to 10 ran the drc check alone on the
tile GDS of the release run (runs/release.rst; ``build/dpe_tile/6_final.gds``,
sha256 ``9ad89853...``), three or four at a time on 2 cores each::

    signoff run signoff/dpe_tile.toml --only drc --seed N -j 2 --out (own folder)

Each run passed its three items (``gds/wires``, ``gds/cells`` and ``deck``)
in 938 to 1,080 s, with no judged marker and 9,333 to 10,583 markers in the
10 rules that stock blocks break too. The windows come from
``tests/own/drc_windows.py``, which reads each window from the vias of the
clip that the run wrote for it (its output, with the die and grid above)::

      seed  windows   new  union
         1       36    36     36
         2       36    21     57
         3       36    12     69
         4       36     5     74
         5       36     1     75
         6       36     2     77
         7       36     2     79
         8       36     1     80
         9       36     0     80
        10       36     1     81

    first seed per window, north row first (. for none):
      8   1  2  8  3  2  5  3  1  2
      7   3  1  3  3  3  2  3  3  2
      6   2  3  4  7  1  2 10  1  1
      5   1  1  3  2  1  2  1  1  6
      4   1  1  2  2  3  1  1  1  1
      3   1  1  1  1  4  1  1  1  1
      2   2  1  2  4  1  1  2  4  4
      1   1  2  2  1  1  3  1  1  2
      0   2  2  6  1  2  1  1  2  7
    drc_windows: PASS, all 81 windows have run

So every window of the tile has run at least once on this GDS. Its layout
is that of the signed-off tile's stream: ``tests/own/gds_same.py`` finds
the two the same apart from the writer's dates. The first coverage run
below, on an earlier stream and read from the clips' whole extents, has
the same first seeds in 79 of the 81 windows: it put (8, 2) under seed 1
and (4, 1) under seed 2, where the vias put (4, 1) under seed 1 and (8, 2)
under seed 4. Which reading of those two clips was wrong was not traced;
both unions reach 81 after ten seeds.

Tile, the first coverage run
----------------------------

On ASAP7 the drc check runs the flow's KLayout deck on a draw of 36 of the
tile's 81 windows (a 9 by 9 grid over the 81.432 x 81.540 um die), and
``--seed`` draws another set. The drc check ran alone on the final tile
GDS (``build/dpe_tile/6_final.gds``, sha256 ``ba82623f...``) for seeds 1 to
10 until every window had run at least once::

    signoff run signoff/dpe_tile.toml --only drc --seed N -j 2 --out (own folder)

The report names no windows. Each run's ``drc/`` folder holds one clipped
GDS for each window that it ran, and the window was read from the extent of
that clip (a pitch of die/9, about 9.05 um, with about 0.6 um of halo). Every
run gave the same lines apart from the stock count, for example seed 10::

    PASS  drc          3 of 3 items passed, 1208 s
            note: the deck ran on 36 of the die's 81 windows; --seed draws others
            note: 10120 markers lie in 10 rules that stock blocks break too, and are not judged

=====  =======  ===========  =====  ==========  =============  ========
Seed   Windows  New windows  Union  Judged      Stock markers  Time
=====  =======  ===========  =====  ==========  =============  ========
1      36       36           36     0           10,538         21 min
2      36       22           58     0           9,428          17 min
3      36       12           70     0           9,927          16 min
4      36       4            74     0           9,948          17 min
5      36       1            75     0           10,284         20 min
6      36       2            77     0           9,432          18 min
7      36       2            79     0           9,853          20 min
8      36       1            80     0           10,112         21 min
9      36       0            80     0           9,780          19 min
10     36       1            81     0           10,120         20 min
=====  =======  ===========  =====  ==========  =============  ========

Every run passed with no judged marker, and the GDS matched the database
(``gds/wires`` and ``gds/cells``) in each. The stock markers are in LIG.S.4-5,
M1.S.2, M1.S.6, M4.S.3, M4.S.4, M4.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2 and
V4.M5.AUX.2, the rules that stock blocks break too. They are counted per
window, so a marker in a halo can count twice.

The first seed that ran each window is shown below, with x from west to east
and y from south to north. Every window ran between one and eight times over
the ten seeds, and window (6, 6) was the last to be covered.

===  ==  ==  ==  ==  ==  ==  ==  ==  ==
y    x0  x1  x2  x3  x4  x5  x6  x7  x8
===  ==  ==  ==  ==  ==  ==  ==  ==  ==
8    1   2   8   3   2   5   3   1   2
7    3   1   3   3   3   2   3   3   2
6    2   3   4   7   1   2   10  1   1
5    1   1   3   2   1   2   1   1   6
4    1   1   2   2   3   1   1   1   1
3    1   1   1   1   4   1   1   1   1
2    2   1   2   4   1   1   2   4   1
1    1   2   2   1   2   3   1   1   2
0    2   2   6   1   2   1   1   2   7
===  ==  ==  ==  ==  ==  ==  ==  ==  ==

The help does not give the default seed of a whole run. The 36 windows of the
last whole tile sign-off (Tile sign-off, second run) match none of the draws
of seeds 1 to 10, and that run read an earlier stream of the same database
(a different GDS checksum, the same ``6_final.odb``), so it is not counted in
the union above. Any new stream of the tile GDS needs the ten seeds again.
