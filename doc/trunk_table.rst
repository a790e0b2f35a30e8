Clock trunk
===========

Measured on ``build/hre/final/hre_final.def`` in mode func with propagated clocks by
``scripts/trunk_table.py``. Times are the latest arrival of the rising edge
(late derate included) from the clock port, in ps.

SS corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      181.7 298.3         311.7         13.4
sketch clk_core 951   1       4      183.8 287.8         304.2         16.4
lists  clk_core 5188  1       0      185.2 296.8         311.2         14.4
swap   clk_core 2563  2       1      150.8 281.2         299.8         18.6
trunk  clk_core 0     11      0      -     296.9         308.5         11.7
config clk_cfg  475   2       0      198.5 296.8         316.3         19.6
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9300  281.2         311.7         30.5
clk_cfg  477   296.8         316.3         19.6
======== ===== ============= ============= ====

FF corner
---------

====== ======== ===== ======= ====== ===== ============= ============= ====
Region Clock    Gated Ungated Macros Tap   Insertion min Insertion max Skew
====== ======== ===== ======= ====== ===== ============= ============= ====
remap  clk_core 500   74      4      111.0 181.6         190.5         8.8
sketch clk_core 951   1       4      118.2 185.8         199.8         14.0
lists  clk_core 5188  1       0      113.4 184.0         194.8         10.8
swap   clk_core 2563  2       1      98.7  185.4         197.3         11.8
trunk  clk_core 0     11      0      -     184.1         189.1         5.0
config clk_cfg  475   2       0      113.3 178.1         186.6         8.5
====== ======== ===== ======= ====== ===== ============= ============= ====

======== ===== ============= ============= ====
Clock    Sinks Insertion min Insertion max Skew
======== ===== ============= ============= ====
clk_core 9300  181.6         199.8         18.1
clk_cfg  477   178.1         186.6         8.5
======== ===== ============= ============= ====

Limits
------

Insertion at most 350 ps to every flop and macro, and skew at most
80 ps within each of clk_core and clk_cfg, at every corner.

Every corner meets both limits.
