Clock trunk
===========

Generated from the layout of commit 34f972c, DEF sha256 2c9acd97a3e5a76c.

Measured on ``build/hre_eco/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      183.8 278.0         288.8         10.8
sketch clk_core 951   1       4      155.2 263.6         282.6         18.9
lists  clk_core 5188  1       0      163.5 280.1         298.8         18.6
swap   clk_core 2661  9       1      149.9 266.5         299.6         33.1
trunk  clk_core 0     11      0      -     280.4         283.7         3.3
config clk_cfg  476   2       0      173.8 280.1         289.1         9.0
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9405  263.6         299.6         35.9
clk_cfg  478   280.1         289.1         9.0
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      109.2 167.8         177.9         10.1
sketch clk_core 951   1       4      99.3  173.4         183.6         10.2
lists  clk_core 5188  1       0      103.1 173.3         192.4         19.1
swap   clk_core 2661  9       1      95.9  171.6         190.2         18.6
trunk  clk_core 0     11      0      -     170.0         180.6         10.6
config clk_cfg  476   2       0      98.2  170.4         174.2         3.8
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9405  167.8         192.4         24.6
clk_cfg  478   170.4         174.2         3.8
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
