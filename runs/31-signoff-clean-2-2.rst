Run 31: make signoff from a clean checkout, with release 2.2
============================================================

Source: a fresh clone of ``55fad16`` (the design, fix and layout of release
2.2) with an empty ``build`` folder and the locked folder beside it.
Command: ``make signoff``, 187 minutes at 8 threads for the flow and ``-j
4`` for sign-off, with the layouts built side by side and one sign-off run
at a time.

It rebuilt the four levels from committed files, each byte for byte:

========== =============== ===============================================
Level      DEF sha256      Sign-off
========== =============== ===============================================
1.0        ``c63489a9``    SIGNOFF PASS hre: 30 passed
2.1        ``ffa21401``    SIGNOFF PASS hre_fast: 31 passed
1.1        ``2c9acd97``    SIGNOFF PASS hre_eco: 31 passed
2.2        ``6473beb2``    SIGNOFF PASS hre_metal: 31 passed
========== =============== ===============================================

The record check passed on each level against ``runs/signoff.csv``. The own
checks (``make checks`` of each level) passed on all four layouts with no
FAIL line: SLVT share, gated flops, trunk table, clock-path slew, idle
power, IR feed points, four-state reset, scan shift, timing models against
flat timing, and on 2.1 and 2.2 the spare islands, on 2.2 with the
used-spare file. The unit testbenches and the gate runs of 1.0 and 1.1
passed.

The target itself ended in failure, in the 2.2 step after its sign-off and
own checks had passed: ``metal-fix-checks`` started the grade's synthesis
and layout as two make processes side by side, both rewrote the stamp
``build/hre_fast/synth/inputs.sha256`` and one stopped (``rm: cannot remove
... inputs.sha256.new``). The steps that it cut short were run in the same
checkout afterwards, one after the other (``make metal-fix-checks
metal-unit metal-gate-run``, 3 minutes), and passed: the wiring comparison
(64 nets differ, all of the fix) and the mask comparison (V1, M2, V2, M3,
every shape within the fix's nets), each with its self-test, the readiness
of the enable term and the sticky bit on the spares left, with its
self-test, the config unit bench of the clamped copy (seeds 1 to 3) and
the twelve gate runs of the clamped copy.

Commit ``50856f9`` removes the cause: the grade's layout (``fast-all``) and
2.2 (``metal-all``) now run their stages one after the other, and the
layouts of 1.1 and 2.2 became steps that start after the sign-off of 1.0
and 2.1, so that no two make processes evaluate one level's stages at once.
``make signoff`` with that change was not run whole before this record.

The run regenerated the sign-off figures of the integration notes. They
equal those committed, apart from the name of the report they were read
from.
