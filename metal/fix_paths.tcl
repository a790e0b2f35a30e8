# Timing of the EPOCH_LENGTH register's D pins at one corner: the worst
# setup and hold slack into each bit, and the worst setup path through the
# clamp where the layout has one
source [file join [file dirname [info script]] .. scripts load_layout.tcl]

set registers [get_cells -quiet {u_config.epoch_length_q*}]
if {[llength $registers] != 20} {
  puts "ERROR [llength $registers] cells of u_config.epoch_length_q, not 20"
  exit 2
}

set out [open $::env(OUTPUT) w]
puts $out "# corner $::env(CORNER) mode $::env(MODE) parasitics $::env(PARASITICS)"
puts $out [join {register setup_ps hold_ps} "\t"]
set by_name [dict create]
foreach register $registers {
  dict set by_name [get_full_name $register] $register
}
set worst_setup {}
set worst_hold {}
foreach cell [lsort -dictionary [dict keys $by_name]] {
  set pin {}
  foreach candidate [get_pins -of_objects [dict get $by_name $cell]] {
    if {[get_property $candidate lib_pin_name] eq "D"} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    puts "ERROR $cell has no D pin"
    exit 2
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    puts "ERROR no timed path into $cell/D (setup '$setup', hold '$hold')"
    exit 2
  }
  # The kit's time unit is the ps
  set setup_ps $setup
  set hold_ps $hold
  puts $out [join [list $cell [format %.1f $setup_ps] [format %.1f $hold_ps]] "\t"]
  if {$worst_setup eq "" || $setup_ps < $worst_setup} {
    set worst_setup $setup_ps
  }
  if {$worst_hold eq "" || $hold_ps < $worst_hold} {
    set worst_hold $hold_ps
  }
}
close $out
puts [format "FIGURE epoch_length_setup_%s_ps %.1f" $::env(CORNER) $worst_setup]
puts [format "FIGURE epoch_length_hold_%s_ps %.1f" $::env(CORNER) $worst_hold]

# The clamp's longest path, through its condition
if {[llength [get_nets -quiet eco_clamp_cond]]} {
  with_output_to_variable report {
    report_checks -through [get_nets eco_clamp_cond] -path_delay max -fields {slew cap fanout} -digits 1
  }
  puts $report
  if {![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
    puts "ERROR no slack in the report of the clamp's path"
    exit 2
  }
  puts [format "FIGURE clamp_setup_%s_ps %.1f" $::env(CORNER) $slack]
}
