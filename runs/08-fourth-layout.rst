Run 08: fourth routed layout and the own checks
===============================================

Source: ``058d4f7`` with an uncommitted change of ``rtl/hre_lists_array.sv``
and the flow as in run 06. Synthesis gave 49,958 cells, the die
138.672 x 208.008 um. The layout was first built when the own checks found
the RTL newer than run 06, and then again from an empty build folder
(``make clean; make all``, 3 min 47 s), which wrote the same DEF to the
byte (sha256 ``175d1009``), so the flow is repeatable.

==================== ========== ========== ========== ==========
Scene (flow, ps)     setup WNS  setup TNS  hold WNS   hold TNS
==================== ========== ========== ========== ==========
func, SS             38.7       0          21.6       0
func, TT             182.1      0          14.1       0
func, FF             257.5      0          7.4        0
shift, SS            5523.7     0          21.5       0
shift, TT            5668.9     0          13.5       0
shift, FF            5745.8     0          7.4        0
==================== ========== ========== ========== ==========

The own checks, run on this layout with the fragment included by hand:

======================== ============================================ ======
Check                    Figure                                       Result
======================== ============================================ ======
SLVT share               2.45 % of 56,598 cells (limit 32 %)          pass
gated flops              99.07 %, and all 9 macros (at least 85 %)    pass
trunk, SS                clk_core 281.2 to 311.7 ps, skew 30.5 ps;    pass
                         clk_cfg 296.8 to 316.3 ps, skew 19.6 ps
trunk, FF                clk_core 181.6 to 199.8 ps, skew 18.1 ps;    pass
                         clk_cfg 178.1 to 186.6 ps, skew 8.5 ps
clock-path slew          no limit in the SDC, nothing measured        pass
idle power               3.16 % of the workload's (limit 18 %)        pass
four-state reset         3 seeds                                      pass
scan shift               8 chains, 4,112 shift cycles                 pass
IR sources               signoff/hre_sources.toml missing at first    error
======================== ============================================ ======

Per region at SS, from the trunk table (ps)::

    Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
    remap  clk_core 500   74      4      181.7 298.3         311.7         13.4
    sketch clk_core 951   1       4      183.8 287.8         304.2         16.4
    lists  clk_core 5188  1       0      185.2 296.8         311.2         14.4
    swap   clk_core 2563  2       1      150.8 281.2         299.8         18.6
    trunk  clk_core 0     11      0      -     296.9         308.5         11.7
    config clk_cfg  475   2       0      198.5 296.8         316.3         19.6

The IR sources were then written from this layout (315 points a rail on
7 M9 straps) and named in hre.toml. Sign-off with ``--only ir`` (9 minutes)
passed at 1.51 % on VDD and 1.85 % on VSS, at u_sketch.u_row2.u_mem. The
whole sign-off of this layout is run 09.
