Run 47: make signoff whole with --record on the layouts that ship, and the release runs
=======================================================================================

Source: ``b2d76e4``, cloned fresh with an empty build folder, and
``make signoff SIGNOFF_OPTIONS=--record`` run once, whole, without a change
to the clone. The run took 148 minutes (real 147 min 54 s). It built the
three levels that ship from synthesis to GDS, the 1.1 ECO on the 1.0
database among them, ran the sign-off command on each (``-j 4``, one level
at a time) and after each the project's own checks, unit benches, gate run,
regression bench and self-tests. The commits after ``b2d76e4`` change only
documents and run records.

DEFs
----

Each DEF is byte for byte the one that the views and generated documents of
the commits before were written from: 1.0 ``3735c853``, 1.1 ``7dd3d803``,
2.3 ``b1256539`` (sha256, first eight digits). The figures that
``--record`` wrote equal those committed at ``d473e4f`` (run 46), so
``runs/signoff.csv`` did not change, and the clone's tree stayed clean.

Verdicts
--------

::

    SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hre_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hre_fast_b: 30 passed; not applicable: antenna, levels, faults, record
    1.0 sign-off PASS, targets PASS
    1.1 sign-off PASS, targets PASS
    2.3 sign-off PASS, targets PASS

and the target exited 0. ``signoff/pending`` was empty.

The two failures of run 46 did not come back. The 1.1 ECO's goals check
read 1,866 added cells (at most 2,000) and 2,792 rerouted nets (at most
3,100), with no start cell moved, removed or resized. The budget self-test
in the 2.3 step timed the 1.0 layout against twice the budget and failed as
it must::

    FAIL FF hold from clk_core to clk_cfg is -15.05 ps beyond the budget of 40 ps (u_swap.u_start.sw_reason[2]$_SDFFE_PP0P_/QN to u_config.swap_result_q[6]$_SDFFE_PP0P_/D)
    FAIL FF hold from clk_cfg to clk_core is -10.77 ps beyond the budget of 40 ps (u_config.rd_index_q[0]$_SDFFE_PP0P_/QN to u_remap.u_way0.u_mem/ce_in)
    self-test: the check failed on its faulty input, as it must

Figures
-------

========================================= ============ ============ ============
Figure                                    1.0          1.1          2.3
========================================= ============ ============ ============
setup slack, worst (func, SS)             +50.8 ps     +21.4 ps     +11.5 ps
hold slack, worst (FF)                    +5.4 ps      +5.5 ps      +10.0 ps
static IR drop, VDD / VSS                 1.68 / 1.86% 1.68 / 1.86% 1.88 / 2.22%
power on the workload, TT                 63.80 mW     63.90 mW     77.37 mW
synthesized cells                         49,859       51,131       51,942
lines / branches, bench alone             97.0 / 97.2% 97.1 / 97.4% 97.2 / 97.4%
mutants, all / control, with extra bench  26/30, 17/20 26/30, 18/20 26/30, 18/20
mutants, all / control, bench alone       26/30, 15/20 26/30, 16/20 26/30, 16/20
SLVT share (own checks)                   1.81%        1.76%        4.44%
flops behind a regional gate              98.43%       98.38%       96.73%
idle over workload standard-cell power    3.85%        3.87%        6.12%
timing models against flat, ps            0.22 / 0.72  0.23 / 0.71  0.75 / 5.94
ECO goals: added cells, rerouted nets     -            1,866, 2,792 -
========================================= ============ ============ ============

The trunk tables that the own checks wrote equal the committed
``doc/trunk_table.rst``, ``doc/eco_trunk_table.rst`` and
``doc/fast_b_trunk_table.rst`` but for their header line. The 2.3 die at
53% of its scan netlist is 29,387 um2 (floorplan log: die width 139.968 um).

Worst paths
-----------

Setup and hold, from sign-off's ``slack`` check:

===== ========== ========= ==================================================================================================
Level Check      Slack     Path
===== ========== ========= ==================================================================================================
1.0   setup, SS  +50.8 ps  ``u_config.stripe_base_q[14]`` to ``u_swap.u_start.state[0]`` (func)
1.0   setup, TT  +202.6 ps ``swp_in_data_valid`` to ``u_swap.u_port.fill_data[184]`` (func)
1.0   hold, FF   +5.4 ps   ``scan_in[2]`` to ``u_lists.u_hot.g_cell[23].u_cell.value[5]`` SI (shift; +7.2 ps in func)
1.1   setup, SS  +21.4 ps  ``swp_in_cmd_valid`` to ``u_swap.u_echo.address_q[10]`` (func)
1.1   hold, FF   +5.5 ps   ``scan_in[2]`` to ``u_lists.u_hot.g_cell[23].u_cell.value[5]`` SI (shift; +7.5 ps in func)
2.3   setup, SS  +11.5 ps  ``swp_in_data[88]`` to ``u_swap.u_port.fill_data[88]`` (func)
2.3   setup, TT  +103.1 ps ``swp_in_cmd_valid`` to ``u_swap.u_echo.address_q[5]`` (func)
2.3   hold, FF   +10.0 ps  ``u_swap.u_port.swp_out_cmd[32]`` to ``u_swap.u_port.second_held[37]`` SI (func and shift)
===== ========== ========= ==================================================================================================

Mutants that survive every bench
--------------------------------

On each level, of the 30 mutants: bit 27 of the cold remove queue's kept
slot, bit 32 of the fourth hash's mask, the lists gate's test enable
inverted, and bit 0 of a constant of the hot update queue. Of the 20
control mutants: the reset term of the cold list's search valid and the
cold remove queue's filled bit on all three, and on 1.0 also the read
index compare of the swap entries' read-again.

Release runs
------------

On the same build, the sign-off command then ran with ``--release -j 8``,
one level at a time, each into a folder of its own (``signoff run
signoff/LEVEL.toml --release -j 8 --out build/signoff/release_LEVEL``)::

    SIGNOFF PASS hre: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hre_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hre_fast_b: 31 passed; not applicable: antenna, levels, faults

``record`` passed on each against the committed record. At a release the
extra bench does not count, and the locked bench alone caught 26 of 30
mutants on each level (at least 85%) and 15, 16 and 16 of 20 control
mutants (at least 70%). Lines and branches covered by it: 97.0 / 97.2% on
1.0, 97.1 / 97.4% on 1.1 and 97.2 / 97.4% on 2.3.
The release runs took 16, 17 and 19 minutes.
