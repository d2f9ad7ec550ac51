Tile placement at 1 GHz
=======================

Three placements of dpe_tile at full size (28,341 cells, two columns of 16
lanes), each from synthesis through detailed placement with scan flops, clock
gates, 5% OCV and the 30 ps setup uncertainty in. Timing is read at SS with
ideal clocks and placement parasitics.

========================================  =========  ===========  =========
Run                                       WNS (ps)   TNS (ns)     failing
========================================  =========  ===========  =========
1. ABC at 1000 ps, one bank select flop   -230.1     -76.3        531
2. ABC at 780 ps, one bank select flop    -85.2      -16.3        394
3. ABC at 780 ps, 32 bank select flops    -48.8      -1.6         43
========================================  =========  ===========  =========

Run 1
-----

Every failing endpoint was in the multiply stage or the adder tree. The worst
path started at the bank select register and spent 290 ps in its buffer tree
before the first multiplexer::

    g_column[0].u_column.act_bank$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   121.0
    place10097/Y (BUFx5_ASAP7_75t_R)                                  304.7
    place10088/Y (BUFx5_ASAP7_75t_R)                                  410.8
    ...
    g_column[1].u_column.multiply_products[159]$_DFF_P_/D            1165.1
    slack (VIOLATED)                                                  -230.1

Yosys had merged the bank select registers of both columns into one flop
that drove all 576 weight multiplexers. ABC also mapped against the whole
period, while the logic of a stage only has about 780 ps after
clock-to-output, setup, uncertainty and derates.

Fixes
-----

The bank select is now registered once per lane of each column in the tile's
activation input register (32 copies, each driving one lane's nine selects).
The synthesis script marks every register keep after ``proc``, so that Yosys
no longer merges equal registers, and ABC maps against 780 ps. Run 2 had the
ABC change alone, and run 3 both.

Run 3
-----

The worst paths are now in the adder tree (multiply_products to
tree_magnitude, -48.8 ps over 40 endpoints); the multiply stage is at
-10.7 ps. The carry-save levels take about 600 ps and the final add with the
magnitude select about 250 ps, mostly in RVT cells (the netlist is 21% LVT,
79% RVT, no SLVT). Global routing of the placed tile shows no overflow::

    M2     163891   69067   42.14%   0 / 0 / 0
    M3     228772   77264   33.77%   0 / 0 / 0
    M4     174323   30844   17.69%   0 / 0 / 0
    M5     168953     711    0.42%   0 / 0 / 0

Utilisation after placement is 61% (58% at the floorplan, plus taps and 627
repair buffers). Hold at FF is -80.3 ps on 149 endpoints, almost all on
res_in and tok_in, whose input budget deliberately asks for 80 ps of hold
inside the tile. No hold repair runs before the clock tree.

Not done here: repair_timing, clock tree, routing. The remaining setup
margin is expected from LVT or SLVT swaps on the tree paths after the clock
tree. The conversion stage has only 28 ps to spare, so moving the magnitude
select there is not an option.

.. image:: tile_place.png
