Clock trunk
===========

Generated from the layout of commit 039b955, DEF sha256 7dd3d803010a7ffd.

Measured on ``build/hre_eco/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      178.3 281.4         296.0         14.5
sketch clk_core 953   1       4      154.2 261.3         303.9         42.7
lists  clk_core 5288  1       0      166.4 282.5         299.2         16.7
swap   clk_core 2661  9       1      150.0 263.7         295.5         31.8
trunk  clk_core 0     76      0      -     283.4         288.4         5.0
config clk_cfg  476   2       0      173.1 273.6         290.0         16.4
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9572  261.3         303.9         42.7
clk_cfg  478   273.6         290.0         16.4
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      107.7 171.3         181.8         10.5
sketch clk_core 953   1       4      100.1 167.8         190.6         22.7
lists  clk_core 5288  1       0      105.5 174.4         188.8         14.4
swap   clk_core 2661  9       1      97.6  171.6         192.7         21.2
trunk  clk_core 0     76      0      -     172.5         183.7         11.2
config clk_cfg  476   2       0      98.5  165.3         171.1         5.8
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9572  167.8         192.7         24.9
clk_cfg  478   165.3         171.1         5.8
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
