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

![Placed tile, 28,341 cells at 58% utilisation](runs/tile_place.png)

The design is at the trial-netlist stage: full-size RTL that passes its
benches, both levels synthesised and placed on their own floorplans, and a
first tile run through clock tree, routing and GDS. The top has no clock tree
or routing yet, no whole sign-off run has been made, and nothing is signed
off.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | 0 ps (trial: -50 ps after placement) | -48.8 ps, 43 endpoints | tile placement 3 (runs/tile_place.rst) |
| Top setup at SS | 0 ps | +3.5 ps (scan_en bound), +131 ps clk to clk | top placement (runs/top_place.rst) |
| Tile after routing, extracted | 0 ps setup and hold | setup -13.0 ps on 5 endpoints, hold +6.6 ps, 0 router DRC | tile route 1 (runs/tile_route.rst) |
| Hold at FF | 0 ps | tile -80.3 ps (the chain inputs' 80 ps budget, no hold repair yet), top -9.9 ps | same runs, before the clock tree |
| Sustained rate | act_rate_pct at least 99 | 100 | bench `+test=workload` |
| Stall latency | at most 4 cycles | 4 | bench `+test=stall_latency` |
| Weight-limited rate (fresh set per 4 blocks) | 4 blocks per 32 cycles | 4 | bench `+test=weight_rate` |
| Cells | about 28,000 per tile, 14,000 top, 460,000 in all | 28,341 per tile, 11,143 top, 464,599 in all | first synthesis |
| Tile utilisation | 58% at the start | 58.0% at the floorplan, 61% placed | tile placement 3 |
| Outline | aspect 1.0 to 1.2, channels at most 12 um | 399.7 x 372.3 um, aspect 1.074, channels 11.99 and 11.88 um | top placement |
| SLVT share | at most 35% | 0% (tests/own/vt_share.py) | both placed levels |
| Line and branch coverage | 90% | tile 98.9% and 98.6%, top 100% and 100% | signoff `--only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | tile 28 and 19, top 26 and 19 | signoff `--only mutants` |
| Clock insertion and skew | 600 ps, 100 ps | tile alone 208 to 253 ps at SS (spread 45 ps); top not built | tile route 1 |
| Static IR drop | 1% tile, 2% top | not measured | |
| Idle power ratio | at most 15% | not measured | |

## Tools

The project needs the machine's `signoff` command (the sign-off checks and
their limits in `signoff/`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

This runs the model tests, `signoff run --only lock,design,bench,mutants` on
both levels, the tile flow through placement with its checks, the top flow
through placement with its checks and the floorplan check,
`signoff run --early` on both placed databases, and the own checks in
`tests/own/`: a four-state reset simulation of the top in Icarus, a scan
shift through the tile's four chains on its placed netlist, and the Vt
shares. It prints `N passed, N failed`
at the end.

## Building

    make tile          # tile: synthesis, scan, floorplan, pins, grid, taps, placement, views
    make tile-final    # tile: clock tree, repair, global and detailed route, fill, GDS
    make top           # top: the same as make tile, with the 16 tiles as macros (needs the tile views)

Everything goes under `build/`. Each stage saves a database and reruns only
when the content of its inputs changes.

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
