Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it step by step: area and pin counts against the
floorplan, the timing budgets across boundaries and corners, the clock and
power plans, and the hazards of the design itself. The budgets were
recomputed, and only faults that could be shown with a failing case were
kept. Thirteen faults were found (DR-1 to DR-13), and every one was fixed in
the plan before the RTL was written. The same check on the revised plan
found four more (R2-1 to R2-4), which were fixed the same way.

Each row names the bench run (the runs of the testbench in ``design.json``)
or the run record under ``runs/`` that covers it, and the last column gives
its result there. Every bench run passed in sign-off run 15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Reset clears the enable flops, so all five gates close and no gated
       flop sees its synchronous reset (valids stay unknown). During the
       sweep no request is valid, so the remap gate stays shut and the 256
       table invalidations never reach the macros.
     - serious
     - Enable flops reset to 1 and are forced on by reset, the sweep and
       pending accesses. Minimum ``rst_n`` length stated.
     - four-state reset check of run 15 (no unknown control output
       after reset, three seeds), bench run bringup (all 256 sets read
       back after READY)
     - passes
   * - DR-2
     - The sketch rows are never cleared. From a random start the first
       minimum is about 13,000, so cold stripes look hot for several epochs.
       The kit's 256x64 model ORs writes (1 then 2 stores 3), and the 64x256
       model is a stub.
     - serious
     - The sweep also zeroes word k of every sketch row. Both macros get
       the project's overwrite models.
     - bench run sketch (every estimate against a reference count-min
       sketch, so a write of 2 over 1 that stored 3 fails), bench run
       bringup (first estimate of a new key), four-state reset check of
       run 15
     - passes
   * - DR-3
     - An enable built from E0's valid flop decides edge n+1 at edge n,
       when the valid is still 0, so the first request after an idle spell
       misses S1 and the macro edge and is lost.
     - serious
     - The remap enable flop takes ``req_valid`` from the port, the
       next-state valids and the east valid.
     - bench run bringup (one request after idle spells of 1 to 300
       cycles leaves 4 cycles later)
     - passes
   * - DR-4
     - The swap gate closes while a slot waits with staging full and
       nothing outstanding. A host write to a staged line goes unseen, and
       the stopped engine never reopens its gate, so the slot hangs or
       moves stale data.
     - serious
     - Swap enable on while a slot is active, a command is pending, reads
       or credits are outstanding, or a credit input flop is set.
     - bench run swap_collisions (70 to 100 cycle channel model, writes to
       staged lines while credits are held), assertion in the top level
       that the swap gate is enabled while a slot is active (seen to fire
       on a copy whose busy drops), swap timeout in every bench run
     - passes
   * - DR-5
     - Swap start looks only at the list heads, which nothing removes.
       Slot 1 restarts the pair that slot 0 is swapping (double copy, two
       entries with one tag), or the heads block every later swap.
     - serious
     - Stripes in a slot are not at home. Start takes the first eligible
       entries through the resolver and removes them from the lists.
       Swapped and mid-swap stripes never enter a list.
     - bench run three_hot (three hot stripes on one channel give three
       swaps with both slots busy, table read back with no set holding
       two ways of one tag)
     - passes
   * - DR-6
     - The recopy check at the east port comes two cycles after the line
       bit flips. A write to A[i] leaving in that window is missed, so the
       stale staged copy moves, or a request already sent to the new copy
       reads old data.
     - serious
     - The move is decided at the ownership stage, only if no write to the
       line has passed it since the read command or lies beyond it.
     - bench run swap_collisions (writes to A[i] and B[i] at every offset
       from 8 cycles before the bit flips to 2 after), Murphi cycle model of
       S1 to E4 (run 14)
     - passes
   * - DR-7
     - The responder count includes the key's old entry. In [300, 201 K,
       150, 120, 90] a new 105 for K counts 4, and the list becomes
       [300, 150, 120, 90, 105]. Every hot key meets this at an epoch.
     - serious
     - The entry holding the same key is left out of the count.
     - lists unit testbench with this sequence (run 14), sorted-list
       assertions in the list RTL in every bench run, bench run lists
       (read back over three epochs)
     - passes
   * - DR-8
     - Compare and a 40-input count in one cycle take about 1,320 ps at SS
       in RVT (1,050 ps in LVT), and a 40-stage ripple resolver about
       1.2 ns.
     - serious
     - Three-stage update with vector correction, resolver as a prefix-OR
       tree.
     - run 13: worst lists path -18.9 ps at SS at placement, before
       repair, with the lists fenced; run 15: sign-off setup slack
       +33.4 ps, worst path a swap-port input
     - passes
   * - DR-9
     - With no traffic every sketch slot probes, the lists update every
       four probes, and epochs count samples, so the sketch gate never
       closes and idle power is near or above 18%.
     - serious
     - Probes only while sampling is live and within a budget per epoch.
       After 256 idle cycles sampling, probes and list updates stop.
     - idle power check of run 15 on the routed netlist: 3.39% of the
       workload's, with every gate but config shut in the idle window
     - passes
   * - DR-10
     - An RVT tree reaches about 430 ps at the farthest sketch or lists
       leaf (mux 45, trunk 115, gate 65 to 80, leaves 200).
     - serious
     - LVT tree cells, SLVT where needed, clock wires on M5 to M7.
     - trunk table of run 15 at SS on the routed layout: at most
       298.7 ps on clk_core and 289.1 ps on clk_cfg, with SLVT leaf
       buffers
     - passes
   * - DR-11
     - Point feeds on M9 50 um apart at 2.1 to 2.5 W/mm2 give an estimated
       3.5 to 4.2% drop, over the 3% limit.
     - serious
     - Feed stated as pad-length M9 strap segments at most 50 um apart per
       rail, M5 and M6 straps over the macro supply stripes.
     - IR check of run 15 with those sources: 1.67% on VDD and 1.86% on
       VSS; the first grid dropped 32.9% and was made denser (run 05)
     - passes
   * - DR-12
     - Reset clears the table while memory keeps swapped data. After 100
       swaps, 200 stripes return each other's data, and a reset mid-swap
       splits a pair.
     - serious
     - Reset allowed only with memory reinitialisation or after every swap
       is restored, in the specification and the integration notes.
     - bench run reset_restore (memory model survives the reset, data
       intact after restore and reset, loss shown once without restore)
     - passes
   * - DR-13
     - Spending an idle west cycle on each line pair makes a swap take at
       least 65,536 cycles, and a written line can recopy without end.
     - moderate
     - No idle cycle per move. A pair moves every 8 cycles, a swap in about
       2,048.
     - bench run workload (run 15): 4,018 cycles and 2.67 recopies per
       swap under full traffic, against about 2,048 cycles planned without
       traffic
     - passes
   * - R2-1
     - With 64 GB installed (stripes 0 to 0x3F_FFFF) the probe walk reaches
       stripes beyond it, which nobody touches and so have the figure 0.
       One heads the cold list, and the swap writes hot data to memory that
       does not exist.
     - serious
     - Installed range (STRIPE_BASE, STRIPE_LIMIT, RANGE_VALID). Probes
       draw only from it, both stripes of every swap are checked against
       it, and no swap starts until it is written.
     - bench runs axi (refusal reason 1, no swap before the range is
       written), sketch and table_ways (no probe outside the range)
     - passes
   * - R2-2
     - A set has one free way. Slot 0 starts a swap with one stripe there,
       and slot 1 starts another with a stripe in the same set before slot
       0 writes its entries. Both count on the same way, and at the end one
       entry overwrites a valid one.
     - serious
     - Each swap reserves a way in each of its sets at start, and every
       free-way check subtracts the reservations of active slots. A
       software swap with both stripes in one set needs two free ways.
     - bench run table_ways (two swaps into a set with one free way,
       reason 4 for a reserved way, software swap within one set)
     - passes
   * - R2-3
     - A line written every 60 cycles, against a read round trip of 80 cycles, is
       dirty at every move decision. It is recopied without end and holds
       its slot, and two such lines stop all swaps.
     - serious
     - After RECOPY_LIMIT recopies, a full-line host write at the ownership
       stage, with the partner staged clean, makes the move itself.
     - bench runs swap_collisions and forced_moves (line written faster
       than the round trip, swap completes), message model with every slot
       a full-line write (run 14)
     - passes
   * - R2-4
     - The top hot stripe sits in a set whose four ways are taken. Every
       start picks it, finds no way and gives up, so no other hot stripe is
       swapped until a restore.
     - moderate
     - A free way in the hot stripe's set is part of eligibility. A full
       set marks the entry blocked until a restore frees a way, and the
       next eligible entry is tried.
     - bench run table_ways (blocked entry skipped, next entry swapped,
       block cleared by a restore)
     - passes

