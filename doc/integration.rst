Integration notes
=================

``hre`` is a flat hard macro that sits between the host port arbiter (west),
the eight channel schedulers and the channel controllers (east), and the
control bus (north). The ports, registers and the outcomes seen at them are
defined in the interface specification.

Every measured figure below is generated from the final layout, or from the
sign-off run on it, by a script that ``make integration-notes`` runs again.
Each generated part begins by naming the commit and the DEF it was measured
on, and it is written again rather than edited by hand.

Pins
----

Signal pins sit on the die edges, on M4 on the east and west edges and on M5
on the north edge. The south edge has no pins. The requests enter on the west
edge level with the remap band and leave on the east edge at the same height,
with the swap port below them. The AXI4-Lite port takes the west half of the
north edge, the three clocks its centre and the reset and scan pins its east
half.

.. include:: integration_pins.rst

Port timing
-----------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's flops (given under Clocks). Every port has a
minimum delay of 0, so a neighbour may change its data at the clock's mean
arrival, and outputs are held to zero external hold.

=========================================== ===== ========= =========================
Ports                                       Mode  Clock     External delay
=========================================== ===== ========= =========================
``req_`` (west, input)                      func  clk_core  450 ps
``rmp_`` (east, output)                     func  clk_core  400 ps
``swp_`` inputs (east)                      func  clk_core  500 ps
``swp_`` outputs (east)                     func  clk_core  450 ps
``axil_`` inputs and outputs                func  clk_cfg   900 ps
``rst_n``, ``scan_en``, ``scan_mode``,      func  clk_core  500 ps (half the period)
``scan_clk``, ``scan_in[6:0]``,
``scan_out[6:0]``
``scan_in[7]``, ``scan_out[7]``             func  clk_cfg   1 ns (half the period)
every port but ``scan_clk``                 shift scan_clk  4 ns (40% of the period)
=========================================== ===== ========= =========================

In mode func ``scan_clk`` is timed as a data input, since the root muxes
shut it out. In mode shift ``clk_core`` and ``clk_cfg`` are data inputs for
the same reason. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every
input and loads of 4 fF on ``rmp_``, 10 fF on the ``swp_`` outputs and 6 fF
on the ``axil_`` outputs and ``scan_out`` in mode func, and 10 fF on every
output in mode shift. The hand-off constraints leave the driving cell out, so
the parent sets its own.

Two hold checks at the inputs rest on that driver. Without a driving cell,
the flat timing of ``make check-views`` gives a hold slack of -1.6 ps on
``scan_in`` in mode shift at FF and +0.2 ps on the ``axil_`` inputs in mode
func at FF. With the ``BUFx2_ASAP7_75t_R`` driver, sign-off meets both. A
parent that drives these inputs faster than that cell must add the
difference as hold delay at its side.

The arbiter and the schedulers abut the block, while the channel controllers
sit farther off, which is why the swap port has the larger budget. The
latency from the west port flop to the east port flop is four clk_core cycles
for every request, with no stall.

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

Both counts start from their reset values, so the controllers' side of the
swap port must be reset together with the block.

Clocks
------

clk_core (1.0 GHz) and clk_cfg (500 MHz) must come from the same PLL, with
clk_cfg made by dividing clk_core by 2 outside the block and its rising edges
aligned with those of clk_core. Every path between the two domains is a timed
single-cycle path of 1 ns, and the block has no synchronizer. Chip-level
timing must define clk_cfg as generated from clk_core, so that the crossings
are timed. The AXI4-Lite master must run on clk_cfg, or on a clock of the
same phase.

scan_clk (100 MHz) is used only for scan shift. None of the three clocks is
asynchronous to another.

The three clocks enter at the centre of the north edge. clk_core and clk_cfg
each pass a root mux, which selects scan_clk in mode shift, and then a trunk
to the regional gates and a balanced leaf tree behind each gate. The table gives the insertion delay from
the clock pins to the flops and the SRAM macros. The parent balances its own
tree against the mean, which is also the reference of the port budgets. The
per-region figures are in the document Clock trunk.

