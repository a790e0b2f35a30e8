# Picture of a DEF without its supply grid, for openroad -exit with
# DEF_FILE and IMAGE_FILE set (QT_QPA_PLATFORM=offscreen where headless)
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
read_def $::env(DEF_FILE)

save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
