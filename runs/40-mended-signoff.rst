Run 40: the mended levels signed off, from clean builds
========================================================

Sources: 1.0 and 1.1 from a clean clone of ``02796d2`` (layout inputs of
``e4b56af`` for 1.0; DEFs ``a143a7f1`` and ``8dafde20``), 2.3 from a clean
clone of ``1575f6e`` (DEF ``8fe8d31e``). Each level was built by make from an
empty build folder, its committed views and IR feed points were written
again (``update-views``, ``ir-sources``), and it was signed off with
``--record -j 8``, one sign-off at a time. ``1575f6e`` changes only the route
stage's setting for 2.3, and 1.0 rebuilt under it byte for byte
(``a143a7f1``).

Three things failed on the way and were mended before these runs:

* The gate run (the locked bench watching the regional gate enables, under
  the project's simulator) failed four runs on the partner scan of run 38:
  the lists gate stayed open 16 cycles and more after sampling stopped,
  where the specification allows 16 (a 26-cycle settle after the last
  probe), and in ``three_hot`` the cold list kept stripe 3020 while an active
  slot held it. That stripe's take had waited behind sample removes while
  the automatic start tried the old pair again, and the repeated take filled
  the two-entry queue, so a later start pushed the first one out
  (``e4b56af``). The gate run now passes all twelve runs, the lists gate
  high at most 12 cycles after a cause (11 before the mends).
* The grade's spare plan found no place for the config region's three
  islands on the new placement, twice (``1dd9971``, ``02796d2``). It now
  takes the region's own farthest cells: 78 islands and 5 tap islands,
  config 4, farthest cell 17.8 um from an island.
* Sign-off of 2.3 on ``02796d2`` failed ``electrical``: ten pins of one scan
  enable net, driven by an INVx1 that a repair had inserted, at 495 ps of
  slew at SS against 320 ps. Both modes hold ``scan_en`` constant, so the
  flow's timer took no slew on that tree. With ``SCAN_ENABLE_REPAIR`` the
  route stage repairs the design rules with ``scan_en`` released
  (``1575f6e``).

Verdicts::

    1.0:  SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, levels, faults, record
    1.1:  SIGNOFF PASS hre_eco: 30 passed; not applicable: antenna, levels, faults, record
    2.3:  SIGNOFF PASS hre_fast_b: 30 passed; not applicable: antenna, levels, faults, record

Mutants, first draw / control draw, with the regression bench's three short
runs as an extra bench: 1.0 26 of 30 and 17 of 20, 1.1 26 of 30 and 18 of
20, 2.3 26 of 30 and 18 of 20. The survivors of the first draw are the four that
survived before the mends (bit 27 of the cold remove queue, a mask bit of
the fourth hash, the lists gate's test enable and a constant of the hot
update queue). By the locked bench alone, which is what binds at a release,
each level catches 24 of 30, so a ``--release`` run would fail ``mutants``;
none was made.

================================ ================= ================= =================
Figure                           1.0               1.1               2.3
================================ ================= ================= =================
setup slack, SS                  +60.4 ps          +24.9 ps          +4.0 ps
hold slack, FF                   +7.9 ps           +11.0 ps          +10.6 ps
static IR drop, worst rail       1.86%             1.86%             2.22%
power on the workload, TT        63.73 mW          63.84 mW          77.10 mW
clock latency / skew, SS         297.3 / 26.8 ps   297.8 / 26.8 ps   312.5 / 26.6 ps
synthesized cells                49,755            51,027            51,556
coverage of lines / branches     96.9% / 97.2%     97.1% / 97.4%     97.1% / 97.4%
ECO cells added / nets rerouted  -                 1,928 / 3,012     -
================================ ================= ================= =================

The project's own checks on 1.0 passed: SLVT 3.53%, flops behind a gate
99.08%, clock insertion 303.1 / 290.1 ps and skew 29.2 / 15.6 ps at SS
(clk_core / clk_cfg), idle power 3.39% of the workload's, clock-path slew,
IR feed points, the four-state reset, the scan shift of all eight chains,
the timing models (0.19 ps optimistic, 0.77 ps pessimistic) and the hand-off
SDC with its self-test; ``make unit`` (the locked lists bench failing as its
listed miss, the mended copy passing), and the gate run. The own checks of 1.1 passed as well (SLVT 3.42%, 99.02% of flops gated,
insertion 303.3 / 290.1 ps and skew 29.2 / 15.5 ps at SS, idle power 3.44%,
scan shift, timing models 0.20 / 0.64 ps), with the gate run and the
regression bench on its copy. On 2.3 they passed with SLVT 5.74%, 97.35% of
flops gated, insertion 318.3 / 301.5 ps and skew 24.6 / 6.0 ps at SS, the
clock-path slew at every clock pin in both modes at SS, TT and FF, idle
power 5.64%, the scan shift, the timing models (0.70 ps optimistic, 5.63 ps
pessimistic against 8.33 ps), the hand-off SDC and the spare islands (78 and
5 tap islands, every cell within 20 um of one, farthest 19.41 um). The
regression bench passed on all three levels.

2.3's setup slack of +4.0 ps at SS is the thinnest of the three (the flow's
own report read +5.4 ps); its worst path was not traced in this run.
The die at 53% of the 2.3 netlist is 29,296 um2, 124 um2 below the top of
the band.

