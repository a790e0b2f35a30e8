Run 07: third whole sign-off
============================

Source: the layout of run 06, ``signoff run signoff/hre.toml -j 4``, with
the two clocks named as related. 32 minutes. Verdict SIGNOFF FAIL, with 27
checks passed and two failed::

    FAIL  structure  unread_input: 43 unread inputs not listed under [[allow]]
          what = "unread_input": swp_in_cmd[0], swp_in_cmd[10], ...
    ERROR record     runs/signoff.csv has no row for hre: run once with --record

The unread inputs are swp_in_cmd[39:0] and swp_in_cmd[47:45]: the swap
port reads only bits 44:40 of the inbound command. Both items stand in
signoff/pending.

============================= ========== =========== ===========
Figure                        Run 05     Run 07      Limit
============================= ========== =========== ===========
setup slack, func SS (ps)     50.9       80.6        0
hold slack, worst (ps)        9.2        8.4 (FF)    0
clock skew (ps)               29.6       26.8
clock latency (ps)            309.0      294.2
clock-pin slew (ps)           35.4       33.6        60 at TT
IR drop (%)                   32.9       1.55        3
cell area (um2)               8787       8254.7
power (mW)                    63.8       63.8
DRC, router violations        0, 0       0, 0        0
============================= ========== =========== ===========

The IR figure of this run is fed at the block's M9 straps, since hre.toml
named no sources yet. Run 08 feeds it at the pad-length strap segments of
the specification.
