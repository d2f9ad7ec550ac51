DRC window coverage
===================

Top, on top route 10's GDS
--------------------------

On ASAP7 the drc check runs the flow's KLayout deck on a draw of 304 of the
top's 1,520 windows, a 40 by 38 grid over the 399.276 x 371.520 um die
(9.982 x 9.777 um windows). Thirty-eight draws have run on top route 10's
layout, and between them every window has run at least once:

- D, the draw of the whole top sign-off of both release runs
  (runs/release.rst; in the first, on that run's ``build/dpe/8_final.gds``,
  sha256 ``da1927c7...``, whose layout ``tests/own/gds_same.py`` finds the
  same as top route 10's stream apart from the writer's dates; the second
  drew the same 304 windows);
- 37 seeds (1 to 4, 6 to 10, 12, 17 to 20, 24, 25, 28, 31, 33, 35, 39,
  43, 44, 48, 53, 54, 64, 67, 77, 80, 82, 91, 95, 103 to 105 and 107),
  each a run of the drc check alone on top route 10's stream (``build/dpe/8_final.gds``, sha256 ``982f5bd8...``)::

      signoff run signoff/dpe.toml --only drc --seed N -j CORES --out (own folder)

  Seeds 1 to 4 ran one at a time (on 6 cores beside the second release
  run, seed 4 on 12). Seeds 5 to 28 ran three or four at a time on 5 or 4
  cores each, the last ones beside the draws of seeds 29 to 43, which were
  stopped at their clips and kept only for choosing later seeds. Seed 39,
  the one of those draws that added the most windows at the time, then ran
  alone on 14 cores. The other thirteen seeds from 31 to 107 ran three
  or four at a time on 4 cores each, and the last six three at a time on 3 cores
  each beside the third release run (runs/release.rst), all chosen from a
  pool of draws (below).

Seeds 5 to 28 were chosen by their draws. A run writes its 304 clips some
nine minutes after it starts, and only then runs the deck on them, which
takes the rest of its hour or more. Each run was read at that point with
``tests/own/drc_windows.py``'s reading of the clips, against the windows
already run and those of the runs whose decks were running, and was
stopped before its deck when its draw added fewer windows than a
threshold: of the last eight draws' yields, the cut that would have given
the most new windows per hour of a run's place, counting nine minutes for
a stopped run and 60 or 72 minutes for a whole one. Seeds 5, 11, 13 to 16,
21 to 23, 26 and 27 were stopped that way (they would have added 13 to 43
windows, against thresholds of 17 to 65). Their decks
did not run, they count for nothing below, and their folders were deleted.

