# Hand-off views of the final database: the abstract, or the timing model
# of one mode at one corner
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

set name $::env(DESIGN_NAME)
read_db $::env(FINAL_DB)

if {$::env(VIEW) eq "abstract"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_signal_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set supply_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_level} {
      lappend supply_layers $layer
    }
  }

  # The abstract blocks every layer that holds a shape. The straps above
  # the signal layers become pins of their supply instead, and leave this
  # session's copy of the database, so that the level above can join them
  # and run its own grid over the block.
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
      error "supply net [$net getName] has no pin"
    }
    set bpin [lindex [$bterm getBPins] 0]
    set pinned {}
    foreach box [$bpin getBoxes] {
      lappend pinned [$box getTechLayer]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            if {[$shape getTechLayer] in $supply_layers} {
              odb::dbSBox_destroy $box
              break
            }
          }
          continue
        }
        set layer [$box getTechLayer]
        if {$layer ni $supply_layers} {
          continue
        }
        if {$layer ni $pinned} {
          odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        odb::dbSBox_destroy $box
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# The level above sets its own drivers, and a driving cell read here would
# be counted into every arc
proc set_driving_cell {args} {
  error "the constraints of a timing model must not set a driving cell: set_driving_cell $args"
}

set mode $::env(MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "a timing model is written at one corner, not at $corner"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name ${name}_${mode}_$corner -cell_name $name $::env(OUTPUT)
