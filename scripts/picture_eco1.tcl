# First ECO patch picture

package require json

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN).def
set block [ord::get_db_block]

# Read the rerouted nets
set file [open $::env(BUILD_DIR)/reports/eco1_nets.txt]
set nets [split [string trim [read $file]] "\n"]
close $file
foreach net $nets {
  if {[$block findNet $net] == "NULL"} {
    error "picture: rerouted net $net is not in the layout"
  }
}

# Find the centre of each used spare cell
set file [open $::env(BUILD_DIR)/spares.json]
set cells [dict get [json::json2dict [read $file]] cells]
close $file
set spares {}
foreach cell $cells {
  set name [dict get $cell spare]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "picture: spare cell $name is not in the layout"
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend spares [list $name $x $y]
}
if {[llength $nets] == 0 || [llength $spares] == 0} {
  error "picture: no rerouted nets or no used spare cells"
}
set picture $::env(BUILD_DIR)/eco1_patch.png

# Layer colours and highlights can be set only while the layout viewer runs,
# so the drawing is handed to the viewer, which closes when the script ends.
gui::show {
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit

  # Dim every layer
  # The viewer takes colours as #RRGGBBAA.
  gui::set_display_controls "Layers/*" color "#40404060"

  # Highlight the rerouted nets in yellow
  foreach net $nets {
    gui::highlight_net $net 1
  }

  # Highlight the used spare cells in magenta
  # A spare cell is narrower than a pixel of the picture, so a square is
  # also drawn on each one.
  foreach spare $spares {
    lassign $spare name x y
    gui::highlight_inst $name 3
    gui::add_label $x $y "\u25a0" center magenta 12
  }

  # Draw the block
  save_image -resolution 2.0 $picture
  puts "picture: $picture, [llength $nets] rerouted nets in yellow, [llength $spares] used spare cells in magenta"
} false
