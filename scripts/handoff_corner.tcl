# Hand-off views of one corner

set corner $::env(CORNER)
set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)

# Read one corner
# A timing model written with several corners loaded takes the slow corner's
# clock-to-output, so each corner has a session of its own.
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires
# Extraction and scaling are those of sign-off, so the SPEF and the timing
# model of this corner describe the wires as sign-off sees them.
source $::env(FLOW_DIR)/extract.tcl
file mkdir $out/spef $out/lib
extract_corner $corner $out/spef/${design}_$corner.spef
puts "handoff: $out/spef/${design}_$corner.spef"

# Write the timing model
# The constraints are a copy without set_driving_cell, which would add the
# port driver's delay to every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $out/lib/${design}_$corner.lib
puts "handoff: $out/lib/${design}_$corner.lib"

# Write the corner-free views once
if {$::env(HANDOFF_SHARED)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "handoff: $out/$design.lef"
  write_verilog $out/$design.v
  puts "handoff: $out/$design.v"

  # Write the pin order
  # Pins on the south and north edges run west to east, those on the west and
  # east edges south to north.
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$y - [$die yMin]}] S [expr {[$die yMax] - $y}] N \
      [expr {$x - [$die xMin]}] W [expr {[$die xMax] - $x}] E]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    set along [expr {$edge in {S N} ? $x : $y}]
    lappend pins [list $edge $along [$bterm getName] $x $y]
  }
  set file [open $out/$design.pins w]
  foreach edge {N S E W} {
    puts $file "#$edge"
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name x y
      puts $file [format "%-20s # %.3f %.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  close $file
  puts "handoff: $out/$design.pins, [llength $pins] signal pins"
}
