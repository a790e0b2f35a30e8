Run 21: release run of 1.1
==========================

Source: ``79e18a0``, the testbench of run 19's Survivors included, on the
layout of runs 19 and 20 (DEF sha256 ``2c9acd97``). Command: ``signoff run
signoff/hre_eco.toml --release -j 4``.

The report gives ``release: true`` and the verdict PASS, with 31 checks
passed (lock, rebuilt, frozen, goals and record among them; antenna, levels
and faults not applicable). No row is pending and no extra bench is listed.
The figures equal run 19's: setup and hold +12.2 ps, IR drop 1.67% and 1.86%,
63.63 mW, 1,922 cells added with no start cell moved, removed or resized.

The mutant draw with the new test caught 26 of 30 and 18 of 20, one more in
the control draw than runs 19 and 20, which is control survivor 110, as the
survivor work predicted::

    PASS  mutants      2 of 2 items passed, 1836 s
    86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The other six survivors are those answered in run 19. The bench, gatesim
and coverage passed with the new test.
