Run 12: mutant survivors and new testbench checks
==================================================

Source: ``c7fceb1``. The RTL is unchanged, and tb/hre_tb_pkg.sv and
tb/hre_model.sv are changed in the working tree. The mutant check ran on
three draws with the testbench as committed. Each survivor's line was read
and the port-level check that the specification implies was written. Then the
three draws ran again. Every command was ``signoff run signoff/hre.toml
--only mutants -j 4``, with the seed and output folder below.

============ ================ ======= ======= ================ ======= =======
Draw         Before (--out)   All     Control After (--out)    All     Control
============ ================ ======= ======= ================ ======= =======
default      mut/seed1        26/30   16/20   mut/final1       26/30   17/20
``--seed 2`` mut/seed2        26/30   14/20   mut/final2       28/30   18/20
``--seed 3`` mut/seed3        18/30   13/20   mut/final3       23/30   16/20
============ ================ ======= ======= ================ ======= =======

The folders are under /var/cache. The bars are 26 of 30 and 14 of 20.
The default draw and seed 2 now pass both. Seed 3 passes the control bar
but fails the other::

    FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Its seven survivors can't be reached from the ports (see below), so no
test can bring this draw to the bar. An interim pair of runs (mut/after1,
mut/after2) found a regression before the last change. Moving the probe
walk of the sketch run from channel 7 to channel 5 let a default-draw
mutant through (sketch_channels.sv:46, ``scan_index_q[0]`` inverted),
because that mutant shows only when channel 7, the last one scanned, is
the least loaded. The walk now runs once on each channel. The
interim seed 3 run was stopped and all three draws ran again.

New checks
----------

=============== =================================================================
Run             Check
=============== =================================================================
table_ways      After a reset, 31 filler keys are placed ahead of the hot
                stripe X, and 30 cold stripes and T (in the table) ahead of Y.
                The range then shrinks to T up to Y, and the only eligible
                pair, X and Y, must be swapped automatically.
three_hot,      While a slot is active, neither list holds its stripes, for
lists           any host. In the lists run this follows a software swap of
                two listed stripes.
forced_moves    Two swaps, one in each slot, in which every line is moved by
                a full-line write, with the writing side alternating by line.
                Reads go just ahead of each write and just behind it. On lines
                5 and 6, a write to the staged copy one cycle ahead blocks the
                move.
sketch          The epoch ends at exactly the 2048th sample. After the halving
                walk, estimates come from halved counters. The cold walk
                follows the least-loaded channel, first channel 5 and then 7.
axi             A swap whose B is in the table is refused with reason 2. A
                second write offered while the first response is held gets
                a response of its own.
six runs        RECOPY_COUNT equals the copies read again on the swap port
                (previously only zero against nonzero was checked).
=============== =================================================================

The twelve runs simulate for 2.6 s together (1.95 s before). The bench
check, including its build, takes 51 s on an idle machine (40 s before,
on a loaded one).

A miss in the RTL
-----------------

The phase ``force_second_line`` at the end of forced_moves fails on the
current RTL::

    BENCH FAIL [cycle 18978] full-line write to 0000905a.01 with 000090b7.01 staged clean did not move the line, while line 0 was staged too

RECOPY_LIMIT is 0, and B[0] and B[1] of one slot are both staged and
clean. The interface specification (Swaps) says a full-line write to A[1]
makes the move itself. The swap engine keeps a single forced-move
candidate per slot, the lowest staging entry (hre_swap_entries.sv, force
candidate), so only a write to line 0 moves its line. The phase stays in
as a listed miss. While it fails, the mutant check cannot run, because it
requires every run to pass with no mutant. The "after" counts above were
measured on the testbench without that one call.

The test was committed first, failing, as the reason for an RTL change
after the freeze. The engine now flags every staging entry that may be
forced a cycle ahead and picks the one whose line the full-line write
names, instead of keeping only the lowest entry of each slot. The bench
then passes all twelve runs, forced_moves included. On the changed RTL the
three draws give:

