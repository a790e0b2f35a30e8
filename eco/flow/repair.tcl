# Timing of the inserted logic on extracted wires, and its repair. Start
# cells keep their places and sizes: only new cells are sized, and new
# buffers go into free rows.
set flow_dir $::env(FLOW_DIR)
source $flow_dir/load.tcl
source $flow_dir/scenes.tcl
source $flow_dir/clocks.tcl

set reports $::env(REPORT_DIR)
read_db $::env(INSERT_DB)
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

# Start cells: locked in place and untouched by the sizer
set new_cells [dict create]
set file [open $::env(NEW_CELLS) r]
while {[gets $file name] >= 0} {
  dict set new_cells $name 1
}
close $file
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[[$inst getMaster] getType] eq "CORE"} {
    set_dont_touch [sta::get_cells [$inst getName]]
  }
}
puts "eco repair: [llength $locked] start cells locked, [dict size $new_cells] new cells free"

# A net that joins start cells alone keeps its buffers too. Those paths met
# sign-off on the 1.0 layout, and this session reads some of them a few ps
# below the hold margin, which cost 72 hold buffers on the req_data inputs
# of the 1.0 layout of the range renew and took the ECO over its 2,000 cells.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set joins_new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set joins_new 1
      break
    }
  }
  if {!$joins_new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco repair: [llength $held_nets] start nets held"

extract inserted
report_scenes "inserted"
puts [report_clock_groups [clock_arrivals]]
report_checks -path_delay max -group_path_count 5 -format end > $reports/setup_inserted.txt

if {[missed]} {
  source $::env(ECO_REPAIR_TCL)
  extract repaired
  report_scenes "repaired"
  puts [report_clock_groups [clock_arrivals]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
write_db $::env(RESULT_DIR)/repair.odb
