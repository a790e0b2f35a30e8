Clock trunk
===========

Generated from the layout of commit 436420c, DEF sha256 cfb968c200788ab9.

Measured on ``build/hre/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      184.9 279.0         298.0         19.0
sketch clk_core 953   1       4      157.3 265.4         286.0         20.6
lists  clk_core 5275  1       0      169.3 281.2         299.7         18.4
swap   clk_core 2581  2       1      154.4 273.9         295.2         21.3
trunk  clk_core 0     11      0      -     281.6         292.5         10.8
config clk_cfg  475   2       0      173.3 285.2         295.8         10.6
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9407  265.4         299.7         34.3
clk_cfg  477   285.2         295.8         10.6
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      112.8 173.4         190.5         17.0
sketch clk_core 953   1       4      102.4 173.9         184.4         10.5
lists  clk_core 5275  1       0      108.0 175.2         190.2         15.0
swap   clk_core 2581  2       1      100.2 177.9         189.5         11.6
trunk  clk_core 0     11      0      -     175.5         183.4         7.9
config clk_cfg  475   2       0      98.2  172.3         176.0         3.7
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9407  173.4         190.5         17.0
clk_cfg  477   172.3         176.0         3.7
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
