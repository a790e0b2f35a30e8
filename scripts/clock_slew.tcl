# Slew at every pin of the clock network against the constraints' clock-path
# limit, in one mode at one corner

# Clock-path limits as the constraints set them
set ::clock_path_limits {}
rename ::set_max_transition ::constraints_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list ::constraints_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] load_layout.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
if {![llength $::clock_path_limits]} {
  puts "NOTE mode $mode sets no clock-path slew limit (set_max_transition -clock_path), so there is nothing to measure"
  exit 0
}

# Limit by clock and transition; the tightest one binds
set limits {}
foreach call $::clock_path_limits {
  set values [lsearch -all -inline -not -glob [lrange $call 0 end-1] -*]
  if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
    puts "ERROR cannot read the limit in: set_max_transition $call"
    exit 2
  }
  set value [lindex $values 0]
  set transitions {rise fall}
  if {"-rise" in $call && "-fall" ni $call} {
    set transitions rise
  } elseif {"-fall" in $call && "-rise" ni $call} {
    set transitions fall
  }
  set clocks [lindex $call end]
  if {![llength $clocks]} {
    puts "ERROR set_max_transition -clock_path names no clock: $call"
    exit 2
  }
  foreach clock $clocks {
    set name [get_name $clock]
    foreach transition $transitions {
      if {![dict exists $limits $name $transition] || $value < [dict get $limits $name $transition]} {
        dict set limits $name $transition $value
      }
    }
  }
}
dict for {name by_transition} $limits {
  puts "limit $name: [join [lmap {transition value} $by_transition {format "%s %.1f ps" $transition $value}] {, }]"
}

# Every pin that carries a clock: tree buffers, muxes, gates and
# register clock pins
set checked 0
set worst 0.0
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
      continue
    }
    incr checked
    set miss {}
    dict for {transition limit} [dict get $limits $name] {
      set slew [get_property $pin slew_max_$transition]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > $limit && (![llength $miss] || $slew - $limit > [lindex $miss 0] - [lindex $miss 1])} {
        set miss [list $slew $limit $transition $name [get_full_name $pin]]
      }
    }
    if {[llength $miss]} {
      lappend over $miss
    }
  }
}
if {$checked == 0} {
  puts "ERROR no clock pin carries a limited clock"
  exit 2
}

puts "$checked clock pins checked in mode $mode at $corner"
puts "FIGURE clock_slew_max_${mode}_${corner}_ps [format %.1f $worst]"
puts "FIGURE clock_slew_over_${mode}_${corner} [llength $over]"
if {[llength $over]} {
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $item slew limit transition name pin
    puts [format "over  %8.1f ps %s (limit %.1f, %s) %s" $slew $transition $limit $name $pin]
  }
  puts "FAIL [llength $over] clock pins over the clock-path slew limit in mode $mode at $corner"
  exit 1
}
puts "PASS every clock pin within the clock-path slew limit in mode $mode at $corner"