============ ================ ======= =======
Draw         --out            All     Control
============ ================ ======= =======
default      lead-mut1        26/30   17/20
``--seed 2`` lead-mut2        27/30   18/20
``--seed 3`` lead-mut3        23/30   15/20
============ ================ ======= =======

The default draw and seed 2 pass both bars, and seed 3 again fails the
first bar with the survivors argued below. The draw of the changed module
differs from that of the frozen RTL, so seed 2 gains one survivor in the
new compare (number 27, below), and seed 3 loses one control catch. Its new
control survivor, number 113 (swap_slot.sv:54, bit 0 of the phase value
after PHASE_SETTLE stuck at 1 under reset), was not analysed and has no
answer yet. The other seed 3 survivors are those of the table below under
new numbers.

Survivors
---------

================== ============================ ============================================ ===========================================
Draw, number       Place                        Change                                       Answer
================== ============================ ============================================ ===========================================
default 98 (c)     lists_requests.sv:132        cold block served only with a take           caught, table_ways
default 6          lists_queue.sv:33            cold remove queue, slot 1 bit 27 lost        stays: slot 1 never fills
default 9          sketch_hash.sv:26            row 3, a constant 1 in the fold              stays: renumbers row 3's counters
default 19         clock_gate.sv:10             lists gate test enable on                    stays: lists gate open, power only
default 27         lists_queue.sv (hot update)  slot 0 not rewritten while it waits          stays: see below
default 97 (c)     lists_array.sv:118           cold search_valid loses its reset            stays: cleared on the next edge of reset
default 103 (c)    swap_entries.sv:153          entry 6 A read skipped while a read issues   stays: read delayed a cycle
default 108 (c)    lists_queue.sv:74            cold remove queue filled_any inverted        stays: lists gate enable only
seed 2 14          lists.sv:231                 hot entry 25 picked by READ_INDEX            caught, table_ways
seed 2 19          lists_first.sv:21            hot prefix level 12 stuck at 1               caught, table_ways
seed 2 92 (c)      sketch.sv:511                sample count bit 6 inverted                  caught, sketch (epoch boundary)
seed 2 100 (c)     sketch_channels.sv:66        best channel loaded every cycle              caught, sketch (channel 5)
seed 2 104 (c)     swap_slot.sv:128             slot 0 line A4 not flipped by a forced move  caught, forced_moves
seed 2 108 (c)     swap_start.sv:396            take of a cold stripe found in the table     caught, table_ways (T)
seed 2 18          lists_queue.sv:33            cold update queue, slot 1 reads slot 0       stays: slot 1 never fills
seed 2 22          sketch_channels.sv:85        neighbour's request counted at the clear     stays: off by one at an epoch end
seed 2 27          swap_entries.sv:207          force_able sees recopy count bit 0 set       stays: normal move held a cycle
seed 2 97 (c)      lists_requests.sv:37         cold queue halve flag stuck at 0             stays: see below
seed 2 110 (c)     lists.sv:372                 settle cleared outside reset                 stays: lists gate enable only
seed 3 1           lists_queue.sv:27            cold take queue shifts every cycle           caught, three_hot
seed 3 3           swap_slot.sv:128             slot 1 line 88 set while it is the candidate caught, forced_moves
seed 3 11          sketch.sv:426                one lane of one row not halved               caught, sketch (halving)
seed 3 12          lists_requests.sv:132        hot block condition inverted                 caught, table_ways
seed 3 20          sketch_channels.sv:45        take stuck at 1, channel 7 always            caught, sketch (channel 5)
seed 3 102 (c)     swap_entries.sv:209          free or moving entries as force candidates   caught, forced_moves
seed 3 108 (c)     sketch_channels.sv:66        as seed 2 number 100                         caught, sketch (channel 5)
seed 3 113 (c)     swap_entries.sv:239          slot 1 forced move ignores a write in S3     caught, forced_moves (line 6)
seed 3 0           config.sv:408                config busy stuck at 1                       stays: config gate open, power only
seed 3 2           swap_port.sv:151             reads_out counts up every cycle              stays: swap gate enable only
seed 3 10          config_axi.sv:53             write taken while bvalid is high             stays: equivalent, see below
seed 3 18          swap.sv:471                  unblock_all loses its reset                  stays: cleared on the next edge of reset
seed 3 21          hre.sv:176                   sketch wake stuck at 1                       stays: sketch gate open, power only
seed 3 23          sketch_hash.sv:26            row 0 index bit inverted                     stays: renumbers row 0's counters
seed 3 26          clock_gate.sv:10             config gate test enable on                   stays: config gate open, power only
seed 3 96 (c)      swap_start.sv:424            START decode of take_hot_stripe inverted     stays: equivalent, see below
seed 3 101 (c)     swap_start.sv:479            start state left out of the swap enable      stays: swap gate enable only
seed 3 106 (c)     lists_requests.sv:155        cold busy term inverted                      stays: lists gate enable only
seed 3 111 (c)     sketch.sv:268                read_last_q inverted when written            stays: equivalent, see below
================== ============================ ============================================ ===========================================

