# Timing model and constraints of the block in one mode at one corner
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

set name $::env(DESIGN_NAME)
set mode $::env(MODE)
set corner $::env(CORNERS)
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name ${name}_${mode}_$corner -cell_name $name \
  $::env(VIEW_DIR)/${name}_${mode}_$corner.lib
if {$corner eq "slow"} {
  write_sdc -map_hpins $::env(VIEW_DIR)/${name}_$mode.sdc
}
