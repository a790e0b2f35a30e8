Clock trunk
===========

Generated from the layout of commit bf97101, DEF sha256 c9e35cb84b78a56d.

Measured on ``build/hre_fast_b/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 505   74      4      196.3 294.1         314.7         20.6
sketch clk_core 970   1       4      196.0 292.6         315.8         23.2
lists  clk_core 5314  1       0      179.7 306.6         313.0         6.4
swap   clk_core 2690  9       1      162.7 290.2         311.6         21.4
trunk  clk_core 0     20      0      -     296.3         315.9         19.6
config clk_core 0     158     0      -     296.2         313.1         16.8
config clk_cfg  340   4       0      188.0 311.7         316.9         5.1
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9751  290.2         315.9         25.7
clk_cfg  344   311.7         316.9         5.1
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 505   74      4      116.3 175.1         193.5         18.4
sketch clk_core 970   1       4      122.2 184.8         197.1         12.3
lists  clk_core 5314  1       0      112.3 191.7         197.1         5.4
swap   clk_core 2690  9       1      102.2 186.0         196.0         10.0
trunk  clk_core 0     20      0      -     177.7         194.9         17.3
config clk_core 0     158     0      -     177.6         195.2         17.6
config clk_cfg  340   4       0      110.2 186.0         195.3         9.4
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9751  175.1         197.1         22.0
clk_cfg  344   186.0         195.3         9.4
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
