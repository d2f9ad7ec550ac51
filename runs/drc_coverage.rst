DRC window coverage
===================

Top, on top route 10's GDS
--------------------------

On ASAP7 the drc check runs the flow's KLayout deck on a draw of 304 of the
top's 1,520 windows, a 40 by 38 grid over the 399.276 x 371.520 um die
(9.982 x 9.777 um windows). Five draws have run on top route 10's layout:

- D, the draw of the whole top sign-off of both release runs
  (runs/release.rst; in the first, on that run's ``build/dpe/8_final.gds``,
  sha256 ``da1927c7...``, whose layout ``tests/own/gds_same.py`` finds the
  same as top route 10's stream apart from the writer's dates; the second
  drew the same 304 windows);
- seeds 1 to 4, each a run of the drc check alone on top route 10's stream
  (``build/dpe/8_final.gds``, sha256 ``982f5bd8...``), one at a time, seeds
  1 to 3 on 6 cores beside the second release run's hardening on 8
  threads, and seed 4 on 12 cores beside its clock gating check::

      signoff run signoff/dpe.toml --only drc --seed N -j 6 --out (own folder)    # seed 4: -j 12

=====  =======  ===========  =====  ======  =============  =======
Draw   Windows  New windows  Union  Judged  Stock markers  Time
=====  =======  ===========  =====  ======  =============  =======
D      304      304          304    0       146,476        1,914 s
1      304      171          475    0       147,081        2,696 s
2      304      128          603    0       146,759        2,854 s
3      304      117          720    0       144,861        2,913 s
4      304      94           814    0       145,065        1,816 s
=====  =======  ===========  =====  ======  =============  =======

