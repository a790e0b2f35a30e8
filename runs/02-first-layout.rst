Run 02: first routed layout
===========================

Source: ``0798e42`` with uncommitted changes (the new flow stages and the
lists RTL in progress). ``make all`` from synthesis to views took 2 min 13 s
of wall time on 8 threads. The fill stage stopped once with
``DPL-0050 No fillers found for SLVTN``, since a gap beside an SLVT cell
needs SLVT fill; the fill list now holds every flavour.

Synthesis gave 53,103 cells, the die 140.616 x 210.924 um. Global routing
ended with 3 gcell edges over the adjusted capacity and none over the real
one, and detailed routing with no violation after 5 rounds.

==================== ========== ========== ========== ==========
Scene (flow, ps)     setup WNS  setup TNS  hold WNS   hold TNS
==================== ========== ========== ========== ==========
func, SS             30.5       0          19.2       0
func, FF             244.5      0          5.3        0
shift, SS            5498.6     0          13.4       0
shift, FF            5722.6     0          5.3        0
==================== ========== ========== ========== ==========

Clock at SS on the extracted layout: insertion 268.8 to 319.5 ps over
clk_core, skew 50.7 ps, clk_cfg mean 292.7 ps against 281.6 ps. The gated
lists group sat 29 ps under the swap group, because only remap and the
ungated groups were padded. The whole sign-off of this layout is run 03.
