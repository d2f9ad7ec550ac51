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
sign-off 4, recorded in runs/signoff.csv). The top is not. Its last whole
run (top sign-off 4, on top route 7) passes 23 checks, setup and hold in
both modes at every corner, crossings, lvs, drc and levels among them. It
fails three:

- electrical: 19 ports without a port buffer (the resets, scan_out);
- clocks: 36 clock pins at 111.2 ps of slew at TT, behind four leaf nets
  that spread over 115 to 186 um;
- ir: 3.90% on VDD and 4.42% on VSS against 2%, in the first run that counts
  the tiles' current.

The flow now fixes the first two (port buffers at placement, and an ECO
stage on a routed top that adds them and splits wide clock leaves); that
stage's detailed route has not run to its end. The IR miss needs a change to
the power grid and a new top run. The own clock check also fails: skew over
both levels is 140.2 ps at SS and 106.8 ps at TT against 100 (top route 7);
flat timing over both levels passes in both modes at SS and FF. signoff/pending
lists every miss with its figure and cause, and runs/top_route.rst,
runs/top_signoff.rst and runs/tile_signoff.rst give the runs. The figures
below come from commit a58759d (top route 7, tile route 3) unless a row
names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty, extracted | 0 ps | +5.5 ps | tile sign-off 4 (runs/tile_signoff.rst) |
| Tile hold, extracted, both modes | 0 ps | +7.4 ps | tile sign-off 4 |
| Top setup at SS, extracted, tile views | 0 ps | +57.3 ps | top sign-off 4 (runs/top_signoff.rst) |
| Top hold, extracted, both modes | 0 ps | +4.6 ps | top sign-off 4 |
| Clock pin slew at TT (top) | 60 ps | 111.2 ps on 36 pins (fails) | top sign-off 4 |
| Port registers about their mean (top) | 50 ps | 13.8 ps at SS | top sign-off 4 |
| Port buffers (top) | every port | 19 ports bare (fails) | top sign-off 4 |
| Static IR drop | 1% tile, 2% top | tile 0.16%; top 3.90% VDD, 4.42% VSS with the tiles' current (fails) | tile sign-off, top sign-off 4 |
| Sustained rate | act_rate_pct at least 99 | 100 | bench `+test=workload` |
| Stall latency | at most 4 cycles | 4 on the RTL, 4 on the final gate-level netlist | bench `+test=stall_latency`; `make own-stall-latency` on top route 7 |
| Weight-limited rate (fresh set per 4 blocks) | 4 blocks per 32 cycles | 4 | bench `+test=weight_rate` |
| Cells | about 28,000 per tile, 14,000 top, 460,000 in all | 28,341 per tile, 11,127 top, 464,583 in all (synthesis) | sign-offs 4 |
| Tile utilisation | 58% at the start | 58.4% at the floorplan, 67% after the global route's repair | tile route 3 |
| Outline | aspect 1.0 to 1.2, channels at most 12 um | 399.276 x 371.520 um (148,340 um2), aspect 1.075, channels 11.88 and 11.34 um | top sign-off 4 (goals) |
| SLVT share | at most 35% | 0% (tests/own/vt_share.py) | both placed levels |
| Line and branch coverage | 90% | tile 98.9% and 98.6%, top 100% and 100% | signoff `--only coverage` |
| Mutants caught | 85% and 70% | tile 100% and 95%; top 93.3% and 85.0% | tile sign-off 4, top sign-off 4 |
| Clock insertion and skew, both levels | 600 ps, 100 ps | insertion 444.8 to 585.0 ps at SS; skew 140.2 ps at SS and 106.8 ps at TT (fail; late arrivals alone 81.1 and 64.9 ps), 89.9 ps at FF | tests/own/clock_tree.tcl on top route 7 |
| Adjacent tile clock pins | 30 ps | 13.1 ps at SS and TT, 12.7 ps at FF, extracted | tests/own/clock_tree.tcl on top route 7 |
| Flat timing, dpe with 16 tiles, extracted | 0 ps | func: setup +5.5 ps SS, hold +2.7 ps FF; shift: setup +533.2 ps SS, hold +2.7 ps FF (TT not run) | tests/own/flat_timing.tcl on top route 7 |
| Idle power ratio | at most 15% | 0.98% (2.49 mW idle, 254.7 mW sustained, TT, all nets annotated); idle: clock tree 1.77 mW, registers 0.37, logic 0.35; 519 of 630 clock gates closed | tests/own/power.tcl on top route 7 and tile route 3 |
| Tile power, sustained workload (TT) | | 14.70 mW | tile sign-off 4 |
| Top power, sustained workload (TT) | | 254.0 mW, each tile counted with its own run; 254.7 mW flat at gate level | top sign-off 4; tests/own/power.tcl on top route 7 |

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
                       # (TOP_ECO_ROUTE=1 adds port buffers, wide clock leaf splits and repair on the
                       # routed top, and routes of the changed nets; it has not run to the end yet)
    make top-views     # top: LEF, and Liberty in func and shift at SS, TT and FF
    make own-flat      # flat timing of dpe with its 16 tiles, func and shift at SS and FF
    make own-clock     # insertion and skew over both levels at SS, TT and FF, adjacent tile pins
    make own-power     # idle against sustained power from gate-level activity, by level and kind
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
