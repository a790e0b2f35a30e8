# Read response check on the 1.0 database: insert the synthesized delta,
# connect it, place it in free rows beside its logic, clock and scan it,
# and route what changed
set flow_dir $::env(FLOW_DIR)
source $flow_dir/load.tcl

set reports $::env(REPORT_DIR)
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Nets whose wires the edits make stale
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]

set is_new [dict create]

# Existing registers by name without the register suffix
set registers [dict create]
foreach inst $start_insts {
  set name [$inst getName]
  set base [string map {\\\[ \[ \\\] \]} [lindex [split $name "\$"] 0]]
  if {[string first "\$" $name] > 0} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

# The D pin of a register, or INSTANCE/PIN for a macro's input
proc input_pin {target} {
  if {[string first / $target] > 0} {
    lassign [split $target /] name pin
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name in the start database"
    }
    return [$inst findITerm $pin]
  }
  return [[register $target] findITerm D]
}

# The database keeps the brackets of a name escaped
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# Port inputs go through a port buffer, as the flow's own do; a port that
# had no load gets one
set port_buffer [$db findMaster [lindex $::env(PORT_BUFFER_CELL) 0]]
set new_insts {}
set port_nets [dict create]
proc port_net {name} {
  if {[dict exists $::port_nets $name]} {
    return [dict get $::port_nets $name]
  }
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] && [[$inst getMaster] getName] ne ""
        && [[$inst getMaster] getType] eq "CORE"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          dict set ::port_nets $name [$out getNet]
          return [$out getNet]
        }
      }
    }
  }
  regsub -all {\W} $name _ clean
  set buffer [odb::dbInst_create $::block $::port_buffer eco_input_$clean]
  set out [odb::dbNet_create $::block eco_input_${clean}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  touch $net
  dict set ::port_nets $name $out
  return $out
}

# Edit list
set edits {}
set file [open $::env(EDITS) r]
while {[gets $file line] >= 0} {
  if {$line ne ""} {
    lappend edits $line
  }
}
close $file

# D pins are read before any of them moves
set d_nets [dict create]
foreach edit $edits {
  lassign $edit kind a b c
  if {$kind eq "pin" && [string match d:* $c]} {
    dict set d_nets $c [[input_pin [string range $c 2 end]] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A start net that the delta reads gets a tap buffer beside its driver, so
# that the new wires and pins load the start design by one buffer input
set tap_buffer [$db findMaster $::env(TAP_BUFFER_CELL)]
set taps [dict create]
proc tap {net driver} {
  set name [$net getName]
  if {[dict exists $::taps $name]} {
    return [dict get $::taps $name]
  }
  set index [dict size $::taps]
  set buffer [odb::dbInst_create $::block $::tap_buffer eco_tap_$index]
  set out [odb::dbNet_create $::block eco_tap_${index}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lassign [centre $driver] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  dict set ::is_new [$buffer getName] 1
  touch $net
  dict set ::taps $name $out
  return $out
}

proc resolve {ref} {
  if {[dict exists $::d_nets $ref]} {
    return [dict get $::d_nets $ref]
  }
  lassign [split $ref :] kind target
  switch $kind {
    qn {
      set flop [register $target]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "register $target drives no net"
      }
      return [tap $net $flop]
    }
    port {
      set net [port_net $target]
      set driver [[$net getFirstOutput] getInst]
      if {[string match eco_input_* [$driver getName]]} {
        return $net
      }
      return [tap $net $driver]
    }
    default {
      set net [$::block findNet $ref]
      if {$net eq "NULL"} {
        error "unknown reference $ref"
      }
      return $net
    }
  }
}

# Cells and nets. Plain flops become their scan twins at once.
set clock_pins {}
set new_flops {}
foreach edit $edits {
  lassign $edit kind a b c
  switch $kind {
    net {
      odb::dbNet_create $block $a
    }
    cell {
      set master_name $b
      if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $b -> drive flavor]} {
        set master_name SDFHx${drive}_ASAP7_75t_$flavor
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master [db_name $a]]
      if {$inst eq "NULL"} {
        error "could not create $a"
      }
      lappend new_insts $inst
      if {$master_name ne $b} {
        lappend new_flops $inst
      }
    }
    pin {
      set inst [$block findInst [db_name $a]]
      if {$inst eq "NULL"} {
        error "no new cell $a"
      }
      if {[string match clock:* $c]} {
        lappend clock_pins [list $inst [lindex [split $c :] 1]]
        continue
      }
      set net [resolve $c]
      set iterm [$inst findITerm $b]
      if {$iterm eq "NULL"} {
        error "no pin $b on $a"
      }
      $iterm connect $net
      touch $net
    }
    dpin -
    qnload {
    }
    default {
      error "unknown edit $edit"
    }
  }
}

foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
# Each moved D pin: the flop now takes the delta's output
set moved_pins 0
foreach edit $edits {
  lassign $edit kind a b
  if {$kind eq "dpin"} {
    set iterm [input_pin $a]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $b]
    incr moved_pins
  }
}

