Run 15: recorded sign-off of the changed swap engine on the frozen outline
==========================================================================

Source: ``1d9ec47`` in the project's checkout, with the locked folder
beside it (layout DEF sha256 ``c63489a9``). Since run 11 the placement
fences the lists (run 13), the swap engine forces the move of any staged
line that a full-line write names (run 12), and the floorplan keeps the
outline frozen with the RTL. ``signoff run signoff/hre.toml -j 4 --record``,
28 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  slack        36 of 36 items passed, 616 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  mutants      2 of 2 items passed, 1679 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, levels, faults, record

Two runs came before it that decided something. The first recorded run of
the fenced layout (``62bfbe5``) failed only on mutants, at 25 of 30, because
the testbench was being changed in the checkout while it ran. The second, on
the changed swap engine (``e3de505``), passed, but it showed the die at
138.456 x 207.684 um: the floorplan sized the die from each netlist, and the
new netlist was 739 cells smaller. The floorplan now takes the frozen width
(DIE_WIDTH in flow/config.mk), and this run has the frozen die again,
138.672 x 208.008 um (28,845 um2), inside the locked goal of 28,270 to
29,420 um2.

====================================== ============ ============
Figure                                 Run 11       Run 15
====================================== ============ ============
setup slack, worst mode and corner     +46.6 ps     +33.4 ps
hold slack, worst mode and corner      +7.7 ps      +7.4 ps
synthesized cells                      49,949       49,210
registers                              9,768        9,786
standard-cell area                     8,266 um2    8,227 um2
wire length                            443,684 um   427,005 um
power on the workload (TT)             63.49 mW     63.52 mW
IR drop VDD / VSS                      1.51 / 1.85% 1.67 / 1.86%
lines / branches covered               95 / 95%     97.3 / 97.2%
mutants caught, all / control          26/30, 14/20 26/30, 17/20
====================================== ============ ============

The worst setup path now starts at ``swp_in_data_valid`` and ends in the
swap engine's fill data, a port path under its 500 ps budget. The own checks
(``make checks``) ran on the same layout and passed: SLVT 2.40%, gated flops
99.07%, insertion at most 298.7 ps (clk_core) and 289.1 ps (clk_cfg) at SS
with skew 35.1 and 11.0 ps, idle power 3.39% of the workload's, IR feed file
equal to the DEF, four-state reset on three seeds, scan shift through all
eight chains, and the timing models within 0.88 ps optimistic and 4.26 ps
pessimistic of flat timing. No mode sets a clock-path slew limit, so the
clock-slew check had nothing to measure.