Each passed its three items (``gds/wires``, ``gds/cells`` and ``deck``) with
no judged marker; the stock markers lie in the 14 rules that stock blocks
break too. D's time is the drc check's within the whole sign-off of the
first release run on 14 cores. ``tests/own/drc_windows.py`` read the
windows from the clips of the five runs and gives (D for the release runs'
draw, . for a window that has not run)::

      seed  windows   new  union
         D      304   304    304
         1      304   171    475
         2      304   128    603
         3      304   117    720
         4      304    94    814

    first seed per window, north row first (. for none):
     37  D 1 . . D 4 . . . 2 1 1 . . . 1 . . D 1 D . 3 . 3 . . . . 3 . . D 2 1 . . . 1 4
     36  D D . . . . . . . . D . . . 2 1 3 . 4 1 D 1 . 1 3 . 4 . D 2 . . 2 . . . . 2 . 3
     35  . 1 . 2 . . 4 1 4 . D 2 . 2 . . 4 3 1 2 D . . . . . . . . 4 . 4 4 D . . . 3 . D
     34  . D . . 1 . . D . 2 1 1 . . 1 . D . . 3 1 . . . D 2 . 2 3 3 3 3 . 4 . 3 . . . .
     33  . D 2 1 . 3 4 4 4 . 1 2 . . . . 4 1 . . 1 . D 1 . D 1 . 1 4 . . . . 2 . D 1 D .
     32  . 1 . D . . . . 2 . 2 4 . D D . 3 . 4 . 3 D . . . . . . D D . . . . 4 . . . D D
     31  . D . . . . . . . . . . . 2 . 1 D . . . 2 . . 4 . . . . . D 1 1 2 2 3 . . . 2 D
     30  . 4 . . D . . . . 2 3 D . . D . . 2 . . D 1 . . 3 . . 3 . D . . . . 2 . 3 . 1 .
     29  2 D D 3 . D 1 D . D D D . . 3 2 . D D 3 1 . D 1 . 4 D . D . . . D . . D . . 4 .
     28  1 D D D 2 D D D D 1 2 3 . D 3 D 1 . D D D . 3 2 . 2 . . 2 4 . . . . . 4 3 . 1 .
     27  1 D 4 . 4 . . 2 D 4 3 1 4 . . . 1 . 2 3 1 . . . . . . . . 2 . . D . . 3 . . 3 .
     26  3 D . . 3 4 . . . . 2 D 2 2 1 . . 4 D 2 D D . 2 . 1 D . 2 . . 3 . D . . . D . 3
     25  . D . 4 . 4 . D . . D D . . . 4 . . D . D . . . . 2 . . D . . . . D . . . 3 1 3
     24  3 1 . . 3 . . . 3 . D 2 . 2 . 3 . . . D D . . . . . 2 . 4 D . 1 D . D . . 3 D 3
     23  3 1 . 3 . . . . . 1 4 . . . . D . . 4 1 3 . . . 2 . 2 . 3 3 2 . . . 1 . . 1 D .
     22  . D . 1 . 2 . . . . D 3 D . . . 1 . . 3 1 . . . . . . 1 D . . . . 4 1 3 2 4 D D
     21  D D 2 2 4 . . . 1 . D 1 2 1 1 . 3 . . . D . . . . . . 4 . 2 . . . . 2 . 3 . D D
     20  D D 3 . . 1 . . . . D 1 1 . D . 4 3 1 . . 2 . . 1 . . . . 1 D . . . 2 . . D D D
     19  D D D D D D D D 1 D D D 2 D 2 2 1 2 3 D D 4 4 D D 2 . 1 D D 2 . . . 1 4 D D D D
     18  D D D 1 D . 2 . 1 . D D . 3 3 . 2 . . . 1 . D . 2 . D 3 . D 2 D . . . . D . D D
     17  D D D . 1 . . . D 2 1 1 . D 2 . . 2 . D D 4 D . . 2 . . . 1 D . . . . 3 . D D D
     16  D D . . 2 . . 2 . 1 D D 1 . 1 4 . 2 D D D 3 . . . . . 2 . . . D 4 . 1 2 1 . D D
     15  D D . 3 . . . . . . D D . . . D 3 1 . . 1 1 . . 1 D 2 . 1 . . 1 D 1 1 . 2 2 D D
     14  D D . 3 3 4 . . . 1 1 D . 1 1 . 3 D 1 . 1 . 3 . D D D . 4 . 3 . 2 . . . . . D D
     13  D D 2 D . . . 3 2 . D 1 . . 1 4 D . . . D 4 D . 4 . D D D . . . . . . . D . D D
     12  . D 2 . 2 . . 2 . . 1 D . . D . . . 1 D 4 . . 4 . 1 . 4 . 3 . . D 4 . 2 1 3 D D
     11  D D . . . . 3 . . . D D 3 . . . 1 D 4 D 1 . . . . . 2 . . 2 . . D 1 . 3 . . D .
     10  2 D D 2 D D D D 1 D D D 3 D 1 3 1 D 2 3 D 4 3 3 3 4 4 . . 3 . . D . 2 3 . 3 D .
      9  1 D D 2 D 1 1 2 2 3 D 1 . D 1 D 4 1 D . 1 3 4 2 . . 4 3 . 2 2 D . . . . . . 3 .
      8  . D D 1 2 4 . 2 D D 1 2 . . . . . . . D 1 . 1 . . . . . . D . . 4 . 3 4 4 2 1 D
      7  1 D . 1 . D 1 D . 3 D 1 1 4 . . . . 1 3 D . . . 3 1 3 . 2 D 4 3 . . D 4 3 . D D
      6  D D . . 4 1 1 . . . D 3 . D . . 1 . . . 1 . . . 1 . . D . 3 . 4 . 2 . 2 . . 3 .
      5  2 D . 1 . 4 2 4 D . 2 1 . 4 1 1 1 . . 1 . 2 . . 1 . . . 1 D . D . D 2 D 3 . 1 1
      4  . 1 . 2 3 . . 3 2 . 1 4 3 . 2 4 . 1 D D 4 . . 1 . . . 2 . 3 2 . . . . . . . 3 1
      3  D D D 1 4 . 4 3 3 D D 1 . . . . . . . 1 D . . 4 D . 2 4 . D . . . . . . 4 . D .
      2  . D . . 4 . . . 1 . D D 4 3 . . . D D 1 D . . 3 4 1 1 . . 3 . 2 2 3 . . . . 3 .
      1  . D 1 . 3 . . 1 1 3 D 1 2 4 D 4 3 2 4 . . . . 4 . . D . . D D 2 1 . 4 . D 2 D .
      0  1 D 2 1 1 2 2 D . D 1 D 1 D 1 D 1 1 D D D D D D . . D . . 4 . 2 1 . 3 4 . 2 3 .
    drc_windows: FAIL, 706 of 1520 windows have not run

So 814 of the 1,520 windows have run, and 706 have not; the top's drc
coverage is not complete, and the release waits on it.

The draws are not even. Seed 1 shared 133 of its 304 windows with D, where
an even draw would share about 61; over the five draws 69 windows were
drawn every time and 706 never, where even draws would give about 0.5 and
498. The windows drawn most often lie over the west and east strips
(columns 0, 1, 38 and 39), the south strip (row 0) and the channels between
the tiles (columns 10, 11, 19, 20 and 28 to 30; rows 9, 10, 18 to 20, 28
and 29). Of the 812 windows that lie wholly inside a tile's outline 323 have
run, and of the 708 that touch a strip or a channel, 491. Inside the tiles a
window has come up in about one draw in ten (489 of 812 never in five
draws), so covering every one of them by seeds would take some 60 more
draws (an estimate from these five, not a measurement), at about 30 minutes
a draw with the machine to itself: some 30 hours.

The tile's windows, which hold the same tile layout as each tile of the top
(the top merges the tile's GDS), have all run (below); what the unrun top
windows add to it is the top's own shapes over and around the tiles, which
no draw has checked there.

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
