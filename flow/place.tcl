# Global placement, scan stitching, electrical repair and legal placement
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Input buffers; synthesis put those of the outputs. The scan controls are
# held constant in both modes, which buffer_ports passes over, so they get
# theirs by hand.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $flow_dir/scan_stitch.tcl
global_connect

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
global_connect

detailed_placement
check_placement

write_db $::env(RESULT_DIR)/place.odb
write_def $::env(RESULT_DIR)/place.def
write_verilog $::env(RESULT_DIR)/place.v