Read response check (release 1.1)
---------------------------------

The read response check changes the rules of the swap protocol, so its
specification got the same review: the requirements, the specification and
the change were worked through in concrete cases, cycle by cycle where the
timing mattered, and only faults with a failing case were kept. Nine were
found (ECO-1 to ECO-9). The message model of the swap ordering, extended with
the wrong echo as a legal message, found ECO-3 on its own as well. Every
bench run of the patched design passed in sign-off run 19.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ECO-1
     - A response in cycle ``r``: the credit cycle given there (``r+2``)
       contradicts the rule of the third cycle after beat 0, and a catch
       flop reset like the others is cleared at the end of cycle ``r`` and
       loses the response.
     - moderate
     - The catch flop is cleared only while ``rst_n`` is low. Responses it
       catches get their credit and record in the second cycle after beat
       0, stated as such.
     - bench run bringup then echo_errors (steps 8 and 9: a response in the last cycle of reset is ignored, one in cycle ``r`` gets its credit in ``r+2`` and cause 3)
     - passes
   * - ECO-2
     - The swap gate passes the edge of beat 0 but not that of beat 1:
       beat 1 and the credit are lost, and after two such responses the
       controller can send none.
     - serious
     - ``swp_in_cmd_valid`` opens the swap gate for the next edge, so beat
       1 always finds it open.
     - bench run bringup then echo_errors (steps 1 and 2: idle responses and clear races around the gate's closing, one credit each, in ``c+2`` or ``c+3``)
     - passes
   * - ECO-3
     - A duplicate response that arrives after the same copy has been read
       again passes the check (same id, same line address), and the line
       can move on the older data.
     - serious
     - Not detectable with the 6-bit id. Stated as a limit: controllers
       must never send a response twice, and software drains them before a
       clear. The late-duplicate model (``make -C model check-limits``)
       shows the loss.
     - message model, late-duplicate variant
     - open (limit)
   * - ECO-4
     - A response that fails on several counts: "lowest-numbered cause"
       gives 1, "first check in the order id, op, line" gives 3.
     - moderate
     - The checks are numbered in order and the first that fails gives the
       cause.
     - bench run bringup then echo_errors (step 4: op and line both wrong gives cause 1, another read's id gives 2, a wrong slot bit 3)
     - passes
   * - ECO-5
     - The cycle in which an error is recorded is not stated at the ports,
       so the stop of reads cannot be tested.
     - moderate
     - STATUS shows a failure from cycle ``n+3`` (``n+2`` for a response
       the catch flop takes); one more read may leave in the cycle after.
     - bench run bringup then echo_errors (steps 3 and 5: no read from two cycles after ECHO_ERROR rises until the clear)
     - passes
   * - ECO-6
     - The clear has no cycle relative to the AXI write, an error in the
       cycle of the clear has no stated record, and a response accepted as
       the clear acts is both staged and read again, so the line can move on
       the older copy after a host write between the two reads.
     - moderate
     - The clear acts in the ``clk_core`` cycle after the ``clk_cfg`` edge
       that raises ``axil_bvalid``. A failure in that cycle is recorded
       after the clear (count 1). The clear also unstages every copy it
       sends again.
     - bench run bringup then echo_errors (steps 2, 9 and 10: clears raced against failures at 19 offsets, idle and with a slot active)
     - passes
   * - ECO-7
     - A data beat with no beat 0 before it completes whatever read the
       inbound index still names, so after a wrong-address failure the line
       can move on that data. A response without beat 1 is not covered.
     - moderate
     - A beat other than beat 0 enters only right after a beat 0 that
       passed. A missing beat 1 leaves the read outstanding, and the wait
       limit records it.
     - bench run bringup then echo_errors (step 4: lone data beats after passing responses and alone get no credit, no record and no data)
     - passes
   * - ECO-8
     - A response that never comes records nothing, and the clear does
       nothing while ECHO_ERROR is 0, so the swap stops with nothing for
       software to see or undo.
     - moderate
     - Reads outstanding with no response accepted for 65,535 cycles set
       ECHO_ERROR with cause 0; the clear then sends them again.
     - bench run bringup then echo_errors (step 11: cause 0 at 65,535 cycles, once, restarted by a clear and by an accepted response)
     - passes
   * - ECO-9
     - The count of ungated flops and the list of swap enable terms in the
       specification leave out the new flops and terms.
     - minor
     - Both updated for release 1.1.
     - specification, Clocks and trunk and Gating and idle power
     - fixed

Speed grade 1.2 GHz
-------------------

The plan for the 1.2 GHz grade was reviewed the same way before its first
script: the budgets of every path class were recomputed at 833 ps with the
OCV and uncertainty, and the outline, port budgets and IR figures were
checked against the requirements. Five faults were found (DR-14 to DR-18).
The grade needed no RTL change, so no RTL change for speed came up for
review. Its layout passed sign-off in run 23 with every bench run of the
1.1 testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-14
     - The clk_cfg to clk_core crossings had +38.5 ps at SS over 1 ns in
       1.0. Over one 833 ps clk_core cycle the same cones are about 128 ps
       short, and the clk_cfg alignment window (late bound min(33.0,
       -128.2) ps, early bound 40.1 ps) is empty, although the plan had
       called them met.
     - serious
     - The crossings stay timed single-cycle paths with no new exception.
       Their cones are closed by LVT synthesis and SLVT repair (the worst
       one has 7 LVT and 21 SLVT cells of 33), so no register stage was
       needed. The alignment window is derived from SS setup and FF hold
       together.
     - run 23 and the integration notes of the grade: worst crossing
       +24.8 ps setup at SS and +23.8 ps hold at FF, so clk_cfg may come
       24 ps late or 23 ps early
     - passes
   * - DR-15
     - Keeping the 1.0 outline with the 1.1 function and faster closure
       gives about 53.7% utilization and more, above the 53% of the
       requirements, by a choice of the plan.
     - serious
     - The outline is sized at 53% of the grade's scan netlist. The 1.0
       outline is kept only where that die lies inside the 2% band, else
       the outline and pins are derived anew.
     - runs 22 and 23: cells 7,824.5 um2 and macros 7,174.0 um2 give a
       29,070 um2 die at 53%, inside 28,270 to 29,420 um2, so the 1.0
       outline and pins are kept (53.4% of its core); frozen check passes
     - passes
   * - DR-16
     - Port budgets as a share of the period gave 75 to 150 ps of the
       external delays to the neighbours without cause. Under the 500 ps
       of the requirements, ``swp_in_data_valid`` into the fill data has
       303 ps inside against 437 ps used in 1.0, about -133 ps.
     - serious
     - Port budgets stay in ps as the requirements give them. The swap
       input is closed by threshold voltage and sizing of the enable's
       fan-out (6 SLVT cells of 10 on the worst path), which the placed
       report showed was enough, so the port's capture is unchanged.
     - run 23: +106.9 ps placed and +11.5 ps routed at SS into
       ``u_swap.u_port.fill_data``, every port group met in sign-off, and
       every bench run passes with the port checks unchanged
     - passes
   * - DR-17
     - The block's drop at 1.2 GHz (about 2.2%) leaves the chip a smaller
       share of the 3% than 1.0 did, while the chip's own current rises
       too.
     - moderate
     - The block's limit stays at 3% per rail. The integration notes give
       the grade's drop and the share left to the chip.
     - run 23 with 3.6 and 6.0 mW per macro: 2.56% on VDD and 2.22% on
       VSS, leaving the chip 0.44% and 0.78%
     - passes
   * - DR-18
     - The SRAM read budget left out the 5% OCV, (833 - 30 - 252 - 30) /
       1.05 = 496 ps and not 533 ps. An early macro clock is bound by the
       80 ps skew limit (at most about 48 ps earlier than 1.0), not by
       hold alone.
     - moderate
     - Budget corrected in the specification. The macros keep the clock
       of their region's tree, with no early clock.
     - run 23: worst SRAM read +130.9 ps (remap way 2 to stage S2) and
       worst path into a macro +108.1 ps (staging write enable) at SS,
       with the macro clocks at 266.1 to 285.5 ps and the clk_core skew
       at 32.5 ps
     - passes

Spare cells (release 2.1)
-------------------------

The spare-cell plan of release 2.1 and its clock-path slew limit were
reviewed the same way before the flow was written, with the spares counted
against the fixes that they are meant for and the flop budgets recomputed
at the slew limit. Three faults were found (DR-19 to DR-21). Each is
covered on the 2.1 layout of run 26, and all three pass there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-19
     - Every spare flop hung on a gated branch. With the swap engine idle
       (``en_swap_q`` low), a swap port command valid for one cycle at edge
       n reaches none of them, and a term added to the swap enable opens the
       gate only from edge n+1, so a sticky bit made from spares never sets.
       The read response check of 1.1 needed an ungated flop for the same
       reason. Moving a spare's clock pin to the ungated net in metal would
       add a sink that the tree was not balanced for.
     - serious
     - Tap islands: beside the enable flops of each of the five regional
       gates, two spare scan flops on the region's ungated clock (clk_core,
       or clk_cfg for config), in the tree and the scan chains from the
       start, with an LVT INVx2, AND2x2 and OR2x2 and a tie pair.
     - spare-cell table of the 2.1 layout (``doc/fast_spare_table.rst``):
       the ten ungated spare flops on ``clk_free_<region>`` at the five
       taps, in chains 0, 4, 5 and 7, at 296.9 to 312.4 ps at SS; gated
       flops 98.92% in the project's gating check; the spare check traces every tap
       flop to its ungated net (run 26)
     - passes
   * - DR-20
     - The EPOCH_LENGTH clamp must test the value after the byte-strobe
       merge and act only in a write cycle. With q = 0x10005, a write of
       zero with strobes 0100 merges to 0x00005 and must store 0x00800,
       which changes bits of bytes whose strobes are 0. A clamp acting in
       every cycle turns a held 5 into 0x00800 with no write, and
       equivalence fails. In two-input cells the clamp takes 20 for the
       test and the write qualifier and up to 13 for the outputs. With one
       AND2 an island, each missing AND2 costs two cells, 38 in all,
       against the 36 logic cells of the three islands that the config
       region was sure to get.
     - serious
     - Two AND2 and two AO22 in every island, at least six islands within
       20 um of the EPOCH_LENGTH register, and a readiness check before the
       base layers are released that maps three example fixes onto the
       spares of the placed 2.1 netlist, counting cells by kind.
     - run 26: readiness table (``make fast-readiness``), giving for each
       example fix the cells needed by kind against the spares within
       20 um; the clamp (33 cells), the enable term and the sticky bit each
       fit
     - passes
   * - DR-21
     - A clock-path slew limit of 80 ps at SS repeats sign-off's own bar
       (60 ps at TT, about 84 ps at SS for the tree's buffers) and is twice
       the 40 ps that the flop budgets assume. A leaf at 79 ps passes it,
       yet adds about 11 ps to the clock-to-output of every flop on that
       leaf, against the grade's setup margin of +16.0 ps.
     - moderate
     - 60 ps at SS on every clock in func and shift, with the flop budgets
       re-derived at that slew in the specification (SDFHx1 clock to output
       111 ps, about 5 ps more).
     - run 26: the project's clock-slew check at SS, TT and FF in both modes on the
       2.1 layout (worst 50.2 ps at SS after the trunk repeater; 68.9 ps
       before it), and its self-test failing on a limit that every pin
       exceeds
     - passes

Metal-only fix (release 2.2)
----------------------------

The plan of the metal-only fix was reviewed the same way before the first
script, against the records of the 2.1 layout, the readiness mapping and the
register and test sources, looking for ways in which the clamp would fail in
operation, at limits and mode changes, or against the rules of a metal-only
change. Five faults were found (DR-22 to DR-26). Each is covered on the 2.2
layout of run 29, and all five pass there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-22
     - Sign-off's frozen check compares no M2 to M7 wire of an unchanged
       net, and the router moves neighbours and clock trunks whatever their
       wire type. The islands of the fix lie on the die's centre line,
       where the clk_core trunk runs on M6 and M7 and sets the spine slew,
       the insertion and the clk_cfg alignment window. A moved trunk would
       pass sign-off unseen and add masks.
     - serious
     - The changed nets are routed in a session from the patched DEF with
       every other net held as special wiring, and their wiring is spliced
       back. Goals for cells added, removed, resized and moved at 0 and
       nets rerouted at most the fix's own.
     - run 29: goals ``cells_*`` 0 and ``nets_rerouted`` 64 (at most 64);
       frozen base layers, clock tree and V7 to M9 unchanged; the project's wiring
       comparison finds exactly the 64 changed nets different; the project's mask
       comparison finds V1, M2, V2 and M3 changed, every shape within the
       changed nets; clock-path slew 50.2 ps at SS as in 2.1
     - passes
   * - DR-23
     - The spare check fails every spare gate whose input leaves its tie or
       whose output drives a pin, so the 33 used cells give about 90
       failures, and the generated table still offers the used cells to
       the next fix.
     - serious
     - A committed used-spare file (``metal/used_spares.txt``) with each
       cell's role and the net of each pin; the check verifies used cells
       against it and the rest as before; the table gives used and free
       cells by kind and region.
     - run 29: the project's spare check passes on the 2.2 DEF (33 used spares on
       their nets, every other gate tied and open) and fails on a copy with
       one used spare's pin moved and on one with an unused spare's tie
       cut; without the file it fails the 2.2 DEF with 98 faults;
       ``doc/metal_spare_table.rst`` gives 33 used and 1,413 free
     - passes
   * - DR-24
     - Every write is clamped, so a legal value written in parts, low half
       first, passes through 1 to 2,047: 0x10500 written as strobes 0011
       (0x0500) then 0100 (0x01) stores 0x10800, where 2.1 stores 0x10500,
       both answered OKAY.
     - moderate
     - The interface specification and the integration notes state that
       EPOCH_LENGTH is written in one access with strobes 0 to 2 set, or
       upper bytes first.
     - bench run axi then epoch_clamp: 0x10500 low half first reads
       0x10800, high half first reads 0x10500; interface specification,
       EPOCH_LENGTH writes
     - passes
   * - DR-25
     - The top-level register test and the config unit bench write
       EPOCH_LENGTH with random data and strobes and expect the plain
       merge; about one write in 500 merges into 1 to 2,047 and then reads
       0x00800, so the bench fails or passes by seed.
     - moderate
     - The patched testbench copy models the clamp wherever it models
       EPOCH_LENGTH (register shadow, gate model, config unit bench).
     - run 29: every bench run of the patched copy on the clamped RTL and
       on the final netlist; ``make metal-unit`` (config unit bench, seeds
       1 to 3); the new tests fail on the 2.1 RTL
     - passes
   * - DR-26
     - The spare flow sets dont_touch on every spare gate and tie net, and
       the flag is in the routed 2.1 database, so the edit's first
       reconnection of a used gate is refused.
     - moderate
     - The edit clears dont_touch on exactly the used gates and their
       islands' tie nets and logs it.
     - run 29: the edit's log names the 33 gates and 10 nets released, and
       the final database holds dont_touch on the 1,320 other spare gates
       and ties, which the final stage checks
     - passes

Grade base B (release 2.3)
--------------------------

The plan of base B was reviewed before the first script: the budget, the
area band and the hold repair were recomputed from the records of 2.1 and
2.2 and from the kit's Liberty data, and each finding was checked against
the RTL and the records before the plan changed. Four faults were found
(DR-27 to DR-30).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-27
     - A register moved into clk_core loads during the whole clk_cfg write,
       two clk_core edges, and the second load merges the written bytes
       into what the first stored. With the EPOCH_LENGTH clamp that differs
       from the merged value: from 0x008FF a write of byte 1 = 0 (strobes
       0010) stores 0x00800 and then 0; from 0 a write of byte 0 = 7 stores
       0x00807; from 0x00801 a write of byte 1 = 0 stores 0.
     - serious
     - A moved register loads on the first clk_core edge of the write only,
       behind one ungated flop that marks the write as seen
       (``u_config.write_seen_q``).
     - the testbench copy's three partial writes, each read back 0x00800,
       on the RTL and on the final netlist (sign-off's bench and gatesim,
       run 35); they fail on a copy that loads on both edges; the config
       unit bench checks one load per write at the first edge
       (``make fast-b-unit``)
     - passes
   * - DR-28
     - A budget of 30 ps counted the two unshared parent clock paths
       together, while the block counts OCV per side; per side the parent's
       share and the divider come to about 42 ps, so a block closed at
       30 ps could still fail in the chip.
     - moderate
     - The block is timed at 40 ps (80 ps setup and 48 ps hold of
       inter-clock uncertainty), derived per side with the divider on an
       LVT flop and each parent path within 250 ps; the integration notes
       state it as the parent's contract. Since DR-37 the constraints of
       1.0 and 1.1 carry it too.
     - sign-off slack under the 2.3 constraints (run 35); the crossing
       script per direction and corner beyond the budget, with its
       self-test on the 2.1 layout; integration notes of 2.3
     - passes
   * - DR-29
     - Balancing clk_cfg's leaves to clk_core's mean is already true in 2.1
       (302.1 and 302.2 ps at SS); the limiting path's shortfall is skew
       inside clk_core and OCV, so the step recovers nothing and the path
       stays 30.7 ps short at 80 ps.
     - moderate
     - Fix at the cones: every clk_cfg to clk_core endpoint of 2.1 below
       40 ps of setup at SS and every value read through more than a
       select reach a clk_core flop first; the trees stay as balanced as in
       2.1.
     - the cone list measured on 2.1 (specification, Cones of the
       crossing); placed and routed crossing timing at 80 ps before any
       detailed route (run 33)
     - passes
   * - DR-30
     - At 48 ps of hold uncertainty both directions fail without repair in
       2.1 (-17.8 ps into clk_cfg and -4.9 ps into clk_core at FF), and the
       moved registers add the shortest clk_cfg to clk_core paths; the plan
       expected buffers on one side only.
     - moderate
     - Hold buffers are counted by direction at placement, after the tree
       and in the final layout, against 2.1.
     - ``make fast-b-hold-buffers`` (run 34); hold slack of each crossing
       direction at TT and FF in the integration figures of 2.3
     - passes

Faults found after release 2.3
------------------------------

Seven faults were found against the requirements after every level had
been laid out, each with an input that shows it (DR-31 to DR-37). DR-33 is
in every copy with the read response check, DR-34 in the rule that writes
the hand-off constraints, DR-37 in the constraints of 1.0 and 1.1, and the
others in the RTL of every level.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-31
     - The range holds 64 stripes of each channel and the cold list fills
       with 32 untouched channel-0 stripes before the first epoch ends. A
       channel-0 stripe H then takes 60% of the requests and a stripe H2 of
       another channel 15%: H heads the hot list, has no cold partner and
       holds every automatic start, and the cold list keeps the older of
       equal figures, so it never takes the stripes of the channel that an
       epoch names. No swap in 100,000 cycles.
     - serious
     - The hot pick passes over an entry whose channel has no eligible cold
       partner (a scan of the cold pick per channel), and a new cold
       figure goes ahead of equal ones.
     - regression run ``cold_channel`` on 1.0, 1.1 and 2.3 (``make
       regress``, ``eco-regress``, ``fast-b-regress``); it fails on the RTL
       before the mend (``make regress-selftest``)
     - passes
   * - DR-32
     - Key X in even cycles and Y in odd cycles, back to back with one idle
       cycle in 255: one parity gets 51.4% to 51.6% of the samples, since
       the held request meets two coin flips around a maintenance slot and
       the later cycle wins 5/8 of those windows.
     - minor
     - The k-th request since the last sample replaces the held one with a
       chance of 1/k, which keeps every position sampled.
     - regression runs ``sample_parity`` and ``sample_positions``, on each
       level, failing before the mend
     - passes
   * - DR-33
     - With every outbound credit spent, a response in cycle n carries the
       id of the read that leaves the swap port in n+1. The check, made in
       n+1, sees that read's pending bit and reports cause 2 for a wrong line
       address, or accepts the response when the address matches.
     - moderate
     - The check excludes the read whose command is on the port in the
       cycle of the check (``eco/echo_sent.patch``, and the 1.1 delta).
     - regression runs ``early_response`` and ``early_match`` on 1.1 and
       2.3, failing on a copy without the patch
     - passes
   * - DR-34
     - The hand-off SDC of every mode was the sign-off SDC copied: it set a
       BUFx2 driving cell on every input, sourced a Tcl file of the sign-off
       tool's installation and gave each port delay only as a call of a
       procedure of that file, so the chip team's timer could not read it,
       and one that supplied the procedure timed the inputs behind a driver
       that the integration notes say is absent.
     - moderate
     - The hand-off SDC of each mode is written from the final database: no
       driving cell, no sourced file, and each port budget as a plain value
       against a named register clock pin at the mean clock arrival.
     - ``make check-handoff-sdc`` in the own checks of 1.0, 1.1 and 2.3, and
       its self-test on the SDC as it was once copied
       (``tests/cases/handoff_sdc_copied_func.sdc``)
     - passes
   * - DR-35
     - The range holds 33 stripes of each channel. Before the first epoch
       ends the cold list fills with 32 untouched channel-0 stripes, and
       the 33rd, H, then takes 38% of the requests. Channel q carries the
       fewest requests of every epoch, but each of its stripes has a few
       hundred, so every probe figure of q lies above the figures of 0 in
       the full list and is dropped. No sample reaches the listed stripes,
       and H has no partner for good: no swap in 250,000 cycles.
     - serious
     - The cold list holds the stripes of one channel, and a probe result of
       another channel empties it before it enters.
     - regression run ``cold_follow`` on 1.0, 1.1 and 2.3, failing on the
       RTL before the mend (``make regress-selftest``); the lists' unit
       bench with the rule in its model (``make unit``)
     - passes
   * - DR-36
     - The range R1 holds 33 stripes of each channel, and in the first
       epoch the cold list fills with 32 untouched channel-0 stripes of it.
       Software then installs R2 (the channel-0 stripes of R2 take a few
       hundred requests each) and a stripe H of R2 on another channel takes
       38% of the requests. The start meets an entry of R1, finds it outside
       the range and marks it blocked. The walk visits only R2 and no
       request reaches R1, so the blocked entries stay, every figure of R2
       is dropped, and H has no partner for good: no swap in 250,000
       cycles.
     - serious
     - A cold candidate outside the installed range leaves the cold list
       when the start meets it, and the walk lists stripes of the new range
       in its place. A hot candidate outside the range is still marked
       blocked.
     - regression run ``range_follow`` on 1.0, 1.1 and 2.3, failing on the
       RTL before the mend (``make regress-selftest``)
     - passes
   * - DR-37
     - The 1.0 constraints carried only the jitter on the crossings, so the
       window that a layout left was whatever the repair happened to keep:
       the 1.0 layout with the one-channel cold list let clk_cfg arrive
       only 23 ps late and 32 ps early (1.1: 29 early), where the parent is
       held to 40 ps and the release had been given 33 ps late.
     - moderate
     - The crossings of 1.0 and 1.1 take the budget on top of the jitter
       (80 ps setup, 48 ps hold), as those of 2.3, so the repair works to
       it and sign-off holds it.
     - sign-off timing of 1.0 and 1.1 under those constraints (run 47);
       the integration figures of 1.0 and 1.1 beyond the budget at SS, TT
       and FF, with the budget self-test on the 1.0 layout
     - passes
   * - DR-38
     - Software swaps fill the 16 channel-0 sets of range R1, and the cold
       list holds the 32 untouched channel-0 stripes of R1 at figure 0,
       each in a full set. With COLD_THRESHOLD at 0 the start marks every
       one blocked. Software then installs R2, and a stripe of R2 on
       channel 3 takes 38% of the requests. A blocked entry is no
       candidate, so the start never meets the R1 entries and the rule of
       DR-36 never takes them off. No probe or sample reaches them, every
       figure of R2 is dropped, and no swap starts in 250,000 cycles.
     - serious
     - A write that changes STRIPE_BASE or STRIPE_LIMIT marks the cold
       list stale, and the next probe result empties it, block marks
       included, as one of another channel does.
     - regression run ``range_renew`` on 1.0, 1.1 and 2.3, failing on the
       RTL before the mend (``make regress-selftest``)
     - passes
