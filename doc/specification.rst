Hot-stripe reinterleave engine
==============================

The hot-stripe reinterleave engine (``hre``) sits in a four-head pooled CXL
memory expander, between the host port arbiter and the eight DDR5 channel
schedulers. Memory is interleaved over the channels in 16 KB stripes, and the
channel of a stripe is its three low bits. When a few stripes take most of the
traffic, their channels saturate while others idle. The block counts traffic
per stripe, picks the hot stripes and swaps each of them with a cold stripe on
a lightly loaded channel. It copies the data over its swap port while host
traffic continues, and every host request leaves the block with its stripe
replaced where a swap has moved it.

For example, say stripe 0x1205 (channel 5) is hot and stripe 0x3302 (channel
2) is cold. Once they are swapped, a read of any line of 0x1205 leaves the
east port with stripe 0x3302, channel 2 and ``swapped`` set, and a request for
0x3302 goes to 0x1205.

The block takes one request per cycle at 1.0 GHz and never stalls, which is 64
GB/s of 64-byte accesses less the idle cycle in 256 that the arbiter leaves
for table writes (63.75 GB/s). The ports, the registers and the outcomes seen
at them are given in the interface specification.

Units
-----

=========== ============= ===================================================
Region      Module        Contents
=========== ============= ===================================================
remap       hre_remap     four-cycle lookup pipeline, override table
sketch      hre_sketch    sampling, count-min sketch, epochs, cold probes
lists       hre_lists     hot and cold candidate lists
swap        hre_swap      two swap slots, line bits, staging buffer, swap port
config      hre_config    AXI4-Lite registers (clk_cfg)
(trunk)     hre_trunk     scan muxes, regional gates, enable and reset flops,
                          bring-up sweep
=========== ============= ===================================================

Each region runs on its own gated branch of the clock trunk. The SRAM macros,
clock gates and clock muxes sit behind wrappers (``hre_sram_256x64``,
``hre_sram_64x256``, ``hre_clock_gate``, ``hre_clock_mux``).

Remap
~~~~~

A request moves west to east through five register edges. It is captured at E0
and leaves at E4, four cycles later, whatever else the block is doing. The
schedulers are built on this latency, so no stage can stall or hold a request.

==== ============================= ===============================================
Edge Register                      Work in the cycle before the edge
==== ============================= ===============================================
E0   west port flops (ungated)     port buffer and wire from the west pins
E1   table address, S1             set index stripe[7:0] to the four way macros
E2   S2                            macro read, four 24-bit tag compares, way select
E3   S3                            ownership stage, final physical stripe, channel
E4   east port flops               output format, wire to the east pins
==== ============================= ===============================================

The override table is four ``fakeram_256x64`` macros, one per way, with 256
sets indexed by stripe[7:0]. A lookup hits way w when the entry is valid and
its tag equals stripe[31:8]. The mapping is a set of disjoint transpositions.
A swap of A and B writes two entries (A in A's set pointing at B, and B in B's
set pointing at A), so a lookup of either stripe finds its partner. A restore
invalidates both. A stripe with no entry and no active slot is at home.

The table has a single port. In a cycle with ``req_valid`` low (an idle west
cycle) E0 captures no request, and E1 serves one access of all four ways of
one set in place of a lookup. The bring-up sweep has the port first, then the
swap engine, then a software read. The arbiter leaves at least one idle cycle
in 256, so an access can wait up to 256 cycles for its turn.

The ownership stage is the logic between S2 and S3. It compares the request's
stripe with stripes A and B of both swap slots. On a match, the slot's line
bit for the request's line (addr[13:6]) overrides the table result. A bit of 0
sends the request home and 1 sends it to the partner's place. The swap engine
can also force the bit to 1 for the request at the ownership stage (the
recopy-limit move below). A slot keeps one 256-bit vector for both of its
stripes, because line i of A and line i of B move in the same step. The
vectors live in the swap region, and their 256:1 select is placed next to S3.

Count-min sketch
~~~~~~~~~~~~~~~~

Requests leaving the east port are sampled while CONTROL.TRACK_EN is set. The
key of a sample is {host, logical stripe} (34 bits). The sketch has four rows
of 1,024 16-bit counters, one ``fakeram_256x64`` per row with four counters to
a word. Each row hashes the key with a different XOR fold to a 10-bit index
(word index[9:2], lane index[1:0]).

The sketch works in slots of two cycles, a read of all four rows and then a
write back. On a sample the smallest of the four counters, m, is found, every
counter equal to m becomes m+1 (saturating at 65,535), and m+1 goes to the
lists as the estimate. This is the conservative update. A slot can read a word
that the previous slot is still writing, so the min-of-four, the increment and
forwarding from the sample in flight form a loop of two cycles. Forwarding
compares word addresses row by row, and the minimum is registered to split the
loop. Samples are chosen so that the cycle parity of a request does not bias
them. One request is held for the next sample slot, and the k-th request since
the last sample replaces it with a chance of 1/k (1/2, then 85/256 for 1/3,
then 1/4), drawn from a 16-bit LFSR. Every request of a window is then equally
likely to be sampled, whether the window spans the usual two cycles or the four
around a maintenance slot that halves or probes. The price is a dependence on
position within the 16-cycle slot pattern: under back-to-back traffic a request
in such a maintenance slot or in the slot before it is sampled with a chance of
1/4, and every other one with 1/2, so an arbiter with a 16-cycle period gives
four of its positions half the samples of the other twelve.

One slot in eight is a maintenance slot. After an epoch ends (every
EPOCH_LENGTH samples), each maintenance slot halves one word of all four rows,
and the pass takes 256 maintenance slots (4,096 cycles). Otherwise a
maintenance slot makes a cold probe. A slot with no sample also probes while
sampling is live, up to PROBE_BUDGET probes an epoch. Sampling is live while a
request has left the east port within the last 256 cycles. When it is not, the
sketch takes no samples, makes no probes and sends nothing to the lists, so
the sketch and lists gates can close.

A probe reads the minimum of the four counters of one {host, stripe} key and
increments nothing. Four probes (hosts 0 to 3) give the cold figure of a
stripe, their sum (18 bits). The probe walk steps through the stripes of the
installed range that belong to the least-loaded channel of the last epoch,
found from eight per-channel counts of requests leaving the east port. Until
the first epoch ends the walk takes channel 0, and of equal counts the lowest
channel wins.

Each sample carries the table-hit and slot-match bits from the remap. A stripe
that is swapped, mid-swap or outside the installed range updates the sketch
but never enters a list.

Candidate lists
~~~~~~~~~~~~~~~

===== ============ ========================================== ====================
List  Entries      Entry                                      Order
===== ============ ========================================== ====================
hot   HOT_DEPTH    key (34), estimate (16), valid, blocked    descending estimate
cold  32           stripe (32), figure (18), valid, blocked   ascending figure
===== ============ ========================================== ====================

Both lists are register arrays kept sorted in every cycle, and a testbench
assertion checks that. A new value is placed by an associative compare rather
than a search. The new estimate is compared with every entry at once, and each
entry gives Equal, More and Less, as the memory cell does in the FPGA
associative coprocessor article (Associative coprocessor module based on FPGA
for specialized computer systems, section Functional description of the
associative coprocessor module). In the hot list the responders are the
entries whose estimate is at or above the new one, leaving out the entry that
holds the same key. Their number is the new entry's slot, so among equal
estimates the older entry stays first. The responders are counted by an adder
tree, the cascade-of-adders form of the match counter in the same section,
which counts in one cycle where the shift-register form takes a cycle per
entry.

The key-match vector passes a first-responder resolver that keeps the
lowest-numbered match, as the multiple-match resolver of that section and the
first-responder commands of the STARAN chapter (section The STARAN computing
system, commands for multiple responses: find first responder and reset other
responders) do. With the vector correction described below a key never holds
two entries, and the resolver keeps a stray second match out of the count. The
article builds its resolver as a ripple chain in which each responder blocks
the lines above it. At 40 entries that chain takes about 1.2 ns, so the block builds
the same function as a prefix-OR tree. The same resolver picks the first
eligible entry for a swap start.

An update takes three stages:

1. Compare. The responder and key-match vectors are registered.
2. Count. The adder tree has a full cycle.
3. Insert. The key's old entry is removed, the entries between the old and new
   positions shift by one, and the new entry is written at its slot. The entry
   and its slot are broadcast to every flop of the array, so the broadcast is
   duplicated by column.

Estimates arrive at most one per two cycles, so the compare of the next
estimate meets the list before the insert in flight has landed. Its two
vectors are corrected before the count by the same moves that the insert makes
on the list (removing the old entry and shifting by one position at the insert
slot). The bit at the insert slot comes from one compare of the new estimate
against the entry being inserted.

For example, take a hot list [300, 201 (key K), 150, 120, 90] and a new
estimate of 105 for K after an epoch. The entries at or above 105 are 300,
201, 150 and 120, but 201 belongs to K, so the count is 3. K's old entry is
removed and the result is [300, 150, 120, 105, 90]. Counting K's own entry
would have put 105 after 90.

At an epoch end every estimate and figure in the lists, and every estimate in
flight in the three stages, is halved in the same cycle. Halving keeps the
order, so slots found before it stay right. Estimates read from sketch words
not yet halved enter as read.

The cold list works the same way with the order reversed and the stripe as the
key, but its responders are the entries whose figure is below the new one, so a
new figure goes ahead of equal ones and a full list drops its last entry. A
probe result replaces the figure of a stripe already listed, and a sample of a
stripe in the cold list removes that entry. Either list drops an insert whose
stripe is in an active slot.

The cold list also holds the stripes of one channel only. Stage 2 keeps the
channel of the last update that it passed, and an update of another channel
goes to stage 3 with slot 0 and a clear. Stage 3 then empties every entry,
block marks included, and writes the new one at the head. A compare made in the
same cycle sees only the new entry. The probes walk the channel that the last
epoch named, so once an epoch names another channel its first probe result
empties the list, whatever the figures listed before. This matters because no
request reaches an untouched stripe, so no sample would ever take one off the
list, and a full list of them would otherwise drop every higher figure of the
newly named channel. The cost is a 3-bit register and compare and one clear
line per column of eight entries.

