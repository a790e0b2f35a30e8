Run 10: sign-off of the frozen RTL, recorded
============================================

Source: ``51c586a`` in a fresh clone, RTL frozen at ``aae46dc``. ``make
all`` rebuilt the layout from an empty build folder and wrote the DEF of
run 08 to the byte (sha256 ``175d1009``), so the IR feed points of
signoff/hre_sources.toml still matched it. The unread response bits of
``swp_in_cmd`` are now listed under ``[[allow]]`` with their reason, since
the engine matches a read response by its id alone. Then ``signoff run
signoff/hre.toml --record -j 6``, 24 minutes::

    SIGNOFF FAIL hre (not signed off): 27 passed; failed: record
    FAIL  record  fail pending/*: nothing fails under the pending row
                  hre:record: remove the row
          note: 22 figures were written to runs/signoff.csv, not compared

Every other check passed, structure included. The one failure was the
pending row that the recording itself cleared, so the row was removed and
runs/signoff.csv committed. The whole run on that commit is run 11.

The own checks on the same layout (``make checks``, 6.5 minutes) all
passed: SLVT 2.45 %, gated flops 99.07 % and all nine macros, insertion at
most 311.7 ps on clk_core and 316.3 ps on clk_cfg at SS with skew 30.5 and
19.6 ps, idle power 3.16 % of the workload's, the IR feed file matching the
DEF, the four-state reset on three seeds and the scan shift through all
eight chains (4,112 shift cycles). The trunk table is doc/trunk_table.rst.

CI (``bash .ci/run``) on a fresh clone of ``51c586a`` passed all seven steps
in 8 minutes with 6 cores, the mutant check among them.
