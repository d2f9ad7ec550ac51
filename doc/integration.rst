=================================
Southerly-DPE integration notes
=================================

Southerly-DPE is one hard macro, ``dpe``, with its 16 tiles inside. It
takes activation and weight blocks from the cluster's operand buffer on its
west edge, sends result beats to the vector unit on its east edge, and has
its APB port, clocks, resets and scan ports on the south edge. The macro is
399.276 by 371.520 um (the specification's section Sizes). The ports are
listed in the Southerly-DPE interface description, section Ports.

The design is not signed off. Both levels give SIGNOFF PASS (top sign-off
13 on top route 15 at commit 7f57ca2, tile sign-off 11 on tile route 3 at
commit 1d07d23), and the clock over both levels misses its limits (Known
limits). The views and figures below come from those final
databases unless a line names another run.


Pins
====

Signal pins sit on the die edge, 0.084 um deep. The counts are from the
abstract LEF of top route 15 (the views check), the spans from that of top
route 3, whose pins were placed by the same floorplan.

=====  =====  =====  ===================================================  ================
Side   Layer  Pins   Ports                                                Span (um)
=====  =====  =====  ===================================================  ================
west   M4     302    act_valid, act_ready, act_data, act_tag,             y 167.7 to 196.6
                     wgt_valid, wgt_ready, wgt_data, wgt_tag
east   M4     135    res_valid, res_ready, res_data, res_tag              y 179.3 to 192.2
south  M5     120    clk, pclk, rst_n, presetn, APB, scan_en, scan_in,    x 2.0 to 203.1
                     scan_out
north  none   0
=====  =====  =====  ===================================================  ================

clk is at x = 199.6 um, in the middle of the south edge, with pclk, rst_n
and presetn next to it.


Clocks and port budgets
=======================

======  ======  =========  ========================================
Clock   Period  In shift   Notes
======  ======  =========  ========================================
clk     1.0 ns  10 ns      the cluster clock of the operand buffer
pclk    10 ns   10 ns      asynchronous to clk
======  ======  =========  ========================================

Every port budget counts from the mean clock arrival at the top's own
registers (the tiles' are left out), not from the clk pin. The SDC takes it with ``at_mean_arrival``
once the tree is built, and the port registers must arrive within 30 ps of
it. The operand buffer and the vector unit must therefore be clocked to
match that arrival. On top route 15 (top sign-off 13, commit 7f57ca2) the
means are:

======  ==========  ===========  ========================  ===========================
Corner  clk mean    pclk mean    clk port registers off    clk insertion, both levels
======  ==========  ===========  ========================  ===========================
SS      543.1 ps    134.9 ps     22.6 ps at most           485.7 to 631.8 ps
TT      416.2 ps    99.0 ps      13.1 ps at most           364.8 to 469.4 ps
FF      342.6 ps    79.0 ps      16.4 ps at most           294.4 to 379.5 ps
======  ==========  ===========  ========================  ===========================

Each mean is over the top's own registers of that clock, each register's
arrival taken midway between early and late; the third column is the
farthest that a clk port register lies from it (the sign-off clocks check,
func mode). The insertion comes from tests/own/clock_tree.tcl on top route
15, with the 5% derates: the earliest early and the latest late arrival.

==============================  ======  ==========  ==========  =======
Ports                           Clock   Max delay   Driver      Load
==============================  ======  ==========  ==========  =======
act_valid, act_data, act_tag    clk     400 ps in   BUFx4
wgt_valid, wgt_data, wgt_tag    clk     400 ps in   BUFx4
act_ready, wgt_ready            clk     400 ps out              5 fF
res_ready                       clk     450 ps in   BUFx4
res_valid, res_data, res_tag    clk     500 ps out              10 fF
APB inputs                      pclk    4 ns in     BUFx4
APB outputs                     pclk    4 ns out                5 fF
scan_en (shift mode)            clk     4 ns in     BUFx4
scan_in (shift mode)            both    4 ns in     BUFx4
scan_out (shift mode)           both    4 ns out                5 fF
==============================  ======  ==========  ==========  =======

The driver is BUFx4_ASAP7_75t_R. Minimum delays are 0. scan_in[15:0] and
scan_out[15:0] are on clk and scan_in[16] and scan_out[16] on pclk. In
shift mode scan_en is an input on clk with the 4 ns budget. Its paths into
the scan enables of the pclk registers are timed as synchronous paths, since
the tester drives both clocks from one edge. rst_n and presetn are
asynchronous and carry no budget.

In functional operation clk and pclk are asynchronous, and the paths between
them carry a 1 ns bound and no hold check. In shift mode the same paths keep
their hold checks in both directions, because at the capture edge scan_en is
0 and the tester pulses both clocks from one edge. The first stages of the
CTRL request synchroniser on clk take their data from pclk flops, and clk
reaches the top's registers well after pclk at every corner (table above),
so without the check they could take the value launched at the capture edge
itself. The layout flow restores the hold check from pclk to clk in its
repair sessions, so that repair pads these paths. On top route 15 their hold
in shift mode is +159.1 ps at SS, +65.2 ps at TT and +12.1 ps at FF, and
the 1 ns bound leaves them +134.3 ps at SS (top sign-off 13).


The result sink
===============

The vector unit must drive res_ready without looking at res_valid. The
block holds its whole pipeline within 4 clk cycles of any low res_ready,
whether or not a result is pending, so a sink that raises res_ready only
after it sees res_valid can stop the block with no beat on its way, and it
never moves again. A sink that can take a beat keeps res_ready high and
drops it only when it is full. Up to 4 more beats reach the block's own
buffer after res_ready falls, and none is lost or repeated.


Passes and tags
===============

A weight set is one weight block for each of the 32 columns, sent on the
weight port in any column order. A pass is a run of activation blocks up to
a ``pass_last`` block, and it produces 32 result beats, one for each column.

===========  ======  ===================================================
Tag          Bits    Fields
===========  ======  ===================================================
act_tag      [1:0]   accumulator row, 0 to 3
act_tag      [2]     ``weight_last``, last block of the current weight set
act_tag      [3]     ``pass_last``, last block of the pass
wgt_tag      [4:0]   column number, 8y + 2x + k
wgt_tag      [5]     ``set_last``, last block of the set
res_tag      [4:0]   column number of the beat
===========  ======  ===================================================

Two sets can be loaded before any block uses them, and a third waits until a
``weight_last`` block frees a bank, so the source must not hold back the
activations of the earlier sets behind it. A block of a row that was issued
in the previous 3 cycles waits, so passes should interleave all four rows.
The block then takes one activation block per cycle on passes of 32 blocks
(8 per row). The first beat of a pass is valid 15 clk cycles after the
transfer of its ``pass_last`` block, east tiles first. The beat order, the
rates of other workloads and the outcome where requests meet are given in
the interface description, sections Results and Where requests meet.


Resets
======

rst_n resets the clk domain and presetn the pclk domain. Both are
asynchronous at the pin and synchronised inside. They may come from one
source or two, in either order, and each may be asserted alone at any time.

========  ====================================  ==================================
Reset     Minimum low time                      Ports after it
========  ====================================  ==================================
rst_n     8 clk cycles                          act_ready and wgt_ready are 1 from
                                                the 5th clk edge that samples
                                                rst_n high, so the first transfer
                                                is at the 6th
presetn   4 pclk cycles, with clk running       pready is 1 from the 2nd pclk edge
                                                that samples presetn high
========  ====================================  ==================================

After rst_n no weight bank is ready, so the first activation waits for a
weight set. If clk is stopped during presetn, a CTRL request in flight can
stay pending and CTRL writes are refused until clk runs. What each reset
alone does to the other domain is in the specification's section Resets.


APB registers
=============

The register map, its reset values and the outcome of accesses that meet
are complete in the interface description, section APB.


Scan
====

Scan is full scan with mux-D flops in 17 chains. Chain 4y + x, on clk,
holds the four chains of tile (x, y) and a sixteenth of the top's clk flops.
Chain 16 holds the pclk flops. To shift, both clocks run at 10 ns with
scan_en at 1, which also opens every clock gate. scan_en falls between the
last shift edge and the capture edge, and that transition is timed in shift
mode. The tester drives clk and pclk from one timing edge, at the capture
edge as at the shift edges, and the shift constraints keep the hold checks
between the two clocks for that edge (Clocks and port budgets). In
functional operation the test protocol holds scan_en at 0, and the
functional views assume it.

``dpe_scan_chains.txt`` in the hand-off gives each chain as traced on the
final databases of both levels (flow/top/scan_description.py): its ports,
clock, length, the tile chains in it and whether it inverts. On top route
10, chains 0 to 15 hold 298 or 299 of the top's flops followed by the four
chains of their tile, 702 flops each, 3,106 or 3,107 flops in all, and chain
16 holds the 144 pclk flops. The top's flops have only an inverting output,
so a chain with an odd number of them (chains 1, 3, 5 to 7, 9 to 11 and 13
to 15) returns the complement of what was shifted in; the tile chains do
not invert. Shifting a chain through takes as many shift edges as it has
flops, 3,107 at most.


Power
=====

=======  ====  =========================================================
Rail     Pins
=======  ====  =========================================================
VDD      M9    37 vertical stripes, 1.6 um wide, on a 10.8 um pitch
VDD      M8    34 horizontal stripes, the same width and pitch
VSS      M9    37 vertical stripes, interleaved with VDD
VSS      M8    39 horizontal stripes
=======  ====  =========================================================

The mesh is fed from the chip's bump array, one site of each rail every
40 um in each direction, about 80 sites of each rail over the die, and these
sites are the sources of the block's IR analysis. The block takes the whole
3% static IR limit of each rail from the bumps to its cells, 2% in the top
and 1% in the tiles, and the chip's drop up to the bumps comes on top.

At idle the top drops the tile enables 16 cycles after the last work, and
the tiles stop their own clocks. The chip needs to do nothing for this, and
clk and pclk may keep running. clk may also be stopped while the tiles are
off (STATUS.busy 0), and pclk while no APB access or CTRL request is in
progress. A CTRL request written while clk is stopped stays pending until
clk runs.

With no valid input, no weight load and pclk running, the block takes
2.79 mW against 256.2 mW on the sustained workload, 1.09% (TT, every pin
annotated, tests/own/power.tcl on top route 15 and tile route 3). Most of
the idle power is the top's clock tree up to the tiles' root gates
(1.66 mW of the top's 2.04 mW). Over the idle window 519 of the 630 clock
gates pass no edge, and the tiles' root gates pass 0.35% of the clk edges
(runs/top_signoff.rst, Clock gating at idle and by level). Each
tile's flops sit behind two gating levels, its root gate and one stage
gate, and the top's behind one; each level adds its gate's delay, about 20
to 25 ps at SS, 14 to 18 ps at TT and 11 to 14 ps at FF (tests/own/clock_gating.tcl
on top route 15).


Hand-off views
==============

``make handoff`` copies the views of both levels into
``build/handoff/dpe/`` and ``build/handoff/dpe_tile/``, with their MD5 sums,
and ``make check-views`` checks them against each other.

============  ===================================  ==================================
View          File                                 Notes
============  ===================================  ==================================
layout        ``8_final.gds``                      contains the tiles
abstract      ``dpe.lef``                          pins, VDD and VSS on M8 and M9,
                                                   obstructions on M1 to M9 and on
                                                   the cut layers V0 to V8
timing model  ``dpe_func_slow.lib``,               func and shift mode at SS
              ``dpe_func_typical.lib``,            (0.63 V, 100 C), TT (0.70 V,
              ``dpe_func_fast.lib``, and the       25 C) and FF (0.77 V, 0 C);
              same with ``shift``                  the late views, for setup
timing model  ``dpe_func_slow_early.lib`` and      the early views, for hold
(early)       the same for each mode and corner
netlist       ``8_final.v``                        after scan stitching and the
                                                   timing ECO
parasitics    ``8_final.spef``                     one RC set for ASAP7
constraints   ``dpe.func.sdc``, ``dpe.shift.sdc``  the block's own budgets
scan chains   ``dpe_scan_chains.txt``              per chain: ports, clock, length,
                                                   tile chains, inversion
============  ===================================  ==================================

The netlist instantiates the 16 tiles, so timing it with its SPEF needs the
tile's Liberty views from ``build/handoff/dpe_tile/`` as well.

The timing models carry the block's 5% on-chip variation. The model writer
writes its arcs without the SDC's derates, so the views session times every
port arc of the block with the derates and without them, and adds the
difference to every value of the arc's tables (flow/top/ocv_adders.tcl).
The late view's clock-to-output arcs are the latest arrivals with the late
derate, for setup at the chip; the early view's are the earliest with the
early derate, for hold. The setup and hold constraints of the inputs are the
same in both. The chip reads the late view for its max analysis and the
early view for its min analysis (OpenSTA's ``read_liberty`` has ``-max``
and ``-min`` for this; the project has not run a chip session that way, and
``make check-views`` times each view on its own). The macro's arcs
already hold its derates, so a chip derate on every cell arc counts 5% of
the macro's arcs twice. The timing
models of ``dpe`` are written without a driving cell on the inputs, so the
chip's own drivers are not counted twice. Their arcs count from the clk and
pclk pins, and the clock pins carry the block's insertion as clock tree
path arcs. The chip must time the macro with propagated clocks, because with
an ideal clock OpenSTA leaves the insertion out of the output arcs
(prdata[0] at 5 fF reads 135.3 ps ideal and 262.4 ps propagated in
``dpe_func_slow.lib`` of top route 3). VDD and VSS appear in the Liberty as
inputs without arcs, and the netlist has no supply ports.


Known limits
============

- The clock over both levels misses the specification's limits at SS and
  TT, counted as the latest late arrival less the earliest early one with
  the 5% derates (tests/own/clock_tree.tcl on top route 15): insertion
  485.7 to 631.8 ps at SS against 600, skew 146.2 ps at SS and 104.6 ps at
  TT against 100. FF passes (294.4 to 379.5 ps, 85.1 ps), and adjacent tile
  clock pins are within 12.9 ps. The port budgets count from the top's
  registers' mean arrival, so the synchronous interfaces are not affected
  beyond the figures in Clocks and port budgets.
- The timing models carry the block's 5% derates as adders on each port arc
  (Hand-off views). Against the flat extracted run with the derates, on top
  route 15's views, every arc of both views is within 2.6 ps at SS and
  2.2 ps at FF in func and shift mode. The outputs read early, by up to
  2.6 ps (res_valid's rising output at its SDC load of 10 fF, 774.0 against
  776.6 ps at SS), which is the model writer's own difference without the
  derates (runs/top_signoff.rst, Timing views: the model writer's state).
  The check compares at the SDC's loads only.
- The clock pins' clock tree path arcs in the timing models are the model
  writer's and carry no adders: in ``dpe_func_slow.lib`` of top route 15
  clk's min_clock_tree_path is 326.2 ps rising and its max_clock_tree_path
  590.6 ps, where the flat run puts the top's registers at 555.6 to
  631.8 ps late at SS. The chip's clock tree should take the block's
  insertion from Clocks and port budgets, not from these arcs.
- The sign-off drc check runs the deck on a draw of the windows, 304 of the
  top's 1,520 and 36 of the tile's 81, not on the whole die at once. On top
  route 15 the top's deck ran on the 304 windows of top sign-off 13 only,
  with no judged marker. Every window of both levels ran at least once on
  the final layouts of release 1.0 (top route 10), the top's in the draws of
  one whole run and 37 seeds and the tile's in ten seeds, with no judged
  marker; the markers left lie in the rules that stock blocks break too
  (runs/drc_coverage.rst).
- The macro takes a share of the chip's IR budget, with one bump site per
  rail every 40 um taken as a point on an M9 strap.
