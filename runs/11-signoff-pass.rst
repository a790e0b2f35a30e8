Run 11: whole sign-off, SIGNOFF PASS
====================================

Source: ``1a51f21`` in a fresh clone (RTL frozen at ``aae46dc``, layout
DEF sha256 ``175d1009`` as in runs 08 and 10, figures of run 10 recorded in
runs/signoff.csv, no pending row). ``signoff run signoff/hre.toml -j 8``,
23 minutes::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hre: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Lock reads not applicable in a clone that has no locked folder beside it.
In the project's own checkout ``signoff lock`` passes, the copy being
equal to the locked limits. Antenna is not applicable because ASAP7 has no
antenna rules, and frozen, rebuilt, levels and faults have nothing listed.

The figures equal run 10's: setup slack +46.6 ps and hold slack +7.7 ps,
63.75 GB/s and a 4-cycle latency, 49,949 synthesized cells, die 28,845 um2
with aspect 1.5, 63.5 mW on the workload. The own checks of run 10 ran on
this same layout and passed.