.. include:: integration_figures.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

Alignment of clk_cfg
~~~~~~~~~~~~~~~~~~~~

Any offset between clk_cfg and clk_core at the pins shifts every clk_cfg flop
against every clk_core flop. A clk_cfg that arrives late gives the paths into
clk_cfg more setup slack and less hold slack, and the paths out of clk_cfg
the opposite. The allowed late offset is therefore the smaller of the hold
slack into clk_cfg and the setup slack out of it, and the allowed early
offset the smaller of the setup slack into clk_cfg and the hold slack out of
it, at the worst of SS, TT and FF. The constraints hold back the jitter (40
ps of setup, 8 ps of hold) and the alignment budget of 40 ps on top of it on
these paths, so each slack below is what the path keeps beyond the budget,
and the window counts the budget in.

.. include:: integration_figures.rst
   :start-after: .. begin clock alignment
   :end-before: .. end clock alignment

The divider, the clock tree of the parent and their variation must keep the
offset within 40 ps at every corner (Release 2.3, What the parent must hold,
gives the count), and the rest of the window is margin. A divider's output
lags its source, so the parent must delay clk_core to its pin by about the
divider's delay.

Reset and bring-up
------------------

``rst_n`` is the only reset. It is synchronous to clk_core, active low, and
resets both domains, and there is no reset of one domain alone. It is timed
as a clk_core input with the budget above. It must be held low for at least
8 clk_core cycles with both clocks running, which covers the reset flop, the
clock-gate enable flops, the gates, the remap pipeline and two clk_cfg edges.

A reset clears every register of both domains, the override table, the swap
slots, the lists and the sketch. While ``rst_n`` is low no port accepts a
transfer. From the sixth clk_core edge of the reset on, ``rmp_valid``,
``swp_out_cmd_valid``, ``swp_out_data_valid``, ``swp_in_credit`` and the
AXI4-Lite ready and valid outputs are 0, and they stay 0 until the reset
ends.

Let r be the first cycle with ``rst_n`` high. The block then clears its table
and sketch for 256 cycles. A request driven in cycle r+256 or later is
accepted, and one driven earlier is dropped without an east-port output, so
the arbiter must keep ``req_valid`` low before cycle r+256. Where the arbiter
cannot count cycles after reset, software can hold it and release it once
STATUS.READY reads 1. The AXI4-Lite port answers from the first clk_cfg edge
after the reset has ended.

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
swap, some 2,000 cycles without traffic and about twice that under full
traffic (4,018 cycles a swap in the workload run of sign-off run 15).

Power
-----

The block has its top grid on M8 and M9. Its supply pins are the M9 straps,
which run north-south over the whole outline, and it is fed from above onto
segments of those straps, each as long as a pad, at most 50 um apart on each
rail. The static IR figures of the block assume exactly these feed segments,
which ``make ir-sources`` writes from the final DEF:

.. include:: integration_signoff.rst
   :start-after: .. begin supply feed
   :end-before: .. end supply feed

The block holds its static drop within 3% of the supply on each rail,
measured from those segments. The drops of the levels add, so the drop of the
chip grid down to the feed segments comes on top of the block's own and must
fit in what the chip's limit leaves. If the chip holds the whole path to 3%
per rail, its share is the last column below.

.. include:: integration_signoff.rst
   :start-after: .. begin ir drop
   :end-before: .. end ir drop

Power is given for the sustained workload of the testbench (one request per
cycle with sampling and swaps) and for idle (no traffic, sampling or swap),
when the regional gates stay closed. Only the root muxes, the trunk to the
taps, the gate clock pins and the ungated flops then keep switching.

.. include:: integration_signoff.rst
   :start-after: .. begin power
   :end-before: .. end power

Routing over the block
----------------------

