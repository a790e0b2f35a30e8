# Spare-cell islands, placed after global placement and before the chains
#
# Islands stand on a staggered grid of SPARE_PITCH over the standard-cell
# area, then more are added wherever a cell is still out of reach, a region
# has too few, or the EPOCH_LENGTH register has too few near it. A tap
# island sits beside each regional gate's enable flop, with its flops on the
# ungated clock. Every spare is FIXED, so the cells of the design are
# legalized around it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set regions {remap sketch lists swap config}
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# Island contents, two rows of {slot master}
set island_rows {
  {flop_0 SDFHx1_ASAP7_75t_R xor_0 XOR2x1_ASAP7_75t_R aoi22_0 AOI22x1_ASAP7_75t_R
   ao22_0 AO22x1_ASAP7_75t_R ao22_1 AO22x1_ASAP7_75t_R}
  {inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R buf_0 BUFx4_ASAP7_75t_R
   nand_0 NAND2x1_ASAP7_75t_R nand_1 NAND2x1_ASAP7_75t_R nor_0 NOR2x1_ASAP7_75t_R
   nor_1 NOR2x1_ASAP7_75t_R and_0 AND2x2_ASAP7_75t_R and_1 AND2x2_ASAP7_75t_R
   or_0 OR2x2_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
}
set tap_rows {
  {flop_0 SDFHx1_ASAP7_75t_R inv_0 INVx2_ASAP7_75t_L and_0 AND2x2_ASAP7_75t_L}
  {flop_1 SDFHx1_ASAP7_75t_R or_0 OR2x2_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
}

# NAND2 and AND2 inputs go high, every other input low
proc tie_level {slot} {
  expr {[regexp {^(nand|and)_} $slot] ? "high" : "low"}
}

proc row_width {row} {
  set width 0
  foreach {slot master} $row {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}

# Rows by their bottom edge
set site_width 0
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_bottoms [lsort -integer [dict keys $rows]]

proc row_span {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach span [dict get $::rows $y] {
    lassign $span low high orient
    if {$x0 >= $low && $x1 <= $high} {
      return $span
    }
  }
  return ""
}

# Places that an island may not cover: fixed cells, macros with their halo,
# blockages and the most crowded routing tiles of the last release
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set crowded 0
set file [open $::env(SPARE_CROWDED)]
foreach line [split [read $file] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "cannot read the crowded tile: $line"
  }
  lappend blocked [lmap value [lrange $line 0 3] {expr {round($value * $dbu)}}]
  incr crowded
}
close $file
puts "spares: $crowded crowded tiles kept free"

proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Free place nearest to a point for an island of the given rows, as
# {x y} of its lower left corner, or "" if none within 15 um
proc free_place {rows_of_island x y} {
  set width 0
  foreach row $rows_of_island {
    set width [expr {max($width, [row_width $row])}]
  }
  set height [expr {[llength $rows_of_island] * $::row_height}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set search [expr {15 * $dbu}]
  set near {}
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x - $search - $width && $bx0 < $x + $search + $width \
        && $by1 > $y - $search - $height && $by0 < $y + $search + $height} {
      lappend near $box
    }
  }
  set bottoms {}
  foreach bottom $::row_bottoms {
    set dy [expr {abs($bottom + $height / 2 - $y)}]
    if {$dy <= $search} {
      lappend bottoms [list $dy $bottom]
    }
  }
  set best ""
  set best_distance 0
  foreach entry [lsort -integer -index 0 $bottoms] {
    lassign $entry dy bottom
    if {$best ne "" && $dy >= $best_distance} {
      break
    }
    set start [expr {$x - $width / 2}]
    for {set step 0} {$step * $::site_width <= $search} {incr step} {
      if {$best ne "" && $dy + $step * $::site_width >= $best_distance} {
        break
      }
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $::site_width}]
        set span [row_span $bottom $left [expr {$left + $width}]]
        if {$span eq ""} {
          continue
        }
        set left [expr {[lindex $span 0] + (($left - [lindex $span 0]) / $::site_width) * $::site_width}]
        set fits 1
        for {set index 0} {$index < [llength $rows_of_island]} {incr index} {
          if {[row_span [expr {$bottom + $index * $::row_height}] $left [expr {$left + $width}]] eq ""} {
            set fits 0
          }
        }
        if {!$fits || [overlaps $near $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]} {
          continue
        }
        set distance [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $left $bottom]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Standard cells of the design by region, in bins of 10 um
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# With SPARE_OUT_OF_MACROS = 1, a cell that global placement left over a
# macro counts at the nearest point outside the macro's halo, where
# legalization will put it.
set macro_boxes {}
if {[info exists ::env(SPARE_OUT_OF_MACROS)] && $::env(SPARE_OUT_OF_MACROS) eq "1"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}

proc out_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
  }
  list $x $y
}

