Run 39: first sign-off of 2.3 and of 1.0 on the mended design
==============================================================

Source: ``436420c`` with the committed layouts of run 38 (DEFs
``0edd1797`` of 2.3 and ``cfb968c2`` of 1.0). Commands: ``signoff run
signoff/hre_fast_b.toml --record -j 4 --out build/signoff/fast_b`` (42
minutes), then ``signoff run signoff/hre.toml --record -j 4 --out
build/signoff/full`` (42 minutes), one after the other.

2.3 ended SIGNOFF FAIL on ``frozen`` and ``mutants``, 28 checks passed::

    FAIL  frozen       2 of 4 items passed, 198 s
    FAIL  mutants      1 of 2 items passed, 2528 s
    SIGNOFF FAIL hre_fast_b (not signed off): 28 passed; failed: mutants, frozen; not applicable: antenna, levels, faults, record

``frozen`` compared the 2.3 pins with a 1.0 DEF that was still the first
1.0 layout of run 38, whose pins had moved; the run had started while 1.0
was laid out again with its pins taken from its abstract. Run alone
against the new 1.0 DEF (``--only frozen``), it passed 4 of 4.

1.0 ended SIGNOFF FAIL on ``mutants`` alone, 28 checks passed::

    FAIL  mutants      1 of 2 items passed, 2493 s
    SIGNOFF FAIL hre (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, levels, faults, record

Both draws moved, since the mends changed the text of the lists' array, and
both left the same six survivors in the first draw: the cold list's tie in
one cell (cell 10 taking an equal figure as lower), bit 12 of the hot
list's stripe-match vector (a new entry inheriting the block mark of entry
12), bit 27 of the cold remove queue, a mask bit of the fourth hash, the
lists gate's test enable and a constant of the hot update queue. The last
four were survivors before the mends too (runs 21 and 35). In the control
draw the sample window count (counting idle cycles) survived on both.

The regression bench gained three short tests for these, written from the
specification and each seen to fail with its mutant planted: ``cold_order``
(the cold list in reverse walk order), ``block_mark`` (a new hot stripe
swapped while blocked entries hold positions 0 to 15) and ``sample_window``
(equal shares of the three requests of a window with an idle cycle). The
sign-off configurations list them as an extra bench. With the first two
(before ``block_mark`` covered entry 12), the mutant check of 2.3 alone
(``--only mutants``) caught 25 of 30 and 17 of 20.

Figures of these runs, written to ``runs/signoff.csv`` by ``--record``:

===================================== =================== ===================
Figure                                2.3                 1.0
===================================== =================== ===================
setup slack, func SS                  +9.2 ps             +61.1 ps
hold slack, FF                        +8.4 ps             +7.0 ps
static IR drop, worst rail            2.22%               1.86%
power on the workload, TT             77.44 mW            63.73 mW
clock latency / skew, SS              308.6 / 28.2 ps     297.1 / 21.6 ps
synthesized cells                     51,340              49,452
coverage of lines / branches          97.6% / 97.5%       97.4% / 97.4%
===================================== =================== ===================

Every other check passed on both: bench and gatesim, equiv and rtl (36 cold
list count columns on random cycles, as before), crossings, timing at every
mode and corner, clocks, electrical, routing, DRC, LVS, grid and IR, power,
goals and the rebuilt views.
