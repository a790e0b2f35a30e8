Run 23: recorded sign-off of the 1.2 GHz grade
==============================================

Source: the layout inputs of ``70cd932`` (the 1.0 pins from the abstract),
built with ``make fast-all`` before the commit, and the configuration of
``6df3849``. Layout DEF sha256 ``2472193c``. Command: ``signoff run
signoff/hre_fast.toml -j 4 --record``, 30 minutes::

    PASS  frozen       4 of 4 items passed, 108 s
    PASS  slack        36 of 36 items passed, 658 s
    PASS  ir           2 of 2 items passed, 955 s
    PASS  bench        17 of 17 items passed, 1002 s
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  mutants      2 of 2 items passed, 1755 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hre_fast: 30 passed; not applicable: antenna, levels, faults, record

Every bench run of the 1.1 testbench passed at 0.8333 ns, with 76.5 GB/s
and a latency of exactly 4 cycles. The mutant draws caught 26 of 30 and 18
of 20, the same as 1.1 in run 21.

The grade's constraints hold no false path, multicycle path or delay
bound. Their four exceptions are the case analyses of ``scan_mode`` and
``scan_en`` in each mode, which sign-off found commented and matching paths
(``exceptions``, 3 items passed), so no exception needed a new proof at
833 ps.

Placement and routing
---------------------

With the 1.0 pins the placed timing had one class short, the scan output of
chain 5 in mode func (-16.8 ps), which the repair after the tree closed.
The estimate after global routing at placement was +25.4 ps. Stage by
stage at SS:

================================ ========== ========= ===========
Stage                            Setup (ps) TNS (ps)  Hold (ps)
================================ ========== ========= ===========
placement, ideal clocks          -16.8      -71.2     +19.8
tree built and repaired          +2.5       0         +31.2
global route, before repair      -0.2       -0.2      +29.2
global route, repaired           +15.7      0         +33.4
routed and extracted (flow)      +12.9      0         +8.0 (FF)
sign-off                         +16.0      0         +7.0 (FF)
================================ ========== ========= ===========

The routed database met the ECO stage's margins of 5 ps, so the scripted
repair on the routed database changed nothing. Detailed routing ended with
no violation, and the last global route had overflow on 8 gcell edges, which
the detailed router resolved.

Worst path of each class on the routed layout at SS (``make
fast-classes``)::

    class                          slack_ps cells lvt slvt start -> end
    SRAM read, remap table            130.9    20   7    6 u_remap.u_way2.u_mem/rd_out[50] -> u_remap.s2_table_stripe[14]
    SRAM read, sketch rows            249.0    15   4    5 u_sketch.u_row2.u_mem/rd_out[1] -> u_sketch.count_q[33]
    SRAM inputs                       108.1    20   4    7 u_swap.u_port.in_index[1] -> u_swap.u_staging.u_mem/we_in
    sketch, update loop                44.8    29   9   15 u_sketch.count_q[19] -> u_sketch.est_value_q[14]
    lists, compare                     46.4    25  10    7 u_lists.u_hot.search_value[3] -> u_lists.u_hot.count_responders[8]
    lists, count                       25.9    25  11   11 u_lists.u_hot.count_matches[2] -> u_lists.u_hot.insert_count_column[0][4]
    lists, insert                      82.9    22   6    6 u_lists.u_cold.insert_enable_column[1] -> u_lists.u_cold.g_cell[12].u_cell.value[0]
    gate enables                      416.9    13   6    4 u_trunk.en_swap_q -> u_trunk.u_gate_swap.u_icg/ENA
    west inputs                        96.0     8   2    4 req_valid -> u_trunk.en_sketch_q
    east outputs                       93.4    14   9    4 u_remap.rmp_data[47] -> rmp_data[47]
    swap port into the fill data       11.5    10   0    6 swp_in_data_valid -> u_swap.u_port.fill_data[97]
    north AXI4-Lite                   417.2     5   0    0 axil_awvalid -> u_trunk.en_config_q
    clk_core to clk_cfg               180.2    17   2    6 u_swap.gen_slot[0].u_slot.stripe_a[4] -> u_config.u_axi.rdata_q[4]
    clk_cfg to clk_core                25.1    33   7   21 u_config.stripe_base_q[0] -> u_sketch.u_probe.first_q[30]