HOT_DEPTH is 32. The hot list is the largest flop array in the block (52 flops
an entry), so its depth moves the area more than anything else, and any depth
from 32 to 44 is accepted. Throughput does not depend on it. The trial
synthesis of the whole block at the slow corner, with scan-ready flops, gave
53,870 cells at the planned depth of 40 and 49,329 cells at 32, about 570
cells an entry. The plan sized the block at about 48,000 cells, so the
block takes the depth nearest to it, 32.

Swap engine
~~~~~~~~~~~

Two swap slots run side by side. Each holds stripes A (hot) and B (cold), a
restore flag and the 256-bit line vector. The staging buffer is one
``fakeram7_64x256`` (64 words of 256 bits, 32 lines of two beats), shared by
both slots.

Installed range. Software writes STRIPE_BASE and then STRIPE_LIMIT, and the
second write sets RANGE_VALID. Until it is set, no swap starts, software swaps
included, and no probe is made. Probes draw stripes only from the range, and
both stripes of every swap are checked against it.

A later write of the range can leave listed stripes outside it. The walk no
longer visits them and no request need reach them, so nothing else would
replace them, and a full list of such entries would drop every figure of the
new range. Entries that the start has marked blocked (their set full) are no
candidates either, so the start would never meet them. The block therefore
compares STRIPE_BASE and STRIPE_LIMIT with their values of the cycle before,
on the ungated core clock, and a change marks the cold list stale. The next
probe result empties the list and becomes its only entry, as one of another
channel does, whatever the entries and block marks held before, and the walk
fills the list with stripes of the new range. The lists gate opens one cycle
ahead of the pulse, since the trunk registers its enables. A cold candidate
outside the range that the start still meets, such as a figure probed before
the write, leaves the cold list. A hot candidate outside the range is marked
blocked instead. Its estimate halves every epoch, so estimates of the new
range pass it.

A swap starts when a slot is free, CONTROL.AUTO_SWAP_EN and RANGE_VALID are
set, and the resolvers find an eligible pair in the lists:

* the first hot entry that is valid, not blocked, at or above HOT_THRESHOLD
  and on a channel for which the cold list holds an eligible entry on another
  channel,
* the first cold entry that is valid, not blocked, at or below COLD_THRESHOLD
  and on another channel than the hot stripe.

A hot stripe whose channel holds every eligible cold entry is passed over, so
it can't hold the start for the entries behind it. The lists find the channels
that have a partner with the cold pick itself. In the cycle after every second
list write or new COLD_THRESHOLD the pick runs for one channel in turn, in place
of the hot candidate's, and records whether the first eligible cold entry of
another channel is at or below the threshold. Each hot entry reads its
channel's bit a cycle later, which keeps the hot pick's path as short as
before. Under traffic the scan passes every channel in about 32 cycles. A bit
keeps the finding of its last scan, so once the lists fall quiet a channel
scanned before the last write can lag the list until the lists change again.
A compare of every cold figure with the threshold would avoid the lag, at the
cost of 32 comparators and more area than the grade's band leaves.

A take or a block mark waits in its list's queue for a pipeline slot without
a sample. While one waits the candidates read as invalid, so that no start is
tried on a pair whose stripes are about to leave or be marked.

The engine reads both table sets in idle west cycles. A stripe found in the
table leaves its list. Each active swap slot has reserved one way in each of
its two sets, and every free-way check subtracts those reservations. A restore
reserves no way, since its stripes keep their entries. A set with no
free way marks its entry blocked (hot or cold), because a swap that cannot
write its entries must not start. A free way in the hot stripe's set is
therefore part of hot eligibility. The start is then tried again with the next
eligible entry, so one hot stripe in a full set does not stop the others. The
blocked marks clear when a restore frees a way. Otherwise the slot reserves
one way in each set, both stripes leave both lists (every host's entry of a
stripe in the hot list), and the slot becomes active with its line bits at 0.
A start takes slot 0 when it is free, otherwise slot 1.

A software swap takes the same checks and the same reservations, but needs
neither list nor AUTO_SWAP_EN. When both of its stripes fall in one set it
needs two free ways there. A stripe is never in two slots, nor in a slot and
the table at once, except for the stripes of a restore, which keep their
entries until the restore ends. The reasons for a refusal are listed in the
interface specification.

Line pairs. For each line i the engine reads A[i] and B[i] over the swap port
into staging, and later writes A's data to B's place and B's data to A's
place. From the read command on, it watches every host write to line i of A or
B at the ownership stage, and it also counts writes to the line that were
already in S3 or at the east port when the read command left. The move of line
i is decided at the ownership stage, in a cycle m with the request R(m)
standing there. It goes ahead only if the line pair is clean (no write seen),
the engine holds credits for both writes, and R(m) is not to line i of A or B.
Otherwise it waits a cycle, or if the pair is dirty the lines are read again
(a recopy, counted in RECOPY_COUNT).

====== ======================================================================
Cycle  Event
====== ======================================================================
m      R(m) at the ownership stage uses the old mapping, the move is decided
m+1    line bit i flips, so R(m+1) uses the new mapping
m+2    swap port writes A[i] data to B's place, then R(m) leaves the east port
m+3    swap port writes B[i] data to A's place, then R(m+1) leaves
====== ======================================================================

Each write command carries two data beats that follow it in command order.
R(m) is the one request that leaves between the two writes, which is why it
must not be to line i. Requests that used the old mapping have all left by
cycle m+2, and those that use the new one leave after the second write.
Correctness therefore rests on the ordering contract of the interface
specification (one issue order for both ports, the swap command first within a
cycle, and same-line order kept downstream). No idle west cycle is needed for
a move. A pair takes eight staging accesses (four beats in and four out), so a
pair can move every 8 cycles and a swap of 256 pairs takes about 2,048 cycles.

Recopy limit. A line that is written more often than the read round trip would
be recopied without end and hold its slot. After RECOPY_LIMIT recopies of line
i, a full-line host write (opcode 01) to line i of A or B that reaches the
ownership stage while the partner's line is staged clean makes the move
itself. The engine flips line bit i for that write, sends the partner's
staged data to the vacated place on the swap port, and the host write leaves
the east port for its new place in the same cycle. The new bit holds for every
later request. No copy of the written line is needed, because the host write
replaces all 64 bytes.

End of a swap. When all 256 lines have moved, the engine writes both table
entries into the reserved ways in idle west cycles. It releases the slot only
after the last lookup that read the old table has left S3, because until then
that request still depends on the slot's line bits. A restore (software only,
SWAP_COMMAND with stripe A) runs the same way with the line bits starting at 1
and the partner taken from the table, and it invalidates both entries at the
end.

Credits. The engine holds 8 outbound credits after reset and issues a command
only while it holds one. It moves a line pair only while it holds credits for
both writes. The channel controllers hold 2 inbound credits for read
responses. ``swp_out_credit`` is captured in an ungated flop, since the swap
gate can be closed when it arrives.

Read response check (release 1.1). ``hre_swap_echo`` checks each response
as the interface's Read response check describes, in two steps so that no
path runs from the input port into the staging macro:

* In the cycle of beat 0 the id from the port selects the entry's pending
  bit and slot. A response whose id names no outstanding read, or the read
  whose response completes in this cycle, does not set the inbound data
  flop, so neither beat reaches the staging macro.
* The op and line address are captured with beat 0 and compared in the next
  cycle with the read's place and line, taken from the entry and the slot.
  Beat 1 enters the inbound data flop only if beat 0 passed both checks, so
  a mismatch leaves the copy unstaged and the read pending, and a beat
  without a beat 0 is ignored.

A dropped response returns its credit through the same credit flop, in the
cycle that an accepted one would. A response in the first cycle after reset
or while the swap gate is closed is caught by an ungated flop (with its id),
which opens the swap gate and is taken by the gated side as a response with
no outstanding read. The port's ``swp_in_cmd_valid`` also opens the gate,
so that beat 1 always finds it open. The catch flop is cleared by
``rst_n`` itself, since the reset flop still holds in the first cycle after
reset. The error record (flag, count, first id and cause)
sits in the swap region and is read straight across into STATUS like the
other core status bits. The clear is a toggle from the configuration
registers, like the software command. While the flag is set the read pick
is held off, and the clear marks every pending read for a new read (or, on
an entry in a forced move, gives it up) and empties the count of reads in
flight.

Ordering rules settled by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The move rule above was model-checked in Murphi before the swap engine was
written (``model/``, run by ``make model``). Each rule below is one that a
faulty variant of the models broke, and each of those counterexamples is
replayed by the testbench runs swap_collisions and forced_moves.

* A read command of line i counts a host write to that line as later than
  the read if the write is in S3 or on the east port in the cycle of the
  command, or reaches the ownership stage in that cycle or after it.
  Without this the move copies stale data.
* The move waits while any request to line i of A or B, a read as well as
  a write, is at the ownership stage. Otherwise a read of B[i] between the
  two writes returns A's data.
* The line bit flips at the edge after the decision, not one later.
  Otherwise the first request after the decision reads the wrong place.
* The slot stays active until the last lookup that read the old table has
  passed the ownership stage. The models show one edge after the last table
  write to be enough, and the engine keeps four.
