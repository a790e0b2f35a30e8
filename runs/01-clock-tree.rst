Run 01: clock trunk and leaf trees
==================================

Source: the placed database of the full RTL at ``e78d29c`` with uncommitted
RTL changes, clock stage only. Each trial took under a minute.

The first tree hung the five leaf trees under the gates, with a buffer
between the trunk and each gate, and built the leaves in LVT (clusters of
20, then 32 at a 50 ps slew aim). Every leaf tree was even inside itself
(4 to 9 ps), but the regions landed far apart and the farthest leaves were
over the limit::

    group           sinks    first     mean     last   spread
    sketch            955    342.9    350.0    361.3     18.4
    swap             2584    326.5    330.6    338.2     11.7
    clk_core         9768    159.5    313.2    361.3    201.8

After padding the early groups up to the latest one, the remap gate took
the last flop to 376 ps. Three changes followed. The leaf buffers became
SLVT (about a fifth faster, 600 cells, 2% of the cells at most). The tap
buffers between the spine and the gates came out, since each cost 25 ps
and the gates take the spine's 35 ps slew well. A BUFx24 in the trunk in
place of BUFx16f was tried and lost 8 ps, because its input loads the root
mux. The regions of the placement overlap (the sketch flops spread over
x 24 to 133 um), which is why each leaf tree spans most of the die and
takes three levels.

The balance then pads every group with LVT BUFx4 cells (25 ps each) ahead
of its gate or its ungated net, up to the latest gated group, and the
clk_cfg groups up to the mean of clk_core. The SRAM clock pins come off
before the tree builder runs and get a leaf-level buffer of their own
afterwards, so they arrive with the flops of their region.

Two measurement faults were found on the way. ``get_property
arrival_max_rise`` gave the latest arrival over every scene, which in the
shift scenes includes scan_clk's port buffer (30 ps more), so the balance
now reads the functional clock in the slow functional scene. And repair
only in the functional mode left shift hold to chance, so every stage after
placement now times a scene for each mode and corner.

========================== ========== ========== ==========
Trial (SS, late, ps)       first      last       spread
========================== ========== ========== ==========
LVT leaves, tap buffers    159.5      361.3      201.8
same, balanced             285.5      376.2       73.5
SLVT leaves, no tap buffer 285.5      323.3       37.7
========================== ========== ========== ==========

Not checked here: routed timing, which run 02 gives.
