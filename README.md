# Southerly-DPE

Southerly-DPE is a block floating-point dot-product engine for one compute
cluster of an inference accelerator, implemented in ASAP7 at 1.0 GHz as one
hard macro. The top level (`dpe`) broadcasts each 144-bit activation block to
16 instances of a hardened tile (`dpe_tile`). Each tile holds two columns, and
each column multiplies the block with its own weight block in 16 lanes, sums
the products exactly, converts the sum exactly to FP32 and adds it into one of
four FP32 accumulators. That is 512 multiply-accumulates per cycle. Results
leave as 128-bit beats of four FP32 sums, and an APB register set gives status
and counters.

![Final tile of tile route 3, signed off](runs/tile_route.png)

The RTL is frozen, with the outline in the specification. The tile is
signed off: a whole `signoff run` of tile route 3 gives SIGNOFF PASS (tile
sign-offs 4 to 6, recorded in runs/signoff.csv). The top is not. Its last
whole run (top sign-off 5, on top route 8, commit d28cf7d) passes 26 checks:
setup and hold in both modes at every corner, electrical with every port
buffered, crossings, lvs, drc, routing, levels and goals among them. Two are
open, with their rows in signoff/pending:

- clocks: 21 clock pins at 89.4 ps of slew at TT against 60, behind leaf
  nets whose drivers sit 50 to 120 um from their registers; the flow's leaf
  split now counts the driver, which the next top run carries;
- ir: 3.52% on VDD and 3.59% on VSS against 2%. This row is a fault of the
  command: it draws each tile's whole current at the middle of each of its
  0.12 um M5 supply straps, so the figure is mostly a piece of tile strap
  that the tile's cells do not draw their current through. The own check
  `make own-ir` (tests/own/ir_levels.py) stands in: the same solver with the
  tile's current spread along its straps reads 1.09% and 1.61% for the top
  and 1.82% at most over both levels, and passes.

Two more failed only on pending rows that nothing failed under any more;
those rows are gone. Of the own checks, flat timing fails at SS in func mode
by 30.9 ps on one tile-row bus bit whose far tile pin sees 1.27 ns of slew
(240 tile pins exceed the kit's 320 ps; the tile views carry no limit on
their inputs, so sign-off does not see it), and the clock skew over both
levels is 126.0 ps at SS against 100 (TT and FF pass). The next work is the
plan's repeaters for the tile-row buses in the vertical channels and a top
run with the new leaf split. runs/top_route.rst, runs/top_signoff.rst and
runs/tile_signoff.rst give the runs. The figures below come from commit
d28cf7d (top route 8, tile route 3) unless a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty, extracted | 0 ps | +5.5 ps | tile sign-off 6 (runs/tile_signoff.rst) |
| Tile hold, extracted, both modes | 0 ps | +7.4 ps | tile sign-off 6 |
| Top setup at SS, extracted, tile views | 0 ps | +57.1 ps | top sign-off 5 (runs/top_signoff.rst) |
| Top hold, extracted, both modes | 0 ps | +0.8 ps at SS, +6.2 ps at FF | top sign-off 5 |
| Clock pin slew at TT (top) | 60 ps | 89.4 ps on 21 pins (fails) | top sign-off 5 |
| Port registers about their mean (top) | 50 ps | 17.2 ps at SS | top sign-off 5 |
| Port buffers (top) | every port | every port (68 buffers) | top sign-off 5 |
| Static IR drop | 1% tile, 2% top, 3% in all | tile 0.21%; top 3.52% VDD, 3.59% VSS by the command, which draws each tile's current at its strap middles (open, tool row); with the current spread along the straps top 1.09% VDD, 1.61% VSS, both levels 1.30% and 1.82% | tile sign-off 6, top sign-off 5, `make own-ir` on top route 8 |
| Sustained rate | act_rate_pct at least 99 | 100 | bench `+test=workload` |
| Stall latency | at most 4 cycles | 4 on the RTL, 4 on the final gate-level netlist | bench `+test=stall_latency`; `make own-stall-latency` on top route 8 |
| Weight-limited rate (fresh set per 4 blocks) | 4 blocks per 32 cycles | 4 | bench `+test=weight_rate` |
| Cells | about 28,000 per tile, 14,000 top, 460,000 in all | 28,341 per tile, 11,127 top, 464,583 in all (synthesis) | sign-offs 5 and 6 |
| Tile utilisation | 58% at the start | 58.4% at the floorplan, 67% after the global route's repair | tile route 3 |
| Outline | aspect 1.0 to 1.2, channels at most 12 um | 399.276 x 371.520 um (148,340 um2), aspect 1.075, channels 11.88 and 11.34 um | top sign-off 5 (goals) |
| SLVT share | at most 35% | 0%; LVT 25.1%, RVT 74.9% of both final levels (tests/own/vt_share.py) | final databases of top route 8 and tile route 3 |
| Line and branch coverage | 90% | tile 98.9% and 98.6%, top 100% and 100% | signoff `--only coverage` |
| Mutants caught | 85% and 70% | tile 100% and 95%; top 93.3% and 85.0% | tile sign-off 6, top sign-off 5 |
| Clock insertion and skew, both levels | 600 ps, 100 ps | insertion 438.9 to 564.8 ps at SS; skew 126.0 ps at SS (fails; late arrivals alone 63.1 ps), 97.7 ps at TT, 83.3 ps at FF | tests/own/clock_tree.tcl on top route 8 |
| Adjacent tile clock pins | 30 ps | 16.2 ps at SS, 15.4 at TT, 14.4 at FF, extracted | tests/own/clock_tree.tcl on top route 8 |
| Flat timing, dpe with 16 tiles, extracted | 0 ps | func SS setup -30.9 ps on one endpoint (fails; a tile-row bus bit with 1.27 ns of slew at its far tile); func TT +123.2 ps and hold +11.9 ps; func FF and shift at SS, TT and FF pass | tests/own/flat_timing.tcl on top route 8 |
| Idle power ratio | at most 15% | 1.01% (2.59 mW idle, 255.1 mW sustained, TT, all nets annotated); idle: clock tree 1.86 mW, registers 0.37, logic 0.37; 519 of 630 clock gates closed | tests/own/power.tcl on top route 8 and tile route 3 |
| Tile power, sustained workload (TT) | | 14.70 mW | tile sign-off 6 |
| Top power, sustained workload (TT) | | 254.3 mW, each tile counted with its own run; 255.1 mW flat at gate level | top sign-off 5; tests/own/power.tcl on top route 8 |

