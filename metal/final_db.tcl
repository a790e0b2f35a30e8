# Routed database of the fix: the spliced DEF, with the flags that a DEF
# does not carry (dont_touch, locked places) taken over from the edited
# database, and the spares' dont_touch checked
set flow_dir $::env(FLOW_DIR)
source $flow_dir/load.tcl

# Flags of the edited database
read_db $::env(EDIT_DB)
set block [ord::get_db_block]
set locked {}
set fixed_cells {}
set fixed_nets {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked [$inst getName]
  }
  if {[$inst isDoNotTouch]} {
    lappend fixed_cells [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend fixed_nets [$net getName]
  }
}
set cell_count [llength [$block getInsts]]
ord::clear

# The spliced DEF
source $flow_dir/load.tcl
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
if {[llength [$block getInsts]] != $cell_count} {
  error "the spliced DEF has [llength [$block getInsts]] cells, the edited database $cell_count"
}
foreach name $locked {
  [$block findInst $name] setPlacementStatus LOCKED
}
foreach name $fixed_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $fixed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "dont_touch net $name is missing from the spliced DEF"
  }
  $net setDoNotTouch 1
}
puts "fix: flags taken over: [llength $locked] locked cells, [llength $fixed_cells] dont_touch cells,\
  [llength $fixed_nets] dont_touch nets"

# Spares: the used ones free, every other gate and tie still dont_touch
set used [dict create]
set file [open $::env(USED_SPARES)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "spare"} {
    dict set used [lindex $line 1] 1
  }
}
close $file
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_flop_* $name]} {
    continue
  }
  if {[dict exists $used $name]} {
    if {[$inst isDoNotTouch]} {
      error "used spare $name is still dont_touch"
    }
  } elseif {![$inst isDoNotTouch]} {
    error "unused spare $name is not dont_touch"
  } else {
    incr kept
  }
}
puts "fix: [dict size $used] used spares free, $kept other spare gates and ties dont_touch"

write_db $::env(RESULT_DIR)/eco.odb
