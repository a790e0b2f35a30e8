Clock trunk
===========

Generated from the layout of commit 436420c, DEF sha256 cdeed95f3c97045a.

Measured on ``build/hre_eco/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      185.4 279.6         298.6         19.0
sketch clk_core 953   1       4      157.8 265.9         286.5         20.6
lists  clk_core 5275  1       0      169.8 281.8         300.2         18.4
swap   clk_core 2661  9       1      154.9 274.6         303.7         29.1
trunk  clk_core 0     11      0      -     282.2         293.1         11.0
config clk_cfg  476   2       0      173.3 285.5         295.8         10.3
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9494  265.9         303.7         37.9
clk_cfg  478   285.5         295.8         10.3
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      113.2 173.8         190.9         17.1
sketch clk_core 953   1       4      102.8 174.3         184.8         10.5
lists  clk_core 5275  1       0      108.4 175.7         190.6         15.0
swap   clk_core 2661  9       1      100.6 178.4         194.2         15.8
trunk  clk_core 0     11      0      -     175.9         183.8         7.9
config clk_cfg  476   2       0      98.2  172.3         176.1         3.8
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9494  173.8         194.2         20.3
clk_cfg  478   172.3         176.1         3.8
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
