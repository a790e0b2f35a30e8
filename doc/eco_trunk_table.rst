Clock trunk
===========

Generated from the layout of commit 02796d2, DEF sha256 8dafde208b298e3b.

Measured on ``build/hre_eco/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      180.1 282.3         303.3         21.0
sketch clk_core 953   1       4      183.8 281.4         302.0         20.6
lists  clk_core 5274  1       0      167.0 289.6         298.2         8.7
swap   clk_core 2661  9       1      153.0 274.1         296.8         22.6
trunk  clk_core 0     11      0      -     282.3         284.7         2.4
config clk_cfg  476   2       0      172.3 274.6         290.1         15.5
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9493  274.1         303.3         29.2
clk_cfg  478   274.6         290.1         15.5
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      108.5 173.3         187.1         13.8
sketch clk_core 953   1       4      116.8 178.9         194.9         16.0
lists  clk_core 5274  1       0      105.7 179.2         189.2         10.0
swap   clk_core 2661  9       1      97.9  176.0         191.2         15.2
trunk  clk_core 0     11      0      -     179.3         180.0         0.7
config clk_cfg  476   2       0      98.1  166.1         173.7         7.6
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9493  173.3         194.9         21.6
clk_cfg  478   166.1         173.7         7.6
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
