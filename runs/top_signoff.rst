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
