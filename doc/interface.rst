Interface of the hot-stripe reinterleave engine
================================================

The block sits between the host port arbiter (west) and the eight DDR5
channel schedulers (east). Every host request passes through a fixed
four-cycle remap pipeline. Software controls the block over AXI4-Lite
(north). The block copies hot stripes onto idle channels over the swap port
(east), and keeps the mapping of every swapped stripe in its override table.

All times below are in cycles of ``clk_core`` unless a register or port on
``clk_cfg`` is named. A cycle ``n`` is the period between rising edges ``n``
and ``n+1``. An input is sampled at the rising edge that ends the cycle in
which it is driven.

Addresses
---------

A request address is 46 bits. The block uses three fields of it.

========== ============ ==================================================
Field      Bits         Meaning
========== ============ ==================================================
stripe     addr[45:14]  16 KB stripe number, 32 bits
line       addr[13:6]   64-byte line within the stripe, 256 lines
offset     addr[5:0]    byte within the line, passed unchanged
========== ============ ==================================================

The channel of a physical stripe is its three low bits (stripe[2:0]). A
stripe lives at its own number ("at home") unless the block has swapped it.
The mapping is a set of disjoint transpositions: when stripe A and stripe B
are swapped, requests for A go to B's place and requests for B go to A's.

Ports
-----

====================== ===== ========= ==========================================
Port                   Dir   Clock     Description
====================== ===== ========= ==========================================
clk_core               in              1.0 GHz core clock
clk_cfg                in              500 MHz, clk_core divided by 2, rising edges aligned
scan_clk               in              100 MHz scan shift clock
rst_n                  in    clk_core  synchronous reset, active low, resets both domains
scan_mode              in    static    1 selects scan_clk for every flop
scan_en                in    scan_clk  1 shifts the scan chains
scan_in[7:0]           in    scan_clk  scan chain inputs
scan_out[7:0]          out   scan_clk  scan chain outputs
req_valid              in    clk_core  west request valid, no backpressure
req_data[71:0]         in    clk_core  {opcode[7:0], tag[15:0], host[1:0], addr[45:0]}
rmp_valid              out   clk_core  east remapped request valid
rmp_data[75:0]         out   clk_core  {swapped, channel[2:0], opcode, tag, host, addr}
swp_out_cmd_valid      out   clk_core  swap command valid
swp_out_cmd[47:0]      out   clk_core  {op[1:0], id[5:0], line address[39:0]}
swp_out_data_valid     out   clk_core  write data beat valid
swp_out_data[255:0]    out   clk_core  write data beat
swp_out_credit         in    clk_core  one pulse per command slot freed by the channel controllers
swp_in_cmd_valid       in    clk_core  read response valid, carries beat 0
swp_in_cmd[47:0]       in    clk_core  {op[1:0], id[5:0], line address[39:0]} of the read
swp_in_data_valid      in    clk_core  read data beat valid
swp_in_data[255:0]     in    clk_core  read data beat
swp_in_credit          out   clk_core  one pulse per read response absorbed by the block
axil_awvalid           in    clk_cfg   AXI4-Lite write address valid
axil_awready           out   clk_cfg   write address ready
axil_awaddr[11:0]      in    clk_cfg   write byte address
axil_wvalid            in    clk_cfg   write data valid
axil_wready            out   clk_cfg   write data ready
axil_wdata[31:0]       in    clk_cfg   write data
axil_wstrb[3:0]        in    clk_cfg   write byte strobes
axil_bvalid            out   clk_cfg   write response valid
axil_bready            in    clk_cfg   write response ready
axil_bresp[1:0]        out   clk_cfg   OKAY (00) or SLVERR (10)
axil_arvalid           in    clk_cfg   read address valid
axil_arready           out   clk_cfg   read address ready
axil_araddr[11:0]      in    clk_cfg   read byte address
axil_rvalid            out   clk_cfg   read data valid
axil_rready            in    clk_cfg   read data ready
axil_rdata[31:0]       out   clk_cfg   read data
axil_rresp[1:0]        out   clk_cfg   OKAY (00) or SLVERR (10)
====================== ===== ========= ==========================================

The AXI4-Lite port has no protection inputs (AxPROT). Every access is taken
as a privileged data access.

Host requests
-------------

``req_data`` holds ``{opcode[7:0], tag[15:0], host[1:0], addr[45:0]}``. The
block reads only ``opcode[1:0]``:

