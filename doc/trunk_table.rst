Clock trunk
===========

Generated from the layout of commit 34f972c, DEF sha256 c63489a9e3148086.

Measured on ``build/hre/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      183.7 277.5         288.4         10.9
sketch clk_core 951   1       4      155.2 263.6         282.6         18.9
lists  clk_core 5188  1       0      163.5 280.1         298.7         18.6
swap   clk_core 2581  2       1      149.9 266.4         291.5         25.1
trunk  clk_core 0     11      0      -     280.1         283.7         3.6
config clk_cfg  475   2       0      173.8 278.1         289.1         11.0
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9318  263.6         298.7         35.1
clk_cfg  477   278.1         289.1         11.0
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      109.1 167.6         177.7         10.1
sketch clk_core 951   1       4      99.3  173.4         183.6         10.2
lists  clk_core 5188  1       0      103.1 173.3         192.4         19.1
swap   clk_core 2581  2       1      95.9  171.4         188.2         16.8
trunk  clk_core 0     11      0      -     169.9         180.6         10.7
config clk_cfg  475   2       0      98.2  169.9         174.0         4.1
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9318  167.6         192.4         24.8
clk_cfg  477   169.9         174.0         4.1
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
