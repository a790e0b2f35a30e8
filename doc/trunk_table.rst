Clock trunk
===========

Generated from the layout of commit bf97101, DEF sha256 819bed81f8fb2c95.

Measured on ``build/hre/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      186.5 280.2         292.8         12.6
sketch clk_core 953   1       4      184.1 279.5         297.5         18.0
lists  clk_core 5287  1       0      170.4 293.5         302.6         9.2
swap   clk_core 2581  2       1      152.6 270.4         292.8         22.4
trunk  clk_core 0     11      0      -     279.6         300.9         21.3
config clk_cfg  475   2       0      199.2 297.3         305.2         7.9
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9419  270.4         302.6         32.2
clk_cfg  477   297.3         305.2         7.9
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      113.2 172.9         183.1         10.1
sketch clk_core 953   1       4      116.8 178.2         192.0         13.8
lists  clk_core 5287  1       0      108.3 181.2         191.0         9.9
swap   clk_core 2581  2       1      97.9  176.0         191.0         14.9
trunk  clk_core 0     11      0      -     175.7         186.1         10.4
config clk_cfg  475   2       0      113.4 175.3         185.0         9.7
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9419  172.9         192.0         19.0
clk_cfg  477   175.3         185.0         9.7
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
