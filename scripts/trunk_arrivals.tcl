# Clock arrival at every register clock pin and regional gate output, at one
# corner with propagated clocks

source [file join [file dirname [info script]] load_layout.tcl]

# Latest arrival of the rising edge at a pin, less the time of the source
# edge that caused it, for each clock that reaches the pin. An odd number
# of inverters in the tree makes the source edge a falling one.
proc rise_latencies {pin} {
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $report "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f} $line -> clock edge early late]} {
      continue
    }
    if {$late eq "---"} {
      continue
    }
    set waveform [[get_clocks $clock] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
    lappend found $clock [expr {$late - $edge_time}]
  }
  return $found
}

set pins [concat [all_registers -clock_pins] [get_pins -quiet u_trunk.u_gate_*.u_icg/GCLK]]
if {[llength $pins] == 0} {
  puts "ERROR no register clock pins"
  exit 2
}

set out [open $::env(OUTPUT) w]
puts $out "# corner $::env(CORNER) parasitics $::env(PARASITICS)"
set none 0
foreach pin $pins {
  set latencies [rise_latencies $pin]
  if {![llength $latencies]} {
    incr none
  }
  foreach {clock latency} $latencies {
    puts $out "[get_full_name $pin]\t$clock\t[format %.2f $latency]"
  }
}
close $out
puts "[llength $pins] clock pins, $none without a clock arrival, written to $::env(OUTPUT)"
