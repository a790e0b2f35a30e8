Run 17: release run of 1.0
==========================

Source: ``6b0bf60`` in the clean checkout of run 16, on its build (layout
DEF sha256 ``c63489a9``). ``signoff run signoff/hre.toml --release -j 4``,
31 minutes, with the release bars: nothing may be open, and an extra bench
would not count. The project has no pending row and no extra bench, so the
bars are the same as in a normal run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  slack        36 of 36 items passed, 1068 s
    PASS  coverage     3 of 3 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1827 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hre: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release: true`` and the verdict PASS. The figures equal
runs 15 and 16. The commits after ``6b0bf60`` up to the release commit ``e98c774`` change only run
records, the README and the generated sign-off figures of the integration
notes.
