Run 37: make signoff from a clean checkout of 6349fc0, five levels
==================================================================

Source: a clean clone of ``6349fc0`` (release 2.3 with its step in ``make
signoff``), ``build/`` linked to an empty folder. Command: ``make
signoff``, 239 minutes (16:42 to 20:42), at 8 threads for the flow and
``-j 4`` for each sign-off run, the only job on the machine.

First whole run of ``make signoff`` with 2.3 as its fifth step. Every
layout rebuilt byte for byte, and every sign-off run ended SIGNOFF PASS,
with ``record`` (24 of 24 figures within 2% of ``runs/signoff.csv``),
``lock`` and ``goals`` on each and ``frozen`` on the four levels that have
one::

    SIGNOFF PASS hre: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hre_fast: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hre_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hre_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hre_fast_b: 31 passed; not applicable: antenna, levels, faults
    1.0 PASS
    2.1 PASS
    1.1 PASS
    2.2 PASS
    2.3 FAIL

==================== ============ =========================================
Level                DEF sha256   Own checks after sign-off
==================== ============ =========================================
1.0 (``hre``)        ``c63489a9`` pass, unit benches and gate run included
2.1 (``hre_fast``)   ``ffa21401`` pass, spares 83 and 5
1.1 (``hre_eco``)    ``2c9acd97`` pass
2.2 (``hre_metal``)  ``6473beb2`` pass, wiring and mask comparison, used
                                  spares, readiness, config unit bench and
                                  gate run of the clamped copy included
2.3 (``hre_fast_b``) ``574c75bb`` the level's ``make checks`` passed; the
                                  list of checks after it stopped (below)
==================== ============ =========================================

The 2.3 step failed after its SIGNOFF PASS and its ``make checks``: its
list of further checks (unit benches, gate run, hold counts, readiness,
self-tests, cone list) ran under the ``-j 2`` of ``make signoff``, and
most of them start a make process of their own. ``fast-b-cones`` and
``fast-b-cones-selftest`` both evaluate the grade's stages and rewrote the
grade's synthesis stamp side by side; the second found its new stamp
already moved (``mv: cannot stat 'build/hre_fast/synth/inputs.sha256.new'``)
and stopped, and make started no further check of the list. In the built
checkout of run 36 the same step ran without ``-j`` and passed. Commit
``231185a`` runs that list with ``-j 1``; the layouts and the sign-off
inputs are unchanged by it.

Then, in the same clone after a fast-forward to ``231185a``, the 2.3 step
ran again as ``make -j 2 fast-b-signoff`` (the recipe of the step, with
the ``-j 2`` of ``make signoff``), 59 minutes (21:13 to 22:12, beside a CI
run), and exited 0: no stage was rebuilt (the DEF stayed ``574c75bb``);
SIGNOFF PASS with 31 passed and ``record``; ``make checks`` of the level;
then, one at a time, the config and swap unit benches on seeds 1 to 3,
the gate run, the hold buffer counts by direction and their self-test,
readiness and its self-test, the rail-feed, floorplan and integration
self-tests, the cone list of the 2.1 layout and its self-test, and the
sign-off figures, all passing (13 self-tests saw their check fail on its
faulty input). The full five-level target has not been run again with
``231185a`` from a clean checkout: the four earlier steps' recipes are
unchanged by it, and it would take about four hours.

Afterwards the clone held three changed files, the integration sign-off
figures of 1.0, 2.1 and 2.2, as after run 32: their figures are unchanged;
only the commit that they name (the last that changed a layout input, now
``8d6949c``) and, for 2.2, the report path of this run differ. They were
not committed. The 2.3 figure files regenerated equal to the committed
ones.

CI (30 steps) passed on a fresh clone of ``231185a`` with an empty HOME
in 17.7 minutes.
