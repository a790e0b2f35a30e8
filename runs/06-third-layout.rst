Run 06: third routed layout
===========================

Source: ``635f754`` (hot list depth 32) with the uncommitted flow changes
of runs 04 and 05: the denser grid (M7 every 10.8 um, M8 and M9 every
20 um, SRAM M5 straps 0.216 um every 2.16 um) and the single SPEF file.
``make all`` took 4 min 2 s; synthesis gave 49,329 cells, the die
138.456 x 207.684 um.

Global routing ended with no overflow, detailed routing and the check after
fill with no violation. No scene missed the routed repair's margins, so the
repair hook did not run; a trial with a 15 ps hold margin ran it (1,243 hold
buffers for 57 endpoints, rerouted clean in 28 s) to prove the stage.

==================== ========== ========== ========== ==========
Scene (flow, ps)     setup WNS  setup TNS  hold WNS   hold TNS
==================== ========== ========== ========== ==========
func, SS             73.8       0          24.8       0
func, TT             200.4      0          13.0       0
func, FF             266.1      0          10.0       0
shift, SS            5435.1     0          21.5       0
shift, TT            5604.9     0          11.2       0
shift, FF            5697.7     0          10.0       0
==================== ========== ========== ========== ==========

Clock at SS on the extracted layout (late arrivals, ps)::

    group           sinks    first     mean     last   spread
    remap             504    271.6    284.0    294.0     22.4
    remap free         75    296.8    300.5    301.7      4.9
    sketch            955    275.5    281.9    291.0     15.5
    lists            5186    278.4    285.5    291.2     12.8
    swap             2564    276.8    282.9    289.0     12.1
    config            475    293.0    296.4    298.6      5.6
    clk_core         9298    271.6    284.5    301.7     30.1
    clk_cfg           477    293.0    296.4    298.6      5.6

Cells without taps and fill: 56,393, of which 1,878 SLVT (3.3%) and 2,650
LVT. The ungated groups sit about 15 ps after the gated ones, since their
last pad overshoots once the trunk is extracted.
