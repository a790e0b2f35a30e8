Clock trunk
===========

Generated from the layout of commit 436420c, DEF sha256 0edd1797ce983638.

Measured on ``build/hre_fast_b/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 506   74      4      225.7 312.1         331.1         19.0
sketch clk_core 969   1       4      195.8 298.5         309.8         11.3
lists  clk_core 5302  1       0      180.6 293.1         307.6         14.4
swap   clk_core 2690  9       1      164.9 291.3         316.2         24.9
trunk  clk_core 0     20      0      -     293.2         318.9         25.7
config clk_core 0     158     0      -     292.9         318.8         25.9
config clk_cfg  340   4       0      197.6 290.5         300.2         9.7
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9739  291.3         331.1         39.8
clk_cfg  344   290.5         300.2         9.7
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 506   74      4      134.3 189.0         205.9         16.9
sketch clk_core 969   1       4      123.9 190.7         199.9         9.2
lists  clk_core 5302  1       0      113.4 180.4         194.1         13.7
swap   clk_core 2690  9       1      105.3 187.6         200.6         13.0
trunk  clk_core 0     20      0      -     180.4         197.7         17.3
config clk_core 0     158     0      -     180.2         199.7         19.5
config clk_cfg  340   4       0      113.5 172.4         179.4         6.9
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9739  180.2         205.9         25.8
clk_cfg  344   172.4         179.4         6.9
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
