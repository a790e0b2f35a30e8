# Layout settings of the 1.2 GHz grade on base B (level hre_fast_b, release
# 2.3), over those of the grade in fast/config.mk. Read by the Makefile when
# LEVEL is hre_fast_b.

# The grade's outline, pins and pin order: a drop-in for 2.1 and 2.2
DOC_PREFIX = doc/fast_b_
LEVEL_LAYOUT_INPUTS = fast/config.mk fast_b/config.mk fast/design.py fast/crowded_gcells.txt \
  eco/echo_check.patch eco/epoch_clamp.patch fast_b/core_settings.patch views/hre.lef

# Spares: a cell that global placement left over a macro is counted where
# legalization puts it, at the edge of the macro's halo
export SPARE_OUT_OF_MACROS = 1

# The 1.0 outline stays while the die that this level's own scan netlist
# gives at CORE_UTILIZATION lies within 2% of the 1.0 die (the locked goal)
OUTLINE_BAND = 28270-29420

# The crossing figures of the integration notes: slack beyond the 40 ps
# alignment budget that the constraints carry, at SS, TT and FF
CROSSING_BUDGET_PS = 40
CROSSING_CORNERS = ss tt ff

# Every rail piece that a halo leaves with one M5 strap and more than half
# a strap pitch of rail past it gets a strap at its far end as well
export RAIL_END_FEED = 1

# The swap tap island holds a third ungated flop, so that the gate-enable
# term and the sticky status bit fit together
export SPARE_SWAP_TAP_FLOPS = 3

# A tree net that took SRAM clock buffers more than 5 ps over the tree's
# slew aim gets a larger driver (in the first layout with the rail feed one
# remap net reached 61.5 ps at SS after routing, over the 60 ps limit)
export CTS_UPSIZE_BUFFER = BUFx16f_ASAP7_75t_SL

# Repair the scan enable tree's slews after global routing: on the mended
# netlist sign-off found ten pins of one scan enable net at 495 ps at SS,
# which the modes' constant scan_en hid from the repair
export SCAN_ENABLE_REPAIR = 1

# Hold the input port buffers against the repair: in the layout with the
# range mend the tree stage's repair took out the buffer of req_valid and
# left the port on an AND2 and an OR3, which sign-off's port buffer check
# fails
export KEEP_PORT_BUFFERS = 1
