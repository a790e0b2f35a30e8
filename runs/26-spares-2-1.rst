Run 26: release 2.1, the grade with spare cells
===============================================

Source: the layout inputs of ``907ecfe`` (spare islands, trunk repeater,
clock-path slew limit), built with ``make fast-all`` at 8 threads. Layout
DEF sha256 ``ffa21401``. Command: ``signoff run signoff/hre_fast.toml -j 4
--record``, 31 minutes::

    PASS  frozen       4 of 4 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        36 of 36 items passed, 598 s
    PASS  clocks       13 of 13 items passed, 1490 s
    PASS  ir           2 of 2 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 1983 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hre_fast: 30 passed; not applicable: antenna, levels, faults, record

The netlist of synthesis is that of 2.0 (50,849 cells), since the RTL and
the synthesis settings are unchanged. Sign-off proved the final netlist
equal to it and to the RTL with the spares in place (``equiv``, ``rtl``),
and the bench, coverage (97.5% / 97.4%) and mutants (26/30, 18/20) are as
in 2.0. The die-area goal of the locked limits (28,270 to 29,420 um2)
passed with the 1.0 outline of 28,845 um2.

Spares
------

``flow/spares.tcl`` placed 65 islands on the staggered grid, then 15 for
cells out of reach (mostly port buffers and flops along the die edges and
in the channels between the table ways), 2 for the config region and 1
beside the EPOCH_LENGTH register, which then had six within reach. The crowded tiles
of the 2.0 routing (263 tiles of 2.16 um, 5% of those with wires) were kept
free. The own check (``make fast-checks``) counts on the final DEF:

=============================== ===============================
Figure                          Release 2.1
=============================== ===============================
islands by region               remap 6, sketch 10, lists 26,
                                swap 37, config 4
tap islands                     5, one at each regional gate
spare cells                     1,446 (93 flops, 10 ungated)
spare area                      160.15 um2, 1.93% of the cells
utilization of the core         +0.57 points
islands near EPOCH_LENGTH       6 within 20 um
farthest cell from an island    18.5 um (``rebuffer6366``)
flops behind a regional gate    98.92% (99.01% in 2.0)
=============================== ===============================

The count is above the plan's estimate of about 70, because islands that
the grid loses over the macros and their channels come back one by one for
the cells out of reach. Every spare of the plan is in the final DEF with
its master, so neither repair nor the tie fan-out repair touched them (the
latter reports 176 tie outputs held, as it must). The placement passes the
same check in CI (``make ci-fast-spares``), and the check fails on a copy
with one spare gate taken out.

The tap flops hang on the ungated nets ``clk_free_<region>`` at 296.9 to
312.4 ps at SS, inside the skew of their regions, and sit in chains 0, 4,
5 and 7 (``doc/fast_spare_table.rst``).

Clock-path slew
---------------

The first layout with spares (DEF ``21a37bc5``) failed the own clock-slew
check at every corner on one pin, the input of the clk_core spine buffer,
at 68.9 ps at SS, 66.4 at TT and 66.1 at FF. The wire from the trunk buffer
to the spine runs about 128 um, and its slew hardly moves with the corner,
so the wire sets it. The 2.0 layout has the same 68.9 ps there, unseen while
no limit was set. A repeater halfway down the trunk (``TRUNK_REPEATER``)
brought the worst clock pin to:

====== ======== ======== ========
Mode   SS (ps)  TT (ps)  FF (ps)
====== ======== ======== ========
func   50.2     40.8     40.5
shift  50.2     40.8     40.5
====== ======== ======== ========

The repeater adds about 20 ps to the sketch, lists and swap taps, and the
balance pads remap and config to match, so insertion at SS rose to
326.6 ps (limit 350) and the clk_core skew to 41.7 ps.

Placement and routing
---------------------

Stage by stage at SS (func), with the shift mode without driving cells
(``shift_bare``) now among the repair scenes:

================================ ========== ========= ===========
Stage                            Setup (ps) TNS (ps)  Hold (ps)
================================ ========== ========= ===========
placement, ideal clocks          +24.3      0         -
tree built and repaired          +0.6       0         +31.3
global route, before repair      -11.4      -204.4    +30.8
global route, repaired           +10.0      0         +32.2
routed and extracted (flow)      +8.9       0         +9.1 (FF)
sign-off                         +10.3      0         +8.9 (FF)
================================ ========== ========= ===========