## Tools

The project needs the machine's `signoff` command (the sign-off checks and
their limits in `signoff/`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

This runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the tile flow through placement with its checks, the top
flow through placement (on views of the placed tile) with its checks and the
floorplan check, `signoff run --early` on both placed databases, and the own
checks in `tests/own/`: a four-state reset simulation of the top in Icarus,
a scan shift through the tile's four chains on its placed netlist, and the
Vt shares. It prints `N passed, N failed` at the end.

## Building

    make tile          # tile: synthesis, scan, floorplan, pins, grid, taps, placement
    make tile-final    # tile: clock tree, repair, routes, ECO, fill, GDS
    make tile-views    # tile: LEF and Liberty at SS, TT and FF from the final tile
    make top-final     # top: the same, with the 16 tiles as macros from those views
                       # (TOP_ECO_ROUTE=1 adds repair on the routed top and routes of the changed nets;
                       # its detailed route has not run to the end on a top yet)
    make top-views     # top: LEF, and Liberty in func and shift at SS, TT and FF
    make own-flat      # flat timing of dpe with its 16 tiles, func and shift at SS and FF
    make own-clock     # insertion and skew over both levels at SS, TT and FF, adjacent tile pins
    make own-power     # idle against sustained power from gate-level activity, by level and kind
    make own-ir        # static drop per rail over both levels, each tile's current spread along its straps
                       # (after both sign-offs, whose power and drop figures it reads)
    make own-stall-latency  # the bench's stall latency on the final gate-level netlist
    make check-views   # hand-off views: ports, sides and layers agree, Liberty against flat timing
    make handoff       # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make signoff       # all of the above, the whole sign-off of each level and the own checks (hours)

Everything goes under `build/`. Each stage saves a database and reruns only
when the content of its inputs or settings changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top and tile benches, and the clock gate model for simulation |
| `model/` | bit-exact Python reference model, its tests, and the generator of `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts, the floorplan check and the CI script |
| `doc/` | specification, interface, integration notes and design review table |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | runs table, records of the runs that decided something, layout pictures |
