Integration notes
=================

These notes are for the chip team placing ``hre`` between the host port
arbiter (west), the eight channel schedulers and the channel controllers
(east), and the control bus (north). The ports, registers and the outcomes
seen at them are defined in the interface specification. Here we collect what
the neighbours must do for the block to work.

Ordering between the east port and the swap port
------------------------------------------------

The block copies a stripe while hosts keep using it, and it relies on the
following order downstream:

* The east port (``rmp_``) and the swap port (``swp_out_``) share one issue
  order.
* Within one cycle the swap-port command comes before the east-port request.
* Schedulers and channel controllers keep the order of requests to the same
  line in that issue order, across both ports.
* The two write data beats of a swap write follow their command, in command
  order, and the first beat is never earlier than the cycle of its command.

The block does not depend on the order of requests to different lines. If a
scheduler reorders two requests to the same line, a host can read stale data
after a swap, and nothing in the block can detect it.

Credits
-------

The block holds 8 outbound credits after reset and sends a swap command only
while it holds one. The channel controllers return a credit with one
``swp_out_credit`` pulse for each command slot they free, and they must accept
a command and its data beats in any cycle. In the other direction, the
controllers hold 2 credits after reset and send a read response only while
they hold one. The block returns one ``swp_in_credit`` pulse for each
response it has absorbed. Responses may come back in any order.

Clocks
------

clk_core (1.0 GHz) and clk_cfg (500 MHz) must come from the same PLL, with
clk_cfg made by dividing clk_core by 2 outside the block and its rising edges
aligned with those of clk_core. Every path between the two domains is a timed
single-cycle path of 1 ns, and the block has no synchronizer, so the two
clocks must arrive at the block's pins aligned. Any offset between them comes
off the hold margin of those paths. Chip-level timing must define clk_cfg as
generated from clk_core, so that the crossings are timed. The AXI4-Lite master
must run on clk_cfg, or on a clock of the same phase.

scan_clk (100 MHz) is used only for scan shift. None of the three clocks is
asynchronous to another.

Reset and bring-up
------------------

``rst_n`` is synchronous to clk_core, active low, and resets both domains. It
must be held low for at least 8 clk_core cycles.

Let r be the first cycle with ``rst_n`` high. The block then clears its table
and sketch for 256 cycles, and it drops any request driven before cycle r+256.
The arbiter must keep ``req_valid`` low until cycle r+256. Where the arbiter
cannot count cycles after reset, software can hold it and release it once
STATUS.READY reads 1.

A reset loses the swap map, while memory keeps the swapped data. After a swap
of A and B, A's data lives at B's place. Once the table is cleared, requests
for A go home and find B's data. A reset in the middle of a swap leaves the
pair's lines split between the two places. Reset the block only together with
a reinitialisation of the expander memory, or after software has restored
every swap and STATUS shows ENTRY_COUNT = 0 with no slot active.

Software sequence
-----------------

After reset:

1. Wait for STATUS.READY.
2. Write STRIPE_BASE, then STRIPE_LIMIT, with the lowest and highest stripe of
   the memory that is installed. The write of STRIPE_LIMIT sets
   STATUS.RANGE_VALID. Until then no swap starts, software swaps included, and
   no cold probe is made.
3. Set EPOCH_LENGTH, HOT_THRESHOLD, COLD_THRESHOLD, PROBE_BUDGET and
   RECOPY_LIMIT if the reset values do not suit.
4. Write CONTROL = 0x1 to start tracking, or 0x3 to let the block also start
   swaps by itself. Software swaps need only RANGE_VALID.

The range is meant to be written once after each reset. A stripe outside it is
never probed, and a swap with a stripe outside it is refused.

Before a reset without memory reinitialisation:

1. Write CONTROL.AUTO_SWAP_EN = 0.
2. Wait until STATUS.SLOT0_ACTIVE and STATUS.SLOT1_ACTIVE are 0.
3. Read the table back (READ_INDEX space 0, indices 0 to 1,023). Every pair
   has two valid entries, and one restore serves both. For each pair, write
   SWAP_A with the logical stripe of one entry and SWAP_COMMAND = 10, wait for
   STATUS.COMMAND_BUSY to clear and check SWAP_RESULT. A restore refused for
   want of a slot (reason 3) is sent again once a slot is free.
4. When ENTRY_COUNT reads 0 and no slot is active, ``rst_n`` can be asserted.

A restore moves every line of the pair back and takes about as long as a
swap, some 2,000 cycles.

Port timing
-----------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's registers. Every port has a minimum delay of 0,
so a neighbour may change its data at the clock's mean arrival, and outputs
are held to zero external hold.

=============================== ================ ==========================
Ports                           Clock            External delay
=============================== ================ ==========================
``req_`` (west, input)          clk_core         450 ps
``rmp_`` (east, output)         clk_core         400 ps
``swp_`` inputs (east)          clk_core         500 ps
``swp_`` outputs (east)         clk_core         450 ps
``axil_`` in and out            clk_cfg          900 ps
``rst_n``, ``scan_en``,         clk_core         500 ps (half the period)
``scan_mode``, chains 0 to 6
scan chain 7                    clk_cfg          1 ns (half the period)
every port in shift mode        scan_clk         4 ns (40% of the period)
=============================== ================ ==========================

The arbiter and the schedulers abut the block, while the channel controllers
sit farther off, which is why the swap port has the larger budget.

The latency from the west port flop to the east port flop is four clk_core
cycles for every request, with no stall.

Scan
----

``scan_mode`` is static and selects scan_clk for every flop through the two
root muxes. ``scan_en`` shifts the chains and holds every clock gate open.
There are eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), stitched by
location after placement. Chains 0 to 6 hold clk_core flops and chain 7 the
clk_cfg flops. The scan flops have only an inverted output, so a chain may
invert its data. The chain order can be traced in the hand-off netlist. The
SRAM macros are not on the chains.

Power
-----

The block has its top grid on M8 and M9 and is fed through segments of its M9
straps, each as long as a pad, at most 50 um apart on each rail. The block
holds its static drop within 3% of the supply on each rail, measured from
those segments. Drops of the levels add, so the drop of the chip grid down to
the block's feed segments must stay within the chip's share of the IR limit.

Hand-off views
--------------

================================ ==============================================
View                             Contents
================================ ==============================================
LEF                              abstract with pins on M4 (east, west) and M5
                                 (north), routing blocked on M1 to M7, supply
                                 on M8 and M9
Liberty                          one model per mode (func, shift) and corner
                                 (SS, FF)
netlist                          the routed, scan-stitched netlist
GDS                              the routed layout, merged with the kit cells
SPEF                             extracted parasitics per corner
SDC                              constraints per mode (func, shift)
trunk table                      tap latency, insertion delay and skew per
                                 region, from the routed database
================================ ==============================================

The measured figures are in the README.
