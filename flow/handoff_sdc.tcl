# Hand-off constraints of one mode, written from the sign-off ones
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/load.tcl
source $flow_dir/scenes.tcl

set signoff_sdc [lindex $::env(MODE_SDC) 1]
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes
define_scenes
read_spef $::env(SPEF_FILE)

set input [open $signoff_sdc]
set lines [split [read -nonewline $input] "\n"]
close $input

# The sign-off constraints take each port budget against the register
# whose clock arrival lies nearest the mean, which their proc finds on the
# database of the session that reads them. The parent's timer has neither
# the proc nor the database, so the pin that the proc picks on this layout,
# with every corner loaded, is written out by name.
proc reference_words {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference pin for $clock: $words"
  }
  set pin [get_full_name [lindex $words $at+1]]

  # Its arrival, midway between early and late, against the mean
  set widest 0.0
  foreach scene [scene_names] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at $pin in $scene"
    }
    set mean [mean_clock_arrival $clock $scene]
    set offset [expr {($early + $late) / 2 - $mean}]
    puts [format "%s: %s early %.2f ps, late %.2f ps, %.2f ps from the mean of %.2f ps in %s" \
      $clock $pin $early $late $offset $mean $scene]
    set widest [expr {max($widest, abs($offset))}]
  }
  puts [format "%s: reference pin %s, within %.1f ps of the mean" $clock $pin $widest]
  return [list "-clock $clock -reference_pin \[get_pins {$pin}\]" $pin $widest]
}

# Words of each variable, put in place of its use
proc substitute {text values} {
  set result ""
  while {[regexp -indices {(\{\*\})?\$\{?(\w+)\}?} $text found - name]} {
    set variable [string range $text {*}$name]
    if {![dict exists $values $variable]} {
      error "no value for \$$variable in: $text"
    }
    append result [string range $text 0 [lindex $found 0]-1] [dict get $values $variable]
    set text [string range $text [lindex $found 1]+1 end]
  }
  return $result$text
}

set output [open $::env(OUTPUT) w]
puts $output "# $::env(HEADER)"
set values [dict create]
set command ""
set driving_cell_noted 0
foreach line $lines {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    puts $output $line
    continue
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set text [string trimright $command]
  set command ""

  if {[regexp {^set_driving_cell\s} $text]} {
    if {!$driving_cell_noted} {
      puts $output "# The parent sets the driving cells of the inputs."
      set driving_cell_noted 1
    }
    continue
  }
  if {[regexp {^source\s} $text]} {
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock]} {
    lassign [reference_words $clock] words pin widest
    dict set values $variable $words
    puts $output [format "# %s budgets count from the clock arrival at %s (midway between early and late, within\
      %.1f ps of the mean at every corner)" $clock $pin $widest]
    continue
  }
  if {[regexp {^set\s+(\w+)\s+(.+)$} $text -> variable value]} {
    dict set values $variable [substitute $value $values]
    continue
  }
  puts $output [substitute $text $values]
}
close $output
if {$command ne ""} {
  error "$signoff_sdc ends inside a command: $command"
}
