# Global route, repair on its wires, detailed route and antennas
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
source $flow_dir/scenes.tcl
source $flow_dir/clocks.tcl

set reports $::env(REPORT_DIR)
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes
define_scenes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

# Global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "global route"
puts [report_clock_groups [clock_arrivals]]

# Repair on the global routes. The modes hold scan_en constant, so the timer
# takes no slew on its tree, and the repair can leave a weak driver there.
# With SCAN_ENABLE_REPAIR = 1 the design rules are repaired with scan_en
# released in every mode, and its value is set again after.
proc scan_enable_value {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {set_case_analysis ([01]) \[get_ports scan_en\]} $text -> value]} {
    error "no case analysis of scan_en in $file"
  }
  return $value
}

if {$::env(SCAN_ENABLE_REPAIR)} {
  foreach {mode file} $::env(MODE_SDC) {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode [lindex $::env(MODE_SDC) 0]
}
repair_design
if {$::env(SCAN_ENABLE_REPAIR)} {
  foreach {mode file} $::env(MODE_SDC) {
    set_mode $mode
    set_case_analysis [scan_enable_value $file] [get_ports scan_en]
  }
  set_mode [lindex $::env(MODE_SDC) 0]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes "repaired"

# ASAP7 has no antenna rules, so both checks stay empty unless the
# technology gains some.
check_antennas -report_file $reports/antenna_global.rpt

# Detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/route_drc.rpt
check_antennas -report_file $reports/antenna.rpt

write_db $::env(RESULT_DIR)/route.odb
