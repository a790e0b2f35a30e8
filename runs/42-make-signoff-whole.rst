Run 42: make signoff whole from one clean checkout
==================================================

Source: ``c87eecc``, cloned fresh with an empty build folder, and
``make signoff`` run once, whole, without a change to the clone. The
commits after it change only documents and run records.

The run took 116 minutes (real 115 min 52 s). It built the three levels
that ship from synthesis to GDS, the 1.1 ECO on the 1.0 database among
them, ran the sign-off command on each (``-j 4``, one level at a time,
without ``--record``) and after each the project's own checks, unit
benches, gate run, regression bench, patched bench runs and self-tests.

DEFs
----

Each DEF is byte for byte that of run 41: 1.0 ``819bed81``, 1.1
``76c0ceaf``, 2.3 ``c9e35cb8`` (sha256, first eight digits).

Verdicts
--------

::

    SIGNOFF OPEN hre (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN hre_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN hre_fast_b (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    1.0 sign-off OPEN, targets PASS
    1.1 sign-off OPEN, targets PASS
    2.3 sign-off OPEN, targets PASS

and the target exited with status 2, since no level has SIGNOFF PASS.
This was the first run in which each step writes the verdict from the
command's report (``c87eecc``); in run 41 the same outcome was written as
``1.0 PASS``, because the command exits 0 on OPEN.

The four open checks come from one run of the locked bench, ``lists``,
which fails on every level as in run 41::

    BENCH FAIL [cycle 27129] cold entry 25: stripe 00004052 was never requested but has figure 80

(figure 87 at cycle 26931 on 2.3). They stand in ``signoff/pending``.
Every other check that ran passed on each level, ``record`` among them,
against the figures that run 41 recorded, and ``frozen`` and the ECO
``goals`` on 1.1.

Figures
-------

The same as run 41, as the DEFs are the same: setup +28.2, +28.4 and
+14.6 ps at SS; hold +3.0 ps (shift, TT), +8.3 ps (shift, FF) and +10.2 ps
(FF); static IR drop 1.99%, 1.99% and 2.22%; 50,141, 51,413 and 51,948
synthesized cells; power on the workload at TT 63.72 mW on 1.0.

Own checks
----------

Every step's make targets passed on all three levels. The self-tests in
them failed on their faulty inputs as they must (24 lines of the log say
so): those of the own layout checks on each level, the regression bench on
the design before each mend, the regression mutants (``cold_order``,
``block_mark``, ``block_mark_flight``, ``sample_window``), and the patched
bench (the locked bench failing ``lists`` on the RTL, the patched one
failing it on an inflated figure, and both planted mutants caught). The
unit self-test is not part of the target; CI runs it.

Not run
-------

A ``--release`` run, and a run with ``--record`` (run 41 holds the
recorded figures).
