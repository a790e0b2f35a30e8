Clock trunk
===========

Generated from the layout of commit 1b87246-dirty, DEF sha256 bb9eda43db5d71f3.

Measured on ``build/hre_eco/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      164.6 279.0         298.8         19.8
sketch clk_core 953   1       4      192.0 288.6         304.9         16.2
lists  clk_core 5287  1       0      173.6 293.7         303.9         10.2
swap   clk_core 2661  9       1      160.9 283.3         308.0         24.7
trunk  clk_core 0     11      0      -     288.4         298.7         10.3
config clk_cfg  476   2       0      175.2 289.6         301.4         11.8
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9506  279.0         308.0         29.0
clk_cfg  478   289.6         301.4         11.8
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      100.5 172.3         186.4         14.1
sketch clk_core 953   1       4      123.3 185.4         198.6         13.2
lists  clk_core 5287  1       0      111.2 183.1         192.7         9.6
swap   clk_core 2661  9       1      104.1 186.1         198.4         12.4
trunk  clk_core 0     11      0      -     176.9         185.4         8.5
config clk_cfg  476   2       0      98.8  172.9         182.1         9.2
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9506  172.3         198.6         26.3
clk_cfg  478   172.9         182.1         9.2
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
