# Timing of the placed design in one mode, by region, and its congestion
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

set mode $::env(MODE)
set out $::env(REPORT_DIR)
read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

check_setup -verbose > $out/check_setup_$mode.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_$mode.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_$mode.txt

# Worst path of each region and interface
proc cells_like {pattern} {
  get_cells -quiet -hierarchical $pattern
}

proc worst {label from to} {
  set args {}
  if {[llength $from]} {
    lappend args -from $from
  }
  if {[llength $to]} {
    lappend args -to $to
  }
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [format "%-34s %9s" $label -]
  }
  set end [lindex $ends 0]
  set path [$end path]
  set cells {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  set masters [lmap inst $cells {get_property $inst ref_name}]
  set lvt [llength [lsearch -all $masters *_L]]
  set slvt [llength [lsearch -all $masters *_SL]]
  return [format "%-34s %9.1f %5d %4d %4d  %s -> %s" $label [sta::time_sta_ui [$end slack]] \
    [llength $cells] $lvt $slvt [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
}

set lines [list [format "%-34s %9s %5s %4s %4s  %s" group "slack ps" cells lvt slvt "start -> end"]]
if {$mode eq "func"} {
  lappend lines [worst "remap, table read to S2" [cells_like *u_remap*u_way*] {}]
  lappend lines [worst "remap, ownership stage" [cells_like u_swap.*] [cells_like u_remap.*]]
  lappend lines [worst "remap, any" {} [cells_like u_remap.*]]
  lappend lines [worst "SRAM inputs" {} [get_pins -quiet -of_objects [cells_like *u_mem] -filter "direction == input"]]
  lappend lines [worst "sketch, row read" [cells_like *u_sketch*u_row*] {}]
  lappend lines [worst "sketch, update loop" {} [cells_like {u_sketch.word_q* u_sketch.count_q* u_sketch.est_value_q* u_sketch.read_forward_q*}]]
  lappend lines [worst "sketch, any" {} [cells_like u_sketch.*]]
  lappend lines [worst "lists, compare" {} [cells_like {u_lists.*count_responders* u_lists.*count_matches*}]]
  lappend lines [worst "lists, count" {} [cells_like u_lists.*insert_*]]
  lappend lines [worst "lists, insert" {} [cells_like u_lists.*u_cell.*]]
  lappend lines [worst "lists, any" {} [cells_like u_lists.*]]
  lappend lines [worst "swap" {} [cells_like u_swap.*]]
  lappend lines [worst "config" {} [cells_like u_config.*]]
  lappend lines [worst "gate enables" {} [get_pins -quiet -hierarchical *u_gate_*/ENA]]
  lappend lines [worst "west inputs" [get_ports req_*] {}]
  lappend lines [worst "east outputs" {} [get_ports {rmp_* swp_*} -filter "direction == output"]]
  lappend lines [worst "east swap inputs" [get_ports swp_* -filter "direction == input"] {}]
  lappend lines [worst "swap port into the fill data" [get_ports swp_in_data_valid] [cells_like u_swap.u_port.fill_data*]]
  lappend lines [worst "north AXI4-Lite" [get_ports axil_*] {}]
  lappend lines [worst "clk_core to clk_cfg" [get_clocks clk_core] [get_clocks clk_cfg]]
  lappend lines [worst "clk_cfg to clk_core" [get_clocks clk_cfg] [get_clocks clk_core]]
}
lappend lines [worst "all" {} {}]
set summary [open $out/regions_$mode.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Cells by threshold voltage, taps and macros aside
set flavors [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr flavors SLVT }
    *_ASAP7_75t_L { dict incr flavors LVT }
    default { dict incr flavors RVT }
  }
}
set total [tcl::mathop::+ {*}[dict values $flavors]]
puts "cells $total: [join [lmap {flavor count} $flavors {format "%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $total}]}] {, }]"

# Congestion, from a global route of the functional placement
if {$mode eq "func"} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
}
