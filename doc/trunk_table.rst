Clock trunk
===========

Generated from the layout of commit f306ecc, DEF sha256 5ab5dcfdaed124ca.

Measured on ``build/hre/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      164.5 278.6         298.5         19.9
sketch clk_core 953   1       4      191.9 288.5         304.8         16.3
lists  clk_core 5287  1       0      173.5 293.6         303.9         10.2
swap   clk_core 2581  2       1      160.8 283.0         301.0         18.1
trunk  clk_core 0     11      0      -     288.3         298.4         10.1
config clk_cfg  475   2       0      175.2 289.2         297.3         8.2
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9419  278.6         304.8         26.2
clk_cfg  477   289.2         297.3         8.2
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      100.5 172.1         186.2         14.1
sketch clk_core 953   1       4      123.3 185.3         198.6         13.2
lists  clk_core 5287  1       0      111.1 183.0         192.7         9.7
swap   clk_core 2581  2       1      104.1 185.6         197.2         11.6
trunk  clk_core 0     11      0      -     176.8         185.2         8.4
config clk_cfg  475   2       0      98.8  172.9         179.4         6.5
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9419  172.1         198.6         26.5
clk_cfg  477   172.9         179.4         6.5
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