=========== =================================================
opcode[1:0] Meaning for the block
=========== =================================================
00          read
01          full-line write (all 64 bytes)
10          partial write
11          read-modify-write, treated as a partial write
=========== =================================================

Every other bit of opcode, the tag and the host pass through unchanged.

Remap
-----

A request driven on the west port in cycle ``n`` appears on the east port in
cycle ``n+5``: the west port flop captures it at edge ``n+1`` and the east
port flop at edge ``n+5``, exactly four cycles later. This holds for every
request, whatever the traffic, table writes or swaps, and the block never
drops or delays an accepted request.

``rmp_data`` carries ``{swapped, channel[2:0], opcode, tag, host, addr}``.
``addr`` is the request address with ``addr[45:14]`` replaced by the physical
stripe. ``channel`` is the physical stripe's bits [2:0]. ``swapped`` is 1 when
the physical stripe differs from the request's stripe.

The physical stripe of a request for stripe ``S`` and line ``i`` is found in
this order:

1. If ``S`` is stripe A or B of an active swap slot, the slot's line bit
   ``i`` decides. For a swap, 0 means the line is still at home and 1 means
   it has moved to the partner's place. For a restore, 1 means it is still at
   the partner's place and 0 means it is back home.
2. Otherwise, if the override table holds a valid entry for ``S``, the
   request goes to the entry's physical stripe.
3. Otherwise the request goes to ``S``.

Override table
--------------

The table has 256 sets of four ways. The set of stripe ``S`` is ``S[7:0]``.

========= ===================================================
Bits      Field of a table entry
========= ===================================================
63        valid
62:39     tag, the logical stripe's bits [31:8]
38:7      physical stripe, 32 bits
6:0       zero
========= ===================================================

A swap of A and B writes two entries (A in A's set pointing at B, B in B's
set pointing at A). A restore invalidates both. Table reads and writes use
only idle west cycles (``req_valid`` = 0), which the arbiter guarantees at
least once in 256 cycles. One idle cycle serves one table access of all
four ways of one set.

Swap port
---------

The swap port moves data between the block's staging buffer and the channel
controllers. Commands and responses share one format:

========== ====================================================
Bits       Field of ``swp_out_cmd`` and ``swp_in_cmd``
========== ====================================================
47:46      op: 01 read, 10 write, 11 read response
45:40      id, returned unchanged with the read response: {slot, staging entry[3:0], side}, side 0 for the copy of A's line
39:0       line address {physical stripe[31:0], line[7:0]}
========== ====================================================

Outbound. The block sends a command only while it holds a credit, and it
holds 8 credits after reset. Each cycle with ``swp_out_credit`` high
returns one credit. A write command is followed by exactly two data beats
on ``swp_out_data`` (bytes 0 to 31, then bytes 32 to 63). Data beats follow
write commands in command order, and the first beat of a write is never
earlier than the cycle of its command. The beats can come any number of
cycles after their command, since they wait while read responses fill the
staging buffer, so the controller holds a write command until both beats
have arrived. The channel controller must accept a command and its beats in
any cycle.

Inbound. A read response carries beat 0 in the cycle of
``swp_in_cmd_valid`` and beat 1 in the next cycle, both with
``swp_in_data_valid`` = 1. The controller sends a response only while it
holds a credit. It holds 2 credits after reset. ``swp_in_credit`` is high
for one cycle per response absorbed, and each such cycle returns one. Responses may return in any order. ``op`` of a response
is 11 and its line address is the one of the read.

Read response check
~~~~~~~~~~~~~~~~~~~

From release 1.1 the block checks every read response against the read
that its id names, because a response staged into the wrong entry would be
written to the other stripe of a swap. Release 1.0 matched a response by its
id alone. A response passes when all three hold, checked in this order:

1. its id names an outstanding read: a read command with that id has left
   the swap port by the cycle of beat 0, no response to it has been
   accepted yet, and the id's slot bit is the slot of that read (cause 3 if
   not);
2. ``op`` is 11 (cause 1 if not);
3. its line address equals the one of the read command (cause 2 if not).

The id is judged in the cycle of beat 0. A read whose command is on
``swp_out_cmd`` in the cycle after beat 0, or later, has not left by then,
so a response that carries its id fails with cause 3 whatever its line
address.

The first check that fails gives the cause. A response that passes is
accepted as before: both beats are written into the staging row of its id,
the copy is staged, and ``swp_in_credit`` pulses in the third cycle after
beat 0. A response that fails is dropped:

