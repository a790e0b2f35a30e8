Clock trunk
===========

Generated from the layout of commit 52a9068, DEF sha256 a543c62ff5d93ce6.

Measured on ``build/hre_fast_b/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 505   74      4      199.8 290.8         304.8         14.0
sketch clk_core 968   1       4      195.6 295.2         315.2         20.0
lists  clk_core 5314  1       0      180.4 301.4         310.0         8.6
swap   clk_core 2692  9       1      162.1 292.3         310.0         17.8
trunk  clk_core 0     20      0      -     299.2         315.3         16.1
config clk_core 0     158     0      -     299.5         309.8         10.3
config clk_cfg  340   4       0      196.5 292.2         313.0         20.8
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9751  290.8         315.3         24.5
clk_cfg  344   292.2         313.0         20.8
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 505   74      4      119.1 177.1         186.1         9.0
sketch clk_core 968   1       4      122.3 186.9         198.7         11.8
lists  clk_core 5314  1       0      113.8 185.3         196.8         11.5
swap   clk_core 2692  9       1      103.3 187.1         196.5         9.4
trunk  clk_core 0     20      0      -     179.8         195.0         15.1
config clk_core 0     158     0      -     180.1         194.8         14.7
config clk_cfg  340   4       0      113.4 173.9         186.1         12.2
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9751  177.1         198.7         21.7
clk_cfg  344   173.9         186.1         12.2
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
