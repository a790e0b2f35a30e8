Run 43: the cold list after a write of the range, and the alignment budget on 1.0
==================================================================================

Sources: ``7b1d194`` (the mend) to ``52a9068`` (the last layout setting).
The layouts were built in the working build folder, 2.3's last one in a
clean clone, and each level was signed off locally with ``-j 8`` (2.3 with
``-j 6``), one sign-off at a time, without ``--record``. Run 44 rebuilds all
three from a clean clone and signs them off with the release bars.

Cause and mend
--------------

With range R1 installed, the cold list filled with 32 untouched channel-0
stripes in the first epoch. Software then installed R2, and a stripe H of
R2 on channel 3 took 38% of the requests. The start met an entry of R1,
found it outside the range and marked it blocked. The walk visited only R2
and no request reached R1, so the blocked entries stayed, every figure of
R2 was dropped, and no swap started. The start now takes such a cold entry
off the list instead (``7b1d194``). A hot candidate outside the range is
still marked blocked. Synthesis of 1.0 went from 50,141 to 50,092 cells.

The regression run ``range_follow`` gives that input. On a copy with the
mend taken back it ends::

    BENCH FAIL [cycle 44351] no swap of H 000b0203 in 20000 cycles after AUTO_SWAP_EN (1 epochs ended), cold list 32 entries, highest figure 0, by channel 32 0 0 0 0 0 0 0, 32 in R1, 0 in R2, 0 elsewhere

and on the mended RTL H is swapped with ``000b0268``, a channel-0 stripe of
R2, 1,626 cycles after AUTO_SWAP_EN on 1.0 and 1.1 and 1,598 on 2.3 (seeds
2 to 7 on 1.0: 1,525 to 1,640).

The alignment budget
--------------------

The 1.0 layout of run 41 let clk_cfg arrive only 23 ps late and 32 ps early
(setup of ``stripe_limit_q`` into ``u_sketch.u_probe.inside_q`` at SS, hold
of ``sw_stripe_a_q`` into ``u_swap.u_start`` at FF), where run 40's had 37
and 36. The 1.0 constraints now carry the budget as those of 2.3 (80 ps
setup and 48 ps hold of inter-clock uncertainty), so the repair works to it
and sign-off holds it. The tree stage's hold repair added 1,959 buffers
against 1,362 in run 41.

============= ============================ ==========================
Level         Window, late / early (ps)    Run 41
============= ============================ ==========================
1.0           49 / 61                      23 / 32
1.1           49 / 71                      23 / 29
2.3           67 / 68                      71 / 69
============= ============================ ==========================

Each window counts the 40 ps of the budget in, so every level keeps it with
9 ps or more to spare.

Failed on the way
-----------------

* 1.0, first layout: ``electrical`` failed on ten pins of one scan enable
  net at 395 ps at SS (limit 320 ps), behind an INVx1 that the repair had
  left there, since the modes hold scan_en constant. The route stage of 1.0
  now repairs with scan_en released (``SCAN_ENABLE_REPAIR = 1``, as 2.3).
* 1.1 on that base: ``electrical`` failed on 45 SE pins of the new echo
  flops at 428 ps at SS, all on the start net that the nearest start flop
  used. The ECO now gives the new flops of each start scan enable net a
  BUFx4 of their own (21 buffers). The ECO then adds 1,979 cells and
  reroutes 2,874 nets (goals 2,000 and 3,100).
* 2.3: ``electrical`` failed on ``port_buffers``: the tree stage's repair had
  taken out the input buffer of ``req_valid`` and left the port on an AND2
  and an OR3. The input port buffers of 2.3 are now held against the repair
  (``KEEP_PORT_BUFFERS = 1``, 449 buffers), and the check passes.
* ``record`` failed on 1.0 and 1.1 on the wire length, 447,044 um against
  the recorded 430,960 um on 1.0 (limit 8,620 um of change), since the hold
  buffers of the budget lengthen the wires. Run 44 records the new figures.

Local verdicts, last layout of each level
-----------------------------------------

::

    1.0:  SIGNOFF FAIL hre: 29 passed; failed: record
    2.3:  SIGNOFF FAIL hre_fast_b: 30 passed; failed: electrical   (layout before the port buffer hold)

On 1.0 the locked bench passed every run, coverage was 97.0% of lines and
97.2% of branches by the bench alone, and the mutants 26 of 30 (86.7%, at
least 85) and 15 of 20 control mutants (75%, at least 70) by the bench
alone, 16 of 20 with the regression runs. 1.1 after the scan enable
buffers was checked with ``--only electrical,goals,frozen``: ``frozen``
and ``electrical`` passed, and the ECO goals read 0 cells moved, removed
and resized, 1,979 added and 2,874 nets rerouted (the goals on figures of
other checks had nothing to read in that partial run). 2.3 after the port
buffer hold was checked with ``--only electrical``, which passed. Run 44 is the whole sign-off of the layouts that ship.

Not run here
------------

A whole local sign-off of the last 1.1 and 2.3 layouts; run 44 makes it.