set bin [expr {10 * $dbu}]
set bins [dict create]
set cells {}
set moved_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master isBlock]} {
    continue
  }
  lassign [cell_center $inst] x y
  if {[llength $macro_boxes]} {
    set outside [out_of_macros $x $y]
    if {$outside ne [list $x $y]} {
      lassign $outside x y
      incr moved_out
    }
  }
  set module [own_module $inst]
  lappend cells [list $x $y [$inst getName] $module]
  if {$module in $regions} {
    dict incr bins "[expr {$x / $bin}] [expr {$y / $bin}] $module"
  }
}
if {[llength $macro_boxes]} {
  puts "spares: $moved_out cells over a macro counted at the edge of its halo"
}

# The region that holds most cells within 10 um of a point, or "" where
# fewer than the least count of cells lie there
proc region_at {x y {least ""}} {
  if {$least eq ""} {
    set least $::env(SPARE_LEAST_CELLS)
  }
  set counts [dict create]
  set total 0
  for {set column [expr {($x - $::bin) / $::bin}]} {$column <= ($x + $::bin) / $::bin} {incr column} {
    for {set row [expr {($y - $::bin) / $::bin}]} {$row <= ($y + $::bin) / $::bin} {incr row} {
      foreach region $::regions {
        if {[dict exists $::bins "$column $row $region"]} {
          set count [dict get $::bins "$column $row $region"]
          dict incr counts $region $count
          incr total $count
        }
      }
    }
  }
  if {$total < $least || $total == 0} {
    return ""
  }
  set best ""
  dict for {region count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $region
    }
  }
  return $best
}

# Island building
set tap_root [dict create]
set core_root [[[$block findInst u_trunk.u_mux_core.u_mux] findITerm Y] getNet]
set cfg_root [[[$block findInst u_trunk.u_mux_cfg.u_mux] findITerm Y] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "no scan enable net to join the spare flops to"
}

set islands {}
set island_count 0

proc build_island {prefix rows_of_island place clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $place left bottom
  set ties [dict create]
  foreach level {low high} {
    set net [odb::dbNet_create $block ${prefix}_$level]
    dict set ties $level $net
  }
  set names {}
  set gates {}
  set y $bottom
  foreach row $rows_of_island {
    set orient [lindex [lindex [dict get $::rows $y] 0] 2]
    foreach span [dict get $::rows $y] {
      if {$left >= [lindex $span 0] && $left < [lindex $span 1]} {
        set orient [lindex $span 2]
      }
    }
    set x $left
    foreach {slot master_name} $row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$slot]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      lappend names ${prefix}_$slot
      switch -glob -- $slot {
        tielo {
          [$inst findITerm L] connect [dict get $ties low]
          lappend gates ${prefix}_$slot
        }
        tiehi {
          [$inst findITerm H] connect [dict get $ties high]
          lappend gates ${prefix}_$slot
        }
        flop_* {
          [$inst findITerm D] connect [dict get $ties low]
          [$inst findITerm SE] connect $::scan_enable
          [$inst findITerm CLK] connect $clock
        }
        default {
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
              [$inst findITerm [$mterm getName]] connect [dict get $ties [tie_level $slot]]
            }
          }
          lappend gates ${prefix}_$slot
        }
      }
    }
    incr y $::row_height
  }

  # Repairs, buffer removal and the tie fan-out repair must leave the gates,
  # the ties and their nets as they are. The flops stay free, because the
  # tree builder stops on a dont_touch sink.
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]

  set width 0
  foreach row $rows_of_island {
    set width [expr {max($width, [row_width $row])}]
  }
  lappend ::blocked [list $left $bottom [expr {$left + $width}] $y]
  return [list [expr {$left + $width / 2}] [expr {($bottom + $y) / 2}]]
}

