# Fill, the final database and netlists, and parasitics
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

set out $::env(RESULT_DIR)
set name $::env(DESIGN_NAME)
read_db $::env(ECO_DB)

# Fill every gap in the rows. The keep-outs at the macro pin edges served
# placement only; fill must not stop at them, or the n-wells between them
# and the row ends reach no tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file $::env(REPORT_DIR)/drc.rpt

# Yosys refuses a netlist in which a cell and a net share a name
set block [ord::get_db_block]
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    error "cell and net share the name [$inst getName]"
  }
}

# The database and DEF go out before extraction, which drops the router's
# patches
write_db $out/${name}_final.odb
write_def $out/${name}_final.def

# Netlists: the logic alone, and every cell with its supplies
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $out/${name}_final.v
write_verilog -include_pwr_gnd $out/${name}_final_physical.v

# The kit has one set of extraction rules, so one file serves every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${name}_final.spef
