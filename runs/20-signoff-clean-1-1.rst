Run 20: make signoff from a clean checkout, releases 1.0 and 1.1
================================================================

Source: a clean clone of ``c337095`` beside the locked folder, with an empty
build folder, running ``make signoff`` (8 threads for the flow, 4 for
sign-off). The target rebuilt 1.0 from synthesis to GDS and its views, ran
the sign-off command on ``signoff/hre.toml``, the own checks, the unit
benches, the gate run and the integration figures, then built the ECO of
1.1 on the fresh 1.0 database, ran the sign-off command on
``signoff/hre_eco.toml`` and the own checks on the 1.1 layout.

========================= ======================================= =======================================
Figure                    1.0 (``hre``)                           1.1 (``hre_eco``)
========================= ======================================= =======================================
verdict                   SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
DEF sha256                ``c63489a9``, equal to runs 15 and 16   ``2c9acd97``, equal to run 19
setup / hold slack        +33.4 ps / +7.4 ps                      +12.2 ps / +12.2 ps
IR drop VDD / VSS         1.67% / 1.86%                           1.67% / 1.86%
workload power            63.52 mW                                63.63 mW
coverage lines / branches 97.3% / 97.2%                           97.5% / 97.4%
mutants, default draw     26/30, 17/20                            26/30, 17/20
record                    24 of 24 within 2% of runs/signoff.csv  24 of 24 within 2% of runs/signoff.csv
goals                     9 of 9                                  14 of 14 (with the ECO's five)
frozen                    not applicable                          ports, pins, pin order, outline and
                                                                  placement unchanged; 1,922 cells added,
                                                                  0 moved, removed or resized, 2,946 nets
                                                                  rerouted
========================= ======================================= =======================================

Both layouts came out byte for byte as in the working build, so the flow and
the ECO repeat exactly at a fixed thread count. The own checks passed on
both: SLVT share (2.40% and 2.33%), gated flops (99.07% and 99.01%), trunk
table, idle power (3.39% and 3.46%), IR feed points, four-state reset at
three seeds, scan shift through the eight chains, and the timing models
against flat timing (0.88 / 4.26 ps on 1.0). The unit benches and the gate
run of 1.0 passed.

One generated document changed in the checkout: the integration notes'
sign-off figures named commit ``c30818e``, a change of the tool notes only,
because the documents named the last commit that touched any file of
``tools/``. They now name the last commit that changed a layout input among
the RTL, constraints, flow, synthesis script, tool make include and hooks
(``1d9ec47`` for 1.0), and the file is regenerated from this run's report.

This run's bench of 1.1 predates the test added for control survivor 110
(run 19, Survivors). Run 21 runs the 1.1 bench and mutants with it.