From seed 31 on, each run was chosen from a pool of draws. Seeds 29 to 107
were each first run only until their clips were written (some nine minutes
on one core each) and stopped there, their windows kept in a list on the
machine that drew them, not in the repository; of those 79 draws, the 20
in the table (39 among them) then ran in full. Whenever a place was free, the pool's seed whose
draw added the most windows to those already run and those of the decks
then running ran in full. Seeds 31, 33 and 43 ran that way side by side,
beside up to nine draws at a time and the sessions of the timing views
(runs/top_signoff.rst, Timing views: the model writer's state); then 48, 53
and 64; then 44, 77 and 82, with 35 as a fourth; then 91, 105 and 107
beside 35; then 104, 103 and 67, and last 54, 95 and 80. Those last three
were first begun beside 104, 103 and 67 and stopped by hand five minutes
in, before their clips were written, to leave cores for the third release
run; they began again from the start when the first three ended. A draw
adds nothing to the coverage by itself: only the whole runs in the table
count.

=====  =======  ===========  =====  ======  =============  ========  =====
Draw   Windows  New windows  Union  Judged  Stock markers  Time      Cores
=====  =======  ===========  =====  ======  =============  ========  =====
D      304      304          304    0       146,476        1,914 s  14
1      304      171          475    0       147,081        2,696 s  6
2      304      128          603    0       146,759        2,854 s  6
3      304      117          720    0       144,861        2,913 s  6
4      304      94           814    0       145,065        1,816 s  12
6      304      85           899    0       145,957        3,600 s  5
7      304      64           963    0       146,213        3,584 s  5
8      304      68           1031   0       145,101        3,610 s  5
9      304      54           1085   0       145,364        3,946 s  5
10     304      46           1131   0       142,989        3,964 s  5
12     304      44           1175   0       147,635        4,577 s  4
17     304      42           1217   0       149,386        4,543 s  4
19     304      38           1255   0       147,585        4,639 s  4
18     304      28           1283   0       146,239        4,660 s  4
20     304      28           1311   0       145,575        4,574 s  4
24     304      24           1335   0       147,560        4,284 s  4
25     304      21           1356   0       146,078        4,216 s  4
28     304      21           1377   0       145,267        4,189 s  4
39     304      17           1394   0       143,595        1,487 s  14
43     304      14           1408   0       144,865        5,182 s  4
31     304      14           1422   0       146,274        5,223 s  4
33     304      12           1434   0       146,633        5,262 s  4
64     304      11           1445   0       144,216        4,746 s  4
53     304      12           1457   0       147,978        4,768 s  4
48     304      12           1469   0       146,888        4,867 s  4
44     304      7            1476   0       144,823        4,289 s  4
82     304      10           1486   0       149,193        4,398 s  4
77     304      7            1493   0       148,889        4,386 s  4
35     304      6            1499   0       142,971        4,224 s  4
107    304      4            1503   0       148,006        3,981 s  4
105    304      4            1507   0       146,332        3,976 s  4
91     304      3            1510   0       146,513        4,033 s  4
104    304      2            1512   0       145,974        4,899 s  3
67     304      2            1514   0       145,314        5,038 s  3
103    304      2            1516   0       145,596        5,094 s  3
54     304      2            1518   0       146,746        5,076 s  3
95     304      1            1519   0       145,240        4,978 s  3
80     304      1            1520   0       148,818        5,016 s  3
=====  =======  ===========  =====  ======  =============  ========  =====

Each passed its three items (``gds/wires``, ``gds/cells`` and ``deck``) with
no judged marker; the stock markers lie in rules that stock blocks break
too (14 rules in the runs up to seed 39; the later ones were not counted
by rule). D's time is the drc check's within the whole sign-off of the
first release run on 14 cores; from seed 6 on, except seed 39, the times are
of three or four runs side by side. ``tests/own/drc_windows.py`` read the windows from
the clips of each run, and its ``--write`` kept them, a line per draw, in
runs/drc_top_windows.txt (generated; the clips of seeds 6 to 107 were then
deleted, with each run's report and marker list kept). Read back from that
file, it gives (D for the release runs' draw, . for a window that has not
run)::

      $PYTHON_EXE tests/own/drc_windows.py --read runs/drc_top_windows.txt --die 399.276 371.520 --grid 40 38

      seed  windows   new  union
         D      304   304    304
         1      304   171    475
         2      304   128    603
         3      304   117    720
         4      304    94    814
         6      304    85    899
         7      304    64    963
         8      304    68   1031
         9      304    54   1085
        10      304    46   1131
        12      304    44   1175
        17      304    42   1217
        19      304    38   1255
        18      304    28   1283
        20      304    28   1311
        24      304    24   1335
        25      304    21   1356
        28      304    21   1377
        39      304    17   1394
        43      304    14   1408
        31      304    14   1422
        33      304    12   1434
        64      304    11   1445
        53      304    12   1457
        48      304    12   1469
        44      304     7   1476
        82      304    10   1486
        77      304     7   1493
        35      304     6   1499
       107      304     4   1503
       105      304     4   1507
        91      304     3   1510
       104      304     2   1512
        67      304     2   1514
       103      304     2   1516
        54      304     2   1518
        95      304     1   1519
        80      304     1   1520

    first seed per window, north row first (. for none):
     37    D   1  12   7   D   4  28   6  25   2   1   1   8   7   7   1   6  19   D   1   D  25   3  31   3  25   7  82  10   3  12 107   D   2   1  53  39  20   1   4
     36    D   D   8   9  48  10   9   9   8   7   D   7   6  53   2   1   3   6   4   1   D   1  18   1   3   8   4   8   D   2  43   6   2  25   8  25  19   2  10   3
     35    9   1  20   2   7   8   4   1   4  17   D   2  35   2  24 107   4   3   1   2   D  25  20  39   9  43  17   7   9   4  28   4   4   D  18  43   8   3  53   D
     34   17   D  77  25   1   6   8   D  39   2   1   1  25  18   1  53   D  67  18   3   1  12  39  18   D   2  24   2   3   3   3   3   8   4   9   3  20  19   6   8
     33   17   D   2   1  18   3   4   4   4  19   1   2  31  19  28  17   4   1  48   8   1   7   D   1   8   D   1   7   1   4  19  48   9  10   2  19   D   1   D   8
     32   24   1   6   D  19   7  19   9   2  19   2   4  39   D   D  10   3   8   4  10   3   D   7  17  31   6   7   7   D   D  28  95   6  10   4  10   6  17   D   D
     31    9   D   9  28  80  20   8  20   9   7   9  17  54   2  31   1   D   9   8   6   2 105  19   4  28 107  12  44  20   D   1   1   2   2   3  12   6   7   2   D
     30   17   4   6  17   D   9   8   7 105   2   3   D  43  19   D  12   9   2  12   7   D   1  48   7   3  25   8   3   7   D  19  20  19   8   2   7   3  18   1   9
     29    2   D   D   3   6   D   1   D   6   D   D   D   6   6   3   2   6   D   D   3   1  19   D   1  43   4   D   6   D  24  10  20   D   6   6   D  28  17   4  39
     28    1   D   D   D   2   D   D   D   D   1   2   3  64   D   3   D   1  28   D   D   D   6   3   2   9   2   7  19   2   4  12   6   9  12   6   4   3  17   1  18
     27    1   D   4  53   4  10   7   2   D   4   3   1   4   6  31   7   1   7   2   3   1  12  35  43  17   9   7  20  25   2  20  10   D  25   6   3  31  18   3   9
     26    3   D  24   7   3   4   6  39   8  19   2   D   2   2   1   7  10   4   D   2   D   D  17   2  53   1   D  33   2   7   8   3  33   D  43  18  10   D   9   3
     25    8   D  18   4  64   4  19   D   7  53   D   D   8  43   8   4  20   9   D   7   D  28  20  17  24   2  10  64   D   7   7  77  17   D  19  18  12   3   1   3
     24    3   1  10   8   3   6  18  18   3  20   D   2   9   2  31   3  10  17  25   D   D  43  18   9  20  82   2  17   4   D  33   1   D  19   D  48  19   3   D   3
     23    3   1 104   3   7   8  24  91  53   1   4   8  10   6   8   D   9  12   4   1   3  17  64   6   2  17   2   7   3   3   2  19  20  53   1   9  12   1   D   8
     22   12   D  12   1  48   2 105  44  10  12   D   3   D  82  35  17   1   6  24   3   1  77  24  20  18  33  17   1   D  10   6  17   8   4   1   3   2   4   D   D
     21    D   D   2   2   4  17   8  19   1  10   D   1   2   1   1  28   3   6  31  24   D   7  25  64 107  24  25   4  12   2  12  31   6  44   2  28   3  18   D   D
     20    D   D   3   6  20   1   8   8  10   7   D   1   1  24   D   8   4   3   1  10   8   2   7  25   1  53  18  24  91   1   D  17   6  24   2   8  43   D   D   D
     19    D   D   D   D   D   D   D   D   1   D   D   D   2   D   2   2   1   2   3   D   D   4   4   D   D   2   8   1   D   D   2   9  48  12   1   4   D   D   D   D
     18    D   D   D   1   D  19   2   8   1   6   D   D  10   3   3   7   2  39  12  28   1  17   D  12   2  10   D   3  18   D   2   D   6   6  28  82   D  10   D   D
     17    D   D   D  19   1  39  10   6   D   2   1   1  10   D   2   7   6   2  33   D   D   4   D  17   7   2   8  12   9   1   D  24  39  44   6   3  82   D   D   D
     16    D   D   7  31   2  17   8   2  12   1   D   D   1   8   1   4  33   2   D   D   D   3   6   8  54   6  25   2  39  12   6   D   4  17   1   2   1  39   D   D
     15    D   D   6   3   6   8  18  10   9  35   D   D   8  39   7   D   3   1  77  24   1   1  25  48   1   D   2   9   1   6   8   1   D   1   1   7   2   2   D   D
     14    D   D   9   3   3   4  48   7   9   1   1   D  48   1   1  35   3   D   1  10   1   9   3  10   D   D   D 104   4   6   3   8   2  12  39   8 103   8   D   D
     13    D   D   2   D  77   8   8   3   2  31   D   1   6  33   1   4   D  17  82   6   D   4   D   9   4  28   D   D   D   9  64   7   8  18  33   8   D  20   D   D
     12    9   D   2  43   2  20   7   2  25  12   1   D   6   6   D  10  82   7   1   D   4  18   6   4  24   1  82   4  19   3  19  10   D   4  12   2   1   3   D   D
     11    D   D   6  24  18   9   3  10   9  24   D   D   3  19  31   9   1   D   4   D   1  20  24  77  19  28   2  19  19   2   7  18   D   1  12   3   6  33   D  17
     10    2   D   D   2   D   D   D   D   1   D   D   D   3   D   1   3   1   D   2   3   D   4   3   3   3   4   4  20   8   3  12  53   D   6   2   3  48   3   D  17
      9    1   D   D   2   D   1   1   2   2   3   D   1   6   D   1   D   4   1   D   6   1   3   4   2  10   6   4   3  12   2   2   D   8  31  17  10   7  39   3   6
      8   67   D   D   1   2   4   9   2   D   D   1   2   8   6  19  64   6   6  44   D   1  25   1   7  17  20  24   6   9   D  28  82   4   6   3   4   4   2   1   D
      7    1   D   8   1  20   D   1   D  35   3   D   1   1   4  12  12  12   7   1   3   D   7  43  17   3   1   3   6   2   D   4   3  12   7   D   4   3  10   D   D
      6    D   D  18  28   4   1   1  64  48   9   D   3  19   D  39  43   1  12   8   7   1   9  10  44   1  17  20   D  10   3   8   4   9   2   7   2  53  18   3  10
      5    2   D   8   1   7   4   2   4   D  17   2   1  12   4   1   1   1   6   9   1   6   2   8   7   1  28  10   6   1   D  33   D  25   D   2   D   3  17   1   1
      4   12   1  12   2   3  33  10   3   2  19   1   4   3  10   2   4  64   1   D   D   4   9  24   1  64  19   6   2  19   3   2  12  12  19  10   6  19   8   3   1
      3    D   D   D   1   4   9   4   3   3   D   D   1   6  91  10  12   8  64  82   1   D   6  28   4   D  77   2   4  20   D  12   7   6 105   8  17   4   7   D   9
      2   43   D  24  24   4   8  17  31   1   7   D   D   4   3   6  33  20   D   D   1   D   8  28   3   4   1   1  12   6   3  17   2   2   3  44 103   9   9   3  20
      1   10   D   1   8   3   6   6   1   1   3   D   1   2   4   D   4   3   2   4  28   6   6   8   4   6  18   D   9  18   D   D   2   1   7   4  10   D   2   D   9
      0    1   D   2   1   1   2   2   D   9   D   1   D   1   D   1   D   1   1   D   D   D   D   D   D   7   7   D  17  39   4  25   2   1   6   3   4   6   2   3  12
    drc_windows: PASS, all 1520 windows have run

So every one of the top's 1,520 windows has run at least once on top
route 10's layout, with no judged marker. The last 10 to run, 9 of them
wholly inside a tile's outline, came in the last six seeds.

The draws are not even. Over the five first draws 69 windows were drawn
every time and 706 never, where even draws would give about 0.5 and 498;
over the thirty-eight, 51 were drawn every time, and none never. The windows
drawn most often lie over the west and east strips (columns 0, 1, 38 and
39), the south strip (row 0) and the channels between the tiles (columns
10, 11, 19, 20 and 28 to 30; rows 9, 10, 18 to 20, 28 and 29). After the
first 15 draws (D and seeds 1 to 20), 407 windows had been drawn once and
209 never, as they would be if the rarely drawn windows came up with a
chance near 0.11 a draw (for windows drawn at a chance p in each of n = 15
draws, never against once stands as (1 - p) / (n p), which is 209 / 407 at
p = 0.115). The screening makes the draws that ran lean towards windows not
yet run, so this is an estimate, not a measurement; it gave no sign of a
window that the draw cannot reach. Each of the last 10 windows lay in at
least one draw of the pool, and the six seeds chosen last from it in the
same way covered them: 104, 67, 103 and 54 with two new windows each, 95
and 80 with one.

The tile's windows, which hold the same tile layout as each tile of the top
(the top merges the tile's GDS), have all run as well (below). The top's
windows add the top's own shapes over and around the tiles, and each of
them has run in at least one of the draws above.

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