================================ ================================= ======================================
Outcome                          cause 1 or 2 (the id names an     cause 3 (the id names no outstanding
                                 outstanding read)                 read)
================================ ================================= ======================================
staging data                     beat 0 may be written into the    nothing is written
                                 read's row, whose copy is not
                                 staged and is never sent; beat 1
                                 is not written
staged copy, line bit            unchanged; no line moves on the   unchanged
                                 response
the read it names                stays outstanding; a later        not applicable
                                 response that passes is accepted
inbound credit                   returned in the third cycle after returned in the third cycle after beat
                                 beat 0, as for an accepted one    0, or in the second (see below)
error record                     STATUS.ECHO_ERROR set, ECHO_COUNT incremented (see Registers)
================================ ================================= ======================================

A second response to one read, a response whose id is that of a read not
yet sent by the cycle of its beat 0, a response in the first cycle after a reset ends (cycle ``r``
below) and a response whose beat 0 the swap clock does not take (the swap
gate can be closed when no slot is active and nothing is outstanding) all
name no outstanding read. The last two are caught by an ungated flop, which is
cleared only while ``rst_n`` is low. Their credit comes in the second cycle
after beat 0 (cycle ``r+2`` for a response in cycle ``r``), and their
record in the same cycle. Every response also opens the swap gate for the
cycle of its beat 1. A data beat that does not follow a beat 0 taken in the
cycle before is ignored: it is not written, returns no credit and is not
recorded.

For a response whose beat 0 is in cycle ``n`` and which the gated flops
take, STATUS shows the failure from cycle ``n+3``. While STATUS.ECHO_ERROR
is 1 the block sends no new read command. A read may still leave the swap
port in the cycle after ECHO_ERROR rises, and none after that. Moves and
forced moves of lines that are already staged and clean go on, and
responses to reads already sent are checked and accepted as usual. A swap
whose reads wait therefore stops, with SLOTn_STATE showing no more lines
moved, until software clears the flag.

Recovery. Software reads STATUS, makes sure that the channel controllers
will send no further response to any read sent before (for example by
draining their swap queues), and then writes STATUS with ``wdata[7]`` = 1
and ``wstrb[0]`` = 1. Let cycle ``E`` be the first cycle with
``axil_bvalid`` high for that write. The clear takes effect at the end of
cycle ``E``, or of cycle ``E+1`` when the swap clock is stopped then (one
cycle later from release 2.3, see Register writes in release 2.3), and
STATUS shows its result from the next cycle. If ECHO_ERROR is then 1, the
write clears ECHO_ERROR,
ECHO_COUNT, ECHO_ID and ECHO_CAUSE, and every read that is still
outstanding is sent again and its copy unstaged, except the read of the
host-written side of a forced move, which is given up (its line has already
moved). The reads sent again go out like any other read, one a cycle while
outbound credits last, the first in the third cycle after ``E`` at the
earliest. A read sent again counts as a line read again in RECOPY_COUNT and
towards RECOPY_LIMIT. A failure whose credit is returned in the cycle after
the clear takes effect, or later, is recorded after the clear (ECHO_COUNT 1,
with its id and cause).

If ECHO_ERROR is 0, the write changes nothing, and so does a write with
``wdata[7]`` = 0 or ``wstrb[0]`` = 0. Every write to STATUS is answered OKAY.

A response that never comes, or comes without its beat 1, is not a failing
response, and its read stays outstanding without its credit. The block
records it by time instead. The block counts the cycles in which a read is
outstanding, from the beat 1 of the last accepted response or from the last
clear. When the count reaches 65,535, ECHO_ERROR is set with ECHO_CAUSE 0
and ECHO_ID 0, and ECHO_COUNT is incremented, once. The count starts again
at the next accepted response or clear. Software then drains the
controllers and clears the flag as above, which sends the outstanding reads
again. The controllers' own count of inbound credits is theirs to restore.

Limits. The block can't tell a late copy of a response from the response
to a newer read of the same copy, because both carry the same id and line
address. A duplicate that arrives after the block has sent that copy's read
again (a recopy or a read sent again after a clear) passes the check, and
its older data can be moved. The channel controllers must therefore never
send a response twice, and software must drain them before every clear. A
response in a cycle in which ``rst_n`` is low is ignored, as every port
transfer during reset is, and its credit is not returned.

