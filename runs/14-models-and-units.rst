Run 14: protocol models and unit testbenches
============================================

Source: ``099a221`` with the frozen RTL (``aae46dc``). Neither needs a
layout, and neither runs in sign-off.

``make model`` checks both Murphi models and passed in 19 s::

    check remap_pipeline
        150223 states, 1668649 rules fired in 11s.
    check swap_messages
        2401 states, 8620 rules fired in 1s.
    check swap_messages.storm
        103 states, 281 rules fired in 0s.

``make -C model check-faults`` plants each of the ten fault variants and
expects a counterexample. All ten gave one, for example::

    check remap_pipeline.fault1 (expects a counterexample)
        invariant "every line is at its routed place" failed
    check swap_messages.storm.fault5 (expects a counterexample)
        liveness property "the swap completes" violated:

``make unit`` runs the five unit testbenches (config, lists, remap, sketch,
swap) under seeds 1 to 3, fifteen runs in 3 s, all ending in PASS. The lists
bench was extended before this run: an unblock at every offset from a mark
request and from an update that inherits a mark, random indirect reads
during list traffic with read data compared between the free and gated
copies in every cycle, thresholds equal to the best unblocked entries, and a
check that each valid candidate names an entry listed in the last four
cycles. These cases cover the three refinements that the specification
lists as open items, and the frozen RTL passes all of them.

``make unit-selftest`` plants a strict compare (``>`` for ``>=``) in the
hot pick and sees the lists bench fail::

    ERROR: tb/unit/hre_lists_tb.sv:157: cycle 4926: a threshold equal to the best entry must pass it

Not run here: the unit benches at HOT_DEPTH 40 (seeds 1 and 2 passed by hand
with ``-G HOT_DEPTH=40``, which ``make unit`` does not repeat).
