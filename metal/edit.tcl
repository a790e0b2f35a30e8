# Release 2.2: the EPOCH_LENGTH clamp in metal and vias alone. Opens the
# routed 2.1 database, joins the spare gates of the used-spare file to the
# register's D cones, and takes the wiring off every net whose pins change.
# No cell is added, removed, moved or resized.
set flow_dir $::env(FLOW_DIR)
source $flow_dir/load.tcl

set out $::env(RESULT_DIR)
read_db $::env(START_DB)
set block [ord::get_db_block]

# The database keeps the brackets of a name escaped
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no cell $name in the start database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Masters that a role's cell may have, by the slot in its name
set slot_masters {
  inv INVx2_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R
  and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
}

# Used-spare file
set spares {}
set sinks {}
set file [open $::env(USED_SPARES)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    spare {
      if {[llength $words] < 5} {
        error "$::env(USED_SPARES):$number: a spare needs a role and its pins"
      }
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^(\w+)=(\S+)$} $word -> pin net]} {
          error "$::env(USED_SPARES):$number: cannot read '$word'"
        }
        lappend pins $pin $net
      }
      lappend spares [list [lindex $words 1] [lindex $words 2] $pins]
    }
    sink {
      if {[llength $words] != 5} {
        error "$::env(USED_SPARES):$number: a sink is INSTANCE PIN NEW_NET OLD_NET"
      }
      lappend sinks [lrange $words 1 4]
    }
    default {
      error "$::env(USED_SPARES):$number: cannot read '$line'"
    }
  }
}
close $file
puts "fix: [llength $spares] spares, [llength $sinks] register pins"

# Islands of the used spares, and the check that each cell is what its
# name says and was free
set islands [dict create]
foreach spare $spares {
  lassign $spare name role pins
  if {![regexp {^(spare_[a-z]+_\d+)_([a-z0-9]+)_\d+$} $name -> island slot]} {
    error "$name is no island spare"
  }
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $slot_masters $slot] || [dict get $slot_masters $slot] ne $master} {
    error "$name is a $master, not a spare $slot"
  }
  dict set islands $island 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {_(low|high)$} [$net getName]]} {
        error "$name/[[$iterm getMTerm] getName] is not tied in the start database"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "$name drives [[$iterm getNet] getName] in the start database"
    }
  }
}

# Release dont_touch on exactly the used gates and their islands' ties
foreach spare $spares {
  set inst [find_inst [lindex $spare 0]]
  if {![$inst isDoNotTouch]} {
    error "[$inst getName] was not dont_touch"
  }
  $inst setDoNotTouch 0
  puts "released cell [$inst getName]"
}
foreach island [dict keys $islands] {
  foreach tie {low high} {
    set net [$block findNet ${island}_$tie]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      error "tie net ${island}_$tie is missing or was not dont_touch"
    }
    $net setDoNotTouch 0
    puts "released net [$net getName]"
  }
}

# Nets whose pins change, with the pins that each had before
set changed [dict create]
set pins_before [dict create]
proc pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
proc change {net} {
  if {[$net isDoNotTouch]} {
    error "net [$net getName] is dont_touch"
  }
  if {[$net isSpecial]} {
    error "net [$net getName] is special"
  }
  if {![dict exists $::changed [$net getName]]} {
    dict set ::pins_before [$net getName] [pin_names $net]
  }
  dict set ::changed [$net getName] $net
}

proc net_for {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    if {![string match eco_clamp_* $name]} {
      error "net $name is not in the start database"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    change $old
    $iterm disconnect
  }
  change $net
  $iterm connect $net
}

# Register pins first, so that an old D net is checked while it still
# holds its register
foreach sink $sinks {
  lassign $sink name pin new_name old_name
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "$name/$pin is not on $old_name in the start database"
  }
  reconnect $iterm [net_for $new_name]
}

foreach spare $spares {
  lassign $spare name role pins
  set inst [find_inst $name]
  foreach {pin net_name} $pins {
    reconnect [find_iterm $inst $pin] [net_for $net_name]
  }
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
      error "$name/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Every changed net has one driver and a load
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "net $name has $drivers drivers and $loads loads after the edit"
  }
}

# A net that lost a pin loses its wiring, which would otherwise reach a
# pin now on another net. One that only gained pins keeps it, and the
# router adds the branches, so that layers it used stay as they were.
set unwired 0
set extended 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set kept [pin_names $net]
  set lost [lmap pin [dict get $pins_before $name] {
    if {$pin in $kept} continue
    set pin
  }]
  if {[llength $lost] > 0} {
    odb::dbWire_destroy $wire
    incr unwired
  } else {
    puts "fix: $name keeps its wiring"
    incr extended
  }
}
puts "fix: [dict size $changed] nets changed, $unwired lost their wiring, $extended keep it"

set stream [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream

# Every other spare keeps its flag
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    set name [$inst getName]
    set used 0
    foreach spare $spares {
      if {[lindex $spare 0] eq $name} {
        set used 1
      }
    }
    if {!$used && ![string match *_flop_* $name]} {
      error "unused spare $name is not dont_touch"
    }
  } elseif {[string match spare_* [$inst getName]]} {
    incr kept
  }
}
puts "fix: $kept spare cells still dont_touch"

write_db $out/edit.odb
write_def $out/patched.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $out/patched.v
