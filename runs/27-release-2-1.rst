Run 27: release run of release 2.1
==================================

Source: ``7819d47``, on the layout of run 26 (DEF sha256 ``ffa21401``),
with the figures of run 26 in ``runs/signoff.csv``. The specification,
review and hand-off documents of 2.1 were still being written in the
checkout; none of them is an input of the layout or of sign-off. Command:
``signoff run signoff/hre_fast.toml --release -j 4``, 32 minutes.

The report gives ``release: true`` and the verdict PASS with 31 checks
passed (lock, rebuilt, frozen, goals and record among them; antenna,
levels and faults not applicable). No row is pending and no extra bench is
listed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  frozen       4 of 4 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 1881 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hre_fast: 31 passed; not applicable: antenna, levels, faults

The figures equal run 26's: setup +10.3 ps, hold +8.9 ps, IR drop 1.88% and
2.22%, 76.66 mW. The mutant draws caught 26 of 30 and 18 of 20, with the
survivors of 1.1 and 2.0, since the RTL and the testbench are those of 1.1.
