Run 38: four faults mended, and the first layouts of 1.0, 1.1 and 2.3 on them
==============================================================================

Source: ``9ffbd30`` to ``436420c``. Four faults were found against the
requirements after every level had been laid out (design review rows DR-31
to DR-34):

* DR-31: the hot pick took the first unblocked hot entry whether or not the
  cold list held a partner on another channel, and the automatic start
  waited while either candidate was missing, so one hot stripe whose
  channel held every cold entry stopped every automatic swap. The cold list
  kept the older of two equal figures and dropped a new one behind a full
  list, so 32 untouched stripes of one channel held it for good.
* DR-32: the sample register took a new request on a coin flip, and around
  a maintenance slot the held request met two flips, so the later cycle won
  5/8 of those windows (51.6% for one parity).
* DR-33: the read response check judged the id in the cycle after beat 0,
  against pending bits that a read leaving in that cycle had already set.
* DR-34: the hand-off SDC was the sign-off SDC, with driving cells and a
  sourced procedure.

Mends
-----

The cold list now puts a new figure ahead of equal ones (``NEWEST_FIRST``
in the cold array). The hot pick passes over an entry whose channel has no
eligible cold partner. The first version computed a channel mask from a
threshold compare of every cold entry, and synthesis of 1.0 put the clock
out of reach (FLOW-042) and grew the block by 2.3%. Variants, synthesized
from the same tree:

================================================ ====== ========== ===============
Variant                                          Cells  Area (um2) Clock estimate
================================================ ====== ========== ===============
before the mends (``b0b7c34``)                   49,219 13,970.9   missed by 33 ps
sample register and cold order only              49,338 13,982.5   missed by 34 ps
channel mask, no threshold, partner unregistered 51,126 14,143.7   out of reach
channel mask, threshold, partner unregistered    52,542 14,293.4   out of reach
channel mask, no threshold, partner registered   51,496 14,192.5   missed by 32 ps
channel mask, threshold, partner registered      52,126 14,254.8   out of reach
partner scan with the cold pick (committed)      49,461 14,046.0   missed by 32 ps
================================================ ====== ========== ===============

The committed form runs the cold pick for one channel in turn in every
second cycle after a list change and records per channel whether a partner
exists, which needs one threshold compare in all. At 75 um2 over the
unmended netlist it keeps 2.3 inside the area band (below).

The lists' unit bench compares a gated and a free-running copy in every
cycle. The first version of the scan toggled its phase on every edge and
restarted on a read, and the gated copy diverged (``gated copy differs at
the outputs`` from cycle 4,983). In ``52bafd7`` the scan state moves only
while the scan runs, and a read only holds the picks. The locked unit
bench's model keeps the old tie order and pick and now fails on its model
compare (listed in ``signoff/pending`` as ``unit-lists``). A copy of it with
the new rules (``tests/unit/hre_lists_tb.patch``) passes under seeds 1 to 3.

The sample register replaces the held request with a chance of 1/k for the
k-th request since the last sample. The read response check excludes the
read whose command is on the swap port in the cycle of the check
(``eco/echo_sent.patch``, and the same bits in the 1.1 delta).

The locked top-level bench passes its twelve runs on the RTL of 1.0 and on
the copies of 1.1 and 2.3. The regression bench (``tests/``) passes its 13
runs, and each of its five tests fails on the design before its mend
(``make regress-selftest``).

Layouts
-------

The first 1.0 layout on the mended netlist moved 615 of the 892 pins (the
pin placer follows the netlist), and sign-off of 2.3, which started against
that DEF, failed ``frozen`` on 615 pins and 306 pin-order changes. From
``436420c`` 1.0 takes its pins from its committed abstract, as the grades
do. Its abstract then came out byte for byte as committed, and ``frozen`` of
2.3 against the new DEF passed alone (``--only frozen``).

The first 2.3 placement, on the first version of the scan, stopped in the
spare plan (``no room for 3 islands in the config region``). On the
committed RTL it placed 81 islands and 5 tap islands (config 4), farthest
cell 17.9 um from an island, as in 2.3 before.

================= ============ ============== ============ ================ =====================
Level             DEF sha256   Setup SS (ps)  Hold FF (ps) Cells added      Area
================= ============ ============== ============ ================ =====================
1.0 (hre)         ``cfb968c2`` +49.7          +8.2         -                utilization 53.64%
1.1 (hre_eco)     ``cdeed95f`` +18.4          +8.2         1,700 (88 flops) 2,337 start nets
2.3 (hre_fast_b)  ``0edd1797`` +11.4          +8.8         -                die at 53%: 29,296 um2
================= ============ ============== ============ ================ =====================

Figures from the flow's final reports (func mode; shift has the same hold
figure). The die of 2.3 at 53% of its netlist is 29,296 um2, inside the
band of 28,270 to 29,420 um2 (2.3 before: 29,205 um2). Sign-off runs of
these layouts follow in runs 39 and 40.
