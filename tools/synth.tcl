# Synthesis of the block with gatesyn, at the slow corner
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Libraries: standard cells first, since the first file sets the units
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
foreach file $::env(ADDITIONAL_LIBS) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}

set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# Registers keep their names and polarity, so that the scan swap, the
# equivalence check and the sign-off register check can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The root muxes and regional gates are kit cells placed by hand
set_dont_touch [get_cells -hierarchical {*u_icg *u_mux *u_select_inv}]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist $out/$::env(DESIGN_NAME)_synth.v
