# Routing of the metal fix's changed nets, every other net held in place
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
set_thread_count 4

# Scratch session: its DEF serves only as the source of the changed nets'
# wiring, which is spliced back into the patched DEF
set reports $::env(REPORT_DIR)
file mkdir $reports
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Changed nets
set changed [dict create]
set list_file [open $::env(CHANGED_NETS)]
foreach name [split [read $list_file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(PATCHED_DEF)"
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  dict set changed $name $net
}
close $list_file
if {[dict size $changed] == 0} {
  error "no net listed in $::env(CHANGED_NETS)"
}
puts "changed nets: [dict size $changed]"

# Metal of a wire: a list of pieces, one a segment or via, each a list of
# boxes on routing layers
proc wire_pieces {wire} {
  set pieces {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend pieces [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    lappend pieces $boxes
  }
  return $pieces
}

# Hold every other net
#
# The router moves neighbours and clock trunks whatever their wire type, so
# every net that the fix does not change becomes a special net, which the
# router must go around. Each shape of the regular wire, patches included, becomes a box of its
# exact extent (the path's extensions and any non-default width are already
# in the shape), and each via a special via at the same place.
#
# A special net keeps no non-default spacing, so the router would pass the
# clock nets at single spacing. Their metal from the lowest routing layer up
# is noted with the rule's spacing.
set bottom_layer $::env(FIX_MIN_LAYER)
set top_layer $::env(FIX_MAX_LAYER)
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set start [clock milliseconds]
set held 0
set held_shapes 0
set ndr_shapes {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      foreach metal [concat {*}[wire_pieces $wire]] {
        lassign $metal layer x1 y1 x2 y2
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer getRoutingLevel] < $bottom_level} {
          continue
        }
        lappend ndr_shapes [list [$net getName] [$layer_rule getSpacing] {*}$metal]
      }
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held with $held_shapes shapes ([expr {([clock milliseconds] - $start) / 1000.0}] s)"

# Wiring left for the router
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    error "net [$net getName] is neither held nor changed"
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    puts "changed net $name still has wire, which the router may keep"
  }
}

# Layers. A changed net that keeps wiring above the top layer of the fix
# keeps that wiring: the session reaches up to it, and every changed net is
# asked to keep its new wire to the fix's layers.
set session_top $top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach piece [wire_pieces $wire] {
    foreach box $piece {
      set layer [lindex $box 0]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set session_top [$layer getName]
      }
    }
  }
}
set_routing_layers -signal $bottom_layer-$session_top
if {[info exists ::env(FIX_NET_LAYERS_TCL)]} {
  source $::env(FIX_NET_LAYERS_TCL)
}
puts "session layers: $bottom_layer-$session_top, new wire on $bottom_layer-$top_layer"

