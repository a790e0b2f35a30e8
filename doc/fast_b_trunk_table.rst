Clock trunk
===========

Generated from the layout of commit 1575f6e, DEF sha256 8fe8d31ebcf6a104.

Measured on ``build/hre_fast_b/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 506   74      4      199.8 293.7         313.8         20.0
sketch clk_core 968   1       4      197.4 300.1         318.3         18.1
lists  clk_core 5300  1       0      178.6 302.6         311.5         8.9
swap   clk_core 2689  9       1      165.3 297.6         311.6         14.0
trunk  clk_core 0     20      0      -     310.1         318.3         8.3
config clk_core 0     158     0      -     310.0         315.0         4.9
config clk_cfg  340   4       0      188.0 295.5         301.5         6.0
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9735  293.7         318.3         24.6
clk_cfg  344   295.5         301.5         6.0
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 506   74      4      119.5 179.9         194.3         14.4
sketch clk_core 968   1       4      125.0 192.7         202.2         9.4
lists  clk_core 5300  1       0      112.8 190.4         195.9         5.5
swap   clk_core 2689  9       1      106.0 191.3         199.1         7.8
trunk  clk_core 0     20      0      -     189.5         199.2         9.8
config clk_core 0     158     0      -     189.4         199.1         9.7
config clk_cfg  340   4       0      110.6 174.5         188.9         14.5
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9735  179.9         202.2         22.3
clk_cfg  344   174.5         188.9         14.5
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