Ordering contract
-----------------

The east port and the swap port share one issue order. Within one cycle the
swap-port command comes before the east-port request. Schedulers and
channel controllers must keep the order of requests to the same line in that
issue order. The block relies on this to copy a line while host traffic to
it continues.

Swaps
-----

A swap exchanges stripe A (hot) and stripe B (cold) line by line through the
32-line staging buffer. For each line ``i`` the block reads A[i] and B[i],
then writes A's data to B's place and B's data to A's place on consecutive
swap commands, and flips line bit ``i``.

The move of line ``i`` is decided when a request stands at the ownership
stage (S2 to S3). It goes ahead only if no host write to line ``i`` of A or
B has passed the ownership stage since the read command of that line, and
none was in S3 or on the east port when that read command was sent.
Otherwise the line is read again (a recopy). The request at the ownership
stage when the move is decided leaves the east port between the two write
commands, so the move waits a cycle if that request is to line ``i`` of A or
B. The first request that uses the new mapping leaves the east port after
the second write command.

A line that is written faster than the read round trip would be recopied
without end. Once line ``i`` has been recopied RECOPY_LIMIT times, a
full-line host write (opcode 01) to line ``i`` of A or B that reaches the
ownership stage while the partner's line is staged clean makes the move
itself: the block sends the partner's staged data to the vacated place on
the swap port, the host write goes to its new place in the same cycle on the
east port, and line bit ``i`` flips for that write and every later request.

Dirty marks and re-reads are kept per side: a host write to A[i] makes
only A's staged copy dirty, and only that side is read again. A write at the
ownership stage in the cycle of the read command counts as later than the
read. The move also waits for a read of line ``i`` at the ownership stage,
not only for a write. The recopy count of a line covers both sides and is
cleared only when the line moves. A forced move needs only the partner's
copy staged and clean, and a read response of the forcing side that is
still in flight is dropped when it arrives.

When every line has moved, the block writes both table entries in idle west
cycles and releases the slot after the last lookup that read the old table
has left S3. A restore runs the same way with the line bits starting at 1,
and invalidates both entries at its end.

Start of an automatic swap. When CONTROL.AUTO_SWAP_EN and
STATUS.RANGE_VALID are 1 and a slot is free, the block takes the first
eligible hot entry and the first eligible cold entry on another channel
than the hot stripe. A cold entry is eligible when its figure is at or
below COLD_THRESHOLD and it is not marked blocked. A hot entry is eligible
when its estimate is at or above HOT_THRESHOLD, it is not marked blocked,
and the cold list holds an eligible entry on another channel than its own.
A hot stripe whose channel holds every eligible cold entry is therefore
passed over and can't hold the start for the hot entries behind it. The
block rescans these channels one at a time after list changes, every
channel in about 32 cycles under traffic, and once the lists fall quiet a
channel keeps the finding of its last scan. Both stripes lie inside the
installed range. A cold entry outside the range, which a write of the
range can leave listed until the next probe result empties the list (see
Sampling, sketch and lists), leaves the cold list when the start meets it,
and a hot entry outside the range is marked blocked. The block reads both
table sets. A stripe that already has a table entry leaves
its list. A set with no free way, after the ways that active swaps have
reserved, marks its entry blocked, and the start tries again with the next
eligible entry. Blocked marks clear when a restore frees a way. Otherwise
the start reserves one way in each set (two when both stripes share a set)
and the slot becomes active. A restore reserves no way, since its stripes
keep their entries.

Every start, software swaps and restores included, takes both stripes off
both lists (every host's entry of a stripe in the hot list). A start takes
slot 0 when it is free, otherwise slot 1.

Two swap slots run side by side. A stripe is never in two slots, nor in a
slot and the table at once (a restore slot excepted, whose stripes keep
their entries until its end).

Sampling, sketch and lists
--------------------------

While CONTROL.TRACK_EN is 1, the block samples requests that leave S3. It
takes at most one sample in two cycles. Each sample is drawn with equal
chance from the requests that left since the one before, which are those
of two cycles, or of four around a maintenance slot that halves or probes
(one slot of two cycles in eight). The cycle parity of a request therefore
does not bias the samples. Under back-to-back traffic a request in such a
maintenance slot or in the slot before it is sampled with a chance of 1/4,
and any other request with 1/2. An arbiter whose pattern repeats every 16
cycles therefore sees four positions sampled half as often as the other
twelve, and keys that always take those positions are estimated at half
their share. A request that leaves the east port four or more cycles after
the one before it is always sampled. The sample's key is ``{host,
stripe}``. Samples of stripes that are swapped or in an active slot update
the sketch but never enter a list.

