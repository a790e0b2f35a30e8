Run 41: the cold list of one channel, laid out and signed off
=============================================================

Sources: ``bf97101`` and the commits before it that change only benches,
documents and sign-off configurations. Every level was built by make from
an empty build folder (1.0 DEF ``819bed81``, 1.1 ``76c0ceaf``, 2.3
``c9e35cb8``), its committed views and IR feed points were written again,
and it was signed off with ``--record -j 8``, one sign-off at a time.

Cause and mend
--------------

With 33 stripes of each channel in the range, the cold list filled with 32
untouched channel-0 stripes in the first epoch. Once the epochs named
another channel q, every probe figure of q (up to about 40) lay above the
full list's figures of 0 and was dropped, no sample reached the listed
stripes, and the hot stripe of channel 0 had no partner for good. The
cold list now holds the stripes of one channel: stage 2 keeps the channel
of the last update that it passed, and an update of another channel clears
the list in stage 3 and enters alone at slot 0 (``d9f0ded``). Synthesis of
1.0 grew by 386 cells and 13 registers (area +21 um2).

The regression run ``cold_follow`` gives that input with q = 5. On the
lists with the rule taken back it ends::

    12720 cycles after the first epoch ended the cold list held 32 entries, highest figure 0, by channel 32 0 0 0 0 0 0 0, expected stripes of channel 5 alone
    no swap of H 000a0100 in 61960 cycles after AUTO_SWAP_EN (1 epochs ended)

and on the mended RTL, on all three levels::

    cold list read by 6160 cycles after the first epoch ended: 11 entries, highest figure 21, by channel 0 0 0 0 0 11 0 0
    swap of H 000a0100 started 34779 cycles after AUTO_SWAP_EN, 2971 after the first epoch ended was seen

A scratch run with a bound of 250,000 cycles saw no swap in six epochs on
the lists before the mend.

The 1.1 ECO
-----------

On the new 1.0 layout the inserted ECO logic missed setup by 216.9 ps
(``swp_in_cmd_valid`` through INVx1 gates of fanout 8 and 9 into
``u_swap.u_echo.address_q``). The routed repair judged the miss too far
for new wires to pay and made no setup round, where on the old
base it had closed a 93 ps miss. With every gain taken (``bf97101``) one
round of 47 resizes closed it (+14.8 ps at SS in the flow), with 183 hold
buffers. 1.0 and 2.3 did not call the repair in their own routed stage, so
their layouts are the same either way (1.0 byte for byte).

Verdicts
--------

::

    1.0:  SIGNOFF FAIL hre: 25 passed; failed: bench, coverage, mutants, gatesim
    1.1:  SIGNOFF FAIL hre_eco: 26 passed; failed: bench, coverage, mutants, gatesim
    2.3:  SIGNOFF OPEN hre_fast_b: 26 passed; open: bench, coverage, mutants, gatesim

All four come from one run of the locked bench, ``lists``::

    BENCH FAIL [cycle 27129] cold entry 25: stripe 00004052 was never requested but has figure 80

The run holds the cold figure of a stripe never requested to 0. In its
range, every sketch row of every host's key of stripes 4013, 4052 and 4055
is shared with a requested key (computed with the row hashes), so their
probes read up to 93. Before the mend the cold list was always full of
lower figures of other channels; now that it takes the channel that the
probes walk, with 32 stripes of each channel in that range, it lists the
whole channel. 1.0 and 1.1 were started before the rows for these items
went into ``signoff/pending``, so they end FAIL where 2.3 ends OPEN.

``tests/bench/hre_tb_pkg.patch`` bounds such a figure by the requests whose
keys share its counters in each row. The patched run passes on 1.0, 1.1
and 2.3 under seeds 1 to 3 (``make bench-lists``), for example::

    cold entry 24: stripe 00004013 was never requested and has figure 83, within its bound 219

and fails on a copy whose cold figures are one too high. Sign-off run on
1.0 with the patched package in place of the locked one (a configuration
outside the project, ``--only bench,coverage,mutants``) passed every bench
run, lines 97.0% and branches 97.2%, and mutants 26 of 30 and 17 of 20
with the extra bench (24 of 30 by the bench alone). The four survivors are
those of run 40.

