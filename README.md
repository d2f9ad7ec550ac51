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

![Final tile of tile route 3](runs/tile_route.png)

The design is not signed off. Both levels give SIGNOFF PASS, and the clock
over both levels misses its limits (integration notes, Known limits). Tile
sign-off 11 (commit 1d07d23, on the tile rebuilt as tile route 3) and top
sign-off 13 (commit 7f57ca2, on top route 15) each give SIGNOFF PASS, with
`--record` in runs/signoff.csv. The commits between them change nothing
that the tile reads, and the tile's run ended before the top's started, as
the top's levels check needs. The top passes 29 checks, setup and hold in
both modes at every corner, the clock pin slew, the port registers' spread
within the check's bar, electrical with every tile input within 320 ps, the
static IR drop, lvs, drc on the windows that it drew, routing, levels and
goals among them.

Of the own checks, the flat timing of both levels in both modes at SS, TT
and FF, the port registers' spread about their mean, the IR drop over both
levels, idle power, stall latency, scan shift through all 17 chains,
four-state reset and Vt shares pass on the final databases. The clock over
both levels does not pass, and stays in signoff/pending after five
attempts: on top route 15 the insertion reaches 631.8 ps at SS against 600,
and the skew is 146.2 ps at SS and 104.6 ps at TT against 100 (FF passes).
With the 5% derates the tiles alone give at least 0.1 P + 72.7 ps of skew
at SS for tile pins at P, and the tree builder's tree reaches the top's
registers at 523 to 584 ps at SS, after which the tile root is padded
(specification, What limits the skew over both levels). A tree of our own
to the top's clock gates and ungated registers (`TOP_GATE_TREE=1`) was
routed in top route 12 (commit ada8590): insertion 390.8 to 514.5 ps at SS,
within 600 at every corner, and skew 123.8 ps at SS, 107.5 ps at TT and
95.5 ps at FF, with the tiles alone at 119.4 ps at SS. Its routed database
missed hold on scan_in[0] by 23.0 ps at FF after the Vt swaps, and the
repair on the routed database did not route clean, so it was not signed off
and the option is off by default (runs/top_route.rst, Top route 12).

signoff/pending holds a row for that miss and one for the rate on dot
products with their own weights, which the weight port bounds
(specification, Throughput). There is no bench pending list.