The routed database met the repair margins, so the routed repair changed
nothing. Detailed routing ended with no violation, and the last global
route had overflow on 9 gcell edges, which the detailed router resolved.
The worst setup path in sign-off is the plan's limiting one, from
``swp_in_data_valid`` to ``u_swap.u_port.fill_data[78]`` (func, SS). The
worst hold path is a scan shift at FF from a spare flop,
``spare_swap_80_flop_0`` to ``u_lists.cand_cold_valid`` (SI), in both modes.

Worst path of each class at SS (``make fast-classes``), against run 23::

    class                          2.0 (ps)  2.1 (ps)  start -> end in 2.1
    SRAM read, remap table            130.9     136.4  u_remap.u_way0.u_mem/rd_out[42] -> ...
    SRAM read, sketch rows            249.0     255.7  u_sketch.u_row3.u_mem/rd_out[21] -> ...
    SRAM inputs                       108.1      81.0  u_swap.u_port.in_index[4] -> staging we_in
    remap, ownership stage             97.7      76.4  u_swap.gen_slot[0].u_slot.stripe_a[9] -> u_remap.s3_physical
    sketch, update loop                44.8      38.9  u_sketch.count_q[35] -> ...
    lists, compare                     46.4      31.5  u_lists.u_cold.search_value[3] -> ...
    lists, count                       25.9      28.8  u_lists.u_hot.count_matches[0] -> ...
    lists, insert                      82.9      46.6  u_lists.u_cold.insert_enable_column[1] -> ...
    gate enables                      416.9     432.9  u_trunk.en_swap_q -> u_trunk.u_gate_swap.u_icg/ENA
    west inputs                        96.0      90.6  req_valid -> ...
    east outputs                       93.4     100.4  u_remap.rmp_data[50] -> rmp_data[50]
    swap port into the fill data       11.5      11.4  swp_in_data_valid -> u_swap.u_port.fill_data
    north AXI4-Lite                   417.2     375.4  axil_arvalid -> ...
    clk_core to clk_cfg               180.2     169.7  u_swap.gen_slot[1].u_slot.stripe_a[17] -> u_config.u_axi.rdata_q
    clk_cfg to clk_core                25.1       8.8  u_config.stripe_base_q[2] -> u_sketch.update_listable_q

Every class still closes. The cost falls on the lists (compare -14.9 ps,
insert -36.3 ps), where 26 islands stand fixed among 5,214 flops and their
logic, on the remap ownership stage and the SRAM inputs, whose paths cross
the islands of the swap region, and on the crossing into clk_core (-16.3
ps), a 32-cell path from the config strip to the sketch. Two changes came
together, the islands and the trunk repeater with its longer balance, and
no experiment separated them, so the shares are not measured.
The swap port class, the plan's limiting one, kept its slack.

The crossing narrows the clk_cfg alignment window to 9 ps late and 35 ps
early (2.0: 24 and 23), which the integration notes give. Its path is a
chain of 20 cells, mostly OA222, from ``u_config.stripe_base_q[2]`` into
``u_sketch.update_listable_q``, with 609 ps of data. It launches from the
config leaf at 303.4 ps and is captured at 256.2 ps on a sketch leaf (early
derate), and takes 40 ps of inter-clock uncertainty, 9.3 ps left in this
report at SS (read after run 27 on the same layout).

Threshold voltage and hold
--------------------------

Cells by role and threshold voltage (``scripts/vt_mix.py``, spares apart):

===================== ======================== ========================
Role                  2.0 RVT / LVT / SLVT     2.1 RVT / LVT / SLVT
===================== ======================== ========================
spare cells           -                        1,431 / 15 / 0
flops                 9,312 / 562 / 0          9,312 / 562 / 0
clock buffers         0 / 38 / 430             0 / 38 / 458
hold buffers          2,341 / 0 / 4            2,551 / 38 / 1
repair buffers        2,984 / 665 / 755        3,008 / 769 / 761
logic                 31,889 / 5,532 / 2,990   33,226 / 5,203 / 2,049
share                 81.0% / 11.8% / 7.2%     83.4% / 11.1% / 5.5%
===================== ======================== ========================

