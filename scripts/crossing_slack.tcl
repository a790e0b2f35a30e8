# Worst setup and hold slack of the register paths between clk_core and
# clk_cfg, at one corner with propagated clocks

source [file join [file dirname [info script]] load_layout.tcl]

foreach clock {clk_core clk_cfg} {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "ERROR the constraints define no clock $clock"
    exit 2
  }
}

# Port paths are left out: their budgets count from the mean arrival of
# their own clock, so an offset between the clock pins does not move them.
proc is_port {object} {
  expr {[llength [get_ports -quiet [get_full_name $object]]] > 0}
}

set out [open $::env(OUTPUT) w]
puts $out "# corner $::env(CORNER) parasitics $::env(PARASITICS)"
set missing 0
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set found 0
    foreach end $ends {
      set start [get_property $end startpoint]
      set stop [get_property $end endpoint]
      if {[is_port $start] || [is_port $stop]} {
        continue
      }
      puts $out [join [list $launch $capture $check [format %.2f [get_property $end slack]] \
        [get_full_name $start] [get_full_name $stop]] "\t"]
      set found 1
      break
    }
    if {!$found} {
      puts "ERROR no $check path from $launch registers to $capture registers"
      incr missing
    }
  }
}
close $out
if {$missing} {
  exit 2
}
puts "crossing slacks at $::env(CORNER) written to $::env(OUTPUT)"
