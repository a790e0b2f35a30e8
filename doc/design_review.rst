Design review
=============

Before design work the plan was reviewed by people who had no part in it. They
worked concrete cases through it step by step and recomputed its budgets, and
every finding below was fixed in the plan. A second review of the revised plan
added the cases R2-1 to R2-4. The last column says whether the covering test
or run exists yet.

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
     - four-state simulation from an unknown start (no unknown control
       output after reset), bench run bringup (all 256 sets read back
       after READY)
     - planned
   * - DR-2
     - The sketch rows are never cleared. From a random start the first
       minimum is about 13,000, so cold stripes look hot for several epochs.
       The kit's 256x64 model ORs writes (1 then 2 stores 3), and the 64x256
       model is a stub.
     - serious
     - The sweep also zeroes word k of every sketch row. Both macros get
       the project's overwrite models.
     - four-state simulation with traffic (first estimate of a new key is
       1), wrapper test writing 2 over 1 and reading 2
     - planned
   * - DR-3
     - An enable built from E0's valid flop decides edge n+1 at edge n,
       when the valid is still 0, so the first request after an idle spell
       misses S1 and the macro edge and is lost.
     - serious
     - The remap enable flop takes ``req_valid`` from the port, the
       next-state valids and the east valid.
     - bench run lone_request (one request after idle spells of 1 to 300
       cycles leaves 4 cycles later)
     - planned
   * - DR-4
     - The swap gate closes while a slot waits with staging full and
       nothing outstanding. A host write to a staged line goes unseen, and
       the stopped engine never reopens its gate, so the slot hangs or
       moves stale data.
     - serious
     - Swap enable on while a slot is active, a command is pending, reads
       or credits are outstanding, or a credit input flop is set.
     - bench run swap_gate (80-cycle channel model, write to a staged line
       before its move), assertion that the gate is open while a slot is
       active, swap timeout
     - planned
   * - DR-5
     - Swap start looks only at the list heads, which nothing removes.
       Slot 1 restarts the pair that slot 0 is swapping (double copy, two
       entries with one tag), or the heads block every later swap.
     - serious
     - Stripes in a slot are not at home. Start takes the first eligible
       entries through the resolver and removes them from the lists.
       Swapped and mid-swap stripes never enter a list.
     - bench run three_hot (three hot stripes on one channel give three
       swaps with both slots busy), assertions on slot and table
       uniqueness
     - planned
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
       S1 to E4 (make model)
     - planned
   * - DR-7
     - The responder count includes the key's old entry. In [300, 201 K,
       150, 120, 90] a new 105 for K counts 4, and the list becomes
       [300, 150, 120, 90, 105]. Every hot key meets this at an epoch.
     - serious
     - The entry holding the same key is left out of the count.
     - list unit test with this sequence, sorted-list assertion in every
       run across several epochs
     - planned
   * - DR-8
     - Compare and a 40-input count in one cycle take about 1,320 ps at SS
       in RVT (1,050 ps in LVT), and a 40-stage ripple resolver about
       1.2 ns.
     - serious
     - Three-stage update with vector correction, resolver as a prefix-OR
       tree.
     - trial synthesis and placement timing report (worst lists path at SS
       with its SLVT count)
     - planned
   * - DR-9
     - With no traffic every sketch slot probes, the lists update every
       four probes, and epochs count samples, so the sketch gate never
       closes and idle power is near or above 18%.
     - serious
     - Probes only while sampling is live and within a budget per epoch.
       After 256 idle cycles sampling, probes and list updates stop.
     - idle power run on the routed netlist against the workload, with the
       duty of each gate enable
     - planned
   * - DR-10
     - An RVT tree reaches about 430 ps at the farthest sketch or lists
       leaf (mux 45, trunk 115, gate 65 to 80, leaves 200).
     - serious
     - LVT tree cells, SLVT where needed, clock wires on M5 to M7.
     - insertion script per region after the clock tree, at SS, to every
       flop and macro
     - planned
   * - DR-11
     - Point feeds on M9 50 um apart at 2.1 to 2.5 W/mm2 give an estimated
       3.5 to 4.2% drop, over the 3% limit.
     - serious
     - Feed stated as pad-length M9 strap segments at most 50 um apart per
       rail, M5 and M6 straps over the macro supply stripes.
     - IR run on the first routed layout with those sources
     - planned
   * - DR-12
     - Reset clears the table while memory keeps swapped data. After 100
       swaps, 200 stripes return each other's data, and a reset mid-swap
       splits a pair.
     - serious
     - Reset allowed only with memory reinitialisation or after every swap
       is restored, in the specification and the integration notes.
     - bench run reset_restore (memory model survives the reset, data
       intact after restore and reset, loss shown once without restore)
     - planned
   * - DR-13
     - Spending an idle west cycle on each line pair makes a swap take at
       least 65,536 cycles, and a written line can recopy without end.
     - moderate
     - No idle cycle per move. A pair moves every 8 cycles, a swap in about
       2,048.
     - bench run workload (cycles and recopies per swap)
     - planned
   * - R2-1
     - With 64 GB installed (stripes 0 to 0x3F_FFFF) the probe walk reaches
       stripes beyond it, which nobody touches and so have the figure 0.
       One heads the cold list, and the swap writes hot data to memory that
       does not exist.
     - serious
     - Installed range (STRIPE_BASE, STRIPE_LIMIT, RANGE_VALID). Probes
       draw only from it, both stripes of every swap are checked against
       it, and no swap starts until it is written.
     - bench run range (no probe outside the range, software swap outside
       it refused, no swap before the range is written)
     - planned
   * - R2-2
     - A set has one free way. Slot 0 starts a swap with one stripe there,
       and slot 1 starts another with a stripe in the same set before slot
       0 writes its entries. Both count on the same way, and at the end one
       entry overwrites a valid one.
     - serious
     - Each swap reserves a way in each of its sets at start, and every
       free-way check subtracts the reservations of active slots. A
       software swap with both stripes in one set needs two free ways.
     - bench run swap_ways (two concurrent swaps into a set with one free
       way, software swap within one set)
     - planned
   * - R2-3
     - A line written every 60 cycles, against a read round trip of 80 cycles, is
       dirty at every move decision. It is recopied without end and holds
       its slot, and two such lines stop all swaps.
     - serious
     - After RECOPY_LIMIT recopies, a full-line host write at the ownership
       stage, with the partner staged clean, makes the move itself.
     - bench run recopy_limit (line written faster than the round trip,
       swap completes within the timeout)
     - planned
   * - R2-4
     - The top hot stripe sits in a set whose four ways are taken. Every
       start picks it, finds no way and gives up, so no other hot stripe is
       swapped until a restore.
     - moderate
     - A free way in the hot stripe's set is part of eligibility. A full
       set marks the entry blocked until a restore frees a way, and the
       next eligible entry is tried.
     - bench run full_set (blocked entry skipped, next entry swapped,
       block cleared by a restore)
     - planned
