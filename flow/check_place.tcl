# Placement legality, macros and supply connections of the placed design
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set faults 0

check_placement -verbose

# Macros: inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "macro $name is off the manufacturing grid"
    incr faults
  }
  if {![$inst isFixed]} {
    puts "macro $name is not fixed"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      puts "macro $name overlaps [$other getName]"
      incr faults
    }
  }
}

# Supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      incr faults
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

puts "[llength $macros] macros, $faults faults"
if {$faults} {
  error "placed design fails its checks"
}
