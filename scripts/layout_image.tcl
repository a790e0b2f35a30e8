# Picture of a DEF without its supply grid, for openroad -exit with
# DEF_FILE and IMAGE_FILE set (QT_QPA_PLATFORM=offscreen where headless).
# IMAGE_AREA (x1 y1 x2 y2 in um) and IMAGE_RESOLUTION (um a pixel) draw a
# part of it.
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
read_def $::env(DEF_FILE)

set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
