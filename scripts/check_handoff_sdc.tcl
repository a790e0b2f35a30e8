# Hand-off constraints of one mode against the sign-off ones

set handoff_sdc $::env(HANDOFF_SDC)
set signoff_sdc $::env(SIGNOFF_SDC)
foreach file [list $handoff_sdc $signoff_sdc $::env(NETLIST)] {
  if {![file readable $file]} {
    puts "ERROR no file $file"
    exit 2
  }
}

set ::failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Commands of a file, each with the number of its first line
proc commands_of {file} {
  set input [open $file]
  set lines [split [read -nonewline $input] "\n"]
  close $input
  set commands {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#.*)?$} $line]} {
        continue
      }
      set first $number
    }
    append command $line "\n"
    if {[info complete $command]} {
      lappend commands $first [string trim $command]
      set command ""
    }
  }
  if {$command ne ""} {
    fail "$file:$first is not a whole command: [string trim $command]"
  }
  return $commands
}

# Plain SDC
set sdc_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_false_path set_hierarchy_separator set_ideal_network set_input_transition set_load
  set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay set_multicycle_path
  set_propagated_clock set_timing_derate set_units
}
set sdc_queries {
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins
  get_ports
}
set delay_flags {-add_delay -clock_fall -fall -level_sensitive -max -min -network_latency_included -rise
  -source_latency_included}
set delay_options {-clock -reference_pin}

proc plain_delay {command args} {
  set positional {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in $::delay_options} {
      incr i
    } elseif {$word ni $::delay_flags} {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} {
    error "$command takes a delay and a port list"
  }
  set delay [lindex $positional 0]
  if {![string is double -strict $delay]} {
    error "$command has the delay '$delay', which is not a number"
  }
}

# The hand-off is read, one command at a time, in an interpreter that
# knows these commands and no other. A variable, a proc or a file from
# elsewhere then stops its command.
interp create plain
foreach name [plain eval {info commands}] {
  plain hide $name
}
foreach name $sdc_commands {
  plain alias $name list
}
foreach name $sdc_queries {
  plain alias $name list $name
}
foreach name {set_input_delay set_output_delay} {
  plain alias $name plain_delay $name
}
proc refuse {message args} {
  error $message
}
foreach name {set_driving_cell set_drive} {
  plain alias $name refuse "$name: the parent sets the drivers"
}
plain alias source refuse "source: the hand-off reads no other file"
proc not_sdc {name args} {
  error "$name is not a plain SDC command"
}
plain alias unknown not_sdc

set handoff_commands [commands_of $handoff_sdc]
foreach {number text} $handoff_commands {
  if {[catch {plain eval $text} message]} {
    regsub {^can't read "(\w+)": no such variable} $message {\1 is a variable} message
    fail "$handoff_sdc:$number $message"
  }
}

# Every constraint of the sign-off file but its drivers, procs and port
# delays stands in the hand-off word for word
set handoff_texts [dict values $handoff_commands]
foreach {number text} [commands_of $signoff_sdc] {
  if {[regexp {^(set_driving_cell|set_drive|source|set|set_input_delay|set_output_delay)\s} $text]} {
    continue
  }
  if {$text ni $handoff_texts} {
    fail "$signoff_sdc:$number is missing from the hand-off: $text"
  }
}
if {$::failures} {
  puts "FIGURE handoff_sdc_failures $::failures"
  exit 1
}

# Port delays as the timer reads them on the hand-off netlist: the hand-off
# first, for real, then the sign-off file, its delays recorded only
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set ::recorded {}
set ::applied 1
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    record_delay COMMAND $args
    if {$::applied} {
      set call [linsert $args 0 ::sdc_COMMAND]
      uplevel 1 $call
    }
  }]
}

proc record_delay {command arguments} {
  set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set clock ""
  set reference ""
  set sides {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr i]]
        catch {set clock [get_name $clock]}
      }
      -reference_pin {
        set pins [lindex $arguments [incr i]]
        if {[llength $pins] != 1} {
          fail "$command [join $arguments]: the reference pin names [llength $pins] pins"
          continue
        }
        set reference [get_full_name [lindex $pins 0]]
        if {![get_property [lindex $pins 0] is_register_clock]} {
          fail "$command: the reference pin $reference is no register clock pin"
        }
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if {$word ni $::delay_flags} {
          lappend positional $word
        }
      }
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign $positional delay objects
  foreach object $objects {
    foreach side $sides {
      dict set ::recorded [list [get_full_name $object] $side $kind $clock] [list $delay $reference]
    }
  }
}

sta::redirect_string_begin
set status [catch {read_sdc $handoff_sdc} message]
set messages [sta::redirect_string_end]
if {$status} {
  fail "the timer stops in $handoff_sdc: $message"
}
# The timer's messages take in the lines that the reading printed
foreach line [split $messages "\n"] {
  if {[string match "FAIL *" $line]} {
    puts $line
  } elseif {[regexp -nocase {warning|error} $line]} {
    fail "the timer, on $handoff_sdc: $line"
  }
}
set handoff $::recorded

# The sign-off constraints, read outside the layout, take each budget
# against the clock alone
set ::recorded {}
set ::applied 0
if {[catch {read_sdc $signoff_sdc} message]} {
  puts "ERROR cannot read $signoff_sdc: $message"
  exit 2
}
set signoff $::recorded
if {![dict size $signoff]} {
  puts "ERROR $signoff_sdc gives no port delay"
  exit 2
}

dict for {key budget} $signoff {
  lassign $key port side kind clock
  set delay [lindex $budget 0]
  if {![dict exists $handoff $key]} {
    fail "$port has no $side $kind delay against $clock, which sign-off gives ($delay)"
    continue
  }
  lassign [dict get $handoff $key] handoff_delay reference
  if {$handoff_delay != $delay} {
    fail "$port $side $kind delay against $clock is $handoff_delay, sign-off $delay"
  } elseif {$reference eq ""} {
    fail "$port $side $kind delay counts from the clock edge at the pins, not from a register's arrival"
  }
}
dict for {key budget} $handoff {
  if {![dict exists $signoff $key]} {
    lassign $key port side kind clock
    fail "$port has a $side $kind delay against $clock that sign-off does not give"
  }
}

set references {}
dict for {key budget} $handoff {
  dict set references [lindex $key 3] [lindex $budget 1] 1
}
dict for {clock pins} $references {
  puts "NOTE $clock reference [join [dict keys $pins] {, }]"
}
puts "FIGURE handoff_sdc_port_budgets [dict size $handoff]"
puts "FIGURE handoff_sdc_failures $::failures"
if {$::failures} {
  exit 1
}
puts "PASS $handoff_sdc"
