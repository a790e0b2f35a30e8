# Worst boundary slack of each port group, timed flat on the routed layout
# or through the block's timing model in a one-instance wrapper

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)

# Port groups of each mode. In shift mode every port is timed against
# scan_clk, so the functional groups are kept there as well.
set functional_groups {
  request_in {input req_*}
  remap_out {output rmp_*}
  swap_in {input swp_*}
  swap_out {output swp_*}
  axi_in {input axil_*}
  axi_out {output axil_*}
  reset_in {input rst_n}
}
set port_groups [dict create \
  func [concat $functional_groups {scan_out {output scan_out*}}] \
  shift [concat $functional_groups {scan_in {input scan_in*} scan_out {output scan_out*}}]]
if {![dict exists $port_groups $mode]} {
  puts "ERROR no port groups for mode $mode"
  exit 2
}

# Clock and reference pin of every port delay, as the constraints give them
set ::port_references {}
proc record_reference {arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    dict set ::port_references $clock [get_full_name [lindex $arguments $at+1]] 1
  }
}

# The model is timed against the clock edge at its pins. The flat block is
# timed against the reference pin that the constraints choose, so the
# wrapper shifts each port delay by that pin's clock arrival: its late
# arrival for -max delays and its early one for -min delays, as the timer
# takes them.
set ::reference_arrivals {}
proc shifted_delay {command arguments} {
  if {"-clock_fall" in $arguments || "-reference_pin" in $arguments} {
    error "$command $arguments: only rising edges without a reference pin can be shifted"
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set at [lsearch -regexp $arguments {^-?[0-9.]+(e-?[0-9]+)?$}]
  if {$clock eq "" || $at < 0} {
    error "$command $arguments: cannot read the clock and the delay"
  }
  set sides {}
  if {"-max" in $arguments} {
    lappend sides late
  }
  if {"-min" in $arguments} {
    lappend sides early
  }
  if {![llength $sides]} {
    error "$command $arguments: give -max and -min apart"
  }
  if {![dict exists $::reference_arrivals $clock]} {
    error "$command $arguments: no reference arrival of $clock from the flat run"
  }
  set shift [dict get $::reference_arrivals $clock [lindex $sides 0]]
  if {$command eq "set_output_delay"} {
    set shift [expr {-$shift}]
  }
  lset arguments $at [expr {[lindex $arguments $at] + $shift}]
  return $arguments
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::constraints_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {$::view eq "flat"} {
      record_reference $args
    } else {
      set args [shifted_delay COMMAND $args]
    }
    uplevel 1 [list ::constraints_COMMAND {*}$args]
  }]
}

# OpenSTA drops the clock gate's unconditional CLK to GCLK arc while SE is
# held at 1, so no rising edge reaches the gated flops in shift mode. Such
# a gate is open, and it gets SE at 0 instead: the unconditional arc then
# passes both edges, and the enable checks stay as they were. This is done
# right after each case analysis, ahead of the port delays, whose reference
# pin comes from the clock arrivals of every flop.
set ::opened_gates {}
proc open_held_gates {} {
  foreach gated_clock [get_pins -quiet -hierarchical */GCLK] {
    set gate [get_name [$gated_clock instance]]
    if {$gate in $::opened_gates} {
      continue
    }
    if {[sta::pin_sim_logic_value [get_pins $gate/ENA]] eq "1"} {
      error "the clock gate $gate has ENA held at 1, which this check cannot time"
    }
    if {[sta::pin_sim_logic_value [get_pins $gate/SE]] eq "1"} {
      ::constraints_set_case_analysis 0 [get_pins $gate/SE]
      lappend ::opened_gates $gate
    }
  }
}

if {$view eq "flat"} {
  rename ::set_case_analysis ::constraints_set_case_analysis
  proc ::set_case_analysis {args} {
    uplevel 1 [list ::constraints_set_case_analysis {*}$args]
    open_held_gates
  }

  # The reference pins exist once the tree is built
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] load_layout.tcl]
} elseif {$view eq "model"} {
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  set instance [lindex [get_cells *] 0]
  set model [get_property $instance ref_name]
  foreach port [get_ports *] {
    if {![llength [get_pins -quiet [get_name $instance]/[get_name $port]]]} {
      puts "ERROR the model $model has no pin [get_name $port]"
      exit 2
    }
  }

  set references [open $::env(REFERENCES)]
  foreach line [split [read $references] "\n"] {
    if {[lindex $line 0] eq "reference"} {
      lassign $line - clock pin early late
      dict set ::reference_arrivals $clock [dict create early $early late $late]
    }
  }
  close $references
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  puts "ERROR VIEW must be flat or model, not $view"
  exit 2
}

set lines {}
foreach clock [all_clocks] {
  lappend lines [join [list clock [get_name $clock] [format %.2f [sta::time_sta_ui [$clock period]]]] "\t"]
}

# Clock arrival of each reference pin, early and late
if {$view eq "flat"} {
  dict for {clock pins} $::port_references {
    if {[dict size $pins] != 1} {
      puts "ERROR the port delays of $clock refer to [dict size $pins] pins"
      exit 2
    }
    set pin [lindex [dict keys $pins] 0]
    with_output_to_variable report [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) f" $report -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      puts "ERROR cannot read the arrival of $clock at $pin"
      exit 2
    }
    lappend lines [join [list reference $clock $pin $early $late] "\t"]
  }
}

# Worst slack from each input group and into each output group
foreach {group definition} [dict get $port_groups $mode] {
  lassign $definition direction pattern
  set ports [get_ports -quiet $pattern -filter "direction == $direction"]
  if {![llength $ports]} {
    puts "ERROR no $direction port matches $pattern"
    exit 2
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst none
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "none"} {
      set worst [format %.2f $worst]
    }
    lappend lines [join [list slack $group $check $worst [llength $ports]] "\t"]
  }
}

set output [open $::env(OUTPUT) w]
puts $output "# $view $mode $corner, [llength $::opened_gates] clock gates held open"
puts $output [join $lines "\n"]
puts $output "end"
close $output
puts "[llength $lines] results of the $view view in $mode at $corner written to $::env(OUTPUT)"