The count-min sketch has four rows of 1,024 16-bit counters. Each row hashes
the key to its own counter. On each sample the counters equal to the
minimum of the four are incremented (saturating at 65,535), and the estimate
is that minimum plus one. Every EPOCH_LENGTH samples an epoch ends: every
hot and cold list figure is halved at once, and the sketch halves its
counters one word per maintenance slot over the following 256 maintenance
slots. A length written at or below the samples that the running epoch has
already taken ends the epoch at its next sample. An estimate read from a word not yet halved enters the list as read,
and the list stays sorted. An epoch that ends while a halving walk is
still running adds another 256 words to it, so every counter is halved once
per epoch. A walk takes 4,096 cycles, in which at most 1,792 samples are
taken, so EPOCH_LENGTH must be at least 2,048. Shorter epochs can outrun
the walk, and halvings beyond a backlog of 511 words are lost. Up to
release 2.1 software must keep to that bound; from release 2.2 the block
raises a shorter length to 2,048 as it is written (see EPOCH_LENGTH
writes).

The hot list holds HOT_DEPTH (32) entries ``{key, estimate}`` sorted by
descending estimate. A new estimate for a key that is already listed
replaces that entry. A new key enters at the slot given by the number of
entries whose estimate is at or above the new one; the last entry falls out
if the list is full. An estimate below every entry of a full list is
dropped. Among equal estimates the older entry comes first.

The cold list holds 32 entries ``{stripe, figure}`` sorted by ascending
figure, all of them stripes of one channel. A new figure of a stripe on
another channel than the listed entries empties the list, block marks
included, and becomes its only entry, and so does the first new figure
after a write that changes STRIPE_BASE or STRIPE_LIMIT. Otherwise a new figure for a stripe
that is already listed replaces that entry, a new figure enters ahead of
the entries with an equal figure, and the last entry falls out if the list
is full. A figure above every entry of a full list is dropped. A cold
figure is the sum of the four hosts' counts of a stripe, from four sketch
probes. A probe reads the minimum of the four counters of its key and
increments nothing, so a stripe that nobody has touched has the figure 0
unless, for a host, every row of its key shares a counter with requested
keys.
The block probes stripes of the least-loaded channel of the last epoch,
walking the installed range, in maintenance slots and, while sampling is
live, in idle sample slots up to PROBE_BUDGET probes an epoch. Until the
first epoch ends the probes walk channel 0, and of channels with equal
counts the lowest is taken. Once an epoch names another channel, its first
probe result therefore empties the list, whatever the figures listed
before, and the list follows the channel that each epoch names. In the
same way the first probe result after a write that changes the range
empties the list, whatever its entries and block marks, and the walk then
fills it with stripes of the new range. A write that leaves both values as
they were changes nothing. Until that result arrives the list keeps its
entries, which can take until the next epoch once the probe budget is
spent, and the start takes an entry outside the range off the list when it
meets it. A figure whose probes were made before the write can still enter
after it. A sampled
stripe that sits in the cold list leaves it. A later probe can list it
again, with the figure that its samples left.

The 16-cycle slot pattern holds its place while the sketch clock is
stopped, so once sampling has stopped and starts again its phase against an
arbiter's period can differ from before. Sampling is live while a request
has left the east port in the last 256 cycles. LIVE is 0 while TRACK_EN is 0, and only requests that leave while
TRACK_EN is 1 count towards it. When it is not live, the block takes no samples, makes no probes and
updates no list, and the sketch and list clocks stop.

Registers
---------

All registers are 32 bits at word addresses. Unused bits read 0. Byte
strobes apply to every read-write register. A read of an unmapped address,
or of an address with ``addr[1:0]`` not zero, returns 0 with SLVERR, and a
write there is ignored with SLVERR. A write to a read-only register is
ignored and answered OKAY, and a read of SWAP_COMMAND returns 0 with OKAY.
STATUS is read-only except for the clear of its echo fields (see Read
response check).
Any write to STRIPE_LIMIT sets RANGE_VALID, whatever its strobes.
READ_DATA2 uses the layout of READ_INDEX.
From release 2.2 a write to EPOCH_LENGTH is clamped (see EPOCH_LENGTH
writes). From release 2.3 the settings are held in the clk_core domain (see
Register writes in release 2.3).

