# Floorplan: outline, macros, trunk cells, taps, power grid and pins
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

source $flow_dir/scan_swap.tcl

# Outline
#
# The core holds the scan netlist and the macros at CORE_UTILIZATION. The die
# is CORE_ASPECT_RATIO times as tall as it is wide, with CORE_MARGIN between
# die and core on every side, so (w - 2m)(r w - 2m) = core area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin $::env(CORE_MARGIN)
set ratio $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set b [expr {2.0 * $margin * (1.0 + $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
# A width of whole pairs of sites keeps 1.5 times it on the 1 nm grid
set die_width [expr {ceil($die_width / 0.108) * 0.108}]
puts [format "outline from the netlist: cells %.1f um2, macros %.1f um2, core %.1f um2, die width %.3f um" \
  $cell_area $macro_area $core_area $die_width]

# The outline is frozen with the RTL, so later netlists keep it
if {$::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
}
set die_height [expr {$ratio * $die_width}]
puts [format "outline: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2.0}]

# Macros
#
# Macro corners sit on multiples of 2.16 um in y, where the rows (0.27 um)
# and the M4 tracks (0.048 um) meet, so that every macro pin lies on a track.
proc macros_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc put_macro {name x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set halo $::env(MACRO_HALO)
set channel 14.0
set ram_width 16.72
set ram_height 42.0
set staging_width 33.25

# Remap band: the four table ways in two face-to-face pairs, level with the
# west request pins and the east remap pins. The gap between the pairs, on
# the centre line, holds the remap tap.
set ways [macros_like *u_remap*u_way*]
set north_strip 24.0
set band_bottom [expr {floor(($core_top - $north_strip - $ram_height) / 2.16) * 2.16}]
set band_gap 10.0
set way1_x [expr {$middle - $band_gap / 2.0 - $ram_width}]
set way2_x [expr {$middle + $band_gap / 2.0}]
put_macro [lindex $ways 0] [expr {$way1_x - $channel - $ram_width}] $band_bottom MY
put_macro [lindex $ways 1] $way1_x $band_bottom R0
put_macro [lindex $ways 2] $way2_x $band_bottom MY
put_macro [lindex $ways 3] [expr {$way2_x + $ram_width + $channel}] $band_bottom R0

# Sketch banks in the lower west, two columns facing one update channel
set rows [macros_like *u_sketch*u_row*]
set sketch_left [expr {$core_left + $halo}]
set sketch_right [expr {$sketch_left + $ram_width + $channel}]
set lower_y [expr {$core_bottom + $halo}]
set upper_y [expr {$lower_y + $ram_height + 2.0 * $halo}]
put_macro [lindex $rows 0] $sketch_left $upper_y MY
put_macro [lindex $rows 1] $sketch_right $upper_y R0
put_macro [lindex $rows 2] $sketch_left $lower_y MY
put_macro [lindex $rows 3] $sketch_right $lower_y R0

# Staging buffer in the lower east, pins facing the swap port
set staging [macros_like *u_swap*u_staging*]
set swap_strip 14.0
set staging_x [expr {$core_right - $swap_strip - $staging_width}]
put_macro [lindex $staging 0] $staging_x $lower_y MY

# Taps. Rows are cut around the macros with the halo; pieces too short for a
# tap are dropped.
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Keep-outs at the pin edges. Half of the strip stays free for the hold
# buffers that the fakeram inputs need (about 50 ps at every corner).
# The strips start past the end caps of the cut rows, which are fixed and
# may stand up to a site further out than the halo.
set keepout $::env(MACRO_PIN_KEEPOUT)
set cap [expr {[[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / double($dbu) + 0.054}]
foreach name [concat $ways $rows $staging] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$x1 + $halo + $cap}] $y0 [expr {min($x1 + $halo + $cap + $keepout, $core_right)}] $y1]
  } else {
    set strip [list [expr {max($x0 - $halo - $cap - $keepout, $core_left)}] $y0 [expr {$x0 - $halo - $cap}] $y1]
  }
  create_blockage -region $strip -max_density 50
}

# Trunk cells
#
# The root muxes stand at the north edge centre, where clk_core enters. Each
# regional gate and its enable flop stand at the tap of their region.
proc place_fixed {pattern x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    error "no instance matches $pattern"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set width [[$inst getMaster] getWidth]
    set spot [free_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width]
    $inst setOrient [lindex $spot 2]
    $inst setLocation [lindex $spot 0] [lindex $spot 1]
    $inst setPlacementStatus FIRM
    set x [expr {([lindex $spot 0] + $width) / double($dbu)}]
  }
}

# The first free stretch of a row at or right of (x, y) that fits width
proc free_spot {x y width} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x + $width > [$box xMax]} {
      continue
    }
    set site [$row getSpacing]
    set left [expr {max($x, [$box xMin])}]
    set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
    while {$left + $width <= [$box xMax]} {
      set overlap 0
      foreach other [$block getInsts] {
        if {![$other isPlaced]} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $left + $width && [$other_box xMax] > $left
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          set overlap 1
          set left [expr {[$box xMin] + (([$other_box xMax] - [$box xMin] + $site - 1) / $site) * $site}]
          break
        }
      }
      if {!$overlap} {
        return [list $left [$box yMin] [$row getOrient]]
      }
    }
  }
  error "no free row space near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

