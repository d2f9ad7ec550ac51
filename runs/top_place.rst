Top placement at 1 GHz
======================

The first placement of dpe with the 16 tiles as macros, from the tile views
of tile placement 3 (abstract LEF, Liberty at SS, TT and FF with ideal
clocks). Synthesis gave 11,143 cells against the estimate of 14,000, of which
4,923 are flops and 593 are tie cells, some removed again by scan stitching.

Floorplan
---------

The tile is 81.432 by 81.540 um, so with channels on the placement grid just
under 12 um the tile pitch is 93.420 um both ways::

    die 399.708 x 372.330 um, aspect 1.074
    tile 81.432 x 81.540 um, pitch 93.420 x 93.420 um
    vertical channels 11.988 um, horizontal channels 11.880 um
    west strip 19.980 um, east strip 18.036 um, south strip 9.990 um, north edge 0.540 um

The vertical channels carry placement blockages and hold no cells. The skids
and weight sequencer sit in the west strip level with the middle of the
array, the row registers along the west edge, the drain in the east strip and
the APB registers at the south edge (picture below). Scan is stitched by
location: chains 0 to 15 each take 298 or 299 top flops and one tile's four
chains, and chain 16 takes the 144 pclk flops.

Timing
------

At SS the worst path is scan_en to the scan-enable pins of the drain's
capture registers, which in func mode is bounded by a 1 ns maximum delay::

    scan_en (in)                                         12.07
    wire3489/Y (BUFx16f_ASAP7_75t_L)                     43.93
    ...
    u_drain.gen_capture[2].data[115]_reg/SE             937.67
    slack (MET)                                            3.54

The worst path from clk to clk has +131 ps. At FF, hold is -9.9 ps (TNS
-2.26 ns), all on input ports with a 0 ps minimum delay against an ideal
clock, which hold repair after the clock tree must cover.

Open
----

- 49 maximum-slew violations of up to 92 ps over the 320 ps limit, on the
  buffers that drive each tile row's buses about 260 um across the row. No
  repeater can sit in a vertical channel, so these need stronger drivers
  placed in the horizontal channels or a repair pass after the clock tree.
- repair_timing runs after repair_design, because repair_design alone strung
  scan_en (about 5,000 loads) and the skid read pointers into buffer chains
  and left -974 ps.
- The port delays use '-clock clk' until the clock tree exists. After the
  tree the SDC is read again with clock_tree_built set.
- The via spacing of the M5 to M8 stack and of M8 to M9 is not checked yet.

.. image:: top_place.png
