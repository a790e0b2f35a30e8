Run 16: make signoff from a clean checkout
==========================================

Source: ``6b0bf60``, cloned into a new folder beside the locked limits, with
``build/`` an empty folder. ``make signoff`` rebuilt everything from
synthesis to GDS and the views, wrote the IR feed points, ran the sign-off
command (``-j 4``), the own checks, the unit testbenches and the sign-off
figures of the integration notes, in 56 minutes. The final DEF came out
equal to run 15's byte for byte (sha256 ``c63489a9``), and the feed-point
file equal to the committed one::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  slack        36 of 36 items passed, 645 s
    PASS  ir           2 of 2 items passed, 1313 s
    PASS  mutants      2 of 2 items passed, 1879 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hre: 30 passed; not applicable: frozen, antenna, levels, faults

Antenna is not applicable because ASAP7 has no antenna rules, and frozen,
levels and faults have nothing listed. The figures equal run 15's (setup
+33.4 ps, hold +7.4 ps, die 28,845 um2 inside the locked goal).

The own checks that followed passed::

    PASS SLVT share 2.40% (limit 32.0%)
    PASS 99.07% of flops behind a regional gate (at least 85.0%)
    PASS idle standard-cell power is 3.39% of the workload's (limit 18%)
    PASS signoff/hre_sources.toml matches build/hre/final/hre_final.def
    SCAN PASS 8 chains, 4118 shift cycles
    check-views: PASS

The trunk table gave at most 298.7 ps of insertion on clk_core and 289.1 ps
on clk_cfg at SS, with skew 35.1 and 11.0 ps, the four-state reset passed on
seeds 1 to 3, and the fifteen unit runs ended in PASS. The self-tests of
every own check (``make checks-selftest integration-selftest
unit-selftest``) ran on the same layout in the project's checkout, and each
check failed on its faulty input.
