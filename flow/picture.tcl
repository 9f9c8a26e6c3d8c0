# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width 1600 $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
