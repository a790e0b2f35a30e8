# Worst setup path of each path class of the final layout in mode func at
# one corner, and the full reports of the SRAM paths
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc cells_like {pattern} {
  get_cells -quiet -hierarchical $pattern
}

set macros [cells_like *u_mem]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
set classes [list \
  "SRAM read, remap table" [cells_like *u_remap*u_way*] {} \
  "SRAM read, sketch rows" [cells_like *u_sketch*u_row*] {} \
  "SRAM read, staging" [cells_like *u_swap*u_staging*] {} \
  "SRAM inputs" {} $macro_inputs \
  "remap, ownership stage" [cells_like u_swap.*] [cells_like u_remap.*] \
  "remap, any" {} [cells_like u_remap.*] \
  "sketch, update loop" {} [cells_like {u_sketch.word_q* u_sketch.count_q* u_sketch.est_value_q* u_sketch.read_forward_q*}] \
  "sketch, any" {} [cells_like u_sketch.*] \
  "lists, compare" {} [cells_like {u_lists.*count_responders* u_lists.*count_matches*}] \
  "lists, count" {} [cells_like u_lists.*insert_*] \
  "lists, insert" {} [cells_like u_lists.*u_cell.*] \
  "lists, any" {} [cells_like u_lists.*] \
  "swap, any" {} [cells_like u_swap.*] \
  "config, any" {} [cells_like u_config.*] \
  "gate enables" {} [get_pins -quiet -hierarchical *u_gate_*/ENA] \
  "west inputs" [get_ports req_*] {} \
  "east outputs" {} [get_ports {rmp_* swp_*} -filter "direction == output"] \
  "east swap inputs" [get_ports swp_* -filter "direction == input"] {} \
  "swap port into the fill data" [get_ports swp_in_data_valid] [cells_like u_swap.u_port.fill_data*] \
  "north AXI4-Lite" [get_ports axil_*] {} \
  "clk_core to clk_cfg" [get_clocks clk_core] [get_clocks clk_cfg] \
  "clk_cfg to clk_core" [get_clocks clk_cfg] [get_clocks clk_core] \
  "all" {} {}]

set out [open $::env(OUTPUT) w]
puts $out "# mode func corner $::env(CORNERS) parasitics $::env(SPEF_FILE)"
puts $out [join {class slack_ps cells lvt slvt start end} "\t"]
set missing 0
foreach {label from to} $classes {
  set args {}
  if {[llength $from]} {
    lappend args -from $from
  }
  if {[llength $to]} {
    lappend args -to $to
  }
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "ERROR no path for the class $label"
    incr missing
    continue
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
  puts $out [join [list $label [format %.1f [sta::time_sta_ui [$end slack]]] [llength $cells] \
    [llength [lsearch -all $masters *_L]] [llength [lsearch -all $masters *_SL]] \
    [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]] "\t"]
}
close $out

report_checks -from $macros -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file rootname $::env(OUTPUT)]_sram_read.rpt
report_checks -to $macro_inputs -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [file rootname $::env(OUTPUT)]_sram_write.rpt
report_checks -to $macro_inputs -path_delay min -digits 1 > [file rootname $::env(OUTPUT)]_sram_hold.rpt

if {$missing} {
  exit 1
}
puts "wrote $::env(OUTPUT)"