set root_y [expr {$core_top - 1.0}]
place_fixed *u_trunk.u_mux_core.* [expr {$middle - 3.0}] $root_y
place_fixed *u_trunk.u_mux_cfg.* [expr {$middle + 1.0}] $root_y

set taps [dict create \
  remap  [list $middle [expr {$band_bottom + $ram_height / 2.0}]] \
  sketch [list [expr {$sketch_left + $ram_width + $halo + 1.0}] [expr {$upper_y - $halo}]] \
  lists  [list [expr {($sketch_right + $ram_width + $staging_x) / 2.0}] [expr {($lower_y + $band_bottom) / 2.0}]] \
  swap   [list [expr {$staging_x + $staging_width / 2.0}] [expr {$lower_y + 46.8 + $halo + 2.0}]] \
  config [list [expr {($core_left + $middle) / 2.0}] [expr {$core_top - $north_strip / 2.0}]]]
dict for {region spot} $taps {
  lassign $spot x y
  place_fixed *u_trunk.u_gate_$region.u_icg* [expr {$x - 1.0}] $y
  place_fixed *u_trunk.en_${region}_q* [expr {$x - 1.0}] [expr {$y - 0.27}]
}

# Power grid
source $flow_dir/pdn.tcl

# Pins
#
# West: request in, level with the remap band. East: remapped request out
# level with the band, and the swap port below it. North: AXI4-Lite in the
# west half, the clocks at the centre, reset and scan in the east half.
# A drop-in takes its pins from the abstract of the release it replaces,
# and the rules below placed them for release 1.0.
if {$::env(PIN_ABSTRACT) ne ""} {
  source $flow_dir/pins_from_abstract.tcl
} else {
  set band_top [expr {$band_bottom + $ram_height}]
  set_io_pin_constraint -pin_names [get_ports req_*] -region left:$band_bottom-$band_top
  set_io_pin_constraint -pin_names [get_ports rmp_*] -region right:$band_bottom-$band_top
  set_io_pin_constraint -pin_names [get_ports swp_*] -region right:[expr {$core_bottom + 1.0}]-[expr {$band_bottom - 2.0}]
  set_io_pin_constraint -pin_names [get_ports axil_*] -region top:[expr {$core_left + 2.0}]-[expr {$middle - 8.0}]
  set_io_pin_constraint -pin_names [get_ports {clk_core clk_cfg scan_clk}] -region top:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]
  set_io_pin_constraint -pin_names [get_ports {rst_n scan_en scan_mode scan_in* scan_out*}] -region top:[expr {$middle + 8.0}]-[expr {$core_right - 2.0}]
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -exclude bottom:*
}

global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULT_DIR)/floorplan.odb
write_def $::env(RESULT_DIR)/floorplan.def
