Run 19: release 1.1, the read response check as an ECO
======================================================

Source: ``c337095``. The design of 1.0 (``6b0bf60``) stays as it is, and
``make`` still rebuilds its database byte for byte (DEF sha256
``c63489a9``). The change is ``eco/echo_check.patch`` (new ``hre_swap_echo``,
small edits in the swap port, staging entries, staging port, configuration
registers and trunk, and the testbench), applied by ``make eco-source`` to a
copy. The ECO itself is ``eco/flow/insert.tcl`` and ``eco/flow/repair.tcl``
on the routed 1.0 database, followed by the 1.0 fill, GDS, view and report
steps. Sign-off: ``signoff run signoff/hre_eco.toml -j 4 --record``, which
ended SIGNOFF PASS with 30 checks passed (antenna, levels, faults and
record not applicable). The layout of this run has DEF sha256
``2c9acd97``.

How the change goes in
----------------------

The changed part is written once more against the 1.0 registers
(``eco/delta/hre_eco_delta.sv``): it instantiates the patched
``hre_swap_echo`` and puts one gate in front of each D pin that the change
touches (32 each of ``need``, ``pending`` and ``staged``, six of
``reads_out``, the read pick, the inbound data flop, the credit flop, the
17 STATUS bits of the AXI read data, the swap gate enable and the staging
macro's write enable). Synthesis of that delta gives 1,247 cells, 88 of them
flops. ``delta_edits.py`` turns its netlist into an edit list, and
``insert.tcl`` applies it to the routed database:

* a tap buffer beside the driver of every start net that the delta reads
  (376), so that the new wires load the start design by one buffer input,
  and a port buffer for each swap-port input bit that 1.0 left unread (43);
* first places at the mean of each cell's pins, then legal places with
  every start cell locked (farthest move 11.1 um);
* clocks from the leaf net of the nearest start flop of the same region
  (swap gate, the ungated net for the catch flop and its id, config gate),
  and scan enable from the same flop;
* each new flop put into the chain just ahead of its nearest start flop;
* the wires of the 2,319 touched start nets removed, incremental global
  route (overflow 40, cleared by its reroute passes) and detailed route, 0
  violations.

The repair then locks the start cells and marks them untouchable, so only
new cells are sized and new buffers added. It resized 40 new cells and
added 256 hold buffers.

Attempts
--------

The first form of the change checked the id straight from the port in the
cycle of beat 0. That path (500 ps of input budget, a 32-way select of the
pending bits, the gate in front of the inbound data flop) missed by 411 ps
at SS after insertion, and repair left it at -410 ps. The second form moved
the id check into the next cycle and gated every load of the inbound data
flop, which put the check in front of the swap and lists gate enables:
-804 ps. The third gated only the staging macro's write enable and checked
from flops. It missed by 353 ps inside the new logic, since the line and
place selects ran through the echo compare with x1 flops driving 16 loads.
The fourth formed the line and stripe compares side by side and let the
index pick at the end, with tap buffers on every start net: -206 ps after
insertion and +7.6 ps after repair. A later fix (a dropped response keeps
the swap gate open until its credit pulse ends, from the testbench) moved
the placement and left one path at -138 ps, so the delta is now
synthesized to an 800 ps clock with a fanout bound of 8: -130 ps after
insertion and +10.6 ps after repair.

The whole patched RTL synthesized again restructured the cold list's
counters, and sign-off's equivalence prover left 16 of 9,877 register
functions undecided (``u_lists.u_cold.insert_count_column``). The
synthesis netlist of release 1.1 is therefore the 1.0 one with the same
edits (``eco/flow/apply_delta.py``). Sign-off proves the layout against it
(equiv, 38 s), the equivalence checker proves it equal to the patched RTL (``make
eco-equiv``, EQUIVALENT, in CI), and sign-off's rtl check compares the
layout with the patched RTL directly (37 of 30,915 points rest on random
runs, the same count registers).

Figures before and after
------------------------

================================== ================ ================
Figure                             1.0 (run 15)     1.1 (this run)
================================== ================ ================
setup slack, worst mode and corner +33.4 ps         +12.2 ps
hold slack, worst                  +7.4 ps          +12.2 ps
static IR drop VDD / VSS           1.67% / 1.86%    1.67% / 1.86%
workload power (TT)                63.52 mW         63.63 mW
idle over workload power           3.39%            3.46%
SLVT share                         2.40%            2.33%
flops behind a regional gate       99.07%           99.01%
insertion SS clk_core / clk_cfg    298.7 / 289.1 ps 299.6 / 289.1 ps
skew SS clk_core / clk_cfg         35.1 / 11.0 ps   35.9 / 9.0 ps
timing models vs flat, worst       0.88 / 4.26 ps   0.89 / 0.84 ps
synthesis cells                    49,210           50,457
coverage lines / branches          97.3% / 97.2%    97.5% / 97.4%
mutants, default draw              26/30, 17/20     26/30, 17/20
================================== ================ ================

The own checks (``make eco-checks``) passed on the 1.1 layout: SLVT share,
gated flops, trunk table, clock-path slew (the constraints set no limit, so
nothing to measure), idle power, IR feed points, four-state reset (three
seeds) and scan shift through the eight chains (1,340, 1,387, 1,349, 1,330,
1,330, 1,330, 1,330 and 478 flops). The abstract equals the 1.0 one.

ECO figures from the frozen check, against the 1.0 DEF: 1,922 cells added
(1,247 delta, 376 tap buffers, 43 port buffers, 256 hold buffers), 0 moved,
0 removed, 0 resized, 2,946 nets rerouted, and no change of ports, pins,
pin order or outline. The goals of the configuration bound these: no start
cell moved, removed or resized, at most 2,000 cells added (the count above
with 4% for a repair that needs a few more buffers) and at most 3,100 nets
rerouted (5% over this run).

The mutant draw on the patched design left these survivors: all-draw 7, 10,
20 and 28 and control 97, 105 and 110. Their answers are under Survivors
below.

Worst paths of the 1.1 layout
-----------------------------

The figures above give the worst slacks but not the paths. They were read
afterwards from a sign-off timing run of the same layout (``signoff run
signoff/hre_eco.toml --only timing`` on 239d8af, DEF sha256 ``2c9acd97``,
which passed its 36 slack items). Both worst paths belong to the change.

========= ====== ====== ======== ========================= ====================================
Check     Mode   Corner Slack    Start                     End
========= ====== ====== ======== ========================= ====================================
setup     func   SS     +12.2 ps ``swp_in_cmd_valid``       ``u_swap.u_echo.address_q[24]``
hold      func   FF     +12.2 ps ``axil_wdata[4]``          ``u_config.u_axi.write_data_q[4]``
========= ====== ====== ======== ========================= ====================================

The setup path starts at the swap port, 500 ps after the mean clock
arrival, and runs through the port buffer, the tap buffer that isolates the
1.0 net, the inverter and two buffers that spread ``swp_in_cmd_valid`` over
the 36 address bits of the check, and three hold buffers that the repair
put on the way into the capture flop::

                              0.5000    0.7884 v input external delay
     1    1.4713    0.0151    0.0053    0.7937 v swp_in_cmd_valid (in)
     3    2.7903    0.0217    0.0372    0.8308 v input146/Y (BUFx2_ASAP7_75t_R)
     5   10.1856    0.0327    0.0312    0.8621 v eco_tap_368/Y (BUFx3_ASAP7_75t_SL)
     8    5.5434    0.0870    0.0568    0.9188 ^ eco_2171/Y (INVx1_ASAP7_75t_R)
     4    5.9232    0.0503    0.0670    0.9858 ^ eco_2192/Y (BUFx2_ASAP7_75t_R)
     7    4.4229    0.0393    0.0525    1.0383 ^ eco_2203/Y (BUFx2_ASAP7_75t_R)
     1    1.3719    0.0321    0.0513    1.0897 ^ eco_2224/Y (AO32x1_ASAP7_75t_R)
     1    0.8601    0.0130    0.0337    1.1233 ^ hold9779/Y (BUFx2_ASAP7_75t_R)
     1    0.8166    0.0123    0.0265    1.1498 ^ hold9780/Y (BUFx2_ASAP7_75t_R)
     1    1.0106    0.0136    0.0269    1.1767 ^ hold9883/Y (BUFx2_ASAP7_75t_R)
                                        1.1768   data arrival time
                                        1.1890   data required time
                                        0.0122   slack (MET)

The hold path is an AXI4-Lite write data bit, held by two hold buffers of
1.0 against the clock of the configuration branch::

                              0.0000    0.1499 v input external delay
     1    0.6821    0.0051    0.0010    0.1509 v axil_wdata[4] (in)
     1    1.5087    0.0073    0.0128    0.1637 v input55/Y (BUFx2_ASAP7_75t_R)
     1    0.4629    0.0046    0.0123    0.1760 v hold8400/Y (BUFx2_ASAP7_75t_R)
     1    0.4001    0.0045    0.0111    0.1871 v hold8401/Y (BUFx2_ASAP7_75t_R)
     1    0.7083    0.0067    0.0122    0.1993 v _062512_/Y (AO32x1_ASAP7_75t_R)
                                        0.1993   data arrival time
                                        0.1872   data required time
                                        0.0122   slack (MET)

The 1.0 worst setup path (+33.4 ps) is left as it was, since the ECO moved
no start cell. The margin of 1.1 is lower because the swap port's command
now reaches new flops through the tap, and the hold repair of the ECO's own
flops added delay on it.

Survivors
---------

Each survivor's line in the patched RTL was read and compared with the
survivors of runs 12 and 18, and then one test was added to the patched
testbench (commit after ``c337095``). The mutant check was not run again
here; the release run counts the draw with the new test.

================ ===================== =========================================== ================================================
Draw, number     Place                 Change                                      Answer
================ ===================== =========================================== ================================================
default 7        lists_queue.sv:33     cold remove queue, slot 1 bit 27 lost       stays: slot 1 never fills (run 12, default 6)
default 10       sketch_hash.sv:26     row 3, index bit 2 inverted for every key   stays: renumbers row 3's words, see below
default 20       clock_gate.sv:10      lists gate test pin at 1                    caught by the gate run (run 18, default 19)
default 28       lists_queue.sv        hot update queue, slot 0 not rewritten      stays: never reached, see below
default 97 (c)   lists_array.sv:118    cold search_valid loses its reset           stays: cleared on the next edge of reset
default 105 (c)  lists_queue.sv:74     cold remove queue filled_any inverted       caught by the gate run (run 18, default 106)
default 110 (c)  swap_entries.sv:158   entry 6 B read skipped while a read issues  caught, echo_errors (reads sent again)
================ ===================== =========================================== ================================================

Numbers marked (c) are in the control draw. The patch leaves the lists, the
sketch and the lists gate as they were, so the first six are survivors of
runs 12 and 18 under new numbers. Number 110 is the change of run 12's
default 103 (entry 6 A there) on the other copy of entry 6.

Number 7. The cold remove queue takes a push only with a sketch estimate,
at most one every second cycle. The cold array ties remove_ready high and
never holds search_valid for two cycles running, so the head waits one
cycle at most and slot 1 never fills. Its data is used only while it is
filled.

Number 28. Slot 0 of the hot update queue is not written when nothing lands
in it. That differs only when slot 1 moves up, which never happens, or when
an entry waits in slot 0 through a halve cycle. The queue halves two cycles
after the estimate that ends an epoch. That estimate leaves the queue one or
two cycles after it arrives, and no other one can be queued then, so the
queue never halves a waiting entry. A scratch copy of the RTL that reports
either case ran the twelve runs. Slot 1 filled only in the take queues and
the hot block queue, and no queue halved with its head waiting.

Number 10. Row 3's hash folds key bits 3, 9, 23 and 29 into index bit 2,
and the mutant adds a constant 1 to that fold. Every key then uses the other
word of the pair w and w xor 1 in row 3. Samples, probes, write-back and
forwarding share the one hash, so collisions and estimates are unchanged.
Only the halving walk sees it, because it now reaches the two words of a
pair in the other order, one maintenance slot (16 cycles) apart. The
interface specification (Sampling, sketch and lists) fixes neither the hash
nor the walk order, and an estimate read from a word not yet halved enters
the list as read, so either outcome in that window is allowed.

Number 97. search_valid's next state comes only from the request queues,
which the same reset clears. The shortest reset (8 cycles of ``clk_core``)
gives the lists clock several edges with the reset high, so search_valid is
0 from the second of them.

Numbers 20 and 105 only hold the lists gate open. Each was applied to a copy
of the patched RTL, number 20 at the test pin of ``u_gate_lists`` in
hre_trunk.sv and number 105 at the busy term of the cold requests alone, and
ran the twelve runs with the simulator. Without GATE_CHECK all twelve pass.
With it ten fail, for example the idle run::

    BENCH FAIL [cycle 1371] lists gate passed a clock edge with its enable low, 17 cycles after the region's last cause
    BENCH FAIL [cycle 1370] lists gate enable is 1 16 cycles after the region's last cause (settle time 16)

Reads sent again
----------------

Number 110 keeps copy 13 (staging entry 6, side B) out of the read pick in
every cycle in which any read issues, not only when copy 13 itself does. The
copy then goes out after the others, and when it is the last one left the
port stays idle for a cycle with credits in hand. The specification leaves
the order and timing of ordinary reads free, but the reads sent again at a
clear go out one a cycle while outbound credits last (interface
specification, Read response check).

The patched bench now checks that rate. From the first read sent again after
a clear to the last, a cycle without a swap command fails if the block held
a credit. A credit returned in the last two cycles is not counted, because
the block registers the pulse before it adds it. The cycle after a write
command is skipped, since a forced move holds the next read back, and so is
every cycle with ECHO_ERROR set or a clear race under way. The clears
already in echo_errors send up to 32 reads again on eight credits, and with
the check alone echo_errors still passed with the mutant, because copy 13
gets back into the pick at the first credit stall. echo_errors therefore ends with a swap of B047 and B0E8 in which B's
lines 0 to 7 are held. The rest of the swap moves around them, and the
eight reads left (staging entries 0 to 7) are sent again at the clear and
must leave in eight consecutive cycles.

The sign-off bench (``signoff run signoff/hre_eco.toml --only design,bench
-j 4``) passes 14 of 14 design items and 17 of 17 bench items, with the
eight reads sent again in cycles 331730 to 331737. echo_errors now takes
225,926 cycles (220,610 before) and 2.0 s (1.9 s). With number 110 applied
by hand it fails::

    FAIL  bench        16 of 17 items passed, 31 s
            fail run/test=bringup,verilator+rand+reset+2,verilator+seed+5,then=echo_errors: BENCH FAIL [cycle 331775] no swap command in cycle 331775 with 1 outbound credits held, reads still to be sent again after the clear: 1

With the simulator, echo_errors passes at seeds 1 to 7 and fails at each of
them with the mutant. The same change on copy 3 or copy 15 fails too. The
twelve runs pass with and without GATE_CHECK.

============== ======= ======= =================================================
Default draw   All     Control Counted by
============== ======= ======= =================================================
before         26/30   17/20   sign-off, /var/cache/eco-signoff/s3
after          26/30   18/20   hand, mutant 110 applied (mutant check not run)
with gate run  27/30   19/20   hand, numbers 20 and 105 (not counted by sign-off)
============== ======= ======= =================================================

Not checked in the survivor work
--------------------------------

The mutant check, gatesim and coverage were not run with the new bench
here. The gate run of the patched copy (``make eco-gate-run``, added after
this work, in CI) passes all twelve runs of 1.1, so numbers 20 and 105 are
caught on the patched design as well. The two-cycle credit allowance and the skipped cycle
after a write are the bench's own figures, taken from the RTL, and the
specification does not state them. Numbers 7, 10, 28 and 97 rest on the
arguments above, and no proof was run.

Not checked
-----------

* The testbench's remaining questions on the specification: when an idle
  response gets its credit in ``c+2`` rather than ``c+3`` close to a clear
  or another response, the first cycle of the wait count to the cycle, an
  upper bound for the reads sent again after a clear, and a passing response
  accepted in the cycle of the clear. The bench allows the stated windows.
* The late duplicate (review row ECO-3) is a stated limit, shown by the
  message model only (``make -C model check-limits``). The bench has no run
  of it, since its outcome is a move of older data that the block cannot
  prevent; echo_errors covers a duplicate that comes before the copy is
  read again (cause 3). The model's other counterexamples came from its
  deliberate faults.