The two mutants that only the extra bench caught, the cold list's tie in
cell 10 and bit 12 of the hot list's stripe matches, are what keeps a
``--release`` run from passing ``mutants``. ``tests/bench/hre_tb_mutants.patch``,
applied after the first patch, runs the regression bench's cold order and
block mark checks at the end of the bench's ``lists`` and ``table_ways``
runs. The same scratch measurement with both patches gave 26 of 30 by the
bench alone, 16 of 20 of the control draw by the bench alone (17 with the
extra bench), every run passing, and the twelve runs 3.84 s of simulation
together against 3.69 s. ``make bench-mutants-selftest`` plants both
mutants and sees each run fail.

Figures
-------

================================ ================== ================== =================
Figure                           1.0                1.1                2.3
================================ ================== ================== =================
setup slack, SS                  +28.2 ps           +28.4 ps           +14.6 ps
hold slack                       +3.0 ps (shift TT) +8.3 ps (shift FF) +10.2 ps (FF)
static IR drop, worst rail       1.99%              1.99%              2.22%
power on the workload, TT        63.72 mW           63.83 mW           76.97 mW
synthesized cells                50,141             51,413             51,948
ECO cells added / nets rerouted  -                  1,883 / 2,837      -
================================ ================== ================== =================

The project's own checks passed on every level: SLVT 2.18%, 2.12% and
4.65%; flops behind a gate 99.08%, 99.02% and 97.35%; insertion 302.6 /
305.2, 303.0 / 305.5 and 315.9 / 316.9 ps with skew 32.2 / 7.9, 32.1 / 8.1
and 25.7 / 5.1 ps at SS (clk_core / clk_cfg); idle power 3.41%, 3.46% and
5.27% of the workload's; timing models 0.26 / 0.82, 0.26 / 0.83 and 0.44 /
7.21 ps (optimistic / pessimistic); the IR feed points, the four-state
reset, the scan shift, the hand-off SDC and its self-test; on 2.3 the
clock-path slew at every clock pin and the spare islands (81 and 5 tap
islands, every cell within 19.14 um of one). ``make unit`` (the locked
lists bench as its listed miss), the gate run and the regression bench
with ``cold_follow`` passed on the three levels.

The worst setup path of 1.0 and 1.1 is the crossing from
``u_config.stripe_limit_q[1]`` (clk_cfg) into ``u_sketch.u_probe.inside_q``.
The worst hold of 1.0 is the input ``req_data[47]`` into
``u_remap.req_data_q[47]`` (the flow read 7.0 ps there in mode shift at TT).
On 2.3 the worst setup path is the input ``swp_in_cmd_valid`` into
``u_swap.u_echo.address_q[34]``: the 500 ps input budget starts from a
reference pin at 305 ps, the path inside takes 225 ps, 88 ps of it three
hold buffers that the same input's hold budget needs at FF, and the capture
clock arrives 46 ps before the reference.

The clk_cfg alignment window at the pins is 23 ps late and 32 ps early on
1.0 (integration figures) and 23 ps late and 29 ps early on 1.1 (the
crossing script on its layout). The late side is the setup of the
stripe_limit crossing above at SS; in run 40 it was 37 / 36 ps on 1.0.

Failed on the way
-----------------

The integration self-test of 2.3 stopped on a missing file: its faulty
input for the crossing budget was the 2.1 layout, which make no longer
builds. It now times the 1.0 layout with the budget, which ends 16.27 ps
short on the SS setup from clk_cfg to clk_core, and passes (``63a747e``).

The whole target
----------------

``make signoff`` ran from a clean clone of ``5dab94d`` in 166 minutes. The
clone was brought to ``63a747e`` before the 2.3 stage began, for the
integration self-test's input; no layout input changed. It rebuilt the
three DEFs byte for byte and ended::

    SIGNOFF OPEN hre (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN hre_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN hre_fast_b (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
    1.0 PASS
    1.1 PASS
    2.3 PASS

``record`` passed on each level against the figures recorded above, and
the own checks, unit benches, gate runs, regression bench and patched
bench runs of all three passed. CI passed 23 of 23 on ``9b6592f`` and on
``b74435b`` (fresh clones, empty HOME, 16 and 12 minutes).

Not run
-------

A ``--release`` run.