* A forced move needs a full-line write (a partial one would merge into
  the partner's data), a clean partner copy, and drops a read response of
  the forcing side that is still in flight.

Dirty marks are kept per side, and the recopy count covers both sides and
clears only when the line moves. The models cover one pair, one line and
one slot, with read latencies of two and three cycles. They leave out the
second slot, restores, the swap start, credits and the staging port, which
the testbench covers.

Configuration
~~~~~~~~~~~~~

The config region is an AXI4-Lite slave on clk_cfg holding the control and
threshold registers, the installed range, the software command registers and
the indirect read-back of the table and lists. Core logic reads the
configuration flops directly, and the config region reads core status and
counters directly. Every path between clk_core and clk_cfg is a single-cycle
timed path of 1 ns, and there is no synchronizer.

A clk_cfg edge comes with every other clk_core edge, so a clk_core signal must
hold for two clk_core cycles to be seen by clk_cfg. Only levels and toggles
cross between the domains. A software command or an indirect read sets a
request toggle in the config region, the core region that does the work
compares it with a seen flop of its own, and an acknowledge toggle returns
with the result. A pending request (toggle and seen flop differ) also keeps
the target region's gate open. A register write lands at a clk_cfg edge, and
clk_core logic sees the new value from the next clk_core edge.
From release 2.3 the settings are held in clk_core and the toggles and
decoded command values reach the core through one clk_core flop each (see
Grade base B).

Clocks and trunk
----------------

Three clocks enter at the center of the north edge: clk_core (1.0 GHz),
clk_cfg (500 MHz, clk_core divided by 2 outside the block with its rising
edges aligned) and scan_clk (100 MHz, scan shift only). None is asynchronous
to another.

clk_core and clk_cfg each pass a root mux (``u_trunk/u_mux_core``,
``u_trunk/u_mux_cfg``) that selects scan_clk when ``scan_mode`` is 1. The
clk_core trunk runs from the root down the center line of the die to four
taps, with the trunk and every clock wire on M5 to M7. At each tap one
regional clock gate (``u_trunk/u_gate_<region>``, an ICG whose test enable is
``scan_en``) drives the leaf tree of its region. clk_cfg has a single tap and
gate, ``u_trunk/u_gate_config``, in the north strip. The tree builder grows
the leaf trees below the gates and gets the tap nets as its clock nets.

====== ================= ======== =================================================
Region Gate              Root     Leaves
====== ================= ======== =================================================
remap  u_gate_remap      clk_core S1 to E4, table access, the four table macros
sketch u_gate_sketch     clk_core sample and slot logic, the four sketch macros
lists  u_gate_lists      clk_core hot and cold arrays, update stages
swap   u_gate_swap       clk_core slots, line vectors, swap port, staging macro
config u_gate_config     clk_cfg  AXI4-Lite slave and registers
====== ================= ======== =================================================

The macros hang on the gated leaf tree of their region, not on a separate
macro tree. A few flops stay ungated and hang on a balanced ungated net at
their region's tap: the 73 west port flops, the ``swp_out_credit`` capture
flop, the five enable flops, the two reset flops, the 10 flops of the
bring-up sweep and the 65 flops that watch the installed range (a copy of
STRIPE_BASE and of STRIPE_LIMIT and the pulse that renews the cold list).
Release 1.1 adds the seven flops that catch a response the swap clock
misses (its flag and id).

Each gate enable is registered one cycle ahead, in a flop placed at its tap.
The busy terms come from leaf flops all over the region, and the gate latches
its enable at the tap clock, which is earlier than the leaves by the leaf tree
delay. Registering the enable near the gate keeps that lost delay off the long
path. The enable flop resets to 1 and is also forced on by reset and the
bring-up sweep, so every gated flop sees its synchronous reset and the macros
see the sweep. The remap enable takes the ``req_valid`` port itself, so a
request caught at edge n finds its gate open at edge n+1, and it also takes
the next-state valids of the pipeline and the east valid flop, so that
``rmp_valid`` falls before the gate closes. The swap enable is on while a slot
is active, a software command is pending, reads or credits are outstanding, or
the credit input flop is set. The sketch gate is also opened by the remap when
tracking is on, and the lists gate by the sketch and the swap engine, because
a pulse sent into a stopped region would be lost.

The root muxes, gates and tree buffers are LVT, with SLVT where the insertion
delay needs it, whatever threshold synthesis uses for the logic. These few
hundred cells do not move the SLVT share. On the routed database at SS and FF,
the project's scripts measure the insertion delay to every flop and macro pin (at most
350 ps) and the skew within each clock (at most 80 ps). The clk_cfg leaves are
balanced to the mean insertion of clk_core, so that the crossings between the
two keep their hold margin.

Modes and scan
~~~~~~~~~~~~~~

===== ============================ ==========================================
Mode  Settings                     Clocking
===== ============================ ==========================================
func  scan_mode = 0, scan_en = 0   clk_core and clk_cfg, gates follow enables
shift scan_mode = 1, scan_en = 1   every flop on scan_clk, every gate open
===== ============================ ==========================================

There are eight scan chains, stitched by location after placement. Each chain
stays within one clock tree, so chains 0 to 6 hold clk_core flops and chain 7
the clk_cfg flops. The scan flop (SDFH) has only an inverted output, so the
chains invert and a shift test must expect the parity of each chain.

Reset and bring-up
------------------

The block has one reset, ``rst_n``, synchronous to clk_core and active low. It
resets both domains, and there is no reset of one domain alone. ``rst_n`` is
captured in the clk_core reset flop, and the clk_cfg reset flop takes the
result over the timed 2:1 crossing. Every functional flop has a synchronous
reset or none, because the kit's scan flops have no asynchronous reset.

The interface specification requires ``rst_n`` low for at least 8 clk_core
cycles. The figure is the sum of the steps a reset must pass:

============================================================== ==============
Step                                                           clk_core edges
============================================================== ==============
reset flop captures ``rst_n``                                  1
enable flops are forced on                                     1
gates pass the next edge                                       1
gated flops take the reset (pipeline, swap port, credits)      1
clk_cfg reset flop, then the config flops (two clk_cfg edges)  4
============================================================== ==============

In practice the clk_cfg steps overlap the clk_core steps. In the worse phase
of clk_cfg every flop of both domains is in reset after the fifth edge, and
the outputs are low from the sixth. A reset of 8 cycles gives each domain at
least two edges of its gated clock in reset.

After ``rst_n`` rises, a sweep of 256 cycles clears the table and the sketch,
using the macro ports unconditionally. Let r be the first cycle with ``rst_n``
high. In cycle r+1+k (k from 0 to 255) the sweep writes set k of all four
table ways invalid and word k of all four sketch rows to zero, and
STATUS.READY is set from cycle r+257. A request driven in cycle r+256 is
captured at E0 at the end of that cycle and enters S1 with READY set, after
the last table set has been written. Requests driven earlier are dropped. The
clk_cfg domain leaves reset at the first clk_cfg edge after the clk_core reset
flop falls.

``rst_n`` clears the override table and the slots, while memory keeps the
swapped data. The interface specification allows it only together with a
reinitialisation of the expander memory, or after software has restored every
swap.

Floorplan
---------

The outline is a rectangle with the north-south side 1.5 times the east-west
side, at 53% utilization counted on the scan-inserted netlist:

   core area = (cell area + macro area) / 0.53

The macro area is 8 x 16.72 x 42.0 + 33.25 x 46.8 = 7,174 um2. With about
5,500 um2 of cells the core is 23,900 um2, which is 126 um east-west by 189 um
north-south. Each 100 um2 of cells adds about 190 um2 of core. The trial
synthesis fixes the cell area and with it the size. The limit on the aspect
applies to the die, so the core-to-die margin on the north and south sides
must be 1.5 times the margin on the east and west sides.

Regions are placed from the data flow:

* remap, a band across the upper middle, level with the ``req_`` pins (west)
  and ``rmp_`` pins (east). The four table macros form two face-to-face pairs,
  each pair facing a channel that holds its tag compares. The four macros take
  67 um of the 126 um width, which leaves about 59 um for the two channels,
  the west port flops and S1 at the west end, and the ownership select, S3 and
  the east port flops at the east end.
* sketch, lower west. The four row macros face one channel that holds the
  hashes, the min-of-four and the update logic. The sketch has no fixed
  latency, so it can sit far from the east port.
* lists, lower center, under the trunk, between the sketch that sends
  estimates and the swap engine that takes candidates. It is dense with flops
  and holds no macros.
* swap, lower east, beside the ``swp_`` pins. The staging macro faces east.
  The line vectors and the slot registers sit at the north edge of the
  region, next to S3, because the ownership stage reads them in the same
  cycle.

Placement holds the lists to their region with a fence during global
placement. Left free, the placer split them over the sketch rows and the
staging macro and pulled them north, mainly toward the slot registers, whose
stripes (128 bits in all) go to the compare of every list entry. The fence is the
column between the sketch rows and the staging macro, from the core bottom up
to the remap band. That column holds less than the lists need at the
placement density, so the fence also takes a shoulder to the west over the
sketch rows. The fence is removed after global placement, so that the repair,
clock and hold buffers of later steps are placed freely. Run 13 compares the
two placements.
* config, the west half of the north strip, under the ``axil_`` pins.

::

             axil_              clk_core clk_cfg scan_clk    rst_n scan_
          +------------------------------------------------------------------+
          | config                      root                                 |
          |                              |                                   |
          |        +--+    +--+          |          +--+    +--+             |
   req_ ->|   E0 S1|W0|>  <|W1|      remap tap      |W2|>  <|W3| own S3 E4   | -> rmp_
          |        +--+    +--+          |          +--+    +--+             |
          |                              |                  line bits        |
          | +--+    +--+                 |                       +---------+ |
          | |R0|>  <|R1|                 |                       | staging |>| <- swp_
          | +--+    +--+                 |                       +---------+ |
          | |R2|>  <|R3|  sketch tap - lists tap - swap tap                  |
          | +--+    +--+         hot and cold lists   swap engine            |
          +------------------------------------------------------------------+

The drawing is not to scale. W0 to W3 are the table ways, R0 to R3 the sketch
rows, and > or < marks the pin edge of a macro.

Both macro types have their pins on the M4 layer along the west edge of the
master (the 42.0 um edge of ``fakeram_256x64`` and the 46.8 um edge of
``fakeram7_64x256``), and they block M1 to M4 only, so M5 to M7 pass over
them. The west macro of each pair (W0, W2, R0, R2) and the staging macro are
placed mirrored (MY) so that their pins face east. The macro inputs need about
50 ps of hold at every corner, so each pin edge keeps room for hold buffers.

===== ============================================================ =====
Side  Pins                                                         Count
===== ============================================================ =====
West  ``req_valid``, ``req_data``                                  73
East  ``rmp_`` (upper, level with the remap band)                  77
East  ``swp_`` (lower, beside the staging macro)                   614
North ``axil_`` (west half)                                        106
North ``clk_core``, ``clk_cfg``, ``scan_clk`` (center)             3
North ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``,          19
      ``scan_out`` (east half)
===== ============================================================ =====

Pins go on M4 on the east and west edges and on M5 on the north edge. The east
edge is the crowded one, with 691 pins. At a pitch of two M4 tracks (96 nm)
the 614 swap port pins need 59 um, and the lower east edge has well over 100
um.

Power grid
----------