# Global route
set start [clock milliseconds]
if {[info exists ::env(FIX_ALLOW_CONGESTION)] && $::env(FIX_ALLOW_CONGESTION)} {
  global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
} else {
  global_route -congestion_report_file $reports/congestion.rpt -verbose
}
puts "global route: [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Clock spacing
#
# Held metal with a non-default rule near a changed net's guides gets an
# obstruction of its own extent that keeps the rule's spacing. The router's
# last count then includes each such piece against its own obstruction, so
# the verdict comes from check_drc once the obstructions are gone.
set guide_margin 1000
set guides {}
dict for {name net} $changed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [expr {[$box xMin] - $guide_margin}] [expr {[$box yMin] - $guide_margin}] \
      [expr {[$box xMax] + $guide_margin}] [expr {[$box yMax] + $guide_margin}]]
  }
}
set obstructions {}
foreach held $ndr_shapes {
  lassign $held held_net spacing layer x1 y1 x2 y2
  foreach guide $guides {
    lassign $guide gx1 gy1 gx2 gy2
    if {$x1 <= $gx2 && $gx1 <= $x2 && $y1 <= $gy2 && $gy1 <= $y2} {
      set obstruction [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      $obstruction setMinSpacing $spacing
      lappend obstructions $obstruction
      break
    }
  }
}
puts "clock spacing kept by [llength $obstructions] obstructions"

# Detailed route
set start [clock milliseconds]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $session_top
puts "detailed route: [expr {([clock milliseconds] - $start) / 1000.0}] s"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Violations
drt::check_drc -output_file $reports/drc.rpt
set drc_file [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "drc violations: $violations"

# Opens
#
# The pieces of each changed net's wire and its pin shapes are joined where
# they touch on one layer. Every pin must end in one group.
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 { set rect [list $x1 $y1 $x2 $y2] }
        MX { set rect [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        MY { set rect [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        R180 { set rect [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        default { error "orientation $orient of [$inst getName] is not handled" }
      }
      lassign $rect x1 y1 x2 y2
      lappend boxes [list $layer [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $boxes
}

proc find_group {name} {
  upvar parent parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

proc open_pins {net} {
  array set parent {}
  set boxes {}
  set pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend pins $pin
    set parent($pin) $pin
    foreach box [pin_boxes $iterm] {
      lappend boxes [list $pin {*}$box]
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getName]
    lappend pins $pin
    set parent($pin) $pin
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set index 0
  foreach piece [wire_pieces [$net getWire]] {
    set node "piece$index"
    incr index
    set parent($node) $node
    foreach box $piece {
      lappend boxes [list $node {*}$box]
    }
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] node_a layer_a ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] node_b layer_b bx1 by1 bx2 by2
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        set parent([find_group $node_a]) [find_group $node_b]
      }
    }
  }
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [find_group $pin] $pin
  }
  # Pins outside the largest group
  set largest {}
  dict for {group members} $groups {
    if {[llength $members] > [llength $largest]} {
      set largest $members
    }
  }
  return [lmap pin $pins {
    if {$pin in $largest} continue
    set pin
  }]
}

# Changed nets: opens, layers and length
set opens 0
set total_length 0
set layer_lengths [dict create]
set changed_boxes {}
set report [open $reports/changed_nets.rpt w]
puts $report [format "%-28s %5s %10s  %s" net pins length_um layers]
dict for {name net} $changed {
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  set length 0
  set layers {}
  if {$wire eq "NULL"} {
    if {$pin_count > 1} {
      puts "open: $name has no wire"
      incr opens
    }
  } else {
    set length [$wire getLength]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        dict incr layer_lengths $layer [$shape getLength]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
    foreach piece [wire_pieces $wire] {
      foreach box $piece {
        lappend changed_boxes [list $name {*}$box]
      }
    }
    foreach pin [open_pins $net] {
      puts "open: $name at $pin"
      incr opens
    }
  }
  set total_length [expr {$total_length + $length}]
  puts $report [format "%-28s %5d %10.3f  %s" $name $pin_count [expr {$length / 1000.0}] [lsort $layers]]
}
puts $report [format "%-28s %5s %10.3f" total "" [expr {$total_length / 1000.0}]]
close $report
dict for {layer length} $layer_lengths {
  puts [format "changed wire on %s: %.3f um" $layer [expr {$length / 1000.0}]]
}
puts [format "changed nets: %d, wire %.3f um, opens %d" [dict size $changed] [expr {$total_length / 1000.0}] $opens]

# Non-default spacing of the held nets
set crowded 0
foreach held $ndr_shapes {
  lassign $held held_net spacing layer ax1 ay1 ax2 ay2
  foreach changed_box $changed_boxes {
    lassign $changed_box name changed_layer bx1 by1 bx2 by2
    if {$changed_layer ne $layer} {
      continue
    }
    set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
    set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
    if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
      puts "spacing: $name within [expr {$spacing / 1000.0}] um of $held_net on [$layer getName] at ($bx1 $by1)"
      incr crowded
    }
  }
}
puts "changed metal inside a non-default spacing: $crowded"

write_def $::env(ROUTED_DEF)
if {$violations > 0 || $opens > 0 || $crowded > 0} {
  error "routing of the changed nets is not clean: $violations violations, $opens opens, $crowded spacing faults"
}
