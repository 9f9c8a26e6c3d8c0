# Top layout pictures

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Draw the whole die, then the spine between the tiles of rows 1 and 2
# The supply straps cover the cells at this scale, so they are left out.
set hide {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
save_image -width $width {*}$hide $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
if {![info exists ::env(SPINE_IMAGE_FILE)]} {
  exit
}

set spine_bottom 0
set spine_top 0
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_1_\d$} [$inst getName]]} {
    set spine_top [expr {[[$inst getBBox] yMin] / double($dbu)}]
  } elseif {[regexp {^u_tile_2_\d$} [$inst getName]]} {
    set spine_bottom [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
set die [$block getDieArea]
save_image -area [list 0 [expr {$spine_bottom - 5}] [expr {[$die xMax] / double($dbu)}] [expr {$spine_top + 5}]] \
  -width 1200 {*}$hide $::env(SPINE_IMAGE_FILE)
puts "wrote $::env(SPINE_IMAGE_FILE)"