The rails are on M1 and M2, with straps up to M7 as the flow needs them and M5
and M6 straps over the M4 supply stripes of each macro. The top grid uses M8
and M9 only. The block is fed through segments of its M9 straps, each as long
as a pad, placed at most 50 um apart on each rail, and the IR run takes those
segments as its sources.

For IR analysis each ``fakeram_256x64`` draws 3 mW and the ``fakeram7_64x256``
5 mW, 29 mW of macros in about 0.024 mm2. With the cells the block runs at
about 2.1 to 2.5 W/mm2 by estimate. Point feeds 50 um apart would give an
estimated 3.5 to 4.2% drop at that density, which is why the feed is stated as
strap segments. The static drop must stay within 3% of the supply on each
rail, measured from the feed segments. In a hierarchy the drops of the levels
add, so the limit is shared between them. The drop of the chip grid down to
these segments comes out of the chip's share and is not part of the block's
3%.

Timing budgets
--------------

Budgets are at SS, 0.63 V and 100 C with 5% OCV. Hold is also checked at FF,
with 8 ps of uncertainty. Port delays count from the mean clock arrival at the
block's registers, and every port has a minimum delay of 0. The SRAM macros
have a typical view only, so their 218 ps clock-to-output is derated by 10% to
240 ps and every figure on a macro path is an estimate. For a flop-to-flop
path on clk_core the budget takes about 90 ps clock-to-output, 40 ps setup for the scan
flop, 30 ps uncertainty and about 50 ps of OCV over a full cycle, which leaves
about 790 ps of logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Path
     - Derivation (ps)
     - Plan
   * - table macro read to S2
     - 1000 - 30 - 50 OCV - 240 - 40 setup = 640
     - tag compares in the macro channels, the table clocked a little early
       if needed
   * - E0 to table address
     - 1000 - 30 - 50 - 90 - 50 macro setup = 780
     - set index wired across the band to the farthest way
   * - west input
     - 1000 - 450 - 30 = 520, including setup
     - port flops at the west edge, and the same budget covers ``req_valid``
       to the remap enable flop at the tap
   * - east output
     - 1000 - 400 - 30 = 570, from the E4 clock to the pin
     - S3 and the east port flops at the east edge
   * - swap port input
     - 1000 - 500 - 30 = 470, including setup
     - capture flops at the lower east edge
   * - swap port output
     - 1000 - 450 - 30 = 520, from the clock to the pin
     - launch flops at the lower east edge
   * - AXI4-Lite in and out
     - 2000 - 900 - 40 = 1060
     - config under the ``axil_`` pins
   * - clk_core and clk_cfg crossings
     - 1000 - 40 - setup - skew between the trees
     - single cycle, both trees balanced to the same mean insertion
   * - enable flop to its gate
     - 1000 - 30 - 215 tap to leaf - 50 ICG setup - 90 = 615
     - enable flop placed next to its gate
   * - list compare, count, insert
     - 790 each
     - three stages, insert broadcast duplicated by column
   * - sketch loop
     - two cycles, 640 from the macro read to the registered minimum
     - forwarding per row, minimum registered

Crossings between clk_core and clk_cfg take the clk_cfg uncertainty (40 ps)
and the alignment budget of 40 ps on top of it in both directions, 80 ps for
setup and 48 ps for hold (see Alignment budget under Release 2.3). Their hold
check is on the shared edge, so the difference between the arrivals of the two
trees is the whole hold margin. This is why
the clk_cfg leaves are balanced to the clk_core mean.

The clock tree has 350 ps to the farthest leaf. An RVT tree would need about
430 ps, so the budget below assumes LVT cells throughout, and SLVT where the
measurement needs it, first in the trunk repeaters and the top leaf level. In
the kit's SS Liberty an LVT BUFx4 is about a fifth faster than the RVT one (59
ps against 74 ps from a 40 ps slew into 23 fF), which on its own brings the
tree to about 350 ps with nothing to spare.

===================================================== ============ ======
Stage (ps)                                            RVT estimate Budget
===================================================== ============ ======
root mux                                              45           45
trunk, north edge to the farthest tap (about 145 um)  115          80
regional gate                                         65 to 80     60
leaf tree, four levels                                200          155
total                                                 about 430    340
===================================================== ============ ======

The remap tap is nearer the root than the other three. Its leaf tree spans the
width of the band and is balanced to the lower taps so that the skew over all
clk_core leaves stays within 80 ps.

Synthesis maps logic to RVT first and uses LVT and SLVT only for repair and
the clock tree, which keeps SLVT under 32% of the cells.

Gating and idle power
---------------------

At least 85% of the flops must sit behind a regional gate. Only the 156
ungated flops listed above (163 on 1.1) are outside, against about 3,700
flops in the lists alone, so over 95% are gated.

======= ==================================================================
Gate    Open while
======= ==================================================================
remap   ``req_valid`` is high, a pipeline valid is set or about to be set,
        the east valid must fall, or a table access is pending
sketch  sampling is live with TRACK_EN set, a slot or halving pass is in
        progress, or the remap is busy with TRACK_EN set
lists   an update or read-back is in flight, the sketch or swap engine is
        busy, or STRIPE_BASE or STRIPE_LIMIT has just changed
swap    a slot is active, a software command is pending, reads or credits
        are outstanding, the credit input flop is set, or (release 1.1) a
        response arrives, the ungated response flop is set or an echo clear
        is pending
config  an AXI4-Lite transfer or a toggle handshake is in progress
======= ==================================================================

Every gate is open during reset and the bring-up sweep. With no traffic, the
remap gate closes a few cycles after the last request leaves, and the sketch
and lists gates close about 256 cycles later, when sampling stops being live.
The swap gate closes once no slot is active and nothing is outstanding, and
the config gate once the AXI port is quiet. The testbench holds each enable
low after these settle times from the last cause that the ports show: remap
4 cycles after the last request on the east port, sketch 8 and lists 16
after live sampling ends, swap 24 after the last swap-port transfer or
credit with nothing outstanding, and config 4 ``clk_core`` cycles after the
last AXI valid. A halving walk still running and an automatic start attempt
keep the sketch, lists and swap gates open longer. Then only the two root muxes, the
trunk to the taps, the clock pins of the five gates and the ungated flops keep
switching, besides leakage. Idle standard-cell power (no traffic, sampling or
swap) must be at most 18% of the power of the sustained workload.

Speed grade 1.2 GHz
-------------------

The speed grade ``hre_fast`` serves an expander whose core PLL runs at 1.2
GHz. It has the function of release 1.1 (the 1.0 RTL with the read response
check), implemented anew from synthesis to GDS at the faster clock, and it
must pass the testbench of release 1.1 unchanged. Releases 1.0 and 1.1 are
built beside it and are not changed by it. The RTL is changed for speed only
where a placed or routed report shows that placement, threshold voltage and
sizing cannot close a path, and never in its latency or port behaviour.

The grade takes one request per cycle, which with the arbiter's idle cycle
in 256 is 64 B x 1.2 GHz x 255/256 = 76.5 GB/s. Every request takes exactly
4 clk_core cycles (3.33 ns) from the west port flop to the east port flop.

========= ========== ===== ===== ===============================================
Clock     Period     Setup Hold  Source
========= ========== ===== ===== ===============================================
clk_core  0.8333 ns  30 ps 8 ps  core PLL
clk_cfg   1.6667 ns  40 ps 8 ps  clk_core divided by 2 outside, edges aligned
scan_clk  10 ns      40 ps 8 ps  scan shift only
========= ========== ===== ===== ===============================================

Setup and hold give the clock uncertainty, and crossings between clk_core
and clk_cfg take 40 ps of setup uncertainty in both directions. The
constraints give the periods in whole picoseconds (833 ps and 1666 ps), on
the safe side. Cells and nets take 5% OCV early and late, and the SRAM
macros 10% in its place, because their view is typical-only. The modes are
func and shift, as in 1.0.

Port budgets
~~~~~~~~~~~~

The external delays stay in picoseconds as 1.0 has them, because the output
paths of the neighbours and the flight to the channel controllers do not
shrink with the period. The time inside the block is the period less the
external delay and the setup uncertainty. For an input it includes the setup
of the capture flop, and for an output it runs from the launch clock to the
pin. Reset, the scan controls (``scan_clk`` included, a data input in mode
func) and the scan chain ports keep half a cycle of their clock. In mode
shift every port keeps 4 ns of the 10 ns scan_clk period, as in 1.0.

==================================== ======== ============= ===========
Ports                                Clock    External (ps) Inside (ps)
==================================== ======== ============= ===========
``req_`` (west, input)               clk_core 450           353
``rmp_`` (east, output)              clk_core 400           403
``swp_`` inputs (east)               clk_core 500           303
``swp_`` outputs (east)              clk_core 450           353
``axil_`` inputs and outputs         clk_cfg  900           726
reset, scan controls, chains 0 to 6  clk_core 416           387
``scan_in[7]``, ``scan_out[7]``      clk_cfg  833           793
==================================== ======== ============= ===========

Internal budgets
~~~~~~~~~~~~~~~~

The budgets are at SS, 0.63 V and 100 C with the OCV above. For the flops the
budgets take the scan flop SDFHx1 (RVT) of the kit's SS Liberty at 40 ps of slew and
2.88 fF, about 106 ps clock-to-output and 33 ps setup. The regional gates are
ICGx4 (LVT) in the netlist, with about 52 ps of enable setup in the SS
Liberty. The Liberty of both macro types gives 218 ps clock-to-output and 50
ps of setup and of hold on every input, at any slew and load. The SRAM read
budget counts the 10% macro derate on top of the 5% OCV (252 ps), which is
on the safe side, since the timer applies the macro derate in place of the
5% (240 ps) and so gives the read paths about 9 ps more. Dividing by 1.05
takes the 5% off the rest of the path.

=================================== =========== ==================================================
Path class                          Budget (ps) Made of (ps)
=================================== =========== ==================================================
flop to flop                        627         (833 - 30 - 33 setup) / 1.05 - 106 clock-to-output
SRAM read to the next flop          496         (833 - 30 - 252 clock-to-output - 30) / 1.05
flop to a macro input               611         (833 - 30 - 50 macro setup) / 1.05 - 106, less
                                                any early macro clock