======= ================= ===== ============ ======================================
Offset  Name              Type  Reset        Fields
======= ================= ===== ============ ======================================
0x000   ID                RO    0x48524501   block identifier
0x004   CONTROL           RW    0            [0] TRACK_EN, [1] AUTO_SWAP_EN
0x008   STATUS            RO    0            see below; a write can clear the echo fields
0x00C   EPOCH_LENGTH      RW    0x1000       [19:0] samples per epoch, 0 means 2^20
0x010   HOT_THRESHOLD     RW    0x40         [15:0] least estimate of an eligible hot entry
0x014   COLD_THRESHOLD    RW    0x8          [17:0] greatest figure of an eligible cold entry
0x018   PROBE_BUDGET      RW    0x100        [9:0] idle-slot probes per epoch
0x01C   RECOPY_LIMIT      RW    0x4          [7:0] recopies before a full-line write may move a line
0x020   STRIPE_BASE       RW    0            [31:0] lowest installed stripe
0x024   STRIPE_LIMIT      RW    0            [31:0] highest installed stripe; a write sets RANGE_VALID
0x030   SWAP_A            RW    0            [31:0] stripe A of a software command
0x034   SWAP_B            RW    0            [31:0] stripe B of a software swap
0x038   SWAP_COMMAND      WO    -            [1:0] 01 swap A and B, 10 restore A
0x03C   SWAP_RESULT       RO    0            [1:0] result, [7:4] reason
0x040   SWAP_COUNT        RO    0            [31:0] swaps and restores completed
0x044   RECOPY_COUNT      RO    0            [31:0] lines read again
0x048   EPOCH_COUNT       RO    0            [31:0] epochs ended
0x04C   ENTRY_COUNT       RO    0            [10:0] valid table entries
0x050   READ_INDEX        RW    0            [13:12] space, [9:0] index; a write starts a read
0x054   READ_DATA0        RO    0            see below
0x058   READ_DATA1        RO    0            see below
0x05C   READ_DATA2        RO    0            {space, index} of the last completed read
0x060   SLOT0_A           RO    0            stripe A of slot 0
0x064   SLOT0_B           RO    0            stripe B of slot 0
0x068   SLOT0_STATE       RO    0            [0] active, [1] restore, [24:16] lines moved
0x070   SLOT1_A           RO    0            stripe A of slot 1
0x074   SLOT1_B           RO    0            stripe B of slot 1
0x078   SLOT1_STATE       RO    0            [0] active, [1] restore, [24:16] lines moved
======= ================= ===== ============ ======================================

After its release a slot's A, B, restore bit and lines moved (256) keep
their values until the next start; only the active bit falls.

STATUS fields:

===== ============== =====================================================
Bit   Name           Meaning
===== ============== =====================================================
0     READY          bring-up sweep finished, requests are accepted
1     SLOT0_ACTIVE   swap slot 0 is active
2     SLOT1_ACTIVE   swap slot 1 is active
3     LIVE           sampling is live (0 while TRACK_EN is 0)
4     RANGE_VALID    STRIPE_LIMIT has been written since reset
5     COMMAND_BUSY   a software command is pending
6     READ_BUSY      an indirect read is pending
7     ECHO_ERROR     a read response has failed the check, or reads have
                     waited too long, since the last clear; reads are held
                     back while it is 1. Writing 1 clears it (see Read
                     response check).
15:8  ECHO_COUNT     read responses that failed the check since the last
                     clear, saturating at 255
21:16 ECHO_ID        id of the first failing response since the last clear
23:22 ECHO_CAUSE     cause of that response: 1 op not 11, 2 line address
                     differs, 3 id names no outstanding read; 0 for reads
                     that waited 65,535 cycles
===== ============== =====================================================

SWAP_RESULT holds the outcome of the last software command: result 0 none,
1 started, 2 refused. Reasons of a refusal:

====== ===========================================================
Reason Meaning
====== ===========================================================
1      range not valid, or a stripe outside the installed range
2      a stripe is not at home (in the table or in a slot), or A = B
3      no free slot
4      no free way in a set
5      restore of a stripe that has no table entry
====== ===========================================================

