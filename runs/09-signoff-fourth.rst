Run 09: fourth whole sign-off
=============================

Source: the layout of run 08, ``signoff run signoff/hre.toml -j 4``, with
the IR feed of signoff/hre_sources.toml and the two open items listed in
signoff/pending. 29 minutes. Verdict::

    SIGNOFF OPEN hre (not signed off): 27 passed; open: structure, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The open items are the 43 unread bits of swp_in_cmd (the swap port reads
only bits 44:40) and the missing row of runs/signoff.csv. Nothing else
fails.

============================= =========== ===========
Figure                        Run 09      Limit
============================= =========== ===========
setup slack, func SS (ps)     46.6        0
hold slack, worst (ps)        7.7 (FF)    0
clock skew (ps)               23.8
clock latency (ps)            311.9
port skew (ps)                18.6
clock-pin slew (ps)           32.8        60 at TT
IR drop (%)                   1.85        3
power (mW)                    63.5
cell area (um2)               8266.1
placed cells                  56,598
utilization (%)               55.5
DRC, router violations        0, 0        0
wire length (um)              443,684
============================= =========== ===========

The workload figures held (63.75 GB/s, 4-cycle latency at minimum and
maximum). Against the flow's own report of run 08 the setup slack at SS
was 8 ps better here and the hold slack at FF 0.3 ps worse.
