# Global placement, scan stitching, electrical repair and legal placement
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Input buffers; synthesis put those of the outputs. The scan controls are
# held constant in both modes, which buffer_ports passes over, so they get
# theirs by hand.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# With KEEP_PORT_BUFFERS = 1 the input buffers are held against the repair,
# which may otherwise take one out and leave the port on logic
if {$::env(KEEP_PORT_BUFFERS)} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::env(PORT_BUFFER_CELL)} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
      }
    }
  }
  puts "port buffers held: $kept"
}

# Lists region
#
# With LISTS_REGION = 1 the candidate lists are fenced into the lower centre
# for global placement alone. Their logic is the cells named u_lists.* and
# the unnamed cells that feed nothing else. The fence is the column between
# the sketch rows and the staging macro, from the core bottom up to the remap
# band, with a shoulder to the west over the sketch rows wide enough to hold
# that logic at PLACE_DENSITY. A shoulder on the east side as well crowded
# the swap engine, config and the east end of the remap into the corner
# under the last table way.
#
# The fence is taken away after global placement, because the repair, clock
# and hold buffers of later steps join no group and would be pushed out.
proc own_module {inst} {
  if {[info exists ::own_module($inst)]} {
    return $::own_module($inst)
  }
  set ::own_module($inst) ""
  if {[regexp {^u_([a-z]+)\.} [$inst getName] -> module]} {
    set ::own_module($inst) $module
    return $module
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isOutputSignal]} {
        lappend found [own_module [$sink getInst]]
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] == 1} {
    set ::own_module($inst) [lindex $found 0]
  }
  return $::own_module($inst)
}

if {$::env(LISTS_REGION)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

  set lists_cells {}
  set lists_area 0.0
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock] && [own_module $inst] eq "lists"} {
      lappend lists_cells $inst
      set master [$inst getMaster]
      set lists_area [expr {$lists_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  set core [$block getCoreArea]
  set sketch_right [$core xMin]
  set staging_left [$core xMax]
  set band_bottom [$core yMax]
  set macro_top [$core yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch -glob -- [$inst getName] {
      u_sketch.* {
        set sketch_right [expr {max($sketch_right, [$box xMax] + $halo)}]
        set macro_top [expr {max($macro_top, [$box yMax] + $halo)}]
      }
      u_swap.* {
        set staging_left [expr {min($staging_left, [$box xMin] - $halo)}]
        set macro_top [expr {max($macro_top, [$box yMax] + $halo)}]
      }
      u_remap.* {
        set band_bottom [expr {min($band_bottom, [$box yMin] - $halo)}]
      }
    }
  }

  set region_area [expr {$lists_area / $::env(PLACE_DENSITY)}]
  set bottom [$core yMin]
  set column_width [expr {$staging_left - $sketch_right}]
  set top [expr {$bottom + round($region_area / $column_width)}]
  set shoulder_width 0
  if {$top > $band_bottom} {
    set top $band_bottom
    set shoulder_width [expr {round(($region_area - double($column_width) * ($top - $bottom)) / ($top - $macro_top))}]
  }

  set region [odb::dbRegion_create $block lists]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $sketch_right $bottom $staging_left $top
  if {$shoulder_width > 0} {
    odb::dbBox_create $region [expr {$sketch_right - $shoulder_width}] $macro_top $sketch_right $top
  }
  set group [odb::dbGroup_create $region lists]
  foreach inst $lists_cells {
    $group addInst $inst
  }
  puts [format "lists region: %d cells of %.1f um2 in %.1f um2, column %.1f wide up to %.1f um, shoulder %.1f wide above %.1f um" \
    [llength $lists_cells] [expr {$lists_area / $dbu / $dbu}] [expr {$region_area / $dbu / $dbu}] \
    [expr {$column_width / double($dbu)}] [expr {$top / double($dbu)}] \
    [expr {$shoulder_width / double($dbu)}] [expr {$macro_top / double($dbu)}]]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

if {$::env(LISTS_REGION)} {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
  source $flow_dir/spares.tcl
}

source $flow_dir/scan_stitch.tcl
global_connect

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
global_connect

detailed_placement
check_placement

write_db $::env(RESULT_DIR)/place.odb
write_def $::env(RESULT_DIR)/place.def
write_verilog $::env(RESULT_DIR)/place.v