swap port input into the fill data  303         833 - 500 - 30, with the capture flop's setup
clk_cfg and clk_core crossings      618         (833 - 40 - 33) / 1.05 - 106 in one clk_core
                                                cycle, less the skew between the trees
list count and insert stages        627         flop to flop, against 786 at 1.0 GHz
sketch two-cycle loop               496         macro read to the registered minimum, then 611
gate enable to the gate at its tap  394         (833 - 30 - 52 ICG setup) / 1.05 - 215 tap to
                                                leaf - 106
hold, flop to flop                  8           over the flop's hold, at SS and FF
hold, into a macro input            58          50 macro hold + 8, at every corner
=================================== =========== ==================================================

Synthesis at 833 ps maps the compare and select cones after the SRAM reads,
the lists and the sketch loop with LVT where they need it, and timing repair
takes SLVT on the worst cones. An early macro clock would buy read time only
within the 80 ps skew limit and take the same time from the paths into the
macros, so the macros keep the clock of their region's tree. The enable
flops stay beside their taps. Hold closed at +7.4 ps in 1.0 (run 15), and
LVT and SLVT cells are faster at FF, so hold buffers are RVT.

The swap port input was expected to be the largest gap.
``swp_in_data_valid`` enables the 256 fill data flops, and in 1.0 its worst
path used about 437 ps inside the block (33.4 ps of slack in 470 ps,
sign-off run 15), about 134 ps more than the grade allows. The placed
report of the grade showed the path met with threshold voltage and sizing
of the enable's fan-out (+106.9 ps at placement, +11.5 ps routed at SS in
run 23), so the port's capture is the same as in 1.0.

In 1.0 the worst crossing from clk_cfg to clk_core had 38.5 ps of setup
slack at SS over 1 ns (integration notes, Alignment of clk_cfg), so the same
cones would be about 128 ps short over 833 ps and leave no alignment
window. Synthesized with LVT and repaired with SLVT, the worst crossing has
+24.8 ps at SS in run 23, and the crossings stay timed single-cycle paths
without a register stage. The window derived from SS setup and FF hold
together lets clk_cfg arrive up to 24 ps late and 23 ps early (integration
notes, Speed grade 1.2 GHz).

Outline
~~~~~~~

The outline is sized as for 1.0, at 53% utilization of the grade's own
scan-inserted netlist and 1.5:1. Where that die lies within 2% of the 1.0
die (28,270 to 29,420 um2), the grade keeps the 1.0 outline, pins, pin order
and macro places, and it is a drop-in for the chip floorplan. Otherwise the
outline is derived anew and the pins are placed again. The floorplan stage
of the grade gives the areas (``outline from the netlist`` in its log).

============================== =========================================
standard cells                 7,824.5 um2
macros                         7,174.0 um2
core at 53%                    28,299.1 um2
die at 53% and 1.5:1           139.212 x 208.818 um (29,070 um2)
1.0 die                        138.672 x 208.008 um (28,845 um2)
utilization of the 1.0 core    53.4% of 28,086 um2
============================== =========================================

The die at 53% lies inside the 2% band, so the grade keeps the 1.0 outline.

Power and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro power for IR analysis (3 mW and 5 mW) holds at 1.0 GHz, so the
grade scales it to 3.6 mW for each ``fakeram_256x64`` and 6.0 mW for the
``fakeram7_64x256``. The static drop must stay within 3% on each rail. The
1.0 drops of 1.67% and 1.86% (run 15) scaled by 1.2 give an estimate of
about 2.0% and 2.2% before any added leakage. The integration notes give the
grade's measured drop and the share left to the chip.

Synthesis maps the logic to RVT and LVT, with LVT where a cone needs it, and
SLVT is used only in the clock tree and timing repair. SLVT must stay at or
below 32% of the cells, counted over every cell. The trunk limits of 1.0
stay, so insertion is at most 350 ps to every flop and macro and skew at
most 80 ps within each clock at SS. At least 85% of the flops must sit
behind a regional gate. Idle standard-cell power must be at most 18% of the
workload's at 1.2 GHz with the grade's threshold-voltage mix. The mix below
comes from the final layout of the grade in run 23, against 1.0 (run 15).
Shares are of all standard cells, and the idle leakage is at TT, as a share
of the idle standard-cell power.

.. table:: Threshold-voltage mix of the grade

   ========================= ================= =================
   Figure                    1.0               Grade
   ========================= ================= =================
   RVT cells                 52,089 (92.5%)    46,967 (81.0%)
   LVT cells                 2,881 (5.1%)      6,811 (11.8%)
   SLVT cells                1,352 (2.4%)      4,183 (7.2%)
   idle leakage at TT        0.036 mW (6.2%)   0.079 mW (11.2%)
   idle standard-cell power  3.39%             3.37% of the workload's
   hold buffers              2,504             2,345
   ========================= ================= =================

Spare cells (release 2.1)
-------------------------

Release 2.1 is the 1.2 GHz grade with islands of spare cells in its base
layers, so that a small functional fix found after the base masks are made
can be done in the metal and via masks alone. Release 2.0 has no spares, and
any such fix to it would need a full respin. Everything else is as in 2.0:
the function of 1.1, the clocks, periods, limits, testbench and port
budgets, and the 1.0 outline, pins, pin order and macro places, so 2.1 is a
drop-in for 1.0, 1.1 and 2.0. The level ``hre_fast`` builds 2.1, and 2.0 is
rebuilt from its release commit.

The spare gates drive nothing and the spare flops drive only their scan
chains, so the netlist stays equal to the 1.1 RTL and the testbench runs
unchanged. Scan shift runs through the longer chains. The four-state reset
check runs on the RTL, which has no spares. Equivalence, power and IR
analysis take the spares as ordinary cells.

Islands
~~~~~~~

An island is a group of RVT cells placed together and held fixed.

.. table:: Cells of an island

   ========= ===== ==========
   Cell      Count Width (um)
   ========= ===== ==========
   INVx2     2     0.216
   BUFx4     1     0.378
   NAND2x1   2     0.324
   NOR2x1    2     0.324
   AND2x2    2     0.324
   OR2x2     1     0.324
   XOR2x1    1     0.648
   AOI22x1   1     0.540
   AO22x1    2     0.486
   SDFHx1    1     1.350
   TIELOx1   1     0.162
   TIEHIx1   1     0.162
   total     17    6.912
   ========= ===== ==========

The widths are those of the kit's RVT LEF, and a row is 0.27 um high. The
cells take 6.912 um of row, so an island holds 1.866 um2 of cells. They are
laid out as two rows of 3.510 and 3.402 um, in a box of 3.51 x 0.54 um. A
tie-low and a tie-high cell hold every input, and the outputs stay open. An AO22 serves as a 2:1 select with one of the
inverters, or as an AND2 with one pair tied low.

The island's flop has its clock pin on the gated branch of the region that
it sits in (``u_trunk.u_gate_<region>.u_icg``), its D input tied low, and it
is a scan flop in the chain of its clock. It is connected before the clock
tree is built, so the tree is balanced with it and a later fix adds no sink.
A fix that uses it finds it already tested, and the chains stay as they are.

Islands are inserted after global placement and before the clock tree,
legalized on row sites and fixed, and the other cells are legalized around
them. The gates and ties get dont_touch, so that timing repair, buffer
removal and the repair of tie fan-out leave them alone. The flops cannot
have it, because the tree builder stops at a dont_touch flop. The flow keeps
them by name instead and checks at the end that every spare of the plan is
in the final DEF, counted by kind and region.

Places and count
~~~~~~~~~~~~~~~~

Islands sit on a staggered grid over the standard-cell rows. Grid rows are
20 um apart with an island every 20 um along them, and every other grid row
is shifted by 10 um. A cell at a distance dy (0 to 20 um) from one grid row
lies 20 - dy from the next. The two rows together have an island every 10 um
in x, so if the nearest island of the first row is u um away in x (0 to 10
um), the nearest of the second is 10 - u away. The cell is then within
min(u + dy, 30 - u - dy) um of an island, which is at most 15 um, measured
from cell centre to island centre (Manhattan). A square grid of the same
pitch without the shift would give 20 um at the centre of each square.

Every cell must lie within 20 um of an island, so the stagger leaves 5 um
for moves. A grid place on one of the most crowded gcells of the 2.0 routing
moves to the nearest free row space, and a move of up to 5 um leaves every
cell within 20 um of an island. Islands are then added until:

* every standard cell is within 20 um of an island, which covers longer
  moves and grid places that fall on a macro,
* each region (remap, sketch, lists, swap, config) holds at least three,
* six lie within 20 um of the EPOCH_LENGTH register
  (``u_config.epoch_length_q``), for the reason given below.

The standard-cell rows cover the core (28,086 um2) less the macros with
their 1 um halo (8,310 um2), which leaves 19,776 um2, or about 49 grid
places at one per 400 um2. The layout of run 26 has 83 islands: 65 from
the grid, 15 more for cells out of reach (port buffers and flops along the
die edges and in the channels between the table ways), 2 for the config
region and 1 beside the EPOCH_LENGTH register. By region they are remap 6,
sketch 10, lists 26, swap 37 and config 4, and the farthest standard cell
lies 18.5 um from an island.

Tap islands
~~~~~~~~~~~

Beside the enable flops of each regional gate (``u_trunk.en_<region>_q``)
sits a tap island: two SDFHx1 scan flops on the ungated clock of that region
(clk_core, or clk_cfg for config), an LVT INVx2, AND2x2 and OR2x2, and a
tie-low and a tie-high cell. Its cells take 3.888 um of row (1.050 um2), in
two rows of about 2 um.
From release 2.3 the swap tap island holds a third SDFHx1 in a row of its
own above the two (see Grade base B).

A sticky status bit, or a new term in a gate enable, must see an event in a
cycle in which its region's gate is shut, and only an ungated flop can. For
example, with the swap engine idle (``en_swap_q`` low), a swap port command
that is valid for one cycle at edge n reaches no gated flop. A term added to
the swap enable opens the gate only from edge n+1, because the enable is
registered a cycle ahead, and by then the command is gone. The read response
check of release 1.1 needed an ungated flop for the same reason. Moving a
spare flop's clock pin to the ungated net in a metal fix would add a sink
that the tree was not balanced for. The tap flops are therefore on the
ungated net, in the tree and in the scan chains from the start.

