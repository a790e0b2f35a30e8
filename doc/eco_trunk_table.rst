Clock trunk
===========

Generated from the layout of commit a70c2b6, DEF sha256 ccb37fb5a83b93da.

Measured on ``build/hre_eco/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      164.6 279.0         298.9         19.9
sketch clk_core 953   1       4      192.0 288.6         304.9         16.2
lists  clk_core 5287  1       0      173.6 293.7         303.9         10.2
swap   clk_core 2661  9       1      160.9 283.4         307.9         24.5
trunk  clk_core 0     11      0      -     288.4         298.9         10.5
config clk_cfg  476   2       0      175.3 289.6         301.4         11.8
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9506  279.0         307.9         28.9
clk_cfg  478   289.6         301.4         11.8
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      100.5 172.3         186.5         14.2
sketch clk_core 953   1       4      123.3 185.4         198.6         13.2
lists  clk_core 5287  1       0      111.2 183.1         192.7         9.6
swap   clk_core 2661  9       1      104.1 186.1         198.3         12.2
trunk  clk_core 0     11      0      -     176.9         185.5         8.6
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