proc add_island {x y region why} {
  set place [free_place $::island_rows $x $y]
  if {$place eq ""} {
    return 0
  }
  incr ::island_count
  set prefix [format "spare_%s_%02d" $region $::island_count]
  set gate [[ord::get_db_block] findInst u_trunk.u_gate_$region.u_icg]
  set center [build_island $prefix $::island_rows $place [[$gate findITerm GCLK] getNet]]
  lappend ::islands [list {*}$center $region $prefix]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "spare island %s at %.2f %.2f um (%s)" $prefix \
    [expr {[lindex $center 0] / double($dbu)}] [expr {[lindex $center 1] / double($dbu)}] $why]
  return 1
}

# Distance from every cell to its nearest island, kept up to date
set distances {}
proc update_distances {} {
  lassign [lindex $::islands end] island_x island_y
  set updated {}
  foreach cell $::cells distance $::distances {
    lassign $cell x y
    set new [expr {abs($x - $island_x) + abs($y - $island_y)}]
    lappend updated [expr {$distance eq "" || $new < $distance ? $new : $distance}]
  }
  set ::distances $updated
}

proc islands_near {x y} {
  set count 0
  foreach island $::islands {
    lassign $island island_x island_y
    if {abs($x - $island_x) + abs($y - $island_y) <= $::reach} {
      incr count
    }
  }
  return $count
}

# Grid
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set grid_row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set offset [expr {$grid_row % 2 ? 0 : $pitch / 2}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $pitch} {
    set region [region_at $x $y]
    if {$region ne ""} {
      add_island $x $y $region grid
    }
  }
  incr grid_row
}
set distances [lrepeat [llength $cells] ""]
set placed $islands
set islands {}
foreach island $placed {
  lappend islands $island
  update_distances
}

# Cells still out of reach, the farthest first
while 1 {
  set worst -1
  set index 0
  foreach distance $distances {
    if {$distance > $reach && ($worst < 0 || $distance > [lindex $distances $worst])} {
      set worst $index
    }
    incr index
  }
  if {$worst < 0} {
    break
  }
  lassign [lindex $cells $worst] x y name
  set region [region_at $x $y 1]
  if {$region eq "" || ![add_island $x $y $region "reach of $name"]} {
    error "no island can be placed within reach of $name"
  }
  update_distances
}

# Regions with too few: an island at the region's own cell farthest from
# every island. A cell where no island fits is not tried again, so that the
# next farthest one gets its turn.
foreach region $regions {
  set count [llength [lsearch -all -index 2 $islands $region]]
  set tried {}
  while {$count < $::env(SPARE_LEAST_PER_REGION)} {
    set far ""
    foreach cell $cells distance $distances {
      lassign $cell x y name module
      if {($far eq "" || $distance > [lindex $far 0]) && $module eq $region && $name ni $tried} {
        set far [list $distance $x $y $name]
      }
    }
    if {$far eq "" || [llength $tried] >= 50} {
      error "no room for $::env(SPARE_LEAST_PER_REGION) islands in the $region region"
    }
    lassign $far distance x y name
    if {[add_island $x $y $region "$region region"]} {
      incr count
      update_distances
    } else {
      lappend tried $name
    }
  }
}