The SLVT share of the own check is 5.09% (limit 32%). Hold buffers rose
from 2,345 to 2,590, mostly on the shift paths that the driverless scenes
added.

``scan_in`` hold without a driving cell, in the flat timing of the views
check (mode shift): +15.5 ps at FF and +24.4 ps at TT, against -7.1 and
-8.1 ps in 2.0. The parent no longer needs to leave margin there.

Readiness for metal-only fixes
------------------------------

Each example fix was mapped onto the spares within 20 um of the cells that
it changes, on the placed netlist, with ``make fast-readiness`` counting
the cells by kind (``fast/readiness``):

* EPOCH_LENGTH clamp. Synthesis folded the strobe merge, the write hold
  and the reset of each bit into one cell (OAI22 for bits 7 to 0, AO32
  above), so the merged value exists only on the D net of each flop of
  ``u_config.epoch_length_q``. The clamp taps those nets, takes the
  register's write enable (``_062121_``, write valid and the EPOCH_LENGTH
  decode) as qualifier and cuts into the D pins of bits 11 to 0. It needs
  no reset term, since 0x01000 has bit 12 set. 33 cells: 10 NOR2, 2 AOI22
  as NOR2, 6 NAND2, 3 OR2, 1 INV and 11 AND2 or AO22, against 12, 6, 12, 6,
  12 and 24 within 20 um (seven islands, the remap tap island among them).
  A netlist evaluation of the cones (outside the project) matched the
  clamped RTL on 4,096 random states, and showed the 642 states below
  2,048 without a write failing when the qualifier is left out.
* An extra term in the swap gate's enable: an LVT OR2 on the D pin of
  ``u_trunk.en_swap_q``, a tap flop to hold the event for a cycle and the
  LVT INV. One of each at ``spare_tap_swap``.
* A sticky STATUS bit with its write-1 clear, set by ``swp_in_cmd_valid``
  on the ungated clk_core: both tap flops of ``spare_tap_swap`` (the second
  lets only the first core edge of a two-cycle clk_cfg write clear), an LVT
  AND2, 3 NOR2, 2 AO22, an AND2, a NAND2 and an OR2 from ``spare_swap_17``
  and the islands beside the write flops.

All three fit, each on its own, so no island was added. Made together, the
second and third would need three flops at the swap tap, which has two.
No fix was built, so none was timed, and the long routes of the sticky bit
(about 117 um from the port buffer, 200 um for the clear and 150 um back
to the read data) carry no repeater in the count.

Figures before and after
------------------------

================================== ================== ==================
Figure                             2.0 (run 23)       2.1 (this run)
================================== ================== ==================
setup slack, worst                 +16.0 ps           +10.3 ps
hold slack, worst                  +7.0 ps            +8.9 ps
static IR drop VDD / VSS           2.56% / 2.22%      1.88% / 2.22%
workload power (TT)                76.32 mW           76.66 mW
idle over workload power           3.37%              3.76%
SLVT share                         7.22%              5.09%
flops behind a regional gate       99.01%             98.92%
insertion SS clk_core / clk_cfg    298.6 / 296.8 ps   326.6 / 304.4 ps
skew SS clk_core / clk_cfg         32.5 / 25.6 ps     41.7 / 6.6 ps
worst clock pin slew SS / TT       68.9 / 66.4 ps     50.2 / 40.8 ps
timing models vs flat, worst       0.18 / 0.78 ps     0.17 / 6.54 ps
cell area                          8,415.9 um2        8,594.9 um2
hold buffers                       2,345              2,590
================================== ================== ==================

The VDD drop fell from 2.56% to 1.88% with feed points taken afresh from
the new DEF by the same rule; the cause was not looked into. The pessimistic side of the model
check grew to 6.54 ps (limit 1% of the period, 8.33 ps in func).

What was not done: the shares of the islands and of the repeater in the
timing cost were not separated, and no example fix was built or timed.
