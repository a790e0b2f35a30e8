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
LEVEL_LAYOUT_INPUTS = fast/config.mk fast/design.py fast/patches eco/echo_check.patch views/hre.lef
