# Layout settings of the 1.2 GHz speed grade (level hre_fast), over those of
# flow/config.mk. Read by the Makefile when LEVEL is hre_fast.

# Synthesis may take LVT cells where a cone needs them; SLVT serves the
# clock tree and timing repair only, as in 1.0.
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

# Outline. The grade's scan netlist at CORE_UTILIZATION and
# CORE_ASPECT_RATIO gives a die 139.212 um wide (29,070 um2), within 2% of
# the 1.0 die (28,270 to 29,420 um2), so the grade keeps the 1.0 outline,
# pins, pin order and macro places and is a drop-in for 1.0 and 1.1.
export DIE_WIDTH = 138.672
export PIN_ABSTRACT = views/hre.lef

# Generated documents of the grade, and the inputs of its layout beside
# those of 1.0
DOC_PREFIX = doc/fast_
LEVEL_LAYOUT_INPUTS = fast/config.mk fast/design.py fast/crowded_gcells.txt fast/patches eco/echo_check.patch views/hre.lef

# The grade's own constraints carry no alignment budget in the crossings,
# so its figures give the window at SS and FF
CROSSING_BUDGET_PS =
CROSSING_CORNERS = ss ff

# Spare-cell islands (release 2.1): a staggered grid of SPARE_PITCH, every
# cell within SPARE_REACH of an island at placement (20 um in the final
# layout, after legalization), at least SPARE_LEAST_PER_REGION islands in
# each region and SPARE_NEAR_EPOCH within reach of the EPOCH_LENGTH
# register. A grid point with fewer than SPARE_LEAST_CELLS cells around it
# lies over a macro and gets none. Islands keep off the crowded tiles of
# the release 2.0 routing (SPARE_CROWDED).
export SPARES = 1
export SPARE_PITCH = 20
export SPARE_REACH = 18
export SPARE_LEAST_CELLS = 50
export SPARE_LEAST_PER_REGION = 3
export SPARE_NEAR_EPOCH = 6
export SPARE_EPOCH_REGISTER = u_config.epoch_length_q
export SPARE_CROWDED = fast/crowded_gcells.txt

# Repairs also see mode shift without input driving cells
BARE_SHIFT_MODE = 1


# A repeater halfway down the clk_core trunk keeps its slew under the
# clock-path limit
export TRUNK_REPEATER = 1
