Run 22: first layout of the 1.2 GHz grade
=========================================

Source: ``b271f8e`` with the grade's flow uncommitted (the settings and
constraints later committed in ``70cd932``, but with the pins placed by the
pin placer). Command: ``make fast-all`` (synthesis to GDS in about five
minutes on 8 threads), then ``signoff run signoff/hre_fast.toml -j 4
--record``, stopped once ``frozen`` had failed.

Synthesis of the 1.1 RTL at 833 ps with RVT and LVT gave 50,858 cells
(6,955 LVT), against 49,219 for 1.0 at 1 ns with RVT alone. Its estimate of
the worst slack was -156.7 ps, on ideal clocks and wires by fan-out. The
floorplan sized the outline from the scan netlist::

    outline from the netlist: cells 7824.5 um2, macros 7174.0 um2, core 28299.1 um2, die width 139.212 um

That die (139.212 x 208.818 um, 29,070 um2) lies inside the 2% band of the
1.0 die (28,270 to 29,420 um2), so the outline was set to the 1.0 width of
138.672 um (53.4% of its core).

Placed timing at SS, with ideal clocks and placement parasitics, by class
(``flow/report_place.tcl``). Every class met, and the worst was the
crossing from clk_cfg to clk_core, which the plan had put 128 ps short::

    group                               slack ps cells slvt  start -> end
    remap, table read to S2                120.0    14    4  u_remap.u_way1.u_mem/rd_out[42] -> u_remap.s2_hit$_SDFF_PP0_/D
    sketch, update loop                     40.2    19    6  u_sketch.halving_remaining_q[1]$_SDFF_PP0_/QN -> u_sketch.read_forward_q[0]$_DFFE_PP_/D
    lists, compare                          33.5    20    1  u_lists.u_cold.search_value[1]$_DFFE_PP_/QN -> u_lists.u_cold.count_responders[22]$_DFF_P_/D
    lists, count                            58.4    17    4  u_lists.u_hot.count_matches[0]$_DFF_P_/QN -> u_lists.u_hot.insert_count_column[0][4]$_DFF_P_/D
    gate enables                           560.5     5    0  u_trunk.en_swap_q$_SDFF_PP1_/QN -> u_trunk.u_gate_swap.u_icg/ENA
    east swap inputs                        80.1     7    3  swp_in_cmd_valid -> u_trunk.en_swap_q$_SDFF_PP1_/D
    clk_cfg to clk_core                     11.5    21   10  u_config.lst_req_q$_SDFFE_PP0P_/QN -> u_lists.cold_found_value[6]$_DFFE_PP_/D

Placed slack was positive, inside the 42 ps that the routing stage can be
started with, so the run went on to the tree and routing unchanged. The
flow's routed timing at SS was +12.4 ps setup and at FF +6.7 ps hold.

The sign-off run failed ``frozen`` on the pins::

    FAIL  frozen       2 of 4 items passed, 110 s
        fail pins: 778 changes: axil_araddr[0] (was M5 54.144 207.924 54.168 208.008, is M5 52.032 ...
        fail pin_order: 332 changes: axil_araddr[0] (was top edge after axil_wdata[24], is top edge ...

The pin placer places the pins by the netlist's connections, so a new
netlist gets new places within the same regions even on the 1.0 outline.
A drop-in needs the 1.0 pins as they are, so the floorplan now takes them
from the 1.0 abstract (``PIN_ABSTRACT = views/hre.lef``), each on its layer
with its place and size, and checks that every signal port got one. The
rest of this run was not read further.
