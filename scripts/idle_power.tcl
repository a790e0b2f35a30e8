# Standard-cell power of the idle run against the workload run, from the
# activity of the netlist simulation

source [file join [file dirname [info script]] load_layout.tcl]

# Power and leakage of the standard cells in watts: the totals less macros
# and pads
proc standard_cell_power {} {
  with_output_to_variable report {report_power -digits 6}
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line -> group leakage total]} {
      dict set found $group [list $total $leakage]
    }
  }
  foreach group {Macro Pad Total} {
    if {![dict exists $found $group]} {
      puts $report
      error "cannot read the $group power"
    }
    foreach value [dict get $found $group] {
      if {![string is double -strict $value]} {
        puts $report
        error "cannot read the $group power"
      }
    }
  }
  set sums {}
  foreach column {0 1} {
    lappend sums [expr {[lindex [dict get $found Total] $column] - [lindex [dict get $found Macro] $column]
      - [lindex [dict get $found Pad] $column]}]
  }
  return $sums
}

# Share of the pins whose activity came from the file
proc annotated_share {} {
  with_output_to_variable report report_activity_annotation
  if {![regexp {saif\s+(\d+)} $report -> annotated] || ![regexp {unannotated\s+(\d+)} $report -> unannotated]} {
    puts $report
    error "cannot read the activity annotation report"
  }
  return [expr {100.0 * $annotated / ($annotated + $unannotated)}]
}

set least_annotated $::env(LEAST_ANNOTATED_PCT)
set power {}
foreach run {workload idle} {
  set file $::env([string toupper $run]_SAIF)
  if {![file readable $file]} {
    puts "ERROR no activity file $file"
    exit 2
  }
  read_saif -scope $::env(SAIF_SCOPE) $file
  if {[catch {annotated_share} share] || [catch {standard_cell_power} sums]} {
    puts "ERROR $share$sums"
    exit 2
  }
  lassign $sums watts leakage
  puts [format "%s: %.1f%% of pins annotated from %s" $run $share $file]
  if {$share < $least_annotated} {
    puts "ERROR only [format %.1f $share]% of pins have activity from $file"
    exit 2
  }
  dict set power $run $watts
  puts [format "FIGURE standard_cell_power_%s_mw %.3f" $run [expr {$watts * 1e3}]]
  puts [format "FIGURE standard_cell_leakage_%s_mw %.3f" $run [expr {$leakage * 1e3}]]
}

set workload [dict get $power workload]
if {$workload <= 0} {
  puts "ERROR the workload run shows no standard-cell power"
  exit 2
}
set ratio [expr {100.0 * [dict get $power idle] / $workload}]
set limit $::env(LIMIT_PCT)
puts [format "FIGURE idle_power_pct %.2f" $ratio]
if {$ratio > $limit} {
  puts [format "FAIL idle standard-cell power is %.2f%% of the workload's, over %s%%" $ratio $limit]
  exit 1
}
puts [format "PASS idle standard-cell power is %.2f%% of the workload's (limit %s%%)" $ratio $limit]
