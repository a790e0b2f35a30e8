Clock trunk
===========

Generated from the layout of commit 2637ab5, DEF sha256 3735c8538808d814.

Measured on ``build/hre/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      178.3 281.4         295.8         14.4
sketch clk_core 953   1       4      154.2 261.3         303.9         42.7
lists  clk_core 5288  1       0      166.3 282.5         299.2         16.7
swap   clk_core 2581  2       1      150.0 263.6         289.3         25.7
trunk  clk_core 0     76      0      -     283.4         288.6         5.2
config clk_cfg  475   2       0      173.1 273.4         290.0         16.6
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9485  261.3         303.9         42.7
clk_cfg  477   273.4         290.0         16.6
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      107.7 171.3         181.3         10.1
sketch clk_core 953   1       4      100.1 167.8         190.6         22.7
lists  clk_core 5288  1       0      105.5 174.4         188.8         14.4
swap   clk_core 2581  2       1      97.6  171.6         191.5         20.0
trunk  clk_core 0     76      0      -     172.5         183.8         11.4
config clk_cfg  475   2       0      98.5  165.3         171.1         5.9
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9485  167.8         191.5         23.7
clk_cfg  477   165.3         171.1         5.9
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
