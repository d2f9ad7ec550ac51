Top sign-off, first run
=======================

A first sign-off of the routed top of top route run 1 (``8_final.odb``,
0 router violations after eight iterations in 1 hour 55 minutes), with
``--only`` on the layout, logic and timing checks. drc was left out because
it would not have finished in this session, and the function checks (lock,
design, bench, coverage, mutants) are the ones that CI runs on every
landing. It is not a whole run.

::

    PASS  size, grid, placement, corners, macros, lvs, routing, levels, constrained, exceptions, sdc
    FAIL  slack        22 of 30 items passed
            fail setup/func/SS: -0.35865 ns, u_wgt_skid.read_pointer[1]_reg/QN to u_weight_seq.gen_row[2].data[50]_reg/D; 105 of 21389 endpoints miss
            fail hold/func/SS: -0.033939 ns, scan_in[8] to u_broadcast.gen_row[0].tag[3]_reg/SI; 6 of 16403 endpoints miss
            fail hold/func/FF: -0.032031 ns, u_stall_ctrl.tile_reset[0]_reg/QN to u_apb_regs.beats_count[14]_reg/SI; 26 of 16403 endpoints miss
    FAIL  electrical   0 of 13 items passed
            fail slew/func/SS: 141 pins over; worst u_weight_seq.gen_row[2].data[50]_reg/D 1.276 ns (at most 0.32)
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.062505 ns (at most 0.05), u_apb_regs.event_sample[1]_reg/CLK at 0.4369, mean 0.4994
    FAIL  parasitics   0 of 3 items passed
            fail SS: 1880 of 27472 loaded nets have no or partial parasitics: clk_leaf_pad_168012200, ...
    ERROR rtl, structure, crossings, equiv, gatesim
            yosys: ERROR: Cannot add cell `\clk_leaf_pad_010520' because a signal with the same name was already created
            gatesim: the synth netlist lacks the RTL's ports act_data, act_tag, wgt_data, wgt_tag, res_data and 6 more
    ERROR power, ir    (no activity from gatesim)

Diagnosis by class
------------------

Netlist names. The clock tree stage named each pad net like the buffer that
drives it, which Verilog does not allow, so Yosys refuses the final netlist
and rtl, structure, crossings, equiv, gatesim, power and ir cannot run. The
same names make the 1,880 clock pad nets look unannotated. The clock tree
stage names them apart now, and the next run rebuilds from that stage.

Bus ports. Top synthesis splits the ports into single bits (``splitnets
-ports``), so the synthesised and final netlists have ``\act_data[0]`` and
so on where the RTL and its bench have buses, and gatesim cannot bind them.
The hand-off netlist has the same fault. Synthesis must keep bus ports.

Setup and slew. The worst 105 setup endpoints and the 141 slew violations
are the same class: one output of the weight skid fans out to the weight
sequencer's row registers of all four tile rows, up and down the 20 um west
strip, on nets of about 300 um with no buffer on the way (1.28 ns of slew).
The tile-row buses that read -442 ps at global route are no longer the
worst after detailed routing. These inputs need a buffer tree along the
strip, and repair must see the final route.

Hold. 6 endpoints at SS and 26 at FF, up to 34 ps: the scan chain entry into
the broadcast registers and shift paths between the stall control and the
APB registers, left by the second global route after hold repair.

Port register skew. One of 442 port registers, u_apb_regs.event_sample[1],
is 62 ps early against the 50 ps that the specification allows with
macros. Why the leaf levelling left it early is not traced yet.

routing passed (no marker, open or short) and levels found the tile's
passing run on this GDS and RTL. drc was not run.

.. image:: top_route.png

.. image:: top_congestion.png


Top sign-off 2: the whole run
=============================

A whole ``signoff run signoff/dpe.toml -j 8`` on the final database of top
route 3 (``runs/top_route.rst``), drc included, in 63 minutes::

    PASS  lock, size, design, bench, coverage, grid, placement, corners, macros, exceptions,
          constrained, sdc, lvs, routing, mutants, levels, goals             (17)
    FAIL  gatesim, power, parasitics   passed; failed only because their pending rows were stale
    FAIL  drc          rule/M6.W.2: 1718 markers in 304 of 1520 windows
    ERROR record       runs/signoff.csv has no row for dpe
    OPEN  structure    30 unread inputs pwdata[31:2] not listed under [[allow]]
    OPEN  crossings    105 crossings with no [[crossing]] entry
    OPEN  equiv, rtl   64 tile scan_in pins differ from the synthesised netlist and the RTL
    OPEN  slack        setup -318.2 ps at SS on 7 endpoints; hold -14.4 ps at FF on 12
    OPEN  electrical   104 slew pins at SS, worst 1.63 ns; one capacitance at 97.5 fF
    OPEN  clocks       clock pin slew 100.9 ps at TT on 15 pins, against 60
    OPEN  ir           VSS drop 13.92% (97.4 mV) against 2%; VDD passes
    SIGNOFF FAIL dpe (not signed off)

Figures: period 1 ns, setup slack -0.318 ns, hold slack -0.0144 ns, power
84.3 mW (sustained workload, TT, each tile counted with its own 3.85 mW),
38,159 timed endpoints, 720.3 mm of wire, cell area 3,657 um2, 11,127
synthesised cells, act_rate_pct 100.

Since the run
-------------

The configuration now lists what the readable netlist brought out, and
``--only`` runs with their own folders passed those four checks:

- structure: pwdata[31:2] under [[allow]] unread_input, since the interface
  specification gives CTRL bits 31 to 2 as ignored on a write.
- crossings: four [[crossing]] entries, the synchronised handshake and status
  flags, the two reset synchronisers, and the counter snapshot into the
  pclk copy as qualified by the synchronised acknowledge.
- equiv and rtl: the [[inserted]] entry also holds the tiles' scan_in pins
  at 0, which the RTL ties to 0 and which only shifting reads.

Diagnosis of what still fails
-----------------------------

Setup and slew: the weight sequencer's head_data mux sits level with the
middle of the west strip and feeds the row registers of all four tile rows.
The branch to rows 2 and 3 read 96 fF at global route, about 550 um of wire
for 150 um of distance, and repair before the detailed route could not see
that wire. Repair on the extracted routed database fixes this class (on top
route 1: -358.6 to +1.0 ps), and needs the changed nets routed again.

Hold: 12 endpoints at FF, the worst from scan_in[0] and scan_in[2] into
the weight skid's SI pins, in the same repair.

Clock pin slew: the leaf pads that the first repair stage adds are BUFx4 in
front of the registers, and one cluster spans 100 um (u_stall_ctrl's
tile_reset and tile_stall registers), so its pad drives the leaf wire.

IR: the VSS drop peaks at one clock buffer in the horizontal channel between
tile rows 0 and 1, while VDD passes. Its cause is not traced yet.

drc: every M5 to M8 via stack of the power grid leaves an M6 shape 1.57 um
tall, over the 0.64 um that M6.W.2 allows. The tile has no M6 and passes.

record: the top's figures have not settled, so no run has used --record.

Own checks on the final top
---------------------------

Run on the final netlists and SPEF of top route 3 and tile route 2:

- Scan shift through all 17 chains with the 16 tiles (Verilator): pass.
- Flat timing, func: setup -1,079.8 ps at SS and -494.8 ps at FF, from
  scan_en into the tiles' scan flops, whose scan_en trees the tile SDC never
  bounds; hold -1.4 ps at SS and -22.3 ps at FF from scan_in into the weight
  skid, and -3.6 ps at FF from a tile's res_out_data into the drain. Shift:
  setup passes, hold as in func.
- Clock tree over both levels: skew 138.3 ps at SS against 100 (insertion
  439.0 to 577.3 ps), 91.9 ps at FF; adjacent tile pins within 28.0 ps.
- Idle against sustained power: 1.14% (2.96 mW against 258.8 mW at TT), all
  nets annotated, under the 15% limit.
- Vt shares with the tiles: LVT 25.3%, RVT 74.7%, SLVT 0%.


Top sign-off 3
==============

The whole run on top route 6 (``runs/top_route.rst``), with the tile of tile
sign-off 3, ``-j 8``. Against top sign-off 2, setup now passes at every
corner, slew and capacitance pass, and the IR drop passes (the pending row
for it failed as stale). What fails::

    crossings    chain 16 ends on u_apb_regs.u_status_sync.first_stage[2], which then feeds scan_out[16]
    electrical   port_buffers: 38 ports meet logic with no buffer between (act_valid, paddr and 33 more)
    slack        hold -30.6 ps at SS, -18.5 ps at TT, -11.8 ps at FF, one endpoint in both modes:
                 scan_in[9] to u_broadcast.gen_row[0].valid_reg/SI
    clocks       clock pin slew 112.7 ps at TT on 35 pins (u_stall_ctrl.tile_reset registers)
    constrained  shift: scan_en's paths between the clocks have no bound
                 (the SDC then carried false paths between the clocks through scan_en)

drc passes on the 304 windows that it drew: no M6.W.2 marker is left, and
the pending row for it failed as stale, like the one for IR. The levels
check fails because no passing run of the tile has judged its GDS, which
the tile's rerun wrote again, and so the power figure (18.7 mW) counts no
tile power. The whole run took 60 minutes.

Causes, each for the next run:

- The stitch by location ended chain 16 on a synchroniser's first stage in
  the new placement. The stitch must keep such a flop off a chain's end.
- The top's placement inserts no port buffers, so 38 inputs reach logic
  directly. One of them is scan_in[9], whose bare wire into a late scan
  input gives the one hold miss; a port buffer there gives hold repair a
  cell to work with.
- The 35 tile_reset registers share a leaf net on which repair had placed a
  buffer, and the levelling padded the group with BUFx4 pads right in front
  of its registers, which span about 100 um of channel. Those pads need the
  BUFx12 of the tree, or the group must stay on its driver.
- In shift mode scan_en carried an input delay on each clock, and two false
  paths kept each copy out of the other clock's registers. The constrained
  check wants a bound on every path between the clocks instead. scan_en is
  now clocked by clk alone, and its paths into the pclk registers of chain 16
  fall under the 1 ns crossing bound, which passes the constrained check
  (``--early`` on top route 6's placement) but cannot be met with the 4 ns
  budget that the shift limits ask for. That conflict is listed as open.

Own checks on top route 6
-------------------------

Clock tree over both levels (tests/own/clock_tree.tcl, final netlists and
SPEF of top route 6 and the tile)::

    SS  all 49,707 flops  insertion 446.5 to 585.4 ps  skew 138.9 ps  late arrivals alone 504.4 to 585.4 ps
        top    4,779      insertion 446.5 to 555.6 ps  skew 109.1 ps
        tiles 44,928      insertion 458.8 to 585.4 ps  skew 126.7 ps
    FF  all               insertion 269.9 to 361.1 ps  skew  91.3 ps
    adjacent tile clock pins within 14.3 ps at SS, 13.1 ps at FF

Insertion now stays under 600 ps and FF passes, but SS fails. The check
takes the latest late arrival less the earliest early one, so the 5%
derates on about 500 ps of clock path give some 50 ps of it, and the tiles'
own flops already span 126.7 ps by that measure. Closing it needs either a
shorter insertion or a tighter tile tree; levelling between the levels alone
cannot reach 100 ps.

Flat timing in func mode (tests/own/flat_timing.tcl, both netlists and SPEF):
setup +6.3 ps at SS and +263.3 ps at FF, so the scan_en miss of top route 3
(-1,079.8 ps) is gone. Hold fails on one endpoint, -24.8 ps at SS and
-13.5 ps at FF, the same scan_in[9] path as in sign-off. Across the tile
boundary the worst hold at SS is +69.5 ps top to tile, +27.2 ps tile to top
and +169.4 ps tile to tile. The shift mode did not run, because the make
run stopped at the func failures.

Top sign-off 4
==============

The whole run on top route 7 (``runs/top_route.rst``), with the tile of tile
sign-off 4, ``-j 8``, 64 minutes, beside the tile's own run. 23 checks pass,
among them slack (setup +57.3 ps, hold +4.6 ps, both modes, every corner),
crossings, constrained, exceptions, sdc (the new shift constraints of
scan_en into pclk), levels (the tile's passing run judged its GDS), power,
lvs, drc, gatesim, mutants and goals. Figures::

    setup_slack_ns 0.057333   hold_slack_ns 0.004595   timed_endpoints 38143
    exceptions 15   excepted_endpoints 452   max_delays_ns 1
    power_mw 253.96 (TT, +test=workload, the 16 tiles counted with their own runs)
    cell_area_um2 3200.5   wire_length_um 654980   die_area_um2 148340

The sign-off power now counts the tiles: 254.0 mW against 258.8 mW from the
flat gate-level run (tests/own/power.tcl on top route 3), 1.9% apart. What
fails::

    electrical  port_buffers: 19 ports meet logic with no buffer or pad between:
                presetn, rst_n, scan_out[0] to scan_out[16]
    clocks      clock pin slew 111.2 ps at TT on 36 pins (u_stall_ctrl.tile_reset[2]_reg the worst)
    ir          VDD 3.90% (27.3 mV at u_tile_x0y1), VSS 4.42% (30.9 mV at u_tile_x0y0), limit 2%

and record, since the run wrote its figures with ``--record``; those rows
were taken back out of runs/signoff.csv, since the run does not pass.

Causes:

- Port buffers: the first script took a port as plain when it met only
  registers, buffers, inverters or tiles. Sign-off accepts only buffers,
  inverters and pads: rst_n and presetn meet their synchronisers' first
  stages, scan_out[0] to [15] the tiles' scan outputs, and scan_out[16] its
  chain's last flop. The script now buffers those (flow/top/port_buffers.tcl).
- Clock slew: four leaf nets of the top's tree hold registers 115 to 186 um
  apart (the tile_reset registers next to their tiles), two behind a BUFx24
  that repair put on the long wire. The group pads of top route 7 were
  aimed at the wrong cause. Each such net now splits into groups of at most
  45 um, each behind a BUFx12 (flow/top/clock_leaves.tcl).
- IR: the first run that counts the tiles' current. The top's own cells
  reach 2.26% (15.8 mV in the west strip); each tile draws its current at
  one node, which reads 3.9 to 4.4% in tile row 0. The bump sites are one
  1.6 um point each on an M9 strap, 40 um apart per rail. Top sign-off 3
  passed IR because it counted no tile power.

The ECO on the routed top (flow/top/eco_route.tcl, TOP_ECO_ROUTE=1) added
the 19 buffers and split the 4 leaves on top route 7, and repair found
nothing else (setup +60.1 ps, hold +5.4 ps before the new routes). Its
detailed route visits the whole die: it was at 30% with 407 violations after
15 minutes on 10 threads, beside the sign-off run, when it was stopped for
time. The IR miss needs a change of the power grid or of the source model,
which means a new top run from the floorplan; the port buffer and clock leaf
fixes join that run.

Own checks on top route 7
=========================

On the final databases of top route 7 and tile route 3 (commit a58759d for
the layouts; the checks at the commits that follow it):

- Flat timing, dpe with its 16 tiles and both SPEFs (tests/own/flat_timing.tcl)::

      func  SS  setup +5.5 ps, hold +6.0 ps    PASS
      func  FF  setup +270.3 ps, hold +2.7 ps  PASS
      shift SS  setup +533.2 ps, hold +6.0 ps  PASS
      shift FF  setup +766.9 ps, hold +2.7 ps  PASS

  Worst hold across the tile boundary at FF: top to tile +25.0 ps, tile to
  top +2.7 ps (u_tile_x3y2 res_out_data[9] into the drain). The check first
  failed in shift mode on its own stale expectation that the shift SDC holds
  scan_en at 1; it now expects scan_en free in shift and 0 in func. The
  typical corner was not run.
- Clock tree over both levels (tests/own/clock_tree.tcl), skew counted as
  the latest late arrival less the earliest early one::

      SS  insertion 444.8 to 585.0 ps, skew 140.2 ps (FAIL), late arrivals alone 81.1 ps
          mean late 553.6 ps (top 532.2, tiles 555.9)
      TT  insertion 334.1 to 441.0 ps, skew 106.8 ps (FAIL), late arrivals alone 64.9 ps
      FF  insertion 269.7 to 359.6 ps, skew 89.9 ps (PASS)
      adjacent tile clock pins within 13.1 ps (SS and TT), 12.7 ps (FF)

  The tiles' own flops alone span 126.9 ps at SS by the same measure.
- Idle power (tests/own/power.tcl, TT, every pin annotated): 2.485 mW idle
  against 254.695 mW sustained, 0.98%. Idle by level: top 1.377 mW in its
  clock tree, 0.178 in registers, 0.185 in logic, with 39 of its 54 clock
  gates closed; tiles 0.389, 0.190 and 0.165 mW, with 480 of 576 closed.
- Stall latency on the final gate-level netlist (make own-stall-latency):
  4 cycles, the same as on the RTL; seen failing with a limit of 3.
- Scan shift through all 17 chains of the final netlists, tiles included
  (make own-scan-top with the final databases): chains 0 to 15 of 3,106 or
  3,107 flops, chain 16 of 144, SCAN PASS after 6,214 edges in Verilator
  (compile 12 minutes, shift 2 s). The 4,923 top and 2,808 tile scan flops
  all sit on the chains.

Top sign-off 5
==============

The final database of top route 8, judged by a whole run with ``--record``
at commit d28cf7d, 57 minutes with ``-j 8`` beside a tile sign-off and the
own checks. Verdict SIGNOFF FAIL: 26 checks pass; clocks and ir are open
(their rows in signoff/pending); electrical and record fail only on stale
pending rows ("nothing fails under the pending row dpe:electrical" and
"dpe:record": the run wrote its figures), so with those rows as they stand
now the same results read SIGNOFF OPEN. Its rows were taken back out of
runs/signoff.csv, as the top is not signed off.

::

    slack        setup +57.1 ps at SS (res_ready to the drain's output gate), hold +0.8 ps at SS
                 (scan_in[9] to u_broadcast.gen_row[0].valid_reg/SI), +6.2 ps at FF, +11.9 ps at TT
    electrical   no slew, capacitance or fanout miss (worst slew 312.5 ps of 320 at SS); port_buffers:
                 0 ports meet logic bare (68 port buffers, rst_n and presetn among them)
    clocks       OPEN: clock pin slew 89.4 ps at TT on 21 of 4,923 pins (u_broadcast.gen_row[3]'s
                 data registers and others behind leaf drivers 50 to 120 um away);
                 port registers within 17.2 ps of their mean at SS
    ir           OPEN: 3.52% on VDD at u_tile_x0y1, 3.59% on VSS at u_tile_x0y0 (top sign-off 4:
                 3.90% and 4.42% with 1.6 um M8 and M9 straps)
    power        254.28 mW at TT, each tile with the 14.7 mW of its own run
    mutants      93.3% of all and 85.0% of control mutants caught
    drc          pass on the 304 of 1,520 windows that the run drew
    lvs, routing, levels, goals, crossings, equiv, gatesim, bench, coverage: pass

The wider mesh lowered the command's figures by 0.38 and 0.83 points. The
own IR check (``make own-ir``), the same solver with each tile's current
spread along its straps, reads 1.09% on VDD and 1.61% on VSS for the top
and 1.30% and 1.82% over both levels, against 2% and 3%: PASS. On top route
7 it had read 1.47% and 2.01%, so the wider straps took the west strip's
VSS drop from 14.1 to 11.3 mV. With the straps left whole it reads the
command's figures on top route 7 (3.90% and 4.43%) and fails, which is its
test on a bad input.

Tile sign-off 6, the same tile database at the same commit with its own
``--out``, gave SIGNOFF PASS with the figures of tile sign-off 4.

Own checks on top route 8
=========================

On the final databases of top route 8 and tile route 3 (layouts from
commit d28cf7d; the flat timing check's typical corner added after it):

- Flat timing (tests/own/flat_timing.tcl)::

      func  SS  setup -30.9 ps (1 endpoint), hold +4.5 ps   FAIL
      func  TT  setup +123.2 ps, hold +11.9 ps              PASS
      func  FF  setup and hold pass                          PASS
      shift SS, TT, FF                                       PASS

  The miss is u_weight_seq.gen_row[3].data[123]_reg into tile x3y3's
  wgt_data[123]: its bus bit reaches the far tile with 1.27 ns of slew, and
  the tile's first input buffer takes 620 ps. A probe of all tile inputs at
  SS found 240 pins on 141 tile-row bus nets over the kit's 320 ps. The
  sign-off times the tiles from their views, which carry no slew limit on
  inputs, and passes. Top route 7 had passed this check by 5.5 ps.
- Clock tree over both levels (tests/own/clock_tree.tcl)::

      SS  insertion 438.9 to 564.8 ps, skew 126.0 ps (FAIL), late arrivals alone 63.1 ps
      TT  insertion 330.4 to 428.1 ps, skew 97.7 ps (PASS)
      FF  insertion 266.4 to 349.7 ps, skew 83.3 ps (PASS)
      adjacent tile clock pins within 16.2 ps (SS), 15.4 ps (TT), 14.4 ps (FF)

- Static IR over both levels (tests/own/ir_levels.py): PASS, figures above.
- Idle power (tests/own/power.tcl, TT, every pin annotated): 2.586 mW idle
  against 255.076 mW sustained, 1.01% (limit 15%). Idle by level: top
  1.466 mW in its clock tree, 0.175 in registers, 0.200 in logic, with 39 of
  its 54 clock gates closed; tiles 0.389, 0.190 and 0.165 mW, with 480 of 576
  closed. Sustained: top 4.821, 4.843 and 9.457 mW; tiles 33.146, 51.119
  and 151.723 mW.
- Stall latency on the final gate-level netlist (make own-stall-latency):
  4 cycles, limit 4.
- Scan shift through all 17 chains of the final netlists (make own-scan-top
  with the final databases): chains 0 to 15 of 3,106 or 3,107 flops, chain
  16 of 144, SCAN PASS after 6,214 edges in Verilator (compile 10 minutes).
- Four-state reset (tests/own/xstate.sh): 332 clk and 30 pclk samples, none
  with X or Z, PASS. Vt shares of both final levels (tests/own/vt_share.py):
  LVT 25.1%, RVT 74.9%, SLVT 0%, PASS.

Top sign-off 6
==============

A whole run with ``--record`` and ``-j 8`` on top route 9 at commit 4b3826f,
the commit of tile sign-off 7, in 52 minutes: SIGNOFF FAIL with 27 checks
passing. One failed on the design:

- crossings: u_apb_regs.u_request_sync.first_stage[1]_reg, the clk side of
  the CTRL snapshot request, is the last top flop of scan chain 9, so its
  QN also feeds u_tile_x1y2's scan_in[0], and a synchroniser's first stage
  must feed its second stage alone. The stitch by location kept first
  stages away from the chain ends in chain 16 only, and route 9's placement
  put this one last in chain 9. flow/top/stitch.tcl now puts every chain's
  first stages next to its scan_in port (a placement from top route 9's
  floorplan with it stitched all 17 chains of the same lengths and ended
  none on a first stage); the next top run carries it.

Two failed only on pending rows that nothing failed under any more
(clocks and record); those rows are gone, and the run's rows for dpe in
runs/signoff.csv were taken back out, since the top does not pass. The
figures::

    slack        setup +50.8 ps at SS (res_ready into the drain's output clock gate),
                 hold +4.4 ps at FF, +20.9 ps at SS, in both modes
    clocks       clock pin slew 40.1 ps at TT (limit 60), 0 of 4,923 pins over;
                 port registers within 39.1 ps of their mean
    electrical   no slew, capacitance or fanout miss at any corner, tile inputs included
                 (worst slew 268.9 ps at SS against 320); every port buffered
    ir           1.09% on VDD (7.6 mV), 1.60% on VSS (11.2 mV), against 2%, with the
                 tile abstract's straps in pieces; top sign-off 5 read 3.52% and 3.59%
    power        255.19 mW at TT, each tile with the 14.7 mW of its own run
    mutants      93.3% of all (28 of 30) and 90.0% of control mutants (18 of 20) caught;
                 survivors 26, 28, 97 and 108 (runs/mutants.rst)
    drc          pass on the 304 of 1,520 windows that the run drew, 0 judged markers
    lvs, routing, levels, goals, equiv, gatesim, bench, coverage: pass

Own checks on top route 9
=========================

On the final databases of top route 9 and tile route 3:

- Flat timing (tests/own/flat_timing.tcl), every mode and corner PASS::

      func  SS  setup +5.5 ps, hold +20.9 ps
      func  TT  setup +194.3 ps, hold +14.4 ps
      func  FF  setup +278.6 ps, hold +3.4 ps
      shift SS  setup +597.5 ps, hold +20.9 ps; shift TT and FF pass

  Top route 8 missed func SS by 30.9 ps at a tile-row bus bit with 1.27 ns
  of slew; the views' input slew limit and the repeater columns took it.
- Clock tree over both levels (tests/own/clock_tree.tcl)::

      SS  insertion 490.7 to 638.7 ps (FAIL, limit 600), skew 148.1 ps (FAIL)
      TT  insertion 371.5 to 482.4 ps, skew 111.0 ps (FAIL)
      FF  insertion 303.7 to 392.4 ps, skew 88.7 ps (PASS)
      adjacent tile clock pins within 13.1 ps (SS), 13.0 ps (TT), 12.6 ps (FF)

  Against top route 8 (438.9 to 564.8 ps, skew 126.0 ps at SS) every arrival
  is about 50 to 75 ps later. The levelling after the first global route
  aimed the top's registers at their mean, which its pads raised from 610.2
  to 627.1 ps at SS, and the root levelling then put six BUFx4 pads ahead of
  the tile root against three on route 8 (``clk_tile_root_*`` instances).
  CTS itself put 43 delay buffers in, against 32. The extracted clock paths
  at SS show where the time goes: the path to u_broadcast.gen_row[0]'s data
  gate passes wire13576 (BUFx12f) and load_slew13575 (BUFx24), 91.6 ps, and
  the path to the drain's output gate wire13571 (BUFx10) and wire13570
  (BUFx24), 101.9 ps, buffers that the tree builder's ``-repair_clock_nets``
  put on long nets between its second level and the clock gates in the
  strips (12 buffers on 7 nets in the tree stage). The next run has to bring
  the top's own registers earlier, starting with those nets, instead of
  padding the tiles after them.
- Static IR over both levels (tests/own/ir_levels.py): PASS, top 1.09% VDD
  and 1.60% VSS, both levels 1.30% and 1.81%.
- Idle power (tests/own/power.tcl, TT, every pin annotated): 2.750 mW idle
  against 255.941 mW sustained, 1.07% (limit 15%). Idle: top 1.635 mW in
  its clock tree, 0.173 in registers, 0.198 in logic, 39 of its 54 clock
  gates closed; tiles 0.389, 0.190 and 0.165 mW, 480 of 576 closed.
- Stall latency on the final gate-level netlist: 4 cycles, limit 4.
- Scan shift through all 17 chains of the final netlists (make own-scan-top
  with the final databases): chains 0 to 15 of 3,106 or 3,107 flops, chain
  16 of 144, SCAN PASS after 6,214 edges in Verilator (compile 9 minutes).
- Four-state reset (tests/own/xstate.sh): 332 clk and 30 pclk samples, none
  with X or Z, PASS. Vt shares of both final levels: LVT 25.1%, RVT 74.9%,
  SLVT 0%, PASS.


Top sign-off 7
==============

A whole run with ``--record`` and ``-j 8`` on top route 10 at commit 7656848
(the pending rows of crossings and record taken out, since a first start at
0bfe057 had passed every crossings item on the design and failed only on
the stale row). It was stopped after 25 minutes, with 23 checks passed and
one failed:

- slack: hold at SS, in both modes, -13.6 ps on scan_in[10] to
  u_stall_ctrl.u_reset_sync.first_stage_reg/SI and -5.1 ps on scan_in[9]
  to u_apb_regs.u_request_sync.first_stage[0]_reg/SI (2 of 16,403 endpoints
  in func); FF passed. The new stitch starts each chain on its synchronisers'
  first stages, so these two scan inputs reach a first stage's SI pin through
  only the port buffer and a wire buffer, and those registers' clocks arrive
  about 100 ps after the port registers' mean (0.607 against 0.505 ns at SS
  on this path) that the input budgets count from. The final stage's ECO
  read hold at FF only. It now reads SS as well (commits c124fb6 and
  e340b61; the first version crashed, see the commit), and the final stage
  ran again on the same routed database.

crossings passed 8 of 8 items, so the stitch closed the chain end that top
sign-off 6 failed on.


Top sign-off 8
==============

A whole run with ``--record`` and ``-j 8`` on top route 10 after the final
stage ran again, at commit e340b61, in 56 minutes: SIGNOFF FAIL with 28
checks passing, slack among them (setup +49.9 ps at SS, hold +4.9 ps), and
levels failing: "dpe_tile: no run of its own has judged this GDS". Tile
sign-off 9 at the same commit had started four minutes before it and
emptied its folder, so the top's run met no finished tile run, and its power
counted the tiles at nothing (19.9 mW for the top). The tile's own run has
to end before the top's starts; the whole run was made again.


Top sign-off 9
==============

The whole run again with ``--record`` and ``-j 8`` on the same databases at
commit e340b61, after tile sign-off 9 at that commit had ended, in 53
minutes: SIGNOFF PASS with 29 checks passing (not applicable: frozen,
antenna, rebuilt, faults, record). The figures::

    slack        setup +49.9 ps at SS in func; hold +4.9 ps at SS, +11.9 ps at TT and
                 +5.8 ps at FF, in both modes (the two SS misses of top sign-off 7 closed)
    clocks       pass; from its timing tables, clock pin slew at most 34.6 ps at TT (limit
                 60) over the 4,923 register clock pins, and the port registers within
                 29.0 ps of their mean at SS, 17.6 ps at TT and 16.1 ps at FF
    electrical   no slew, capacitance or fanout miss at any corner, tile inputs included
    ir           1.08% on VDD (7.6 mV), 1.60% on VSS (11.2 mV), against 2%
    power        255.19 mW at TT, each tile with the 14.7 mW of its own run
    mutants      93.3% of all (28 of 30) and 85.0% of control mutants (17 of 20) caught;
                 survivors 26, 28, 97, 103 and 108 (runs/mutants.rst)
    drc          pass on the 304 of 1,520 windows that the run drew, 0 judged markers
    crossings    8 of 8 items
    levels       pass, with tile sign-off 9's run on the same GDS and RTL
    lvs, routing, goals, equiv, gatesim, bench, coverage: pass

runs/signoff.csv now has the dpe rows of this run beside the tile's.

Own checks on top route 10
==========================

On the final databases of top route 10 (after the final stage's second run)
and tile route 3:

- Flat timing (tests/own/flat_timing.tcl), every mode and corner PASS::

      func  SS  setup +5.5 ps, hold +13.7 ps
      func  TT  setup +193.8 ps, hold +10.4 ps
      func  FF  setup +278.2 ps, hold +2.5 ps
      shift SS  setup +591.4 ps, hold +13.7 ps; shift TT and FF pass

- Clock tree over both levels (tests/own/clock_tree.tcl)::

      SS  insertion 493.0 to 642.0 ps (FAIL, limit 600), skew 149.0 ps (FAIL)
      TT  insertion 373.4 to 485.6 ps, skew 112.2 ps (FAIL)
      FF  insertion 304.5 to 395.2 ps, skew 90.7 ps (PASS)
      adjacent tile clock pins within 13.6 ps (SS), 13.1 ps (TT), 12.6 ps (FF)

  As on top route 9, whose clock tree this run repeated. The trials on this
  placement and what limits the figure are in runs/top_route.rst (Clock tree
  trials, Gate tree trial) and the specification (What limits the skew over
  both levels).
- Static IR over both levels (tests/own/ir_levels.py): PASS, top 1.08% on VDD and 1.60% on
  VSS, tile 0.21%, both levels 1.30% and 1.81% (limit 3%); the top's worst
  drops sit at clock buffers of the drain's west gate in the west strip, at
  (18.3, 161.2) um on VDD and (18.3, 173.9) um on VSS.
- Idle power (tests/own/power.tcl, TT, every pin annotated): 2.751 mW idle
  against 255.941 mW sustained, 1.08% (limit 15%). Idle: top 1.637 mW in
  its clock tree, 0.173 in registers, 0.197 in logic, 39 of its 54 clock
  gates closed; tiles 0.389, 0.190 and 0.165 mW, 480 of 576 closed.
- Stall latency on the final gate-level netlist: 4 cycles, limit 4.
- Scan shift through all 17 chains of the final netlists (make own-scan-top
  with the final databases): chains 0 to 15 of 3,106 or 3,107 flops, chain
  16 of 144, SCAN PASS. The scan chain description of the hand-off
  (flow/top/scan_description.py) gives the same lengths.
- Four-state reset (tests/own/xstate.sh): 332 clk and 30 pclk samples, none
  with X or Z, PASS. Vt shares of both final levels: LVT 25.1%, RVT 74.9%,
  SLVT 0%, PASS.
- Hand-off views (make handoff check-views): the LEF, the GDS labels and the
  netlist name the same 557 signal ports on the planned sides (302 west and
  135 east on M4, 120 south on M5), and the GDS has every used layer under
  an obstruction. The Liberty models time all 112 func port arcs within
  2.5 ps of the flat extracted run at SS and 2.3 ps at FF without the SDC's
  derates; with them the check fails, as the models carry no derates (worst
  51.0 ps at SS and 30.7 ps at FF on scan_out[15]; doc/integration.rst,
  Known limits).


Timing views with on-chip variation
===================================

The timing views of top route 10 again, from flow/top/views.tcl with the
on-chip variation adders of flow/top/ocv_adders.tcl, on the same final
database (``8_final.odb`` and ``8_final.spef`` of top route 10), one mode
and corner per session on 3 threads, about 5 minutes a session. Each
session times the 2,060 port arcs of func mode (2,100 of shift mode) with
the SDC's derates and without them, and writes a late and an early view.
The largest adders are +50.7 ps (late) and -62.2 ps (early) at SS and +30.4
and -38.2 ps at FF.

``tests/own/views_agree.py`` on the hand-off with these views, func and
shift mode, SS and FF, 3 threads::

    func SS   late  111 of 112 arcs within 3.0 ps    early 112 of 112
    func FF   late  112 of 112                       early 112 of 112
    shift SS  late  123 of 124                       early 124 of 124
    shift FF  late  124 of 124                       early 124 of 124

      port             arc    clock edge  load   Liberty      flat   no derate    diff
      res_valid        delay  clk   rise  10.0     734.8     737.9     702.8    -3.1  MISMATCH

So the check fails on one arc, by 0.1 ps over its 3 ps, in both modes:
res_valid's rising output at SS, at its SDC load of 10 fF. Without the
derates the model writer's own arc reads 700.6 ps there against 702.8 ps
flat (-2.2 ps); the adder (34.2 ps) is 0.9 ps short of the flat run's
derate effect (35.1 ps). The other arcs at 10 fF (the ``res_*`` ports) read
-0.4 to -3.0 ps, those at 5 fF are within 1.4 ps, and every input arc is
within 0.05 ps. The
check compares at the SDC's loads only; the tables away from them follow
the derate of the port's driver, which was not compared.

Before the adders (top sign-off 9's views, the model writer's arcs alone)
the same check failed with the derates on every arc, worst 51.0 ps at SS on
scan_out[15]; a first version of the adders that counted the derate of the
input ports' own arrival read 26.6 ps too pessimistic on the inputs and
failed as well, so the check fails on bad views.


Timing views: the model writer's state
======================================

The one arc that failed above, res_valid's late rise at SS, was traced in
OpenROAD sessions on the same final database (``8_final.odb`` and
``8_final.spef`` of top route 10, func mode at SS), each printing the
latest arrival at res_valid with the derates and without them:

- Timed before ``write_timing_model``, res_valid arrives at 737.9 ps with
  the derates and 702.8 ps without them, as in the flat run of
  ``tests/own/views_agree.py``: the derates add 35.1 ps.
- Timed after it, as flow/top/views.tcl did, the same session gives
  717.4 and 683.2 ps: the writer leaves the outputs' wires changed, and the
  adder came out 34.2 ps. That is the 0.9 ps by which the view read short
  of the flat run's derate effect.
- Reading ``8_final.spef`` again after the writer puts every one of func
  mode's 4,120 port figures at SS (2,060 arcs with and without the
  derates) back to its value from before the writer.
- The writer can't simply run after the figures: run on timing that has
  been brought up to date, with the derates set or unset, it wrote
  res_valid's clock-to-output tables 34.5 ps later at every load, which
  the adders would count twice. Run first, on a fresh graph, its tables
  are the block's timing without derates (700.6 ps at res_valid's load
  against 702.8 ps flat). The tile's writer gave the same file four times
  in one session (fresh, again, after an update with the derates and after
  one without), so the tile's views are not affected.

flow/top/views.tcl now reads the SPEF again after the writer. The six
views sessions ran again on top route 10's database, two at a time on 4
threads each, 413 to 519 s a session. Only the 374 clock-to-output tables
of each view changed, by up to 2.3 ps at SS, 1.6 ps at TT and 1.2 ps at FF,
and the LEF is the same file. ``tests/own/views_agree.py`` on a hand-off
with these views (func and shift mode, SS and FF, 2 threads)::

    func SS   late  112 of 112 arcs within 3.0 ps    early 112 of 112
    func FF   late  112 of 112                       early 112 of 112
    shift SS  late  124 of 124                       early 124 of 124
    shift FF  late  124 of 124                       early 124 of 124

      port             arc    clock edge  load   Liberty      flat   no derate    diff
      res_valid        delay  clk   rise  10.0     735.8     737.9     702.8    -2.2
      res_tag[0]       delay  clk   rise  10.0     700.8     703.2     669.7    -2.5

The check passes: every arc of both views within 2.5 ps at SS and 2.3 ps
at FF, the worst res_tag[0]'s rising output at 10 fF in both modes, which
is the model writer's own difference without the derates (2.5 ps at SS
before the adders, above).


Clock gating at idle and by level
=================================

On the final databases of top route 10 and tile route 3, functional mode,
with both SPEFs. ``tests/own/clock_gating.tcl`` (``make own-clock-gating``,
one corner a session, 3 threads, about 9 minutes each) traces every clock
gate and flop back through the tree's buffers to the clock port and counts
the gates on the way: the tile's root gate is its level 1, and the 35 stage
and bank gates behind it are its level 2; the top's 53 clk gates and its one
pclk gate are each at level 1, and no top gate is behind another. Late
arrivals of the rising edge with the 5% derates, in ps::

    corner  gates                      CLK pin, mean   gate delay, mean (range)
    SS      tile level 1 (16)          395.7           25.0 (24.7 to 25.4)
            tile level 2 (560)         523.2           21.7 (18.5 to 28.5)
            top clk level 1 (53)       474.9           20.4 (17.0 to 24.2)
            top pclk level 1 (1)        61.7           18.3
    TT      tile level 1               298.2           18.0
            tile level 2               392.3           15.3
            top clk level 1            364.1           14.5
    FF      tile level 1               241.5           13.8
            tile level 2               316.7           11.7
            top clk level 1            299.8           11.0

    corner  flops                      late insertion, mean (range)
    SS      tile, behind 2 gates       610.6 (577.1 to 642.0), 44,880 flops
            tile, ungated              612.9 (602.9 to 621.8), 48 flops
            top, behind 1 gate         576.9 (558.8 to 604.5), 4,722 flops
            top, ungated               593.4 (562.5 to 614.7), 57 flops
    TT      tile, behind 2 gates       457.0 (432.4 to 485.6)
            top, behind 1 gate         440.3 (422.5 to 458.9)
    FF      tile, behind 2 gates       368.5 (349.4 to 395.2)
            top, behind 1 gate         361.3 (344.9 to 378.5)

So each gating level adds its gate's own delay, about 20 to 25 ps at SS, 15
to 18 ps at TT and 11 to 14 ps at FF; the tree's levelling then brings the
gated and the ungated flops of each level to within 20 ps of each other in
the mean at SS. The session fails on a corner it does not know, on a
missing input and on a gate it can't trace; its first run failed on the
pclk gate, which it then learnt to time against pclk.

``tests/own/power.tcl`` now lists each clock gate with the share of its
input clock's edges that reach its output in each window (``make
own-power``, TT, the same workload activity; idle 2.751 mW against 255.941
mW sustained, 1.08%, as before). In the idle window 519 of the 630 gates
pass no edge. The 111 others pass few of the edges they see: the tiles'
root gates 0.35% of clk, the top's read, stage, valid and drain side gates
0.25%, and one APB counter gate 0.02% of its clock. The tiles' 80 valid
gates (five in each tile: its own, and two in each column) pass every edge
they see, but see only what the root gate passes. Closed
for the whole window: at the top the skid entry and port gates, the
broadcast and weight sequencer data gates, the drain's capture, entry,
token and output gates, and the APB copy, snapshot and two counter gates;
in each tile the bank, row, result, stage, convert, multiply, tree, act,
weight and both token gates.


Top sign-off 10
===============

The whole run with ``--record`` and ``-j 12`` on the final databases of top
route 13's first final stage, after tile sign-off 11 had ended, at commit
1d07d23: SIGNOFF FAIL in 27 minutes, with 28 checks passing and electrical
failing on one pin::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place12079/A 0.3294 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place12079/A 0.3294 ns (at most 0.32)

place12079 is a BUFx3 150 um east of its driver place12080, an RVT BUFx3 at
(46, 102) um whose net also reaches u_tile_x1y1/act_data[24], 36.3 fF in
all. The final stage's slew round had swapped the load instead of the
driver (runs/top_route.rst, Top route 13), so the final stage ran again
with the round fixed. Its record rows were overwritten by top sign-off 11.


Top sign-off 11
===============

The whole run again with ``--record`` and ``-j 10`` on top route 13's final
databases after the second final stage, at commit febc2f1, in 31 minutes,
beside flat timing sessions (two of which the kernel stopped for memory,
see Own checks on top route 13): SIGNOFF PASS with 29 checks passing (not
applicable: frozen, antenna, rebuilt, faults, record). The figures::

    slack        setup +12.6 ps at SS in func (u_wgt_skid.read_pointer[1]_reg to
                 u_weight_seq.gen_row[3].data[2]_reg); hold +7.8 ps at SS, +8.1 ps at TT
                 and +2.8 ps at FF, in both modes
    shift hold   from clear_request and snapshot_request to the first stages of
                 u_apb_regs.u_request_sync: +159.4 and +190.5 ps at SS, +64.2 and
                 +83.7 ps at TT, +15.1 and +23.7 ps at FF; their 1 ns bound leaves
                 +126.9 ps at SS (the worst setup of shift mode at SS)
    clocks       pass; clock pin slew at most 29.5 ps at TT (limit 60) over 4,923 pins;
                 the clk port registers within 44.8 ps of their mean at SS (the
                 check's bar is 50 ps, the specification's 30 ps: event_sample[0]_reg
                 at 587.7 against 542.9 ps), 20.8 ps at TT and 18.8 ps at FF
    electrical   no slew, capacitance or fanout miss at any corner, tile inputs included
    ir           1.16% on VDD (8.1 mV), 1.59% on VSS (11.1 mV), against 2%
    power        255.29 mW at TT, each tile with the 14.7 mW of its own run
    mutants      93.3% of all (28 of 30) and 95.0% of control mutants (19 of 20) caught;
                 survivors 26, 28 and 108, and 97 and 103 proved equivalent (runs/mutants.rst)
    drc          pass on the 304 of 1,520 windows that the run drew, 0 judged markers
    crossings    8 of 8 items
    levels       pass, with tile sign-off 11's run on the same GDS and RTL
    bench        16 of 16 items, the apb run with its snapshot sweep among them
    lvs, routing, goals, equiv, gatesim, coverage: pass

Against top sign-off 9 on top route 10, setup at SS fell from +49.9 to
+12.6 ps and the port registers' spread at SS rose from 29.0 to 44.8 ps;
hold, IR and power are within a few percent. runs/signoff.csv has the dpe
rows of this run.


Own checks on top route 13
==========================

On the final databases of top route 13 (after its second final stage) and
the rebuilt tile route 3, at commit febc2f1:

- Flat timing (tests/own/flat_timing.tcl), three sessions at a time on 4
  threads each beside top sign-off 11. The kernel stopped the func FF and
  shift FF sessions for memory (three sessions of about 10 GB each beside
  the sign-off), and both ran again on their own::

      func  SS  setup +5.5 ps, hold +0.0 ps                      PASS
      func  TT  setup +199.0 ps, hold +2.8 ps                    PASS
      func  FF  setup +285.3 ps, hold -5.6 ps on 3 endpoints     FAIL
      shift SS  setup +126.9 ps, hold +0.0 ps                    PASS
      shift TT  setup +432.0 ps, hold +2.8 ps                    PASS
      shift FF  setup +594.0 ps, hold -5.6 ps on 3 endpoints     FAIL

  The three misses are scan inputs into their first flops: scan_in[9] into
  u_apb_regs.u_request_sync.first_stage[0]_reg/SI (-5.6 ps), scan_in[5]
  into u_broadcast.gen_row[0].data[66]_reg (-2.4 ps) and scan_in[10] into
  u_stall_ctrl.u_reset_sync.first_stage_reg (-1.4 ps). The input budgets
  count from the register that ``at_mean_arrival`` picks, which in the flat
  design is a tile flop near the mean of all 49,707 flops
  (u_tile_x0y1/g_column[0].u_column.u_accum.b_capture_mask[0], 304.2 ps
  early at FF), while the sign-off picks one of the top's own registers and
  passes these paths. On top route 10 the same paths passed flat with
  +2.5 ps at FF. The port buffer, the long-wire buffer and the capture flop
  of scan_in[9] are RVT already, so no Vt swap is left on that path. The
  miss stands in signoff/pending.
- Clock tree over both levels (tests/own/clock_tree.tcl)::

      SS  insertion 485.6 to 631.8 ps (FAIL, limit 600), skew 146.2 ps (FAIL)
      TT  insertion 364.7 to 468.4 ps, skew 103.7 ps (FAIL)
      FF  insertion 294.5 to 378.8 ps, skew 84.3 ps (PASS)
      adjacent tile clock pins within 12.9 ps (SS), 12.6 ps (TT), 12.1 ps (FF)

  The top's registers alone read 487.4 to 631.8 ps at SS, the tiles 485.6
  to 615.0 ps; the latest is u_weight_seq.error_missing_reg.
- Static IR over both levels (tests/own/ir_levels.py): PASS, top 1.16% on
  VDD and 1.59% on VSS, tile 0.21%, both levels 1.37% and 1.79% (limit 3%).
- Idle power (tests/own/power.tcl, TT, every pin annotated): 2.764 mW idle
  against 256.048 mW sustained, 1.08% (limit 15%). Idle: top 1.649 mW in its
  clock tree, 0.173 in registers, 0.198 in logic, 39 of its 54 clock gates
  closed; tiles 0.389, 0.190 and 0.165 mW, 480 of 576 closed.
- Stall latency on the final gate-level netlist: 4 cycles, limit 4.
- Scan shift through all 17 chains of the final netlists: chains 0 to 15 of
  3,106 or 3,107 flops, chain 16 of 144, SCAN PASS.
- Four-state reset, the tile's scan shift and the Vt shares (make
  own-final): pass, LVT 25.1% and RVT 74.9% of both levels, SLVT 0%.
- Hand-off views (make handoff, then make check-views): the LEF, the GDS
  labels and the netlist name the same 557 signal ports on the planned
  sides (302 west and 135 east on M4, 120 south on M5), and every arc of the
  late and early views, func and shift, is within 2.6 ps of the flat
  extracted run with the derates at SS and 2.2 ps at FF (944 comparisons;
  worst res_valid's rising output at 10 fF, 791.3 against 793.8 ps at SS).
- Clock gating levels (``make own-clock-gating``, three sessions on 3
  threads each beside a CI run): every gate traced, PASS at SS, TT and FF.
  Mean gate delay at SS 25.0 ps for the tiles' root gates, 21.7 ps for
  their stage gates and 20.2 ps for the top's clk gates (14.3 to 18.0 ps at
  TT, 11.0 to 13.8 ps at FF). In the idle window of the power run the
  tiles' root gates pass 0.35% of the clk edges, as on top route 10.
