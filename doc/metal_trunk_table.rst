Clock trunk
===========

Generated from the layout of commit c9f4a10, DEF sha256 6473beb2bdb30840.

Measured on ``build/hre_metal/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 506   74      4      222.6 297.2         326.9         29.6
sketch clk_core 961   1       4      163.0 291.2         312.5         21.3
lists  clk_core 5214  1       0      176.6 297.3         306.1         8.8
swap   clk_core 2698  9       1      159.7 285.0         307.2         22.2
trunk  clk_core 0     19      0      -     297.2         312.4         15.2
config clk_cfg  480   4       0      187.6 297.8         304.4         6.6
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9492  285.0         326.9         41.9
clk_cfg  484   297.8         304.4         6.6
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 506   74      4      131.6 177.2         199.0         21.8
sketch clk_core 961   1       4      103.2 185.9         196.0         10.0
lists  clk_core 5214  1       0      110.8 186.4         193.1         6.7
swap   clk_core 2698  9       1      100.6 181.6         195.8         14.2
trunk  clk_core 0     19      0      -     177.1         195.9         18.8
config clk_cfg  480   4       0      110.5 174.2         191.9         17.7
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9492  177.1         199.0         21.9
clk_cfg  484   174.2         191.9         17.7
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
