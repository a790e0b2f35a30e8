Clock trunk
===========

Generated from the layout of commit bf97101-dirty, DEF sha256 d113e824c319f95a.

Measured on ``build/hre_eco/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      164.7 279.3         296.8         17.5
sketch clk_core 953   1       4      190.8 287.5         303.8         16.3
lists  clk_core 5287  1       0      172.8 292.9         303.5         10.6
swap   clk_core 2661  9       1      159.8 282.4         307.1         24.7
trunk  clk_core 0     11      0      -     287.1         296.7         9.6
config clk_cfg  476   2       0      175.6 290.7         300.8         10.0
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9506  279.3         307.1         27.9
clk_cfg  478   290.7         300.8         10.0
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      100.7 172.6         184.7         12.1
sketch clk_core 953   1       4      122.4 184.6         198.0         13.3
lists  clk_core 5287  1       0      110.7 183.0         192.5         9.5
swap   clk_core 2661  9       1      103.4 185.7         197.4         11.8
trunk  clk_core 0     11      0      -     177.5         184.2         6.7
config clk_cfg  476   2       0      98.9  173.1         181.5         8.5
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9506  172.6         198.0         25.3
clk_cfg  478   173.1         181.5         8.5
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
