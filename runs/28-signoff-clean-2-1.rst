Run 28: make signoff from a clean checkout of release 2.1
=========================================================

Source: a fresh clone of the "Release 2.1" commit (``8598d57``) with an
empty ``build`` folder and the locked folder beside it. Command: ``make
signoff``, 178 minutes at 8 threads for the flow and ``-j 4`` for sign-off.

It rebuilt the three levels from committed files, each byte for byte:

========== =============== ===============================================
Level      DEF sha256      Sign-off
========== =============== ===============================================
1.0        ``c63489a9``    SIGNOFF PASS hre: 30 passed
1.1        ``2c9acd97``    SIGNOFF PASS hre_eco: 31 passed
2.1        ``ffa21401``    SIGNOFF PASS hre_fast: 31 passed
========== =============== ===============================================

The record check passed on each level against ``runs/signoff.csv``. The own
checks passed on all three layouts, with no FAIL line in the log: SLVT
share, gated flops, trunk table, clock-path slew at SS, TT and FF in both
modes (on 2.1 the worst pin is 50.2 ps at SS; 1.0 and 1.1 set no limit, so
the check had nothing to measure there), idle power, IR feed points,
four-state reset, scan shift, timing models against flat timing (2.1: 0.17
and 6.54 ps), and on 2.1 the spare islands (every one of 58,474 cells
within 18.5 um of an island). The unit testbenches and the gate runs
passed.

The run regenerated the sign-off figures of the integration notes. They
equal those committed, apart from the name of the report and of the last
commit that changed a layout input of 1.0 (now ``907ecfe``, whose Makefile
and trunk script gained settings that 1.0 leaves off); those two files are
committed from this run.