# Loads that now read a gated copy of a flop's output. Scan inputs and the
# new cells stay on the flop itself.
set moved_loads 0
foreach edit $edits {
  lassign $edit kind a b
  if {$kind eq "qnload"} {
    set net [[[register $a] findITerm QN] getNet]
    set gated [$block findNet $b]
    touch $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"
          || [dict exists $is_new [[$iterm getInst] getName]]} {
        continue
      }
      $iterm disconnect
      $iterm connect $gated
      incr moved_loads
    }
  }
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them flops, $moved_pins D pins and $moved_loads loads moved"

# First places: the mean of the pins each new cell connects to, the new
# cells' own places refined a few times
set places [dict create]
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set places [$inst getName] [centre $inst]
  }
}
set core [$block getCoreArea]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[string match eco_input_* $name] || [string match eco_tap_* $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $is_new $other_name]} {
          if {![dict exists $places $other_name]} {
            continue
          }
          lassign [dict get $places $other_name] x y
        } else {
          lassign [centre $other_inst] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# A cell that only reaches wide nets takes the mean of the others
set sum_x 0
set sum_y 0
dict for {name place} $places {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
set mean [list [expr {$sum_x / [dict size $places]}] [expr {$sum_y / [dict size $places]}]]
foreach inst $new_insts {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    dict set places $name $mean
  }
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legal places for the new cells only: every start cell is locked meanwhile
set statuses [dict create]
foreach inst $start_insts {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $start_insts {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
set far 0
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [centre $inst] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
  if {$distance > $far} {
    set far $distance
  }
}
puts [format "eco: legalised, farthest move %.1f um" $far]

# Clocks: each new flop takes the leaf net of the nearest start flop of its
# region. The ungated flops hang on the net of the credit capture flop.
set region_flops [dict create swap {} free {} config {}]
foreach inst $start_insts {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[string match {u_swap.u_port.credit_return$*} $name]} {
    dict lappend region_flops free $inst
  } elseif {[string match {u_swap.*$*} $name]} {
    dict lappend region_flops swap $inst
  } elseif {[string match {u_config.*$*} $name]} {
    dict lappend region_flops config $inst
  }
}
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set chain_before [dict create]
set scan_enable_loads [dict create]
foreach entry $clock_pins {
  lassign $entry inst region
  set candidates [dict get $region_flops $region]
  if {[llength $candidates] == 0} {
    error "no start flop in region $region"
  }
  set reference [nearest $inst $candidates]
  set net [[$reference findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  touch $net
  set se_net [[$reference findITerm SE] getNet]
  if {$se_net eq "NULL"} {
    error "start flop [$reference getName] has no scan enable net"
  }
  dict lappend scan_enable_loads [$se_net getName] $inst
  # Scan: ahead of the nearest start flop of the same region, or of the
  # swap region for the ungated ones
  if {$region eq "free"} {
    set reference [nearest $inst [dict get $region_flops swap]]
  }
  dict lappend chain_before [$reference getName] $inst
}

# Chains: the new flops go in just ahead of their start flop, taking over
# whatever fed its scan input, so that every chain keeps its ends
set stitched 0
dict for {name flops} $chain_before {
  set next_si [[$block findInst $name] findITerm SI]
  set previous_net [$next_si getNet]
  if {$previous_net eq "NULL"} {
    error "start flop $name has no scan input"
  }
  touch $previous_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      error "new flop [$flop getName] drives no net"
    }
    incr stitched
  }
  $next_si disconnect
  $next_si connect $previous_net
}
puts "eco: $stitched flops stitched into the chains"

# Scan enable: the new flops of each start net hang on a buffer of their
# own at their mean place. The modes hold scan_en constant, so the repair
# sees no slew on that tree, and a start net that took 45 new SE pins
# directly reached 428 ps at SS, over the 320 ps limit.
set scan_enable_buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER_CELL)]
set index 0
dict for {name flops} $scan_enable_loads {
  set net [$block findNet $name]
  set buffer [odb::dbInst_create $block $scan_enable_buffer eco_scan_enable_$index]
  set out [odb::dbNet_create $block eco_scan_enable_${index}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    [$flop findITerm SE] connect $out
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set is_new [$buffer getName] 1
  touch $net
  incr index
}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $start_insts {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
puts "eco: $index scan enable buffers"

global_connect

# Wires of every touched net are routed again
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] start nets touched, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/route_drc.rpt
check_placement

# The new cells by name, for the repair that follows
set file [open $::env(RESULT_DIR)/new_cells.txt w]
foreach inst $new_insts {
  puts $file [$inst getName]
}
close $file

write_db $::env(RESULT_DIR)/insert.odb
