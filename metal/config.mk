# Settings of release 2.2 (level hre_metal), over those of the grade
# (fast/config.mk), which the fix keeps. Read by the Makefile when LEVEL is
# hre_metal.

# Generated documents of the level, and the inputs of its layout beside
# those of 1.0
DOC_PREFIX = doc/metal_
LEVEL_LAYOUT_INPUTS += metal/config.mk metal/stages.mk metal/edit.tcl metal/route_fix.tcl metal/splice_def.py \
  metal/def_nets.py metal/final_db.tcl metal/used_spares.txt eco/epoch_clamp.patch

# Spares that the fix uses, with the net of each pin
export USED_SPARES = metal/used_spares.txt

# Routing of the changed nets: the lowest layers that reach (with M2 alone
# the global router has no vertical layer)
export FIX_MIN_LAYER = M2
export FIX_MAX_LAYER = M3
