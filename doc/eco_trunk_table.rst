Clock trunk
===========

Generated from the layout of commit bf97101, DEF sha256 76c0ceaf582256ee.

Measured on ``build/hre_eco/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      187.0 280.7         293.3         12.6
sketch clk_core 953   1       4      184.5 279.9         297.9         18.0
lists  clk_core 5287  1       0      170.8 293.9         303.0         9.2
swap   clk_core 2661  9       1      153.0 270.9         300.3         29.4
trunk  clk_core 0     11      0      -     279.9         301.2         21.3
config clk_cfg  476   2       0      199.3 297.4         305.5         8.1
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9506  270.9         303.0         32.1
clk_cfg  478   297.4         305.5         8.1
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      113.5 173.2         183.4         10.2
sketch clk_core 953   1       4      117.0 178.4         192.3         13.8
lists  clk_core 5287  1       0      108.6 181.5         191.3         9.9
swap   clk_core 2661  9       1      98.2  176.4         194.2         17.8
trunk  clk_core 0     11      0      -     176.1         186.4         10.3
config clk_cfg  476   2       0      113.4 175.4         185.2         9.8
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9506  173.2         194.2         21.0
clk_cfg  478   175.4         185.2         9.8
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
