# Timing, clocks and cells of the final layout in one mode at one corner
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
source $flow_dir/clocks.tcl

set mode $::env(MODE)
set corner $::env(CORNERS)
set out $::env(REPORT_DIR)/${mode}_$corner
file mkdir $out
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set lines [list [format "%-22s %s" scene ${mode}_$corner]]
lappend lines [format "%-22s %.1f" "setup slack ps" [worst_slack -max]]
lappend lines [format "%-22s %.1f" "setup tns ps" [total_negative_slack -max]]
lappend lines [format "%-22s %.1f" "hold slack ps" [worst_slack -min]]
lappend lines [format "%-22s %.1f" "hold tns ps" [total_negative_slack -min]]
lappend lines [format "%-22s %d" "slew violations" [sta::max_slew_violation_count]]
lappend lines [format "%-22s %d" "capacitance violations" [sta::max_capacitance_violation_count]]

# Clock groups by the functional clocks; shift runs every flop on scan_clk
if {$mode eq [lindex $::env(MODE_NAMES) 0]} {
  lappend lines "" [report_clock_groups [clock_arrivals]]
}

# Cells by threshold voltage, without taps, fill and macros
if {$corner eq "slow"} {
  set flavors [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [lsearch -exact [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $master] >= 0} {
      continue
    }
    switch -glob -- $master {
      *_ASAP7_75t_SL { dict incr flavors SLVT }
      *_ASAP7_75t_L { dict incr flavors LVT }
      default { dict incr flavors RVT }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $flavors]]
  lappend lines "" [format "%-22s %d" cells $total]
  dict for {flavor count} $flavors {
    lappend lines [format "%-22s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $total}]]
  }
  with_output_to_variable area {report_design_area}
  lappend lines [string trim $area]
}

set summary [open $out/summary.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
