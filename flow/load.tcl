# Technology, cell views and wire values shared by every stage
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}

# Libraries of the corners in CORNERS, the slow one alone by default. The
# SRAM views are typical only and serve every corner. With several corners
# the stage defines a scene for each mode and corner once its constraints
# are read (flow/scenes.tcl).
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_libraries [dict create]
foreach corner $corners {
  dict set corner_libraries $corner [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
set read_files {}
dict for {corner files} $corner_libraries {
  foreach file $files {
    if {$file ni $read_files} {
      read_liberty $file
      lappend read_files $file
    }
  }
}

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(SET_RC_TCL)

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