STRIPE_BASE and STRIPE_LIMIT should be written once after reset. A later
write applies to probes, swaps and restores that start after it, and a
write that changes either value empties the cold list at the next probe
result (Sampling, sketch and lists). Swaps
already in the table keep their entries, but a restore needs both of its
stripes inside the range, so a pair outside a new range can only be
restored after the range covers it again.

A software command is checked in this order, and the first failing check
gives the reason: the range (1), a stripe in a slot or A = B (2), a free
slot (3), then after the table reads an existing entry (2) or, for a
restore, a missing one (5), then a free way (4). A restore then checks its
partner stripe the same way: out of range (1), in a slot (2), or an entry
missing or not pointing back (5). A restore uses SWAP_A only, and SWAP_B
is not checked.

A write to SWAP_COMMAND while COMMAND_BUSY is 1, with an op other than 01
or 10, or with ``wstrb[0]`` = 0 is ignored and answered with SLVERR. SWAP_A
and SWAP_B are copied when a command starts, so software may load the next
operands while it runs. A write to READ_INDEX while READ_BUSY is 1, or with
space 3, is ignored and answered with SLVERR. A software swap needs
neither AUTO_SWAP_EN nor TRACK_EN, but it needs RANGE_VALID.

Indirect reads. READ_INDEX selects a space and an index. Space 0 is the
table, with index {set[7:0], way[1:0]}. Space 1 is the hot list and space 2
the cold list, with the entry number counted from the head. Writing
READ_INDEX sets READ_BUSY. When it clears, READ_DATA0 to READ_DATA2 hold the
result:

===== ===================== ============================== ==================
Space READ_DATA0            READ_DATA1                     READ_DATA2
===== ===================== ============================== ==================
0     entry[31:0]           entry[63:32]                   {space, index}
1     stripe                [31] valid, [17:16] host,      {space, index}
                            [15:0] estimate
2     stripe                [31] valid, [17:0] figure      {space, index}
===== ===================== ============================== ==================

An index beyond a list reads 0 in READ_DATA0 and READ_DATA1 (valid 0),
answered OKAY, and READ_DATA2 names it.

EPOCH_LENGTH writes
~~~~~~~~~~~~~~~~~~~

From release 2.2 a write to EPOCH_LENGTH is clamped. The strobes first merge
the write data into the register as for any other register (bits 31:20 of
the data are dropped). A merged value of 1 to 2,047 then stores 0x00800
(2,048 samples); 0, which stands for 2^20 samples, and 2,048 to 0xFFFFF
store as merged. The response is OKAY either way and a read returns the
value stored. Reset still loads 0x01000.

============================ ========== ======= ===============
Write (data, strobes)        Before     Merged  Stored (2.2)
============================ ========== ======= ===============
0x00000001, 1111             any        0x00001 0x00800
0x000007FF, 1111             any        0x007FF 0x00800
0x00000800, 1111             any        0x00800 0x00800
0x00000000, 1111             any        0x00000 0x00000
0xFFF00001, 1111             any        0x00001 0x00800
0x00000000, 0100             0x10005    0x00005 0x00800
============================ ========== ======= ===============

Because each write is clamped on its own, a length written in parts can
pass through 1 to 2,047 on the way. From reset, writing 0x10500 as
0x00000500 with strobes 0011 and then 0x00010000 with strobes 0100 stores
0x10800, because the first write merges to 0x00500 and is raised to
0x00800. Software therefore writes EPOCH_LENGTH in one access with strobes
0 to 2 set, or upper bytes first: 0x00010000 with strobes 0100 and then
0x00000500 with strobes 0011 store 0x10500.

Register writes in release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.3 the settings (CONTROL, EPOCH_LENGTH, HOT_THRESHOLD,
COLD_THRESHOLD, PROBE_BUDGET, RECOPY_LIMIT, STRIPE_BASE, STRIPE_LIMIT and
RANGE_VALID) are held in the clk_core domain. Addresses, reset values, byte
strobes, the EPOCH_LENGTH clamp, the responses and what a read returns do
not change. Software sees these differences, each of one ``clk_core`` cycle:

- A write to a setting takes effect at the first ``clk_core`` edge after
  the ``clk_cfg`` edge that starts the write, one ``clk_core`` cycle before
  ``axil_bvalid`` rises; until 2.2 it took effect at the next ``clk_cfg``
  edge, with ``axil_bvalid``. Every read that is answered after the write
  response returns the new value, as before.
