Run 25: make signoff from a clean checkout of release 2.0
=========================================================

Source: a fresh clone of ``157bc33`` ("Release 2.0") with an empty build
folder. Command: ``make signoff``, 168 minutes at 8 threads for the layout
stages and ``-j 4`` for each sign-off.

The run rebuilt all three layouts byte for byte and ended SIGNOFF PASS on
each, ``record`` passing against ``runs/signoff.csv``:

============ ================== ========== ========= ========= ========
Level        DEF sha256         Verdict    Setup     Hold      IR drop
============ ================== ========== ========= ========= ========
1.0          ``c63489a9``       PASS (30)  +33.4 ps  +7.4 ps   1.86%
1.1          ``2c9acd97``       PASS (31)  +12.2 ps  +12.2 ps  1.86%
grade        ``2472193c``       PASS (31)  +16.0 ps  +7.0 ps   2.56%
============ ================== ========== ========= ========= ========

The own checks passed on all three layouts (SLVT 2.40%, 2.33% and 7.22%;
gated flops 99.07%, 99.01% and 99.01%; idle power 3.39%, 3.46% and 3.37%;
timing models against flat timing 0.88/4.26, 0.89/0.84 and 0.18/0.78 ps;
trunk table, IR feed points, four-state reset and scan shift through the
eight chains of each), and so did the unit testbenches and the gate runs.

The run left two generated documents changed, the sign-off figures of 1.0
and of the grade, which now name this run's reports (``build/signoff/full``
and ``build/signoff/fast``) and the commit of the last change to 1.0's
flow. Their figures are those of runs 15 and 23. Both were committed from
this run.
