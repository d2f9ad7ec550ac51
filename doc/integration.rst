=================================
Southerly-DPE integration notes
=================================

Southerly-DPE is delivered as one hard macro, ``dpe``, with its 16 tiles
inside. It takes activation and weight blocks from the cluster's operand
buffer on its west edge, sends result beats to the vector unit on its east
edge, and has its APB port, clocks, resets and scan ports on the south edge.
The ports, tags and registers are defined in the Southerly-DPE interface
description.


Clocks
======

======  ======  ==================================================
Clock   Period  Source
======  ======  ==================================================
clk     1.0 ns  the cluster clock shared with the operand buffer
pclk    10 ns   the APB clock, asynchronous to clk
======  ======  ==================================================

In shift mode both clocks run at 10 ns. The block's clk tree and its
insertion limit are described in the specification's section Clock tree.
The operand buffer and the vector unit must be clocked to match the mean clk
arrival at the block's port registers, because every stream port budget
counts from that arrival and not from the clk pin (see Port budgets). The
Liberty views carry the arrival in their arcs.


Resets
======

rst_n resets the clk domain and presetn the pclk domain. Both are
asynchronous at the pin and synchronised inside. The chip may drive them
from one reset or separately, and each can be asserted alone at any time.
The specification's section Resets gives each reset's effect alone and its
minimum low time, which assumes that both clocks run during the reset.

After rst_n the block needs a weight set before it can work, since neither
weight bank is ready. The stream ports stay not ready for a few clk cycles
after rst_n rises, and pready holds an APB access for a few pclk cycles after
presetn rises. The exact edges are in the interface description, section
Resets at the ports.


The result sink
===============

The vector unit must drive res_ready without looking at res_valid. The
block holds its whole pipeline within 4 clk cycles of any low res_ready,
whether or not a result is pending. A sink that raises res_ready only after
it sees res_valid can therefore stop the block at a point where no beat is
on its way, and the block never moves again. A sink that can take a beat
keeps res_ready high, and drops it only when it is full.


Port budgets
============

Every budget counts from the mean clock arrival at the block's port
registers, and those registers arrive within 30 ps of that mean. Minimum
delays are 0.

================================  ======  ============  ==========  ========
Ports                             Clock   Max delay     Driver      Load
================================  ======  ============  ==========  ========
act_valid, act_data, act_tag      clk     400 ps in     BUFx4
wgt_valid, wgt_data, wgt_tag      clk     400 ps in     BUFx4
act_ready, wgt_ready              clk     400 ps out                5 fF
res_ready                         clk     450 ps in     BUFx4
res_valid, res_data, res_tag      clk     500 ps out                10 fF
APB inputs                        pclk    4 ns in       BUFx4
APB outputs                       pclk    4 ns out                  5 fF
scan_in, scan_en (shift mode)     both    4 ns in       BUFx4
scan_out (shift mode)             both    4 ns out                  5 fF
================================  ======  ============  ==========  ========

The driver is BUFx4_ASAP7_75t_R. What these budgets leave inside the block
is derived in the specification's section Timing budgets. rst_n and presetn
go straight to their synchronisers and carry no budget beyond a short
wire.


Hand-off views
==============

``make views`` builds every view from a clean checkout, after the flow has
run to the routed and signed-off database of each level. It writes them
under ``build/<level>/views/``, for ``dpe`` and for ``dpe_tile``.

==============  ================================  =========================
View            File                              Notes
==============  ================================  =========================
layout          ``<level>.gds``                   the top's GDS contains
                                                  the tiles
abstract        ``<level>.lef``                   pins, obstructions and the
                                                  supply pins
timing model    ``<level>_slow.lib``,             SS 0.63 V 100 C, FF 0.77 V
                ``<level>_fast.lib``,             0 C, TT 0.7 V 25 C
                ``<level>_typical.lib``
netlist         ``<level>.v``                     after scan stitching and
                                                  the last ECO
parasitics      ``<level>.spef``                  one RC set for ASAP7
constraints     ``<level>.func.sdc``,             functional and shift
                ``<level>.shift.sdc``             modes, copied from
                                                  ``constraints/``
==============  ================================  =========================

The Liberty views are written one corner per session, from the SDC without
the driving cell on the clock pin, so that the chip's own driver is not
counted twice. The constraints are the block's own, with budgets that count
from the mean clock arrival.


Scan
====

Scan is full scan with mux-D flops and 17 chains. Chains 0 to 15 are on
clk, chain 4y + x holding the four chains of tile (x, y) and a share of the
top's clk flops. Chain 16 holds the pclk flops. scan_en is 1 for shift and
opens every clock gate, and it must be 0 in functional use. The chain
lengths are known once the netlist is stitched and are reported with the
netlist.


Power
=====

The supply nets are VDD and VSS. The block's power mesh is on M8 and M9
and is fed directly from the chip's bump array, one site of each rail every
40 um in each direction. The block routes signals up to M7. The static IR
drop within the block, from the bumps to the cells, stays within the share
given in the specification's section Power grid, and the chip's own drop to
the bumps comes on top of that.

At idle the tiles switch off their own clocks shortly after the last
work. The chip needs to do nothing for this, and clk and pclk may keep
running.


Placement
=========

The outline is derived in the specification's section Sizes. It follows
from the first synthesis of the tile, and the LEF has the exact figure.

=====  =========================================================
Edge   Pins
=====  =========================================================
west   act_*, wgt_*
east   res_*
south  clk, pclk, rst_n, presetn, APB, scan_en, scan_in, scan_out
north  none
=====  =========================================================
