Run 13: a placement fence for the candidate lists
=================================================

Source: the placement fence of ``62bfbe5`` (flow/place.tcl, LISTS_REGION in
flow/config.mk), tried first as uncommitted changes on ``bd814e5`` in a
separate work tree, with synthesis and floorplan as in run 08 (49,958 cells,
die 138.672 x 208.008 um). The baseline is the same flow with LISTS_REGION
= 0, whose placed DEF matches run 08 byte for byte (sha256 ``b01d0196``).
The main build of ``62bfbe5`` repeated the routed figures of the kept
variant exactly (final DEF sha256 ``827efc63``).

Cause
-----

The plan puts the lists in the lower centre, under the trunk, between the
sketch rows and the staging macro. Global placement left that column empty.
It split the lists in two: the hot list went over the sketch rows (centroid
at 30, 121 um) and the cold list over the staging macro (95, 69 um). Of the
lists, only the gate and its enable flop stand in the column, at the lists
tap (69.5, 71.0 um). Lists logic here means the cells named ``u_lists.*``
and the unnamed cells that feed nothing else. After global placement that
logic had 28,921 cells and 4,361 um2, with its centroid at (64.3, 94.5 um).
Only a tenth of it lay below 56 um.

The nets that cross the boundary of that logic after global
placement were grouped by the registers at their far end. Almost all of them end north of
the lists:

============================================== ==== ========= ===========
Far end (registers)                            Nets HPWL (um) North/south
============================================== ==== ========= ===========
swap slot stripes (``own_stripe_a/b``)         438  4,322     239/8
scan enable tree from the north pin            129  3,608     69/30
sketch estimates and cold probes               119  2,381     40/27
core reset (``u_trunk.rst_core_q``)            20   840       12/6
register reads (``u_config.read_data*_q``)     64   816       25/9
candidates and takes (``u_swap.u_start``)      66   535       35/9
lists busy to ``u_trunk.en_lists_q``           69   466       36/2
read index and thresholds (``u_config``)       28   367       10/1
lists clock from its gate                      1    253       5,189 pins
============================================== ==== ========= ===========

The strongest pull comes from the swap slot stripes, whose 128 bits go to
every entry's compare. The slot registers sit at the remap band (y about
179 um), next to the ownership stage that reads them in the same cycle. The
register reads, the core reset and the scan enable tree also come from the
north. The gate of the lists clock stands in the column, but a net of 5,189
pins pulls only at its outermost pins. The scan chains play no part: they are
stitched by location after global placement, so they follow it.

Fix
---

When LISTS_REGION is 1, flow/place.tcl puts the lists logic in an exclusive
region and group for global placement alone. The fence comes off before scan
stitching, so the buffers of later steps legalise freely. The column, from the
core bottom to the remap band, holds 5,373 um2. The lists need 6,832 um2 at
PLACE_DENSITY (0.62), so the fence gets a shoulder to the west over the
sketch rows::

    lists region: 27284 cells of 4235.9 um2 in 6832.1 um2, column 38.8 wide up to 139.4 um, shoulder 28.6 wide above 88.4 um

The first run split the shoulder over both sides (14.3 um each). That pushed
config, the swap engine and the east end of the remap into the corner under
the last table way. Wirelength rose by 3.7% and that corner became the
tightest area of the global route (102%). With the shoulder on the west side
only, the two lists sit side by side in the lower centre (centroid at 62.3,
79.3 um), and the read-back of both lists no longer spans the die. The worst
path at placement was that read-back (``cand_hot_stripe`` to
``lst_rd_data0``, -84.0 ps). It is now the count stage inside the hot list
(-18.9 ps).

=========================================== =============== =============== ===============
Figure                                      Baseline        West shoulder   Both shoulders
=========================================== =============== =============== ===============
HPWL, global placement (um)                 355,231         349,667         368,380
HPWL, legal placement (um)                  390,868         386,929         404,899
Placement, SS func WNS / TNS (ps)           -84.0 / -1,362  -18.9 / -174    -13.1 / -33
Global route estimate, WNS / TNS (ps)       -45.1 / -245    -19.0 / -174    -23.0 / -119
Global route wire (um)                      574,453         562,379         579,959
Overflow, first routes (tracks / edges)     3,663 / 2,397   2,231 / 1,668   4,216 / 2,669
Overflow, final (tracks / edges)            5 / 5           1 / 1           5 / 5
Tree, SS func WNS / TNS before repair (ps)  -108.2 / -3,454 -30.2 / -428    -35.9 / -416
Tree, SS func WNS after repair (ps)         30.0            30.5            46.9
Tree, hold SS / FF after repair (ps)        26.8 / 10.0     34.9 / 10.7     27.6 / 10.1
Tree, setup / hold buffers                  333 / 1,803     391 / 1,346     537 / 1,591
Lists leaves before balance, mean (ps)      289.5           277.3           274.6
Lists leaves before balance, spread (ps)    4.9             11.0            3.5
clk_core after balance, max / skew (ps)     320.2 / 23.2    318.0 / 26.1    322.0 / 30.6
clk_cfg after balance, skew (ps)            18.9            9.4             19.2
Standard-cell power after the tree (mW)     34.2            32.4            32.9
=========================================== =============== =============== ===============

Clock figures are the flow's own, from the tree step's log. Power comes from
report_power at TT on placement parasitics, with an input activity of 0.1 and
no simulation activity, so it serves only to compare the runs.

The west shoulder was kept and routed (``make final report``, 1.5 minutes):

=========================================== =============== ===============
Routed figure                               Run 08          West shoulder
=========================================== =============== ===============
func SS setup WNS / TNS (ps)                38.7 / 0        44.6 / 0
func SS hold (ps)                           21.6            30.8
func FF hold / setup (ps)                   7.5 / 257.5     13.4 / 251.7
Global route overflow (tracks / edges)      2 / 2           1 / 1
Detailed route violations, antennas         0, 0            0, 0
Routed wire (um)                            443,683         437,920
clk_core at SS, insertion (ps)              281.2 to 311.7  276.7 to 302.9
clk_core at SS, skew (ps)                   30.5            26.2
clk_cfg at SS, insertion (ps)               296.8 to 316.3  290.3 to 296.7
clk_cfg at SS, skew (ps)                    19.6            6.4
lists at SS, insertion (ps)                 296.8 to 311.2  285.5 to 298.7
lists at SS, skew (ps)                      14.4            13.2
Standard cells                              56,598          57,117
SLVT share                                  2.45%           1.42%
=========================================== =============== ===============

The trunk figures come from scripts/trunk_table.py on the final DEF and
SPEF. check-floorplan passes on the fenced placement (0 faults).

Not checked
-----------

Sign-off of this layout is run 15. During global placement with the fence,
the placer's own routing estimate reads 6.0 times its target in the top 1% of
bins (0.91 without the fence). The global route after legal placement shows
no such area, and the cause was not found.
