# Modes and corners of the stages after placement

proc read_modes {} {
  foreach {mode file} $::env(MODE_SDC) {
    read_sdc -mode $mode $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::env(MODE_SDC) 0]
}

# Each pair of mode and corner is a scene (func_slow, shift_fast and so on),
# so that repairs see setup and hold in both modes at every corner
proc define_scenes {} {
  foreach {mode file} $::env(MODE_SDC) {
    dict for {corner files} $::corner_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
  set_mode [lindex $::env(MODE_SDC) 0]
}

proc scene_names {} {
  set names {}
  foreach {mode file} $::env(MODE_SDC) {
    foreach corner [dict keys $::corner_libraries] {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

proc report_scenes {label} {
  foreach scene [scene_names] {
    puts [format "%s, %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $label $scene \
      [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
      [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
  }
}
