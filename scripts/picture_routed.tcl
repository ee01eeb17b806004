# Routed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN).def
set picture $::env(BUILD_DIR)/routed.png

# Layer colours can be set only while the layout viewer runs, so the drawing
# is handed to the viewer, which closes when the script ends.
gui::show {
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::fit

  # Colour the signal layers blue and green
  # Metal1 is hidden, because its rails would cover the core at this scale.
  # The viewer takes colours as #RRGGBBAA.
  gui::set_display_controls "Layers/Metal1" visible false
  foreach layer {Metal2 Metal3 Metal4 Metal5} color {#2060ff90 #00c0c090 #40c04090 #4080ff90} {
    gui::set_display_controls "Layers/$layer" color $color
  }

  # Colour the grid layers amber and red
  gui::set_display_controls "Layers/TopMetal1" color "#ffb000a0"
  gui::set_display_controls "Layers/TopMetal2" color "#ff3000c0"

  # Draw the block
  save_image -resolution 1.0 $picture
  puts "picture: $picture, signal routing on Metal2 to Metal5 in blue and green, TopMetal1 straps and wires in amber, TopMetal2 straps in red"
} false