An enable term lands in the cone of an enable flop, which has little slack
to spare (96.0 ps at SS in run 23 on the path from ``req_valid`` into
``en_sketch_q``). An RVT gate 20 um away would take too much of it, so the
tap island's gates are LVT and sit beside the enable flops.

Sizing near EPOCH_LENGTH
~~~~~~~~~~~~~~~~~~~~~~~~

The first fix expected on 2.1 is a clamp on EPOCH_LENGTH. A write of 1 to
2,047 would store 2,048 (0x00800), so that an epoch can no longer outrun the
halving walk, which needs at least 2,048 (interface specification,
Sampling, sketch and lists). The islands near the register are sized for
this fix.

The register takes an AXI4-Lite write merged by its byte strobes, as
``(q & ~mask) | (data & mask)`` with eight mask bits per strobe. It is 20
bits wide, so the strobe of byte 2 covers bits 19:16 and that of byte 3 has
no effect. The merged value is taken only in a cycle with ``write_valid``
and the EPOCH_LENGTH address, and reset loads 0x01000 whatever the write.
The clamp must therefore test the merged value and act only in a write
cycle. For example, with q = 0x10005 a write of zero with strobes 0100
merges to 0x00005, so the register must store 0x00800. That clears bits 0
and 2 and sets bit 11, all in bytes whose strobes are 0, and a test of the
write data alone misses it. With q = 5 and no write the register must
keep 5. A clamp that acted in every cycle would change it, and equivalence
with the fixed RTL, which compares the registers from any state, would
fail.

In the 2.0 netlist the merge, the write enable and the reset of each bit are
folded together with the flop's own output into one or two cells (an OAI22
or an AO32), so the merged value exists only at the D pins. In a write cycle
the D pins carry it, and in reset they carry 0x01000, which the clamp's test
excludes because bit 12 is set. The clamp can therefore test the D pins,
take the register's write-enable net as its qualifier, and sit between the
existing cells and the D pins of bits 0 to 11.

.. table:: The EPOCH_LENGTH clamp in two-input cells

   ==================================== =====
   Part                                 Cells
   ==================================== =====
   bits 19:11 all zero (9 inputs)       8
   bits 10:0 not all zero (11 inputs)   10
   both tests, then the write enable    2
   bits 10:0 forced to 0                11
   bit 11 forced to 1, with an inverter 2
   total                                33
   ==================================== =====

One mapping onto the island's cells builds both tests as NOR2 and NAND2
trees and forces each of bits 10:0 with an AND2.

.. table:: Clamp cells by kind against the islands

   ================ ===== ========== ===========
   Kind             Clamp One island Six islands
   ================ ===== ========== ===========
   NOR2x1           11    2          12
   NAND2x1          7     2          12
   AND2x2           12    2          12
   OR2x2            2     1          6
   INVx2            1     2          12
   AO22x1           0     2          12
   AOI22x1          0     1          6
   XOR2x1, BUFx4    0     2          12
   logic cells      33    14         84
   ================ ===== ========== ===========

An AO22 can stand in for an AND2 and an AOI22 for a NAND2 or a NOR2, so an
island has ten cells that take a two-input function. The clamp needs 32 of
them besides its inverter. Three islands, the least that each region gets,
hold 30 and cannot take the fix. Four hold 40 and take it only with AOI22
cells standing in for NOR2. Six hold 60, which leaves room for a placed 2.1
netlist that folds the bits otherwise than 2.0 or needs a buffer to a far D
pin. The six must lie within 20 um of the register itself, because the
register need not sit in its region's area. In the 2.0 layout it sat between
the two middle table ways (x 66 to 73 um, y 158 to 163 um), below the config
strip.

Readiness check
~~~~~~~~~~~~~~~

Before the base layers of 2.1 are released, three example fixes are mapped
by hand onto the spares within 20 um of the cells that each one changes:

* the EPOCH_LENGTH clamp above,
* an extra term in a regional gate enable,
* a sticky status bit with its clear.

The mapping uses the placed 2.1 netlist with its real merge, write-enable
and reset nets, and counts the cells that each fix needs by kind against
those available. Where a fix does not fit, islands are added near its cells
and the check is repeated until all three fit. ``make fast-readiness``
counts the cells of each fix (``fast/readiness``) against the spares in
reach. On the layout of run 26 each of the three fits as it stands, so no
island was added for them. The clamp takes 33 cells from the islands
beside the register, and the other two take the flops and LVT gates of the
swap tap island.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

With 83 islands and the five tap islands, the spares of run 26 are 1,446
cells and 160.15 um2, which is 1.93% of the standard-cell area and 0.57
points of the core's utilization. A die sized at 53% with them would be
about 29,370 um2, still inside the band of 28,270 to 29,420 um2, so the 1.0
outline stays. The ten tap flops raise the ungated flops from 98 to 108,
and the share of flops behind a regional gate falls from 99.01% to 98.92%
(limit 85%). Idle power is 3.76% of the workload's (limit 18%).

Clock-path slew
~~~~~~~~~~~~~~~

The func and shift constraints of 2.1 limit the slew on every clock path to
60 ps (``set_max_transition -clock_path 60 [all_clocks]``). The limit holds
at every corner and binds at SS, where the slews are largest. The clock tree
is built to a 50 ps aim (CTS_MAX_SLEW), which leaves 10 ps for the routed
wires and the clock pins of the spare flops.

Sign-off's own check of clock-pin slew has a bar of 60 ps at TT. For the
tree's buffers the kit's SS slew is about 1.4 times the TT one (1.37 to 1.46
for the SLVT BUFx4 to BUFx16f at 40 ps in and 5.76 fF), so that bar is about
84 ps at SS, and a limit near it would add nothing. The flop budgets assume
40 ps. The 1.0 tree measured 32.8 to 35.4 ps at TT in the sign-off runs 05 to
09, which is about 46 to 50 ps at SS.

The clock-to-output of a flop grows with the slew at its clock pin. The
kit's SS Liberty of the RVT sequential cells gives times in ps and loads in
fF, and for SDFHx1 at 2.88 fF it gives the figures below. The 60 ps row is
interpolated between the table's points at 40 and 80 ps.

.. table:: SDFHx1 (RVT) clock to QN at SS and 2.88 fF

   ========== ========= =========
   Clock slew Rise (ps) Fall (ps)
   ========== ========= =========
   40 ps      103.4     105.6
   60 ps      108.8     110.9
   80 ps      114.1     116.3
   ========== ========= =========

Clock-to-output grows by about 1 ps for every 4 ps of clock slew. A launch
from a leaf at 60 ps therefore takes about 5 ps more than the 106 ps of the
budgets, about a third of the grade's setup margin of +16.0 ps at sign-off
(run 23). A leaf near 80 ps would take about 11 ps, two thirds of it. At 60
ps the flop budgets become:

.. table:: Flop budgets at 40 and 60 ps of clock slew (ps)

   ============================== ===== =====
   Path class                     40 ps 60 ps
   ============================== ===== =====
   flop to flop, list stages      627   622
   flop to a macro input          611   606
   clk_cfg and clk_core crossings 618   613
   gate enable to its gate        394   389
   ============================== ===== =====

The SRAM read and the swap port input keep their budgets, because the
macros' clock-to-output does not depend on slew and the port path starts
outside the block. The setup of SDFHx1 falls by about 3 ps at the slower
clock. The budget does not count on it, since the launch and capture leaves of a path
need not share a slew.

In the first layout with spares the input of the clk_core spine buffer
reached 68.9 ps at SS, at the end of a trunk wire of about 128 um whose
slew hardly changes with the corner (2.0 had the same). A repeater halfway
down the trunk keeps every clock pin at or below 50.2 ps at SS and 40.8 ps
at TT, at the cost of about 20 ps more insertion (326.6 ps at SS, limit 350
ps).

The project's clock-slew check reads the slew at every pin of the clock network
(buffers, gates, muxes and clock pins) at SS, TT and FF in both modes, and
``make signoff`` fails where one is over the limit. Its self-test runs it
with a limit of 1 ps and must see it fail. The figures of the 2.1 layout are
in run 26.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix on 2.1 may change only the masks of the signal routing, which are the
metal layers M2 to M7 and the vias that join them to each other and to the
cell pins. The base layers (every cell, its place and the fill) and the
supply layers M8 and M9 stay as released. A fix is routed from the spares'
tied inputs and open outputs, and one that needs a cell or a place that the
spares do not offer cannot be made in metal.

Metal-only fix (release 2.2)
----------------------------

Release 2.2 is release 2.1 with one functional fix made in the metal and via
masks alone: a write to EPOCH_LENGTH whose strobe-merged value is 1 to 2,047
stores 2,048. The base masks of 2.1 are taken as made. The fix uses spare
gates of the 2.1 islands and adds, removes, moves or resizes no cell. The
level ``hre_metal`` builds 2.2 from the routed 2.1 database. Neither 2.1
nor 2.2 ships now (README, Status).

Reason
~~~~~~

At the end of an epoch the sketch starts a halving walk of 256 maintenance
slots, one word each, which takes 4,096 cycles. During a walk the block
takes at most seven samples in 16 cycles, 1,792 in all. An epoch shorter
than that can end while a walk is still running. Its walk then adds 256
words to the backlog, and halvings beyond a backlog of 511 words are lost
(interface specification, Sampling, sketch and lists). Until 2.1 software had
to keep EPOCH_LENGTH at 2,048 or more.

With the clamp an epoch holds at least 2,048 samples. At most 1,792 fall
into the walk that the previous epoch started, and the other 256 come at
most one in two cycles once the walk has ended, when maintenance slots with
nothing to probe take samples too. An epoch therefore lasts at least 4,608
cycles, longer than a walk, and walks never overlap. The short_epoch run of
the testbench, with EPOCH_LENGTH written to 100 and requests back to back,
measures epochs of 4,608 to 4,620 cycles. A bound that assumes seven samples
in 16 cycles throughout would give 4,681 cycles, which the block does not
keep.

Function
~~~~~~~~

The clamp acts on the strobe-merged 20-bit value of a write to EPOCH_LENGTH
(offset 0x00C), in the cycle of the register's write enable:

