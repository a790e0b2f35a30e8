# Scan chains stitched by location
#
# Every scan flop is sorted to the root of its clock: clk_core flops form
# SCAN_CHAINS_CORE chains, clk_cfg flops SCAN_CHAINS_CFG chains, numbered on
# in that order from scan_in[0]. Within a root the flops are ordered along
# horizontal bands that alternate in direction, and the order is cut into
# chains of equal length, so each chain covers one stretch of the die.
# SDFHx1 has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(10.0 * $dbu)}]

# The root mux behind a clock pin, through gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *u_mux_core.u_mux $name]} {
      return core
    }
    if {[string match *u_mux_cfg.u_mux $name]} {
      return cfg
    }
    set net "NULL"
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        set net [$pin getNet]
        break
      }
    }
  }
  return ""
}

# A buffer next to each scan input, which the chain starts behind
proc input_buffer {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  set buffer [odb::dbInst_create $block $master scan_in_${chain}_buffer]
  set buffered [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

# The port buffer that synthesis put before each scan output, with the tie
# cell behind it, now takes the end of the chain.
proc end_chain {block chain net} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set input [$buffer findITerm A]
  set tied [$input getNet]
  $input disconnect
  $input connect $net
  if {[llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[$tied getFirstOutput] getInst]
    odb::dbNet_destroy $tied
  }
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set flops [dict create core {} cfg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock root"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $root [list $band $key [$inst getName] $inst]
}

set chain 0
foreach {root count} [list core $::env(SCAN_CHAINS_CORE) cfg $::env(SCAN_CHAINS_CFG)] {
  set ordered [lsort -integer -index 0 -decreasing [lsort -integer -index 1 [lsort -index 2 [dict get $flops $root]]]]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set previous [input_buffer $block $chain]
    foreach entry [lrange $ordered $first $last] {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }
    end_chain $block $chain $previous
    puts "scan chain $chain: $root, [expr {$last - $first + 1}] flops"
    incr chain
  }
}
