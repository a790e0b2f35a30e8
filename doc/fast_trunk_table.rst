Clock trunk
===========

Generated from the layout of commit 70cd932, DEF sha256 2472193cbb944b59.

Measured on ``build/hre_fast/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      186.8 280.6         292.1         11.5
sketch clk_core 951   1       4      182.6 282.6         293.1         10.5
lists  clk_core 5188  1       0      168.7 285.1         298.6         13.4
swap   clk_core 2661  9       1      152.0 266.1         289.6         23.6
trunk  clk_core 0     11      0      -     280.3         291.4         11.1
config clk_cfg  476   2       0      172.2 271.2         296.8         25.6
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9405  266.1         298.6         32.5
clk_cfg  478   271.2         296.8         25.6
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      113.6 171.4         183.5         12.1
sketch clk_core 951   1       4      116.7 179.9         188.7         8.7
lists  clk_core 5188  1       0      108.2 177.6         190.2         12.7
swap   clk_core 2661  9       1      98.4  171.0         186.0         15.0
trunk  clk_core 0     11      0      -     172.7         183.5         10.9
config clk_cfg  476   2       0      98.1  163.3         173.9         10.6
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9405  171.0         190.2         19.2
clk_cfg  478   163.3         173.9         10.6
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