# EPOCH_LENGTH register
set register_x 0
set register_y 0
set register_flops 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_EPOCH_REGISTER)* [$inst getName]]} {
    lassign [cell_center $inst] x y
    incr register_x $x
    incr register_y $y
    incr register_flops
  }
}
if {!$register_flops} {
  error "no flop of $::env(SPARE_EPOCH_REGISTER)"
}
set register_x [expr {$register_x / $register_flops}]
set register_y [expr {$register_y / $register_flops}]
foreach offset {{0 0} {6 0} {-6 0} {0 6} {0 -6} {6 6} {-6 -6} {6 -6} {-6 6} {12 0} {-12 0} {0 12} {0 -12}} {
  if {[islands_near $register_x $register_y] >= $::env(SPARE_NEAR_EPOCH)} {
    break
  }
  set x [expr {$register_x + round([lindex $offset 0] * $dbu)}]
  set y [expr {$register_y + round([lindex $offset 1] * $dbu)}]
  set region [region_at $x $y]
  if {[add_island $x $y [expr {$region eq "" ? "config" : $region}] "EPOCH_LENGTH register"]} {
    update_distances
    lassign [lindex $islands end] island_x island_y
    if {abs($island_x - $register_x) + abs($island_y - $register_y) > $reach} {
      puts "spares: the island beside the register landed out of its reach"
    }
  }
}
set near [islands_near $register_x $register_y]
if {$near < $::env(SPARE_NEAR_EPOCH)} {
  error "only $near islands near $::env(SPARE_EPOCH_REGISTER)"
}
puts "spares: $near islands within reach of $::env(SPARE_EPOCH_REGISTER)"

# Tap islands beside each regional gate's enable flop
foreach region $regions {
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match "u_trunk.en_${region}_q*" [$inst getName]]} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} {
    error "no enable flop of the $region gate"
  }
  lassign [cell_center $flop] x y

  # A fix of the swap region can need more ungated flops than two (a gate
  # enable term and a sticky status bit together take three), so with
  # SPARE_SWAP_TAP_FLOPS its tap island gets the others in a row above.
  set rows_of_tap $tap_rows
  if {$region eq "swap" && [info exists ::env(SPARE_SWAP_TAP_FLOPS)] && $::env(SPARE_SWAP_TAP_FLOPS) ne ""} {
    set flop_count $::env(SPARE_SWAP_TAP_FLOPS)
    if {![string is integer -strict $flop_count] || $flop_count < 2} {
      error "SPARE_SWAP_TAP_FLOPS is $flop_count, not a count of 2 or more"
    }
    set extra_row {}
    for {set index 2} {$index < $flop_count} {incr index} {
      lappend extra_row flop_$index SDFHx1_ASAP7_75t_R
    }
    if {[llength $extra_row]} {
      lappend rows_of_tap $extra_row
    }
  }

  set place [free_place $rows_of_tap $x $y]
  if {$place eq ""} {
    error "no room for the tap island of the $region gate"
  }
  set root [expr {$region eq "config" ? $cfg_root : $core_root}]
  set center [build_island spare_tap_$region $rows_of_tap $place $root]
  lappend islands [list {*}$center $region spare_tap_$region]
  update_distances
  puts [format "spare tap island spare_tap_%s at %.2f %.2f um" $region \
    [expr {[lindex $center 0] / double($dbu)}] [expr {[lindex $center 1] / double($dbu)}]]
}

set worst [tcl::mathfunc::max {*}$distances]
set by_region [lmap region $regions {format "%s %d" $region [llength [lsearch -all -index 2 $islands $region]]}]
puts [format "spares: %d islands and 5 tap islands, %s; farthest cell %.1f um from an island" \
  $island_count [join $by_region ", "] [expr {$worst / double($dbu)}]]
