# Timing on extracted wires, and the last repairs on the routed database
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
source $flow_dir/scenes.tcl
source $flow_dir/clocks.tcl

set reports $::env(REPORT_DIR)
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_modes
define_scenes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_DIR)/$name.spef
  read_spef $::env(REPORT_DIR)/$name.spef
}

proc missed {} {
  set count 0
  foreach scene [scene_names] {
    if {[worst_slack -scene $scene -max] < $::env(ECO_SETUP_MARGIN)
        || [worst_slack -scene $scene -min] < $::env(ECO_HOLD_MARGIN)} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [sta::max_fanout_violation_count]
  return $count
}

extract routed
report_scenes "routed"
puts [report_clock_groups [clock_arrivals]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_routed.txt

# The repair reroutes what it changes and extracts again. It runs only
# where a scene misses its margin or a limit is broken.
if {[missed]} {
  source $::env(ECO_REPAIR_TCL)
  extract repaired
  report_scenes "repaired"
  puts [report_clock_groups [clock_arrivals]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

write_db $::env(RESULT_DIR)/eco.odb