* a merged value of 1 to 2,047 stores 0x00800,
* 0, which stands for 2^20, and 2,048 to 0xFFFFF store as merged,
* bits 31:20 of the write data are dropped before the test, as before,
* the response stays OKAY, a read returns the stored value, and reset
  still loads 0x01000.

No other register, port or cycle changes. Because every write is clamped, a
length written in parts can pass through 1 to 2,047 on the way: 0x10500
written with strobes 0011 (0x0500) and then 0100 (0x01) stores 0x10800,
where 2.1 stores 0x10500. Software writes EPOCH_LENGTH in one access with
strobes 0 to 2 set, or upper bytes first (interface specification,
EPOCH_LENGTH writes).

Logic
~~~~~

In the 2.1 netlist the merge, the write enable, the hold and the reset of
each bit of ``u_config.epoch_length_q`` fold into one cone that ends at the
flop's D pin, so the merged value exists only on the D nets. The clamp reads
those nets, d[19:0], and the inverted write enable from ``_062121_``, and
drives the D pins of bits 11 to 0:

* cond = we and (d[19:11] = 0) and (d[10:0] != 0)
* D[10:0] = d[10:0] and not cond
* D[11] = d[11] or cond
* bits 19 to 12 keep their D nets, since cond holds only when they are 0

In reset the D nets carry 0x01000, whose bit 12 keeps cond false, and
outside a write they carry the register's own value, which cond ignores
(DR-20). Equivalence compares the fixed layout's netlist with the clamped
RTL, register by register.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The clamp takes 33 gates of five islands beside the register, as the
readiness check of 2.1 counted them (``fast/readiness/epoch_clamp.txt``):
ten NOR2, two AOI22 with one input of each pair on the tie-high, six NAND2,
three OR2, one inverter, seven AND2 and four AO22 with their B pair left on
the tie-low. ``metal/used_spares.txt`` lists every used spare with its role
and the net of each pin, and the register pins moved onto the clamp. It is
the input of the edit, of the project's spare check and of the spare table.

.. table:: Used spares by island

   =============== ==== ===== === === ==== ==== ===== ==== ====
   Island          NOR2 NAND2 OR2 INV AND2 AO22 AOI22 Used Free
   =============== ==== ===== === === ==== ==== ===== ==== ====
   spare_config_83 2    1     1   1   2    2    0     9    5
   spare_config_82 2    1     1   0   2    2    1     9    5
   spare_config_81 2    2     1   0   2    1    1     9    5
   spare_config_48 2    1     0   0   0    0    0     3    11
   spare_swap_49   2    1     0   0   0    0    0     3    11
   =============== ==== ===== === === ==== ==== ===== ==== ====

Free counts the island's logic gates that are left, of 14; the flop and
the ties of each island are untouched.

The condition is eight levels deep from a D net: the zero tests of bit
pairs, their any-bit NAND2, the zero test of bits 7 to 0, the any-bit test
of bits 10 to 0, the NAND2 of both tests, the NOR2 with the inverted write
enable, the inverter and the masking AND2.

The edit
~~~~~~~~

``metal/edit.tcl`` opens the routed 2.1 database as ``make`` builds it. It
checks that each used spare is the cell its slot names, tied and open, and
that each register pin is still on its 2.1 D net. 2.1 set dont_touch on every
spare gate and tie net, and the database refuses to reconnect a pin under
it, so the script clears the flag on exactly the 33 used gates and the low
and high tie nets of their five islands, and logs each object it releases
(DR-26). It then cuts the used inputs from their ties, joins them to the
nets of the used-spare file, and moves the D pins of bits 11 to 0 onto the
clamp's outputs. Each changed net must end with one driver and at least
one load.

The fix changes 64 nets: the 20 D nets, the inverted write enable, the 33
nets it adds and the ten ties of the five islands. A net that lost a pin
(the D nets of bits 11 to 0 and the ties) loses its wiring, which would
otherwise still reach a pin that is now on another net. A net that only
gained pins (the D nets of bits 19 to 12 and the inverted write enable)
keeps its wiring, and the router adds the branches. At the end every other
spare gate and tie is still dont_touch (1,320 cells), and the script fails
otherwise.

Routing of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires and clock trunks of a routed design to
make room, whatever their wire type, and the fix sits on the die's centre
line beside the clk_core trunk. The changed nets are therefore routed in a
session of their own (``metal/route_fix.tcl``), opened from the patched DEF,
in which every other net is made a special net whose wiring is held as
special wiring of the same shapes (DR-22). Special wiring carries no
non-default rule, so the clock nets' double spacing is kept by obstructions
of the rule's spacing over their metal near the changed nets while the
router runs; the script removes them and then checks the spacing itself.
It fails on any violation of the router's final check, on an open pin of a
changed net or on changed metal inside a clock net's spacing.

New wire keeps to M2 and M3, the lowest layers that reach. With M2 alone
the global router has no vertical layer. In a first routing, before the
inverted write enable kept its wiring, M4 or M5 as the top layer shortened
the changed wire by no more than 2.5% (385.7 and 381.5 um against 391.3
um). The inverted
write enable had an M4 segment in 2.1. The session reaches up to M4 so
that the router keeps it, and asks every changed net to put new wire on M2
and M3 only; the branch to its new load runs on M2 and M3 and the M4 segment
and its two vias stay where they were.

``metal/splice_def.py`` then copies the routing of exactly the changed nets
into the patched DEF, which leaves every other line as it was. The final
database is read from that DEF, and the flags that a DEF does not hold
(dont_touch on 1,374 cells and 166 nets, and the locked places of 5,059
cells) are taken over from the edited database. No repair follows, since
none may insert, remove, move or resize a cell, and the fill stays. The
Makefile's final stage extracts, times and writes the GDS and views as for
any other level.

Masks
~~~~~

``scripts/mask_diff.py`` compares the GDS of 2.1 and 2.2 layer by layer.
On the layout of run 29 four layers differ: V1, M2, V2 and M3. Every
differing shape lies within the wiring of the 64 changed nets, and M1, V3
to V6, M4 to M7 and the supply layers V7 to M9 are unchanged. The mask
order of the fix is therefore the four masks V1, M2, V2 and M3.
``metal/wiring_diff.py`` compares the two DEFs net by net and finds exactly
the 64 changed nets different, with no clock or other net among them.

Equivalence
~~~~~~~~~~~

The clamped RTL synthesized anew with the grade's settings is proven equal
to the clamped RTL. Sign-off's equivalence check of the layout against it,
however, leaves 16 registers of the cold list's count columns
(``u_lists.u_cold.insert_count_column``) undecided, since the two
syntheses differ in structure there; a larger patience does not change
that. The synthesis netlist of the release (``files.synth``) is therefore
the grade's synthesis netlist with the clamp added in the cells and names of
the used spares (``metal/synth_netlist.py``), in the manner of the 1.1
ECO. It is proven equal to the clamped RTL, sign-off's equivalence check
proves the layout equal to it, and sign-off's rtl check compares the layout
with the clamped RTL directly.

Timing
~~~~~~

The clamp lies on flop-to-flop paths of clk_cfg (1,667 ps) from the
AXI4-Lite unit's registered write data, strobes and valid into
``u_config.epoch_length_q``. On the layout of run 29 the worst setup slack
into the register is +531.5 ps at SS (2.1: +979.5 ps), on a path through
the clamp's condition, and the worst hold slack is +57.5 ps at FF (2.1:
+38.5 ps), since the fix only adds delay. The register's output and the
clk_cfg to clk_core crossing that reads it are untouched.

The new wires add coupling capacitance to about 600 neighbouring nets
within a few microns of the fix, up to 0.4 fF each. On the clk_core
trunk's remap branch this adds 0.3 ps of insertion at SS (326.9 ps, 2.1:
326.6 ps). The clock-path slew stays at 50.2 ps at SS.

Spares left
~~~~~~~~~~~

The spare check and the spare table read the used-spare file: used cells
are checked against their mapping and every other spare must still be tied
and open (DR-23). The table gives used and free cells by kind and region.
The readiness check, run again with the used cells left out, finds that the
gate-enable term and the sticky status bit each still fit within 20 um
(``make metal-readiness``). Its self-test asks for the clamp once more and
must find it short, since its cells are taken.

Grade base B (release 2.3)
--------------------------

Release 2.3 is the 1.2 GHz grade built anew, from synthesis to GDS, with the
function of release 2.2 (the read response check and the EPOCH_LENGTH
clamp) in its RTL, and timed against an alignment budget of clk_cfg to
clk_core of plus or minus 40 ps at the block's pins. It keeps the 1.0
outline, pins and pin order and drops in where 2.1 and 2.2 sit. The level
``hre_fast_b`` builds it.

Alignment budget
~~~~~~~~~~~~~~~~

On the grade the crossing from clk_cfg into clk_core kept 9.3 ps of setup
slack at SS, so the parent would have had to hold clk_cfg within 9 ps late
of clk_core at every corner. The parent makes clk_cfg with a divider and
brings both clocks to the block on two paths of its own. Each side of the
offset is counted on its own:

============================== ============= =========================================
Part                           Variation     Basis
============================== ============= =========================================
divider, one LVT flop          about 12 ps   DFFHQNx1 clock to output 51.7 ps at SS,
                                             28.1 ps at FF (RVT: about 17.5 ps)
each unshared parent path      about 12.5 ps 5% OCV on a path of at most 250 ps
in all                         about 37 ps   timed at 40 ps
============================== ============= =========================================

The crossings therefore take 40 ps more inter-clock uncertainty in both
directions than the grade: 80 ps for setup (40 + 40) and 48 ps for hold
(8 + 40). Sign-off's setup and hold checks then hold the window, and the
slack that they report is what the block keeps beyond it. The integration
notes give the parent's contract as the 40 ps and what the crossing script
measures beyond it. The constraints of 1.0 and 1.1 carry the same budget,
so the three levels that ship are timed against it. Releases 2.0 to 2.2
fall short of it (2.0 allowed 24 ps late, 2.1 and 2.2 9 ps).

Cones of the crossing
~~~~~~~~~~~~~~~~~~~~~