Top route 15 is top route 13's routed database with an ECO on the routed
and extracted top (flow/top/eco_ports.tcl, on by default): the clk port
registers more than 20 ps after the top registers' mean move their clock
pins up their branch, those more than 20 ps before it get a pad, and hold
is repaired with the clk inputs' minimum delays 20 ps lower, the margin that
the flat timing run of both levels needs. Every net is then routed again
from its guide (flow/top/eco_detail_route.tcl), and the final stage's
timing ECO swaps one clock leaf buffer to RVT for the one hold miss that the
new routes left (runs/top_route.rst, Top route 15). Top route 13 counts a
block for BLOCKS at its transfer, and keeps the hold checks between clk and
pclk in shift mode, with the CTRL request synchroniser's first stages padded
by the flow's repair. Top route 15 has had no release run of `make
signoff` from a clean clone, and its drc has run only on the windows that
top sign-off 13 drew.

Release 1.0, tagged v1.0, holds top route 10, from before those two
changes: `OPENROAD_THREADS=8 SIGNOFF_JOBS=14 make signoff` from a clean
clone of commit a4ceda9 with `build/` empty ran through in one invocation
in 5 h 28 min (release run 3, runs/release.rst), with every database of both
levels byte for byte as tile route 3 and top route 10. Every drc window of
both levels ran at least once on those final layouts, the top's 1,520 in
thirty-eight draws and the tile's 81 in ten, with no judged marker
(runs/drc_coverage.rst, which lists each of the top's draws' windows in
runs/drc_top_windows.txt). The tile was rebuilt for top route 13 with the
same sign-off figures, but its GDS was not compared with the one that those
draws read.

runs/top_route.rst, runs/top_signoff.rst and runs/tile_signoff.rst give the
runs. The figures below come from commit 7f57ca2 (top route 15, tile route
3) unless a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty, extracted | 0 ps | +5.5 ps | tile sign-off 11 (runs/tile_signoff.rst) |
| Tile hold, extracted, both modes | 0 ps | +7.4 ps | tile sign-off 11 |
| Top setup at SS, extracted, tile views | 0 ps | +9.0 ps | top sign-off 13 (runs/top_signoff.rst) |
| Top hold, extracted, both modes | 0 ps | +14.7 ps at SS, +7.0 ps at TT, +1.6 ps at FF; in shift mode from the pclk request flops to the CTRL request synchroniser +159.1 ps at SS, +65.2 ps at TT, +12.1 ps at FF | top sign-off 13 |
| Clock pin slew at TT (top) | 60 ps | 56.2 ps on the registers that the port ECO moved up, 47.9 ps at the tile clock pins, no pin over | top sign-off 13 (its clocks check) |
| Port registers about their mean (top) | 30 ps | from the top registers' mean 22.6 ps at SS, 13.1 at TT, 16.4 at FF; from their own mean 22.0, 12.9 and 16.1 ps | top sign-off 13 (its clocks check's arrivals); tests/own/clock_tree.tcl on top route 15 |
| Port buffers (top) | every port | every port | top sign-off 13 |
| Static IR drop | 1% tile, 2% top, 3% in all | tile 0.21%; top 1.16% VDD, 1.60% VSS; both levels 1.37% VDD and 1.81% VSS | tile sign-off 11, top sign-off 13, `make own-ir` on top route 15 |
| Sustained rate on 32-block passes that keep one weight block per column | act_rate_pct at least 99 | 100 | bench `+test=workload` |
| One activation block per cycle on dot products of 128 or more elements with their own weights | 1 block per cycle | 4 blocks per 32 cycles, not met, bounded by the weight port and the four accumulators (specification, Throughput) | bench `+test=weight_rate` |
| Weight-limited rate (fresh set per 4 blocks) | 4 blocks per 32 cycles | 4 | bench `+test=weight_rate` |
| Stall latency | at most 4 cycles | 4 on the RTL, 4 on the final gate-level netlist | bench `+test=stall_latency`; `make own-stall-latency` on top route 15 |
| Cells | about 28,000 per tile, 14,000 top, 460,000 in all | 28,341 per tile, 11,130 top, 464,586 in all (synthesis) | tile sign-off 11, top sign-off 13 |
| Tile utilisation | 58% at the start | 58.4% at the floorplan, 67% after the global route's repair | tile route 3 |
| Outline | aspect 1.0 to 1.2, channels at most 12 um | 399.276 x 371.520 um (148,340 um2), aspect 1.075, channels 11.88 and 11.34 um | top sign-off 13 (goals) |
| SLVT share | at most 35% | 0%; LVT 25.1%, RVT 74.9% of both final levels (tests/own/vt_share.py) | final databases of top route 15 and tile route 3 |
| Line and branch coverage | 90% | tile 98.9% and 98.6%, top 100% and 100% | signoff `--only coverage` |
| Mutants caught | 85% and 70% | tile 100% and 95%; top 93.3% and 95.0% | tile sign-off 11, top sign-off 13 |
| Clock insertion and skew, both levels | 600 ps, 100 ps | insertion 485.7 to 631.8 ps at SS (fails), 364.8 to 469.4 ps at TT, 294.4 to 379.5 ps at FF; skew 146.2 ps at SS and 104.6 ps at TT (fail), 85.1 ps at FF; top route 12, not signed off: 390.8 to 514.5 ps and 123.8 ps at SS, 107.5 ps at TT, 95.5 ps at FF | tests/own/clock_tree.tcl on top routes 15 and 12 |
| Timing views against flat timing with the derates | a few ps (check: 3 ps) | all 944 arc comparisons within 2.6 ps at SS and 2.2 ps at FF (late and early views, func and shift), worst res_valid rise at 10 fF | `tests/own/views_agree.py` (`make check-views`) on top route 15's views |
| Adjacent tile clock pins | 30 ps | 12.9 ps at SS, 12.6 at TT, 12.1 at FF, extracted | tests/own/clock_tree.tcl on top route 15 |
| Flat timing, dpe with 16 tiles, extracted | 0 ps | func setup +5.5 ps at SS, +204.1 at TT, +285.3 at FF; hold +14.7 ps at SS, +7.0 ps at TT, +0.9 ps at FF; shift setup +134.3, +436.2 and +598.1 ps, hold +14.7, +7.0 and +0.9 ps | tests/own/flat_timing.tcl on top route 15 |
| Idle power ratio | at most 15% | 1.09% (2.79 mW idle, 256.2 mW sustained, TT, all nets annotated); idle: clock tree 2.05 mW, registers 0.36, logic 0.38; 519 of 630 clock gates pass no edge; each gating level adds 20 to 25 ps at SS | tests/own/power.tcl and tests/own/clock_gating.tcl on top route 15 and tile route 3 |
| Tile power, sustained workload (TT) | | 14.70 mW | tile sign-off 11 |
| Top power, sustained workload (TT) | | 255.4 mW, each tile counted with its own run; 256.2 mW flat at gate level | top sign-off 13; tests/own/power.tcl on top route 15 |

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
    make top-final     # top: the same, with the 16 tiles as macros from those views, and the ECO on
                       # the routed top that levels the port registers and repairs hold with the clk
                       # inputs' margin, then routes every net again (TOP_ECO_PORTS=1, the default)
                       # Off by default, and not needed by top route 15:
                       # TOP_ECO_ROUTE=1, repair on the routed top and routes of the changed nets only
                       #   (commit ada8590; its detailed route did not converge on top route 12);
                       # TOP_ECO_HOLD=1, hold buffers on the routed top and routes of their nets only
                       #   (commit cdb4809; did not converge on top route 14);
                       # TOP_PORT_LEVELLING=1 with TOP_INPUT_HOLD_MARGIN=15 and TOP_GRT_SLEW_AFTER_SETUP=1,
                       #   the levelling and hold margin before the detailed route (top route 14, commit cefa97d);
                       # TOP_GATE_TREE=1 puts the top's clock gates and ungated registers on a tree of
                       # our own, routed in top route 12 (commit ada8590) but not signed off
    make top-views     # top: LEF, and late and early Liberty in func and shift at SS, TT and FF
    make own-flat      # flat timing of dpe with its 16 tiles, func and shift at SS and FF
    make own-clock     # insertion and skew over both levels at SS, TT and FF, adjacent tile pins, port registers
    make own-clock-gating  # each clock gating level's gate delay and the insertion of the flops behind it
    make own-power     # idle against sustained power from gate-level activity, by level, kind and clock gate
    make own-ir        # static drop per rail over both levels, each tile's current spread along its straps
                       # (after both sign-offs, whose power and drop figures it reads)
    make own-stall-latency  # the bench's stall latency on the final gate-level netlist
    make check-views   # hand-off views: ports, sides and layers agree, Liberty against flat timing
    make handoff       # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the top's scan chains
    make signoff       # both levels to GDS, the whole sign-off of each with --record, then the own checks:
                       # own-final, own-flat, own-clock, own-scan-top, own-power and own-ir (5 h 28 min in release run 3,
                       # before the port ECO's detailed route, which adds about 1 h 20 min)

Everything goes under `build/`. Each stage saves a database and reruns only
when the content of its inputs or settings changes.

The stages take their thread count from `OPENROAD_THREADS` (default 4). The
tile and the top up to its clock tree stage came out on 12 threads the same
as in the signed-off runs, which ran on other counts, but the top's clock
tree repair and what follows depend on it:
top routes 10, 13 and 15 ran them on 8 threads, so `OPENROAD_THREADS=8` reproduces them
(runs/release.rst; release runs 2 and 3 built both levels on 8 threads; top route 15's
stages up to its last global route came out on 8 threads byte for byte as top route 13's).
The top has two detailed routes, before and after the port ECO, each about
17 GB of memory and 1 hour 20 minutes on 8 threads; keep other large
sessions (flat timing, power) off the machine while they run.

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
