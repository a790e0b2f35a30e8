Run 46: sign-off of the layouts with the cold list emptied after a write of the range
=====================================================================================

Sources: ``fb76ddd``, cloned fresh with an empty build folder, and ``make
signoff SIGNOFF_OPTIONS=--record`` run once in it; then 1.1 alone at
``039b955`` with ``make eco-signoff SIGNOFF_OPTIONS=--record`` in the
working build folder. The recorded figures were committed at ``d473e4f``.
The clone's logs and reports were not kept, so this record gives what the
recorded figures and the commits of the mends hold. No ``--release`` run
was made on these layouts.

What the clean clone gave
-------------------------

* 1.0 (DEF ``3735c853``, the DEF of run 45) ended SIGNOFF PASS with 29
  checks passed.
* 2.3 (DEF ``b1256539``, the DEF of run 45) ended SIGNOFF PASS with 30
  checks passed, but its step's targets failed: the budget self-test ended
  without a judgement.
* 1.1 failed the sign-off check of the ECO goals: the ECO added 2,011 cells
  to the 1.0 layout, against the goal of at most 2,000.

So the run did not sign the design off.

1.1: ECO goal of added cells
----------------------------

Diagnosis. The ECO's routed repair mends the setup and hold paths that its
timing session reads below their margins, and it may not move, remove or
resize a start cell. On the 1.0 layout of this run its timing session read some
``req_data`` input paths a few ps below the hold margin. Those paths join
start cells alone, with no new cell on them, and the repair held the start
cells but not the nets between them, so it added 72 hold buffers there: 286
hold buffers in all, and 2,011 added cells.

Fix. The repair now holds every net that joins start cells alone, as well as
the start cells, so it works only on nets that the new cells drive or load
(``039b955``). The 1.1 layout was laid out again on the same 1.0 database
and signed off alone.

================================ ==================== ====================
Figure of 1.1                    clean clone          ``039b955``
================================ ==================== ====================
DEF sha256                       not kept             ``7dd3d803``
hold buffers added by the repair 286                  141
cells added by the ECO           2,011 (goal 2,000)   1,866
verdict                          goals failed         SIGNOFF PASS, 30
                                                      passed
================================ ==================== ====================

The 1.1 layout of run 45 (``ecef127a``), built in the working build folder,
had added 1,700 cells. Why the clean clone's ECO differed from it was not
looked into beyond the diagnosis above; the relaid 1.1 replaces both.

2.3: budget self-test
---------------------

The budget self-test times the 1.0 layout with its constraints raised by the
budget once more, so that each crossing must keep twice the budget, and
expects the crossing check to fail. It expected one message, SS setup from
clk_cfg to clk_core beyond the budget. On the 1.0 layout of the range renew
that crossing keeps 2.6 ps beyond twice the budget and FF hold crossings
miss instead, so the expected message did not come and the self-test ended
without a judgement, which the step counts as a failure.

Fix. The self-test now passes when the check reports any crossing, at any
corner, setup or hold, beyond the budget (``fd9ab74``). The check on the
layouts themselves did not change.

Figures recorded
----------------

From ``runs/signoff.csv`` at ``d473e4f``; 1.0 and 2.3 from the clean clone,
1.1 from the run at ``039b955``.

================================ ============ ============ ============
Figure                           1.0          1.1          2.3
================================ ============ ============ ============
DEF sha256                       ``3735c853`` ``7dd3d803`` ``b1256539``
setup slack, worst               +50.8 ps     +21.4 ps     +11.5 ps
hold slack, worst                +5.4 ps      +5.5 ps      +10.0 ps
power on the workload            63.80 mW     63.90 mW     77.37 mW
synthesized cells                49,859       51,131       51,942
wire length                      431,036 um   450,789 um   445,802 um
timed endpoints                  42,388       42,740       43,000
================================ ============ ============ ============

Against run 44 (``974d870``): setup +17.2, +14.9 and +16.0 ps; hold
+13.9, +13.7 and +8.0 ps. The clk_cfg window at the pins, late / early, is
64 / 69 ps on 1.0, 65 / 69 ps on 1.1 and 69 / 72 ps on 2.3
(``doc/integration_figures.rst``, ``doc/eco_integration_figures.rst`` and
``doc/fast_b_integration_figures.rst``, as generated from these layouts).

What was left
-------------

No run from one clean checkout gave SIGNOFF PASS at every level with the
targets passing, and no release run was made. Run 47 makes both.