The limiting class is the one the plan feared most, the swap port's data
valid into the 256 fill data flops, at +11.5 ps with 6 SLVT cells on its
fan-out tree. The crossing into clk_core follows at +25.1 ps, closed by 7
LVT and 21 SLVT cells on its 33, and the lists' count stage at +25.9 ps.
Every class closed with threshold voltage and sizing, so no RTL change was
made. The SRAM read of the remap table keeps 130.9 ps over its budget;
its report::

     1   25.4   30.9   33.7  281.5 ^ clk_u_remap_u_way2_u_mem_buffer/Y (BUFx12f_ASAP7_75t_SL)
                24.2    3.6  285.1 ^ u_remap.u_way2.u_mem/clk (fakeram_256x64)
     4    6.5    9.7  239.8  524.9 ^ u_remap.u_way2.u_mem/rd_out[50] (fakeram_256x64)
    31   21.7  125.4   82.6  780.7 ^ _086644_/Y (AND4x2_ASAP7_75t_SL)
                40.1    0.4  910.7 ^ u_remap.s2_table_stripe[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            1041.6   data required time
                             130.9   slack (MET)

The macros take their region's tree with no early clock (266.1 to 285.5 ps
at SS, against 273.1 to 298.6 ps for the flops).

Threshold voltage and hold
--------------------------

Cells by role and threshold voltage (``scripts/vt_mix.py``), 1.0 against
the grade:

===================== ====================== ======================
Role                  1.0 RVT / LVT / SLVT   Grade RVT / LVT / SLVT
===================== ====================== ======================
flops                 9,786 / 0 / 0          9,312 / 562 / 0
clock gates and muxes 0 / 9 / 0              0 / 9 / 0
clock buffers         0 / 36 / 456           0 / 38 / 430
hold buffers          2,504 / 0 / 0          2,341 / 0 / 4
repair buffers        3,237 / 392 / 296      2,984 / 665 / 755
port buffers          404 / 3 / 0            441 / 5 / 4
logic                 36,158 / 2,441 / 600   31,889 / 5,532 / 2,990
all cells             52,089 / 2,881 / 1,352 46,967 / 6,811 / 4,183
share                 92.5% / 5.1% / 2.4%    81.0% / 11.8% / 7.2%
===================== ====================== ======================

Synthesis put LVT on 6,955 cells and on 562 flops, and the repairs added
SLVT on the worst cones, 7.2% of all cells against the limit of 32%. The
grade took fewer hold buffers than 1.0 (2,345 against 2,504), and hold at
FF ended at +7.0 ps in both modes. Leakage of the standard cells at idle (TT) rose from 0.036 to
0.079 mW, and idle power stayed at 3.37% of the workload's.

Figures before and after
------------------------

================================== ================ ================
Figure                             1.1 (run 19)     Grade (this run)
================================== ================ ================
clk_core period                    1,000 ps         833 ps
setup slack, worst mode and corner +12.2 ps         +16.0 ps
hold slack, worst                  +12.2 ps         +7.0 ps
static IR drop VDD / VSS           1.67% / 1.86%    2.56% / 2.22%
workload power (TT)                63.63 mW         76.32 mW
idle over workload power           3.46%            3.37%
SLVT share                         2.33%            7.22%
flops behind a regional gate       99.01%           99.01%
insertion SS clk_core / clk_cfg    299.6 / 289.1 ps 298.6 / 296.8 ps
skew SS clk_core / clk_cfg         35.9 / 9.0 ps    32.5 / 25.6 ps
timing models vs flat, worst       0.89 / 0.84 ps   0.18 / 0.78 ps
synthesis cells                    50,457           50,849
standard-cell area                 8,431 um2        8,416 um2
coverage lines / branches          97.5% / 97.4%    97.5% / 97.4%
mutants, default draw              26/30, 17/20     26/30, 18/20
================================== ================ ================

The own checks (``make fast-checks``) passed on the grade's layout: SLVT
share, gated flops, trunk table, idle power, IR feed points, four-state
reset (three seeds), scan shift through the eight chains and the timing
models against flat timing. The clock-path slew check had nothing to
measure, since the constraints set no clock-path slew limit, as in 1.0.

What was not met or not checked: the flat timing of the models' check shows
scan_in hold at -8.1 ps (TT) and -7.1 ps (FF) in shift without a driving
cell, the item 1.0 has too (sign-off, with the driver, passes). The
placement estimate still reads the scan output of chain 5 as short before
the tree. The IR drop on VDD leaves the chip 0.44% of the 3%.
