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

![Final tile, 34,068 cells, signed off](runs/tile_route.png)

The RTL is frozen, with the outline in the specification. Neither level is
signed off now. The tile's last whole sign-off run (tile sign-off 3, on the
tile database that passed tile sign-off 2) fails one check: scan_en is now
timed as a clocked input in shift mode, and 9 scan enable pins miss hold by
up to 6.4 ps at FF, because the tile flow repairs hold in func only. The top
(top route 6) routes with no router violation and meets setup by 39.6 ps at
SS after extraction. Its whole sign-off run (top sign-off 3) fails on one
hold path (scan_in[9] into a scan input, -30.6 ps at SS), port buffers,
clock pin slew on 35 pins, a scan chain that ends on a synchroniser, the
shift-mode bound on scan_en's crossings, and the levels check, since no
passing run of the tile has judged its new GDS. Setup, IR drop and drc
(the power grid's M6.W.2 markers are gone) pass. signoff/pending lists every
miss with its figure and cause, and runs/top_route.rst and
runs/top_signoff.rst give the runs.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty, extracted | 0 ps | +6.3 ps | tile sign-off (runs/tile_signoff.rst) |
| Tile hold at FF, extracted | 0 ps | +6.5 ps in func; -6.4 ps in shift on 9 scan enable pins (fails) | tile sign-off 2; tile sign-off 3 (runs/tile_signoff.rst) |
| Top setup at SS, extracted, tile views | 0 ps | +39.6 ps | top route 6, top sign-off 3 (runs/top_signoff.rst) |
| Top hold, extracted, tile views | 0 ps | -30.6 ps at SS, -11.8 ps at FF on one endpoint (scan_in[9] into a scan input; fails) | top sign-off 3 |
| Sustained rate | act_rate_pct at least 99 | 100 | bench `+test=workload` |
| Stall latency | at most 4 cycles | 4 | bench `+test=stall_latency` |
| Weight-limited rate (fresh set per 4 blocks) | 4 blocks per 32 cycles | 4 | bench `+test=weight_rate` |
| Cells | about 28,000 per tile, 14,000 top, 460,000 in all | 28,341 per tile, 11,143 top, 464,599 in all (synthesis) | first synthesis |
| Tile utilisation | 58% at the start | 58.4% at the floorplan, 66.7% final | tile sign-off |
| Outline | aspect 1.0 to 1.2, channels at most 12 um | 399.276 x 371.520 um, aspect 1.075, channels 11.88 and 11.34 um | top route 1 |
| SLVT share | at most 35% | 0% (tests/own/vt_share.py) | both placed levels |
| Line and branch coverage | 90% | tile 98.9% and 98.6%, top 100% and 100% | signoff `--only coverage` |
| Mutants caught | 85% and 70% | tile 100% and 95% | tile sign-off |
| Clock insertion and skew, both levels | 600 ps, 100 ps | insertion 446.5 to 585.4 ps; skew 138.9 ps at SS (fails; late arrivals alone 81.0 ps), 91.3 ps at FF | tests/own/clock_tree.tcl on top route 6 |
| Adjacent tile clock pins | 30 ps | 14.3 ps at SS, 13.1 ps at FF, extracted | tests/own/clock_tree.tcl on top route 6 |
| Static IR drop | 1% tile, 2% top | tile 0.16%; top within 2% on both rails (13.92% on VSS in top sign-off 2, before the channel rails were strapped) | tile sign-off, top sign-off 3 |
| Idle power ratio | at most 15% | 1.14% (2.96 mW idle, 258.8 mW sustained, TT, all nets annotated; the flat gate-level figure, where sign-off counts each tile with its own run) | tests/own/power.tcl on top route 3 and tile route 2 |
| Tile power, sustained workload (TT) | | 14.70 mW on the tile bench's full-load run (3.85 mW on its default run) | tile sign-off 3 |
| Top power, sustained workload (TT) | | 84.3 mW, each tile counted with its own 3.85 mW | top sign-off 2 |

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
                       # it has not run to the end yet)
    make top-views     # top: LEF, and Liberty in func and shift at SS, TT and FF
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
