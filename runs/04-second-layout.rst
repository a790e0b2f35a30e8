Run 04: second routed layout
============================

Source: ``0798e42`` with uncommitted changes, the RTL as in run 02. The
stages after placement now time six scenes (func and shift at SS, TT and
FF), every clock group is padded, the trunk and pad buffers are named
apart from their nets, and the keep-outs go before fill. ``make all`` took
3 min 42 s.

The gated lists group, 29 ps early in run 02, took one pad and the sketch
group one, so the groups of clk_core now sit within half a pad of each
other. On the extracted layout at SS (late arrivals, ps)::

    group           sinks    first     mean     last   spread
    remap             504    301.0    309.1    318.5     17.5
    lists            5636    294.7    298.9    305.6     10.9
    swap             2564    284.3    297.5    302.5     18.3
    clk_core         9748    284.3    299.5    318.5     34.2
    clk_cfg           477    289.7    293.1    298.2      8.5

==================== ========== ========== ========== ==========
Scene (flow, ps)     setup WNS  setup TNS  hold WNS   hold TNS
==================== ========== ========== ========== ==========
func, SS             43.0       0          24.3       0
func, TT             183.0      0          12.7       0
func, FF             254.8      0          6.2        0
shift, SS            5506.6     0          18.7       0
shift, TT            5653.8     0          9.3        0
shift, FF            5735.1     0          6.2        0
==================== ========== ========== ========== ==========

Fill now covers the keep-out strips (no gap left in the channel rows that
failed in run 03), the router's check found no violation after fill, and
global routing left 3 gcell edges over the adjusted capacity, none over the
real one.

Sign-off with ``--only slack,parasitics,clocks,electrical`` (17 minutes)
passed all four: setup 50.9 ps at func SS, hold 9.2 ps at FF in both modes,
skew 29.6 ps, port skew 16.9 ps, clock-pin slew 35.4 ps. The flow's own
figures are now within 8 ps of sign-off's on setup and 3 ps on hold, against
23 ps in run 03. The whole sign-off of this layout is run 05.