On 2.1 the path that limits the window runs from ``u_config.stripe_base_q``
through 20 cells into ``u_sketch.update_listable_q``, launched at a config
leaf 303.4 ps after the pin (late derate) and captured at a sketch leaf at
256.2 ps (early derate). The means of the two clocks' flops already agree
(302.1 and 302.2 ps at SS), so the offset on this path is skew inside
clk_core and OCV on the unshared paths, which balancing the two trees does
not recover. At 80 ps the path would be 30.7 ps short.

The fix is at the cones. The cone list holds every clk_cfg to clk_core
endpoint of 2.1 with less than 40 ps of setup slack at SS under its 40 ps
uncertainty, and every value that clk_core logic reads from a clk_cfg
register through more than a select. ``make fast-b-cones`` measures it on
the 2.1 layout with ``scripts/crossing_cones.tcl``:

.. include:: fast_b_cones.rst

Four endpoints lie below 40 ps, all from STRIPE_BASE and STRIPE_LIMIT into
the sketch's range checks (run 33). Read through more than a select are the nine
settings (CONTROL, EPOCH_LENGTH, HOT_THRESHOLD, COLD_THRESHOLD,
PROBE_BUDGET, RECOPY_LIMIT, STRIPE_BASE, STRIPE_LIMIT and RANGE_VALID, 139
bits), the four request toggles (software command, table read, list read,
clear of the read response record), which the core compares with its seen
flops, and three command values that the core decodes: the command's op
(its check and the restore flag) and the space and index of an indirect
read (the table's set and way, the lists' entry compare). The command's
stripes A and B reach ``u_swap.u_start`` through a select only, and stay.

What moved
~~~~~~~~~~

``fast_b/core_settings.patch``, after the two locked patches:

- The nine settings move into clk_core, on the ungated branch
  ``core_clk_free``, with their names, reset values and reset (the core's
  reset flop). They load from the AXI4-Lite unit's registered write data,
  address and strobes, merged and for EPOCH_LENGTH clamped as before. The
  write enable of the unit lasts one clk_cfg cycle, which is two clk_core
  edges, and a second load would merge the written bytes into what the
  first stored; with the clamp that can differ from one merge (review row
  DR-27: from 0x008FF a write of byte 1 = 0 stores 0x00800, and a second
  load would store 0). So a setting loads on the first clk_core edge of the
  write only: ``u_config.write_seen_q``, an ungated clk_core flop, takes
  the write enable and blocks the second edge.
- SWAP_A and SWAP_B, which only the config region reads, stay in clk_cfg,
  as do the command and read registers, the toggles and the clear.
- The four toggles and the three decoded command values each reach the
  core through one ungated clk_core flop (``u_config.*_core_q``, 19 flops),
  which the core reads in place of the clk_cfg register. Toggle and value
  cross in the same clk_core cycle, so the core sees them together, one
  clk_core cycle later than before.

No moved register or new flop sits behind a regional gate, since a write
while the gate is shut would be lost. The layout's trunk puts a config flop
that is on the clk_core root on the nearest clk_core tap (in the first
layout of run 33 it took the config tap, which is on the clk_cfg trunk, and
the crossing report showed the moved registers launched by clk_cfg).

The window that the layout keeps beyond the budget, with the worst
register-to-register path of each direction at SS, TT and FF, is generated
from the layout that ships (integration notes, Release 2.3). 2.1 allowed 9
ps late and 35 ps early.

A setting now takes effect one clk_core cycle earlier than before (at the
clk_core edge in the middle of the write's clk_cfg cycle), a command or read
one clk_core cycle later. The interface specification (Register writes in
release 2.3) says what software sees. Of the testbench's checks only the
clear of the read response record depends on that cycle; the copy's model
takes the clear one cycle later (``CLEAR_DELAY``), and with a shift of 0 or
2 cycles the run fails. The copy adds the three partial writes of DR-27, a
write of each setting followed by a write of SWAP_A whose data arrives
before its address (which a setting that loads on any write to its address
would take), and the config unit bench checks that every write loads its
setting once, at the first clk_core edge, and that each toggle and value
reaches the core one edge after its register.

Load on the first edge of a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The moved registers add the shortest clk_cfg to clk_core paths of the
block: from the unit's write data through the merge into 139 D pins and
their load enable. They are timed at 80 ps setup and 48 ps hold like every
crossing. Their setup is easy (the write data has a whole clk_core cycle),
and their hold is repaired with buffers (Hold repair below).

Area
~~~~

The die at 53% of the level's own scan-inserted netlist (``outline from the
netlist`` in the floorplan log, before spares and repair) must stay within
2% of the 1.0 die (28,270 to 29,420 um2, the locked goal) for the 1.0
outline to stay. ``make fast-b-place-report`` checks it.

============================== ================== ==================
Floorplan                      2.1 (run 26)       2.3 (run 33)
============================== ================== ==================
standard cells                 7,824.5 um2        7,885.9 um2
macros                         7,174.0 um2        7,174.0 um2
die at 53% and 1.5:1           139.212 um wide,   139.536 um wide,
                               29,070 um2         29,205 um2
utilization of the 1.0 core    53.93%             54.15%
============================== ================== ==================

The die at 53% lies inside the band, 215 um2 below its top, so the 1.0
outline stays (run 33; the same netlist in run 34). The standard cells grew by 61.4 um2: the 19 new flops, the
clamp and the load enable take about 10 um2, and the rest is synthesis
mapping the new netlist differently (synthesis of the 2.2 RTL with these
constraints gives 2.2's area within 3 um2, and each half of the change
alone adds 4 and 13 um2). The plan also gave the die of 2.1 with its
spares (about 29,370 um2; 29,387 um2 by the same formula). Counted so, with
the 1,413 spare cells of 2.3 (156.78 um2), the die at 53% would be 140.184
um wide and 29,477 um2, 57 um2 above the band. The utilization in the 1.0
core is 54.15%, 1.15 points above 53%.

Hold repair
~~~~~~~~~~~

At 48 ps of hold uncertainty both crossing directions fail without repair
(2.1: clk_core to clk_cfg 22.2 + 8 - 48 = -17.8 ps at FF, clk_cfg to
clk_core 35.1 + 8 - 48 = -4.9 ps), and the moved registers add the paths
above. The repair after the tree and at global and detailed route handles
both sides; ``make fast-b-hold-buffers`` counts the hold buffers by the
clocks of the worst hold path through each at FF (review row DR-30). At
placement, with ideal clocks, no hold buffer stands yet, and the count is
of endpoints below 0:

======================= ============== ============= ============ ===========
Launch to capture       Placement      After the     Final (2.3)  Final (2.1)
                        (endpoints)    tree          (run 34)     (same count)
======================= ============== ============= ============ ===========
clk_core to clk_core    16,925         1,642         2,455        2,449
clk_cfg to clk_cfg      677            73            157          145
clk_cfg to clk_core     140            181           345          127
clk_core to clk_cfg     0              204           327          0
all                     17,742         2,100         3,284        2,721
======================= ============== ============= ============ ===========

The 140 endpoints into clk_core at placement are the 139 moved setting bits
and the write-seen flop, which the write data reaches through one merge
gate. Into clk_cfg no endpoint fails with ideal clocks; the tree's skew
and OCV make the buffers there. Against 2.1, 2.3 has 545 more hold buffers
on the crossings and 18 more inside the clocks. (This count takes every cell
that the repair named ``hold``; the plan's figure of 2,590 for 2.1 came
from another count.)

Base items
~~~~~~~~~~

Spares follow the 2.1 plan (pitch, reach, least islands per region and
near EPOCH_LENGTH, the crowded tiles of 2.0), which on the placement of 2.3
gives 81 islands where 2.1 had 83, and the five tap islands. The swap tap
island holds a third ungated flop (``SPARE_SWAP_TAP_FLOPS``), so that the
gate-enable term and the sticky status bit fit together; the readiness
check maps both together and each of the three example fixes. Every spare
is free, since the clamp is in the RTL. A cell that global placement left
over a macro counts at the edge of the macro's halo for the islands' reach
(``SPARE_OUT_OF_MACROS``); one inverter lay inside the staging SRAM in the
first placement.

The grid gets a feed at the far end of every rail piece that a macro halo
leaves with one M5 strap and more than half a strap pitch of rail past it
(``RAIL_END_FEED``). In 2.1 and 2.2 the worst VDD instance sat at the end
of such a piece, 10.4 um of rail at the halo of ``u_remap.u_way1.u_mem``
fed from one via stack, so that its drop rested on where the tree put a
buffer. The floorplan finds 914 such pieces in ten channels between halos,
where the next strap of a net falls inside a halo, and adds ten M5 straps
with their M6 joins, 914 via stacks in all. It fails if a piece is left,
and with ``RAIL_END_FEED = check`` it only reports and fails, which is its
self-test.

The tree builder sizes each net without the SRAM clock buffers, which the
flow hangs on the nets of the nearest leaf buffers afterwards. On 2.3 one
remap net took three of them, 8 loads over about 60 by 60 um, and reached
61.5 ps of slew at SS after routing, over the 60 ps clock-path limit. A tree
buffer whose net then lies more than 5 ps over the tree's aim of 50 ps gets
a BUFx16f in its place (``CTS_UPSIZE_BUFFER``); that one net's driver
changed, and its sinks route at about 57 ps. The clock-path slew limit,
scan_in hold without a driver and every other target of 2.1 hold on 2.3 as
well (runs 34 and 35).

Open items
----------

Three refinements of the lists were considered after the RTL freeze and are
not in the design. No test fails on the frozen RTL and no report calls for
them, so the RTL stays as frozen. The lists unit testbench (``make unit``)
covers each case that they address.

* A registered decode of the read index. The indirect read now compares
  READ_INDEX with every entry number in the cycle that it takes the selection
  mux. Registering the decoded index first would take that compare off the
  candidate path, at the cost of one more cycle per read. The routed block
  meets setup without it.
* A two-entry queue for probe results. A probe result waits in a one-entry
  queue for a slot without a sample, and a push into a full queue drops the
  oldest request. At the rates that the sketch keeps, the queue never fills,
  and the unit testbench fails on any overflow. A second entry would only
  bound the loss if the probe rate were raised.
* The order of an unblock against marks still in flight. An unblock that
  arrives after a mark request has compared also cancels the marks that the
  request has still to write. This rule is in the frozen RTL, and the unit
  testbench now sends the unblock at every offset from a mark request and
  from an update that inherits a mark.
