Run 45: the cold list emptied after a write of the range
========================================================

Sources: ``2637ab5`` (the mend) and ``a5b5c6f`` (the regression run). The
three layouts were built in the working build folder from ``2637ab5``, and
each was checked with ``signoff run --only slack,electrical`` (``-j 4``),
one at a time. Run 46 rebuilds them from a clean clone and signs them off
whole.

Cause and mend
--------------

Software swaps filled the 16 channel-0 sets of R1, and the probes filled
the cold list with the 32 untouched channel-0 stripes of R1 at figure 0,
each in a full set. With COLD_THRESHOLD at 0 the start marked every one
blocked. Software then installed R2, and a stripe H of R2 on channel 3 took
38% of the requests. A blocked entry is no candidate, so the start never
met the R1 entries, and the rule of ``7b1d194`` (an entry outside the range
leaves the list when the start meets it) never took them off. The walk
visited only R2 and no request reached R1, so every figure of R2 was
dropped and no swap started.

The block now compares STRIPE_BASE and STRIPE_LIMIT with their copies of
the cycle before on the ungated core clock. A change sends a pulse to the
lists, whose gate opens one cycle ahead, and marks the cold list stale. The
next probe result empties the list and becomes its only entry, as one of
another channel does. The 65 new flops are ungated.

Regression run
--------------

``range_renew`` gives that input. On the RTL before the mend
(``tests/cases/range_renew.patch``) it ends::

    BENCH FAIL [cycle 156077] no swap of H 000d02d3 in 20012 cycles after R2 was installed (2 epochs ended), cold list 32 entries, highest figure 0, by channel 32 0 0 0 0 0 0 0, 32 in R1, 0 in R2, 0 elsewhere

On the mended RTL H is swapped with a channel-0 stripe of R2 in a set with
a free way:

============= ============================== ==============
Level, seed   Swap start after the R2 write  Partner
============= ============================== ==============
1.0, 1        724 cycles                     ``000d0238``
1.1, 1        724 cycles                     ``000d0238``
2.3, 1        480 cycles                     -
1.0, 2        459 cycles                     ``000d0228``
1.0, 3        477 cycles                     ``000d0208``
1.0, 4        479 cycles                     ``000d0238``
============= ============================== ==============

A run simulates about 158,700 cycles in about 4 s.

``range_follow`` failed on the mended RTL at its check, read right after R2
was installed, that the list still held R1 stripes::

    BENCH FAIL [cycle 22407] setup: after R2 was installed, cold entry 31 holds 00000000 (valid 0) with figure 0, expected a stripe of R1 at 0

That check stated the rule before this mend, under which nothing emptied
the list on a write. It was taken out, and the run's pass conditions stay:
H now swaps 422 cycles after AUTO_SWAP_EN on 1.0 and 1.1 and 477 on 2.3.
Its self-test copy takes back both range mends, since either alone clears
the R1 entries, and it still fails there.

Layouts
-------

============================== ================ ================ ================
Figure                         1.0              1.1              2.3
============================== ================ ================ ================
DEF sha256                     ``3735c853``     ``ecef127a``     ``b1256539``
setup slack, worst (sign-off)  +50.8 ps         +21.2 ps         +11.5 ps
hold slack, worst (sign-off)   +5.4 ps          +13.0 ps         +10.0 ps
clk_cfg window, late / early   64 / 69 ps       67 / 73 ps       69 / 72 ps
window in run 44               49 / 61 ps       49 / 71 ps       67 / 68 ps
============================== ================ ================ ================

The windows count the 40 ps budget in, so every level keeps it with 24 ps
or more to spare. ``electrical`` and ``slack`` passed on all three. The
synthesis of 1.0 gave 49,868 cells (run 44: 50,092) and that of 2.3 51,951
(51,470). The 2.3 die at 53% of its scan netlist is 29,387 um2, 33 um2
below the top of the band (29,296 um2 in run 44). The 1.1 ECO added 1,700
cells (88 flops, 25 scan enable buffers) to the relaid 1.0 and touched
2,354 start nets. The abstracts of all three are unchanged.

Checked on the mended RTL
-------------------------

* The lists unit bench, three seeds, passed.
* The gate run (every locked bench run with the regional gate check) passed
  on 1.0.
* ``signoff run --only lock,design,bench,coverage,mutants`` on 1.0 passed:
  97.0% of lines and 97.2% of branches by the bench alone, and mutants 26 of
  30 (86.7%) and 15 of 20 control mutants (75%) by the bench alone, with
  the same eight survivors as run 44.
* The regression bench on 1.0, 1.1 and 2.3 and its self-tests passed.

Not run here
------------

A whole sign-off of these layouts; run 46 makes it from a clean clone.
