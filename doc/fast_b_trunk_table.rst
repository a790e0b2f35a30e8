Clock trunk
===========

Generated from the layout of commit f306ecc, DEF sha256 61e26be1ee083051.

Measured on ``build/hre_fast_b/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 506   74      4      227.5 311.4         328.3         16.9
sketch clk_core 969   1       4      201.5 300.8         322.3         21.5
lists  clk_core 5314  1       0      181.5 305.4         313.6         8.2
swap   clk_core 2690  9       1      171.1 299.0         322.9         23.9
trunk  clk_core 0     20      0      -     313.7         322.3         8.7
config clk_core 0     158     0      -     313.7         321.0         7.3
config clk_cfg  340   4       0      184.9 304.2         313.7         9.5
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9751  299.0         328.3         29.3
clk_cfg  344   304.2         313.7         9.5
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 506   74      4      135.2 188.5         201.6         13.1
sketch clk_core 969   1       4      128.8 192.9         202.2         9.3
lists  clk_core 5314  1       0      114.8 193.6         198.4         4.8
swap   clk_core 2690  9       1      109.7 194.9         208.8         13.9
trunk  clk_core 0     20      0      -     192.4         203.0         10.6
config clk_core 0     158     0      -     191.0         204.0         13.0
config clk_cfg  340   4       0      109.0 186.2         192.3         6.0
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9751  188.5         208.8         20.3
clk_cfg  344   186.2         192.3         6.0
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
