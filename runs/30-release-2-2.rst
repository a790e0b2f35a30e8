Run 30: release run of 2.2
==========================

Source: ``55fad16``, whose layout inputs are those of ``666a147`` (layout
DEF sha256 ``6473beb2``, as in run 29). Command: ``signoff run
signoff/hre_metal.toml -j 4 --release``, 33 minutes, while a clean checkout
built the other levels beside it::

    PASS  lock         3 of 3 items passed
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 1992 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hre_metal: 31 passed; not applicable: antenna, levels, faults

The release bars held: no pending row, no extra bench. ``record`` found
every main figure within 2% of run 29 (24 items), and the goals (die area
and aspect, throughput and latency, and the ECO goals: no cell added,
removed, resized or moved, 64 nets rerouted) passed.
