Run 44: make signoff whole with --record, and the release runs
===============================================================

Source: ``974d870``, cloned fresh with an empty build folder, and
``make signoff SIGNOFF_OPTIONS=--record`` run once, whole, without a change
to the clone. The run took 133 minutes (real 133 min 9 s). It built the
three levels that ship from synthesis to GDS, the 1.1 ECO on the 1.0
database among them, ran the sign-off command on each (``-j 4``, one level
at a time) and after each the project's own checks, unit benches, gate run,
regression bench and self-tests.

A first start of the same clone with ``SIGNOFF_OPTIONS="--release
--record"`` was stopped after the command refused both options at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record and the release are runs of their own (``974d870``).

DEFs
----

Each DEF is byte for byte the one that the views and documents of the
commits before were written from: 1.0 ``5ab5dcfd``, 1.1 ``ccb37fb5``, 2.3
``a543c62f`` (sha256, first eight digits).

Verdicts
--------

::

    SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hre_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hre_fast_b: 30 passed; not applicable: antenna, levels, faults, record
    1.0 sign-off PASS, targets PASS
    1.1 sign-off PASS, targets PASS
    2.3 sign-off PASS, targets PASS

and the target exited 0. ``signoff/pending`` was empty, so the locked bench,
its netlist runs, coverage and mutants counted as they are. ``record`` had
nothing to compare in a run that writes the record.

Figures
-------

========================================= ============ ============ ============
Figure                                    1.0          1.1          2.3
========================================= ============ ============ ============
setup slack, worst (func, SS)             +17.2 ps     +14.9 ps     +16.0 ps
hold slack, worst (FF)                    +13.9 ps     +13.7 ps     +8.0 ps
static IR drop, VDD / VSS                 1.79 / 1.86% 1.79 / 1.86% 1.68 / 2.22%
power on the workload, TT                 63.74 mW     63.85 mW     76.91 mW
synthesized cells                         50,092       51,364       51,470
lines / branches covered                  97.0 / 97.2% 97.1 / 97.4% 97.1 / 97.4%
mutants, all / control, with extra bench  26/30, 16/20 26/30, 17/20 26/30, 17/20
mutants, all / control, bench alone       26/30, 15/20 26/30, 16/20 26/30, 16/20
ECO goals: added cells, rerouted nets     -            1,979, 2,874 -
========================================= ============ ============ ============

Against run 41 the worst hold of 1.0 rose from +3.0 ps (shift, TT) to
+13.9 ps (FF), and the worst setup fell from +28.2 to +17.2 ps. The worst
setup path of all three levels is now the input ``swp_in_data_valid`` into
``u_swap.u_port.fill_data``. The integration figures, timed in a session
of the project's own, give the crossings only 9.3 ps beyond the budget at
SS, less than sign-off's worst path, and the notes state that smaller
figure. Why the two timers differ there was not looked into. The surviving
mutants of 1.0's draw are listed in the README.

Own checks
----------

Every step's make targets passed on all three levels, and each self-test in
them failed on its faulty input as it must, the budget self-test of 2.3 on
the 1.0 layout among them::

    FAIL SS setup from clk_cfg to clk_core is -30.66 ps beyond the budget of 40 ps (u_config.stripe_base_q[3]$_SDFFE_PP0P_/QN to u_sketch.u_probe.inside_q$_SDFF_PP0_/D)
    ERROR build/hre_fast_b/integration/selftest/budget_40/plain_ss.tsv: the hold path from clk_core to clk_cfg was timed with 8.00 ps of uncertainty, less than the budget of 40 ps

The unit self-test is not part of the target. CI runs it, and CI passed 23
of 23 on ``16d7774``, whose build inputs are those of ``974d870``.

Release runs
------------

After the record was committed (``b95bde8``) and pulled into the clone,
the sign-off command ran with ``--release -j 8`` on the same build, one
level at a time, each into a folder of its own::

    SIGNOFF PASS hre: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hre_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hre_fast_b: 31 passed; not applicable: antenna, levels, faults

``record`` passed on each against the committed record. At a release the
extra bench does not count, and the locked bench alone caught 26 of 30
mutants on each level (at least 85%) and 15, 16 and 16 of 20 control
mutants (at least 70%). Lines and branches covered by it: 97.0 / 97.2% on
1.0, 97.1 / 97.4% on 1.1 and 97.1 / 97.4% on 2.3.