The block routes its signals on M2 to M7 and keeps M8 and M9 for its top
grid. The abstract obstructs M1 to M7 over the whole outline, so the parent
routes its signals around the block. The M8 and M9 straps are supply pins of
the abstract and carry no obstruction, so the chip grid may run its own M8
and M9 straps over the block where they line up with the block's straps of
the same rail, and it feeds the block through vias onto the M9 straps at the
feed segments.

.. include:: integration_figures.rst
   :start-after: .. begin abstract
   :end-before: .. end abstract

Scan
----

===== ============================ ==========================================
Mode  Settings                     Clocking
===== ============================ ==========================================
func  scan_mode = 0, scan_en = 0   clk_core and clk_cfg, gates follow enables
shift scan_mode = 1, scan_en = 1   every flop on scan_clk, every gate open
===== ============================ ==========================================

``scan_mode`` is static and selects scan_clk for every flop through the two
root muxes. ``scan_en`` shifts the chains and holds every clock gate open.
The shift runs at 100 MHz. The constraints and the timing models cover these
two modes only, so a capture cycle (``scan_mode`` = 1, ``scan_en`` = 0) is not
timed.

The chains are stitched by location after placement, so their order changes
with every layout, and the patterns must be made from the hand-off netlist of
the layout that is taped out. Chains 0 to 6 hold the clk_core flops and chain
7 the clk_cfg flops. The scan flops have only an inverted output, so a chain
may invert its data, as the table gives for each. The SRAM macros are not
on the chains.

.. include:: integration_figures.rst
   :start-after: .. begin scan chains
   :end-before: .. end scan chains

Hand-off views
--------------

All views are built by ``make`` from the final layout. The views that are
committed are kept under ``views/``. The netlists, GDS and SPEF are never
committed and stay in the build folder.

================================ ==============================================
View                             Contents
================================ ==============================================
LEF                              abstract with the signal pins on M4 (east,
                                 west) and M5 (north), the supply pins on the
                                 M8 and M9 straps, and M1 to M7 obstructed
                                 over the whole outline
Liberty                          one timing model for each mode (func, shift)
                                 at each corner (SS, TT, FF)
netlist                          the routed, scan-stitched netlist, and a
                                 physical netlist with the supply connections
GDS                              the routed layout merged with the kit cells,
                                 in which the SRAM macros are empty cells for
                                 the chip's own SRAM layouts
SPEF                             one file of extracted parasitics, which serves
                                 every corner because the kit has one set of
                                 extraction rules
SDC                              constraints for each mode (func, shift),
                                 those of sign-off without the driving
                                 cells, with every port budget against a
                                 register clock pin named in full
trunk table                      tap latency, insertion delay and skew per
                                 region, from the routed database
================================ ==============================================

The sign-off constraints take the mean clock arrival of the port budgets
from a procedure of the sign-off installation, which picks on the routed
database the register whose clock pin lies nearest the mean. A chip timer
has neither, so ``flow/handoff_sdc.tcl`` loads the final database at SS, TT
and FF, lets the same procedure pick the register nearest the mean at all
three corners, and writes its clock pin into every ``set_input_delay`` and
``set_output_delay`` as ``-reference_pin``. The driving cells are left out
and the other constraints are copied word for word. A comment above the port
budgets names each clock's pin and the largest offset of its arrival, midway
between early and late, from the mean.

Sign-off times each corner in a session of its own and may pick a different
register at each. The early and late arrivals of two such registers can
differ by a few picoseconds, so the parent's port timing can differ from
sign-off's by that much. The pin names change with every layout, and the SDC
must be read with the netlist of the same build. ``make check-handoff-sdc``
reads both SDC files on that netlist and fails on a driving cell, a
``source``, a variable or any other command that is not plain SDC, a delay
that is not a number, and a port budget that is missing or differs from the
one sign-off reads.

