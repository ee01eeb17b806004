# Layout picture

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$stage.def

# Draw the placement
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$stage.png
puts "picture: $::env(BUILD_DIR)/$stage.png"

# Draw the grid
save_image -resolution 2.0 -display_option {Instances/StdCells/* false} -display_option {Nets/Signal false} \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} $::env(BUILD_DIR)/${stage}_grid.png
puts "picture: $::env(BUILD_DIR)/${stage}_grid.png"

