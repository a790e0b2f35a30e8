Run 05: second whole sign-off
=============================

Source: the layout of run 04, ``signoff run signoff/hre.toml -j 4``, about
35 minutes. Verdict SIGNOFF FAIL, with 23 checks passed: lock, placement,
size, grid, design, equiv, lvs, coverage, macros, power, parasitics,
electrical, slack, corners, routing, bench, gatesim, exceptions,
constrained, clocks, sdc, drc and goals (64 mW, 63.75 GB/s, 4-cycle
latency).

Failures and their causes::

    FAIL ir    drop/VDD: 16.22 % (at most 3), 114 mV at u_remap.u_way2.u_mem
               drop/VSS: 32.892 % (at most 3), 230 mV at u_remap.u_way3.u_mem
    FAIL crossings  unlisted/func: 14831 crossings with no [[crossing]] entry
    FAIL rtl   registers: 472 of 10216 registers' next states differ from the RTL
    FAIL structure  unread_input: 43 unread inputs (swp_in_cmd[0] ...)
    FAIL mutants    all: 17 of 30 caught; control: 12 of 20 caught
    ERROR record    runs/signoff.csv has no row for hre

The drop is the grid's. Sign-off feeds each SRAM's whole current into one
node of its M4 stripes. With M7 straps every 21.6 um a rail, way3 had no
VSS strap on M7 above it and way2 no VDD strap, and their current ran along
M6 and M7 to the next one. It was reproduced with the macros' power alone in
the router's grid analysis (252 mV at way3 VSS), then tried the grid in
steps on the floorplan:

============================================== ======== ========
Grid (macro power alone, worst macro)          VSS mV   share
============================================== ======== ========
M5 SRAM 0.12 @ 5.4, M7 @ 21.6, M8/M9 @ 40      252      40 %
M5 SRAM 0.216 @ 2.16, M7 @ 10.8                31       4.9 %
same, M5 @ 1.08                                27       4.3 %
M7 @ 10.8, M8 and M9 @ 20, M5 SRAM 0.12 @ 5.4  11.2     1.8 %
same, M5 SRAM 0.216 @ 2.16                     8.1      1.3 %
============================================== ======== ========

The last row went into the grid. M8 and M9 carry no signals, so their
density costs no routing.

The crossings are the timed 2:1 paths between clk_core and clk_cfg, which
the configuration now names as related clocks. The rtl fault is the
layout's age: the sketch and lists RTL changed after it was synthesized.
The unread inputs and the mutants belong to the RTL and the testbench, and
record needs a committed runs/signoff.csv.
