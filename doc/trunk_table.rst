Clock trunk
===========

Generated from the layout of commit 02796d2, DEF sha256 a143a7f17a11ca03.

Measured on ``build/hre/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      180.1 281.8         303.1         21.3
sketch clk_core 953   1       4      183.8 281.3         302.0         20.6
lists  clk_core 5274  1       0      167.0 289.5         298.2         8.7
swap   clk_core 2581  2       1      153.0 273.9         291.6         17.6
trunk  clk_core 0     11      0      -     282.3         284.6         2.3
config clk_cfg  475   2       0      172.2 274.5         290.1         15.6
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9406  273.9         303.1         29.2
clk_cfg  477   274.5         290.1         15.6
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      108.4 173.0         187.0         14.0
sketch clk_core 953   1       4      116.8 178.8         194.9         16.0
lists  clk_core 5274  1       0      105.7 179.2         189.2         10.0
swap   clk_core 2581  2       1      97.9  175.9         188.1         12.2
trunk  clk_core 0     11      0      -     179.3         180.0         0.7
config clk_cfg  475   2       0      98.1  166.0         171.3         5.3
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9406  173.0         194.9         21.8
clk_cfg  477   166.0         171.3         5.3
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