- A write in parts merges once. The setting loads on the first ``clk_core``
  edge of the write only, so each write is merged and clamped once against
  the value before it, as the table in EPOCH_LENGTH writes shows. From
  0x008FF, a write of 0x00000000 with strobes 0010 stores 0x00800; from 0,
  a write of 0x00000007 with strobes 0001 stores 0x00800; from 0x00801, a
  write of 0x00000000 with strobes 0010 stores 0x00800.
- A software command, an indirect read and the clear of the read response
  record reach the core one ``clk_core`` cycle later than in 2.2, so
  COMMAND_BUSY and READ_BUSY can stay 1 for one ``clk_cfg`` cycle longer.
  The clear of the
  read response record takes effect at the end of cycle ``E+1``, or of
  ``E+2`` when the swap clock is stopped then, and the first read sent
  again leaves in the fourth cycle after ``E`` at the earliest (cycle ``E``
  as in Read response check).

Reset and bring-up
------------------

``rst_n`` must be held low for at least 8 cycles of ``clk_core``. That
covers the reset flop, the clock-gate enable flops, the gates, the remap
pipeline and two ``clk_cfg`` edges. A reset clears every register of both
domains, the override table, the swap slots, the lists and the sketch.

After ``rst_n`` rises the block sweeps its memories for 256 cycles, writing
every table set invalid and every sketch word zero. Let cycle ``r`` be the
first cycle with ``rst_n`` high. A request driven in cycle ``r+256`` or later
is accepted. The arbiter must keep ``req_valid`` low before that. A request
driven earlier is dropped without an east-port output. The AXI port takes
its first transfer at the earliest at the third ``clk_cfg`` edge after
cycle ``r`` (edge ``r+6`` or ``r+7`` of ``clk_core``, by the phase of
``clk_cfg``), and STATUS.READY rises when requests are accepted.

While ``rst_n`` is low no port accepts a transfer. ``rmp_valid``,
``swp_out_cmd_valid``, ``swp_out_data_valid``, ``swp_in_credit``,
``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
``axil_rvalid`` are 0 from the sixth ``clk_core`` edge of reset on, and stay
0 until the reset ends.

A reset loses the swap map while memory keeps the swapped data. Reset the
block only together with a reinitialisation of the expander memory, or
after software has restored every swap (ENTRY_COUNT = 0 and no slot
active). A reset during a swap leaves the pair's lines split between the
two places.

Where requests meet
-------------------

================================== ========================================================
Case                               Outcome
================================== ========================================================
host write and the swap copy of    The move waits for a clean copy, as described under
the same line                      Swaps. Every host read returns the last data written.
table write and a lookup of the    A lookup that read the set before the write uses the old
same set                           entry. The slot of the swapped pair covers it, because it
                                   stays active until that lookup has left S3.
software swap or restore against   Refused with reason 2 if a stripe is in a slot, reason 3
an active slot                     if both slots are busy. The active slot is unaffected.
AXI table or list read against     A table read waits for an idle west cycle. A list read
traffic                            returns one entry as it stood in one cycle. Entries can
                                   move between reads of two indices.
a sample against the list insert   The next estimate's compare is corrected for the insert
of the same key                    in flight, so a key never holds two entries.
epoch boundary against samples in  List figures and the insert in flight are halved in the
flight                             same cycle. Estimates from words not yet halved enter as
                                   read. Both lists stay sorted.
a sample of a stripe that has just The list drops an insert whose stripe is in an active
entered a slot                     slot.
a probe result and a sample of the Their order at the cold list is free. A sample's remove
same stripe                        that lands after the probe's insert takes the stripe off
                                   again, and the next pass of the walk lists it anew.
AXI write and AXI read at once     Their order is free. A read that follows the write
                                   response sees the write.
read response failing its check    Dropped with its credit returned. With the failing id
during a forced move               that of the host-written side, whose response the forced
                                   move drops anyway, the entry waits for a response that
                                   passes or for the clear, which gives that read up. The
                                   forced move itself has already gone out.
read response in cycle ``r``       Names no outstanding read: dropped, credit returned in
(first cycle after reset)          cycle ``r+2``, ECHO_ERROR set with cause 3, so no swap
                                   read is sent until software clears it.
clear of ECHO_ERROR while          Responses of reads sent before the clear are taken as
responses are still in flight      responses of the reads sent again. Software must drain
                                   the channel controllers first. A response accepted in
                                   the cycle of the clear has its copy unstaged and read
                                   again.
================================== ========================================================
