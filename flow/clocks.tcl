# Clock groups below the taps, and the arrival at their sinks

# Each region has a gated group below its regional gate and an ungated one
# on the clk_free_<region> net
proc clock_group_roots {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach region {remap sketch lists swap config} {
    set gate [$block findInst u_trunk.u_gate_$region.u_icg]
    dict set roots $region [[$gate findITerm GCLK] getNet]
    dict set roots "$region free" [$block findNet clk_free_$region]
  }
  return $roots
}

proc clock_of_group {group} {
  expr {[string match config* $group] ? "clk_cfg" : "clk_core"}
}

# Flop and macro clock pins below a net, through buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst findITerm Y]
    if {![$master isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# The late arrival of the rising edge of the pin's functional clock, in ps,
# in the scene of CLOCK_SCENE, or the session's only one
proc late_arrival {pin clock} {
  set options {}
  if {[info exists ::env(CLOCK_SCENE)] && $::env(CLOCK_SCENE) ne ""} {
    lappend options -scene $::env(CLOCK_SCENE)
  }
  with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# {group {pin arrival}}
proc clock_arrivals {} {
  set arrivals [dict create]
  dict for {group net} [clock_group_roots] {
    set clock [clock_of_group $group]
    foreach name [tree_sinks $net] {
      dict set arrivals $group $name [late_arrival [get_pins $name] $clock]
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion and skew by group and by clock
proc report_clock_groups {arrivals} {
  set lines [list [format "%-14s %6s %8s %8s %8s %8s" group sinks first mean last spread]]
  set by_clock [dict create]
  dict for {group pins} $arrivals {
    set times [dict values $pins]
    dict lappend by_clock [clock_of_group $group] {*}$times
    lappend lines [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  dict for {clock times} $by_clock {
    lappend lines [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  return [join $lines "\n"]
}