Numbers marked (c) are in the control draw.

The reasons for those that stay are as follows. A stuck-open gate, or an
enable that only opens a gate, changes power and nothing at the ports,
since every gate is transparent to function. The testbench cannot see
them, and the idle-power check was not run on these mutants. The second slot of a list request
queue never fills. Each queue takes at most one request every second cycle,
and its head waits at most one cycle, because the array raises
search_valid for one cycle at a time. Inverting an index bit of a row for
every key only renumbers that row's counters, so every estimate stays the
same. The lost resets belong to flops whose next state comes only from
flops that the same reset clears, so they are 0 after the second edge of
any reset of the stated length. For seed 3 number 10, awready and wready
are already held low while bvalid is high, so both holding flops are never
set at the same time as bvalid. For number 96, take_hot_stripe is loaded
with stripe A in every state but START and is read only with
take_hot_valid. For number 111, read_last_q is read one cycle after it is
written and is inverted back in the cycle between. Default 27 and seed 2
number 97 act only on a value that waits its single cycle in a queue in the
very cycle of the epoch-end halving. That value was read before the
halving, and the specification lets such a value enter as read. Default
103 delays one read command by a cycle, and the specification leaves read
order and timing free. Seed 2 number 22 moves a channel count by one at an
epoch end, which can change the least-loaded channel only when two counts
are within one of each other.

Seed 2 number 27 survives on the changed RTL. It sets bit 0 of one entry's
recopy count in the compare that feeds force_able, so with an odd
RECOPY_LIMIT that entry is flagged one recopy early. The forced move itself
also needs force_able_a or force_able_b, whose compares are separate and
unchanged, so no line moves early. The early flag only holds a normal move
back for the cycle of the full-line write, and the specification leaves the
cycle of a move free within its conditions.

The phase force_at_limit was still added to forced_moves, because no run
checked a forced move against an odd limit. With RECOPY_LIMIT 1 and then 3,
lines 0 to 15 of one slot (staging entries 0 to 15) have only B's copy let
through, and each partial write to it costs one recopy. A full-line write to
A must leave the line in place at every count below the limit and move it
at the limit. On a scratch copy of the RTL in which all three compares of
entry 5 see bit 0 set, the phase fails as it should::

    BENCH FAIL [cycle 22744] forced move of 00009068.05 after 0 recopies, RECOPY_LIMIT is 1
    BENCH FAIL [cycle 30596] forced move of 0000907c.05 after 2 recopies, RECOPY_LIMIT is 3

On the current RTL the bench passes all twelve runs. forced_moves now takes
38,445 cycles (21,579 before), and the twelve runs simulate for 2.6 s
together (2.2 s before). The seed 2 draw with the phase
(/var/cache/m2/seed2) gives the counts it gave without it, 27 of 30 and 18
of 20, with number 27 among the survivors.

Coverage and gatesim of the new testbench ran in the whole sign-off runs
15 and 16, not here.
