Run 24: release run of the 1.2 GHz grade
========================================

Source: ``0872ada``, on the layout of run 23 (DEF sha256 ``2472193c``),
with the grade's figures of run 23 in ``runs/signoff.csv``. Command:
``signoff run signoff/hre_fast.toml --release -j 4``, 30 minutes, while CI
ran on a fresh clone of the same commit (18 steps passed, 11 minutes, with
an empty HOME).

The report gives ``release: true`` and the verdict PASS with 31 checks
passed (lock, rebuilt, frozen, goals and record among them; antenna, levels
and faults not applicable). No row is pending and no extra bench is
listed::

    PASS  frozen       4 of 4 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 1781 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hre_fast: 31 passed; not applicable: antenna, levels, faults

The figures equal run 23's: setup +16.0 ps, hold +7.0 ps, IR drop 2.56% and
2.22%, 76.32 mW. The mutant draws caught 26 of 30 and 18 of 20, and the
survivors are those of 1.1 in run 21 (all-draw 7, 10, 20 and 28, control 97
and 105), whose answers are in run 19, since the grade's RTL and testbench
are those of 1.1.