The timing models and every figure that rests on the SRAM views are
estimates, because the SRAMs have typical-only views with a 10% derate.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` times each Liberty model as the only instance of a
wrapper, and the routed block flat, in both modes at SS, TT and FF. It
compares the worst boundary slack of each port group, setup and hold, and
fails on a group, mode or corner that has no result. Both runs read the
same parasitics, constraints and derates, and the wrapper's port delays
count from the same reference register as the flat run's. The two can then
differ only where the model's tables are interpolated, where its values are
rounded to 0.01 ps, and where the tool that wrote the model resolves a cell
arc differently from the sign-off timer. On the layout of run 15 (DEF sha256
``3bdadcf6``) the models were never more than 0.11 ps optimistic or 0.67 ps
pessimistic. The widest gap so far came from the layout before it (DEF
sha256 ``827efc63``), where the models were 5.65 ps pessimistic on the hold
check from the swap port at SS, because the two timers gave one AO32 gate
delays 5.2 ps apart. The faults that a model can carry are far larger. A
driving cell counted into every arc adds about 25 ps, the slow
clock-to-output in the fast model adds over 200 ps, and a clock tree
changed after the models were written moves every arc by its change in
latency.

An optimistic model can hide a miss at the chip level, so the check allows
at most 5 ps on that side. That is the margin which the routed repair keeps
on setup and hold, and it is below the 8 ps hold uncertainty, so a port path
that the model shows as just met is still met in flat timing. A pessimistic
model only costs the chip some margin, so that side may reach 1% of the
shortest clock period of the mode, which is 10 ps in mode func and 100 ps in
mode shift. The optimistic side takes no share of the period,
because 1% of scan_clk is 100 ps and would let the driving-cell fault pass
in shift mode, where scan_in has less than 7 ps of hold slack before the
chip's own driver is added.

Levels that ship
----------------

Three levels ship: ``hre`` and its ECO ``hre_eco`` at 1.0 GHz, and
``hre_fast_b`` at 1.2 GHz. Each is signed off with the release bars on the
layout whose figures these notes give. Pins, pin order, outline, port budgets and the
register map are those of 1.0, 1.1 and 2.3, and the layout of
``hre_fast_b`` drops in where 2.1 and 2.2 sat. Their function differs from
the earlier releases in these points, which chip software and verification
should take from the interface specification:

* The hot pick passes over a hot stripe whose channel holds every eligible
  cold entry (Start of an automatic swap).
* The cold list holds the stripes of one channel, the one that the probes
  walk, and a probe result of another channel empties it. The list
  therefore follows the least-loaded channel that each epoch names
  (Sampling, sketch and lists).
* The first probe result after a write that changes STRIPE_BASE or
  STRIPE_LIMIT empties the cold list, whatever its entries and block marks,
  and the walk fills it with stripes of the new range. A cold entry outside
  the range that the start meets leaves the list (Sampling, sketch and
  lists, and Start of an automatic swap).
* The constraints of all three levels carry the clk_cfg alignment budget,
  so each is timed against plus or minus 40 ps at the pins (Alignment of
  clk_cfg).
* Each request since the last sample has the same chance of being sampled.
  An arbiter whose pattern repeats every 16 cycles still sees four
  positions sampled half as often as the others.
* On ``hre_eco`` and ``hre_fast_b`` the read response check drops a
  response whose id is that of a read leaving the swap port in the cycle
  after its beat 0, with cause 3. A channel controller never sends such a
  response, since the read has not reached it.
* The hand-off SDC reads on its own (Hand-off views).

Release 1.1
-----------

Release 1.1 adds the read response check of the swap port (interface
specification, Read response check) as an ECO on the routed 1.0 database.
The pins, their places and the outline are those of 1.0, so the abstract in
``views/hre_eco/`` equals the one in ``views/`` line for line. The port
budgets, the clock insertion targets, the supply feed and the routing over
the block are unchanged. The timing models of 1.1 are in ``views/hre_eco/``,
and the per-region trunk table of the 1.1 layout is
``doc/eco_trunk_table.rst``. The 1.1 layout adds 88 flops, which join the
scan chains next to their neighbours, so the chain lengths and order differ
from 1.0 and patterns must be made from the 1.1 netlist.

The clk_cfg alignment window of the 1.1 layout, by the rule of Alignment of
clk_cfg:

.. include:: eco_integration_figures.rst
   :start-after: .. begin clock alignment
   :end-before: .. end clock alignment

For the channel controllers:

* A read response must carry op 11, the id of its read and the line address
  of its read. A response that does not is dropped and recorded, and its
  read stays outstanding. The block still returns its credit.
* A response must be sent once. The block can't tell a late duplicate from
  the response to a newer read of the same copy, which has the same id and
  line address, and such a duplicate can move stale data.
* A response must have both beats in consecutive cycles. A data beat
  without a beat 0 before it is ignored and gets no credit back. A response
  without its beat 1 leaves its read outstanding and its credit lost.
* Responses belong after the reset has ended. One in the first cycle after
  reset is recorded as naming no read, and gets its credit back two cycles
  later.
* When STATUS.ECHO_ERROR is set, the block sends no new read. Software
  drains the controllers' swap queues and clears the flag, and the block then
  sends every outstanding read again with the same id. The controllers must
  hold no response to an earlier read at that point, and they restore their
  own credit count where a response was lost.
* Reads that get no accepted response for 65,535 cycles set ECHO_ERROR with
  cause 0, which takes software through the same drain and clear.

For software, STATUS bits 7 to 23 hold the record (flag, count, first id and
cause), and a write of 1 to bit 7 clears it. The register table of the
interface specification gives the fields.

Speed grade 1.2 GHz
-------------------

The grade ``hre_fast`` has the function of release 1.1 and runs clk_core at
1.2 GHz (833 ps) and clk_cfg at 600 MHz (1,666 ps), still divided by 2
outside the block with aligned rising edges. Its layout was made anew from
synthesis, but it keeps the 1.0 outline, pins and pin order, which the
frozen check of its sign-off compares against the 1.0 DEF. The abstract in
``views/hre_fast/`` equals the one in ``views/`` line for line, so the grade
drops into the chip floorplan in place of 1.0 or 1.1 without a change of
its routing. The timing models at the grade's periods are in
``views/hre_fast/``, and the per-region trunk table of its layout is
``doc/fast_trunk_table.rst``.

The level ``hre_fast`` now builds release 2.1, the grade with spare cells
(see Release 2.1 below), and the views, tables and figures of this section
are those of 2.1. Those of release 2.0 stand in its release commit.

The external delays of every port stay as the specification gives them in
ps, so the neighbours and the channel controllers keep the budgets they had
at 1.0 GHz. The time inside the block shrinks instead. Reset and the scan
controls keep half a cycle, which is now 416 ps on clk_core. As at 1.0 GHz
the delays count from the mean clock arrival at the block's flops.

==================================== ======== ============= =============
Ports                                Clock    Outside (ps)  Inside (ps)
==================================== ======== ============= =============
``req_`` (west, input)               clk_core 450           353
``rmp_`` (east, output)              clk_core 400           403
``swp_`` inputs (east)               clk_core 500           303
``swp_`` outputs (east)              clk_core 450           353
``axil_`` inputs and outputs         clk_cfg  900           726
reset, scan controls, chains 0 to 6  clk_core 416           387
``scan_in[7]``, ``scan_out[7]``      clk_cfg  833           793
==================================== ======== ============= =============

Clock insertion of the grade:

.. include:: fast_integration_figures.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

The alignment of clk_cfg follows the same rule as at 1.0 GHz (see Alignment
of clk_cfg above). The window is narrower at 833 ps, and the parent must hold
the offset within it at every corner:

.. include:: fast_integration_figures.rst
   :start-after: .. begin clock alignment
   :end-before: .. end clock alignment

Power and static drop at 1.2 GHz, with the macro power scaled to 3.6 mW
and 6.0 mW. Release 2.1 takes 1.88% of the 3% on VDD and 2.22% on VSS (2.0:
2.56% and 2.22%), so the chip's own grid has 1.12% left on VDD and 0.78% on
VSS where it feeds the grade, while its own current also rises with the
clock.

.. include:: fast_integration_signoff.rst
   :start-after: .. begin ir drop
   :end-before: .. end ir drop

.. include:: fast_integration_signoff.rst
   :start-after: .. begin power
   :end-before: .. end power

The feed points of the drop run are those of 1.0 on the same straps:

.. include:: fast_integration_signoff.rst
   :start-after: .. begin supply feed
   :end-before: .. end supply feed

The grade's netlist has 9,874 flops and release 2.1 adds 93 spare flops,
so its scan chains differ from those of 1.0, 1.1 and 2.0, and patterns must
be made from the netlist of the release in use:

.. include:: fast_integration_figures.rst
   :start-after: .. begin scan chains
   :end-before: .. end scan chains

Release 2.1
~~~~~~~~~~~

Release 2.1 is the grade with 83 islands of spare cells and a tap island
beside each regional gate in its base layers, so that a later functional
fix can be made in the metal and via masks alone (specification, Spare
cells). Nothing changes at the boundary. The pins, pin order, outline and
abstract are those of 1.0, the port budgets those of the table above, and
the function that of 1.1, so 2.1 is a drop-in for 1.0, 1.1 and 2.0. The
parent sees these differences from 2.0:

* The timing models in ``views/hre_fast/`` are those of the 2.1 layout, and
  the clock insertion above is up to 326.6 ps at SS (2.0: 298.6 ps), after
  a repeater on the clk_core trunk that holds the clock-path slew to 60 ps.
* The clk_cfg alignment window above is 9 ps late to 35 ps early (2.0: 24
  ps late to 23 ps early), so clk_cfg must not reach its pin more than 9 ps
  after clk_core at SS.
* The scan chains hold the spare flops, 9,967 flops in all.
* ``scan_in`` meets hold in mode shift also without a driving cell (+15.5 ps
  at FF, +24.4 ps at TT in the flat timing of the views check), so the
  parent needs to leave no margin there.

Whoever makes the next metal fix finds every island and spare flop, with
its region, place, clock, chain and insertion, in
``doc/fast_spare_table.rst``.

Release 2.2
~~~~~~~~~~~

Release 2.2 is release 2.1 with one functional fix made in the metal and
via masks alone: a write to EPOCH_LENGTH whose strobe-merged value is 1 to
2,047 stores 2,048 (specification, Metal-only fix). It is a drop-in for 2.1
at the boundary. The pins, pin order, outline, clocks, port budgets and
scan chains are those of 2.1, and so are the base masks: no cell was
added, removed, moved or resized. The level ``hre_metal`` builds it from
the routed 2.1 database.

* Masks: V1, M2, V2 and M3 change, only within the 64 nets of the fix
  (``doc/metal_masks.rst``, generated). M1, V3 to V6, M4 to M7 and the
  supply layers V7, M8, V8 and M9 are those of 2.1, so the block's wafers
  can be held before V1 and finished with the four new masks.
* Views: ``views/hre_metal/``. The abstract has the shapes of 2.1 and lists
  the supply pins first. The timing models differ from those of 2.1 by the
  coupling of the new wires onto about 600 nets near the fix. Clock
  insertion and the clk_cfg alignment window below are those of the 2.2
  layout; the insertion rises by 0.3 ps on the remap branch at SS
  (326.9 ps).
* Software: EPOCH_LENGTH is written in one access with strobes 0 to 2 set,
  or upper bytes first (interface specification, EPOCH_LENGTH writes). A
  length written low half first can be raised to 2,048 on the way:
  0x10500 so written stores 0x10800.

.. include:: metal_integration_figures.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

.. include:: metal_integration_figures.rst
   :start-after: .. begin clock alignment
   :end-before: .. end clock alignment

.. include:: metal_integration_signoff.rst
   :start-after: .. begin ir drop
   :end-before: .. end ir drop

.. include:: metal_integration_signoff.rst
   :start-after: .. begin power
   :end-before: .. end power

The spare table of the 2.2 layout, ``doc/metal_spare_table.rst``, gives
the cells that the fix uses with their roles and the ones left free by kind
and region, for the next fix.

Release 2.3
~~~~~~~~~~~

Release 2.3 is the 1.2 GHz grade built anew on base B, with the function of
2.2 (the read response check and the EPOCH_LENGTH clamp) in its RTL and the
clk_cfg alignment budget in its constraints (specification, Grade base B).
It is a drop-in for 2.1 and 2.2 at the boundary: pins, pin order, outline
and abstract shapes are those of 1.0, and the ports keep the budgets of the
table above. The level ``hre_fast_b`` builds it into ``build/hre_fast_b``.

**What the parent must hold.** clk_cfg must reach its pin within 40 ps of
clk_core, early or late, at every corner. The block is timed with that
offset on top of the jitter: the crossings carry 80 ps of setup and 48 ps
of hold uncertainty in both directions. The 40 ps are counted per side: a
divider on an LVT flop varies by about 12 ps from SS to FF (DFFHQNx1, 51.7
ps clock to output at SS and 28.1 ps at FF; RVT about 17.5 ps), and each
of the two parent clock paths that the clocks do not share by about 12.5
ps with 5% OCV if the parent keeps each within 250 ps, about 37 ps in all.
A parent that builds the divider in RVT, or runs either path longer, must
count again. The 1.0 and 1.1 layouts that ship are timed against the same
budget, and the window of each level that ships is generated from its
layout: 1.0 in Alignment of clk_cfg, 1.1 in Release 1.1 and 2.3 below.
Releases 2.0 to 2.2 do not meet it: their windows, in Speed grade 1.2 GHz,
Release 2.1 and Release 2.2, allow at most 24 ps late.

.. include:: fast_b_integration_figures.rst
   :start-after: .. begin clock alignment
   :end-before: .. end clock alignment

**What software sees.** The settings are held in clk_core and take effect
one clk_core cycle earlier than in 2.2, each write loads once (a write in
parts merges and clamps once against the value before it), and commands,
indirect reads and the clear of the read response record reach the core
one clk_core cycle later (interface specification, Register writes in
release 2.3). Addresses, reset values, responses and read-back are those
of 2.2.

* Views: ``views/hre_fast_b/`` (abstract and the six timing models of the
  2.3 layout), the trunk table ``doc/fast_b_trunk_table.rst``, the spare
  table ``doc/fast_b_spare_table.rst`` (81 islands and 5 tap islands, all
  free, with three ungated flops at the swap gate) and the pin map
  ``doc/fast_b_integration_pins.rst``.
* The clock insertion rises for the settings, which now sit on ungated
  clk_core branches (158 flops on the remap, lists and swap taps):

.. include:: fast_b_integration_figures.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

* Power and static drop of 2.3 at 1.2 GHz: with the rail-end feed the VDD
  drop no longer ends on a one-end-fed rail piece, and VSS, as in 2.1, is
  worst at the sketch SRAMs.

.. include:: fast_b_integration_signoff.rst
   :start-after: .. begin ir drop
   :end-before: .. end ir drop

.. include:: fast_b_integration_signoff.rst
   :start-after: .. begin power
   :end-before: .. end power

* The scan chains of 2.3 differ from those of 2.1: the settings moved from
  the clk_cfg chain into the clk_core chains.

.. include:: fast_b_integration_figures.rst
   :start-after: .. begin scan chains
   :end-before: .. end scan chains
