# Technology, cell views and wire values shared by every stage
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
foreach file [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(SET_RC_TCL)

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
