Clock trunk
===========

Generated from the layout of commit 2637ab5, DEF sha256 b1256539ec27c8b6.

Measured on ``build/hre_fast_b/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 507   74      4      223.6 312.9         330.5         17.6
sketch clk_core 966   1       4      193.1 305.2         320.3         15.1
lists  clk_core 5314  1       0      180.7 305.7         321.8         16.1
swap   clk_core 2693  9       1      163.7 297.8         328.8         31.0
trunk  clk_core 0     85      0      -     315.9         327.2         11.3
config clk_core 0     158     0      -     315.1         329.0         14.0
config clk_cfg  340   4       0      187.9 300.9         325.8         24.9
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9817  297.8         330.5         32.7
clk_cfg  344   300.9         325.8         24.9
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 507   74      4      132.5 189.2         204.7         15.5
sketch clk_core 966   1       4      121.0 193.4         203.5         10.1
lists  clk_core 5314  1       0      112.9 190.0         198.4         8.4
swap   clk_core 2693  9       1      102.9 190.9         207.3         16.4
trunk  clk_core 0     85      0      -     191.0         204.8         13.8
config clk_core 0     158     0      -     191.2         207.6         16.4
config clk_cfg  340   4       0      110.5 187.6         191.7         4.1
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9817  189.2         207.6         18.4
clk_cfg  344   187.6         191.7         4.1
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
