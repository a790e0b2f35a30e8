# Layout, cell views of one corner, one mode's constraints and parasitics

foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Loaded nets among those whose driver has no parasitics
proc unannotated_loaded_nets {} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_ports $name]]
      if {![llength $net]} {
        continue
      }
    } else {
      error "cannot find the unannotated driver $name"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports]} {
      lappend loaded [get_full_name $net]
    }
  }
  return $loaded
}

# PARASITICS is a SPEF file, or "placement" for an estimate while the
# layout has no routing yet. The estimate is marked in every result.
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, not extracted"
} else {
  if {![file readable $parasitics]} {
    puts "ERROR no parasitics file $parasitics"
    exit 2
  }
  read_spef $parasitics
  if {[catch {unannotated_loaded_nets} loaded]} {
    puts "ERROR $loaded"
    exit 2
  }
  if {[llength $loaded]} {
    puts "ERROR [llength $loaded] loaded nets have no parasitics in $parasitics, such as [lrange $loaded 0 4]"
    exit 2
  }
}
