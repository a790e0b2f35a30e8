# Signal pins placed as in an abstract of the block (PIN_ABSTRACT), on the
# same layer, place and size, so that a new netlist drops into the outline
# of an earlier release
set abstract [open $::env(PIN_ABSTRACT)]
set pin ""
set placed 0
while {[gets $abstract line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set signal 1
      set shapes {}
    }
    USE {
      if {[lindex $words 1] ne "SIGNAL"} {
        set signal 0
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        if {$signal} {
          if {[llength $shapes] != 1} {
            error "pin $pin has [llength $shapes] shapes in $::env(PIN_ABSTRACT)"
          }
          lassign [lindex $shapes 0] layer x0 y0 x1 y1
          place_pin -pin_name $pin -layer $layer -placed_status \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
          incr placed
        }
        set pin ""
      }
    }
  }
}
close $abstract

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not in $::env(PIN_ABSTRACT)"
  }
}
puts "pins: $placed placed as in $::env(PIN_ABSTRACT)"
