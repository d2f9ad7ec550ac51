Own checks seen failing
=======================

Each check that the project writes was run once on a deliberately broken
input, in a scratch folder outside the repository, and failed with a
non-zero exit.

====================================  ===================================================  ==========================================
Check                                 Broken input                                         What it printed
====================================  ===================================================  ==========================================
tile flow, check_setup                SDC without the res_out and tok_out output delays    136 unconstrained endpoints
tile flow, strict object queries      get_ports {res_inn_* tok_in_*}                       stops on the pattern that matches nothing
tile flow, placement check            one flop moved onto another                          DPL-0033 from check_placement
tile flow, supply check               one flop's VDD pin disconnected                      unconnected supply pins
flow/check_floorplan.py, top          one tile turned MX, one moved 3 um east, a cell in   7 rules failed
                                      a vertical channel, act_valid on the north edge, a
                                      plain flop added, channel limit 14, top layer M8
flow/check_floorplan.py, tile         utilisation setting 0.70, top layer M7               2 rules failed
flow/check_floorplan.py, missing      no database                                          fails, as a rule that cannot be evaluated
tests/own/scan_shift_top.sh           SI pins of two flops of chain 3 swapped; one flop     chain 3: 1588 wrong bits; chains 0 and 1
                                      moved between chains 0 and 1 in a report copy; a      wrong; 4923 scan flops against 4924 on
                                      chain one flop too long; an unparsed report line;     the chains; unparsed line; missing file
                                      a missing report
tests/own/flat_timing.tcl and         top SPEF missing; one tile's SPEF left out; the       missing input; 33928 drivers without
tests/own/clock_tree.tcl              insertion limit lowered to 100 ps; a netlist path     parasitics; insertion above 100 ps;
                                      that does not exist                                   missing input
tests/own/clock_tree.tcl, port        top route 13's final top, the layout before the      9 port registers beyond 30 ps at SS, up to
registers                             port register levelling                              +47.2 ps from their own mean and +44.8 ps
                                                                                           from the top registers' mean
                                                                                           (u_apb_regs.event_sample[0]_reg)
flow/top/eco_detail_route.tcl,        top route 15's database after the port ECO with      stops before routing: 1 net of two or more
nets without a guide                  the guides of clknet_3_7_0_clk_regs cleared          pins without a guide, clknet_3_7_0_clk_regs
flow/top/scan_description.py          the placed top with one flop's SI pin disconnected    scan_in[16]: u_apb_regs.stalls_copy[25]_reg
                                      (u_apb_regs.stalls_copy[28]_reg)                      continues on 0 outputs; no description
model/test_model.py                   16 broken copies of the model (ties away from        every copy failed at least one test
                                      zero, negative flush, first repeated write wins,
                                      drain order reversed and others)
tests/own/gds_same.py                 the tile's stream cut at 30 MB; the same stream      ends at byte 29999998 without ENDLIB (exit
                                      with one bit flipped in its middle                   2); record 2997949 (type 0x10) differs
                                                                                           (exit 1)
tests/own/drc_windows.py              a run folder without clips; written window lists     no drc/window*.gds; window 40,0 lies off
                                      with a window off the grid, a window twice in a      the grid; twice in one run; written for
                                      run, another grid, an unparsed window, a seed        another grid or die; '0;13' is not
                                      twice and no grid line                               COLUMN,ROW; seed 4 given twice; a run
                                                                                           before the grid line (each exit 2)
====================================  ===================================================  ==========================================

The tile's supply check also found a real fault on its first clean run: the
buffers that timing-driven global placement keeps had no supply connection,
so global_connect now runs after global placement.
