Clock trunk
===========

Generated from the layout of commit 1b87246, DEF sha256 b277dd910b599192.

Measured on ``build/hre/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      164.7 279.1         296.5         17.4
sketch clk_core 953   1       4      190.8 287.5         303.8         16.3
lists  clk_core 5287  1       0      172.8 292.9         303.5         10.5
swap   clk_core 2581  2       1      159.8 282.1         300.9         18.9
trunk  clk_core 0     11      0      -     287.1         296.4         9.3
config clk_cfg  475   2       0      175.5 290.6         297.7         7.2
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9419  279.1         303.8         24.7
clk_cfg  477   290.6         297.7         7.2
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      100.7 172.6         184.6         12.0
sketch clk_core 953   1       4      122.5 184.6         198.0         13.3
lists  clk_core 5287  1       0      110.7 183.0         192.5         9.5
swap   clk_core 2581  2       1      103.4 185.3         197.3         12.0
trunk  clk_core 0     11      0      -     177.5         184.2         6.8
config clk_cfg  475   2       0      98.9  173.0         179.1         6.1
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9419  172.6         198.0         25.4
clk_cfg  477   173.0         179.1         6.1
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
