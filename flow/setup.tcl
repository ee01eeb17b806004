# Design and library setup

set design $::env(DESIGN)
set build $::env(BUILD_DIR)

# Read libraries
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
  read_liberty -corner fast $lib
}

# Read the design
# The floorplan starts from the netlist and the kit's LEF; later stages read
# the database of the stage before, which carries the LEF.
if {$::env(INPUT_DB) eq ""} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read constraints
# A stage that replaces cells reads the constraints afterwards, so that no
# constraint names a removed instance.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
  set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
}

# Set wire models
# The kit flow's values were fitted to extraction with its rules. The LEF's
# own layer values give about half the capacitance that extraction finds,
# which left a placement that met timing 1 ns short once routed.
source $::env(WIRE_RC)

# Scale wire capacitance by corner
# Sign-off scales extracted capacitance by RC_SCALE of each corner, so the
# estimates repeat the kit's wire values for each corner with the same scale.
set file [open $::env(WIRE_RC)]
set wire_values [read $file]
close $file
foreach corner {slow fast} {
  set scale $::env(RC_SCALE_[string toupper $corner])
  foreach line [split $wire_values "\n"] {
    if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -\w+) -resistance (\S+) -capacitance (\S+)} $line -> head r c]} {
      {*}$head -corner $corner -resistance $r -capacitance [expr {$c * $scale}]
    }
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep added cells in their regions
# Buffers that repair and the clock tree add join no group, so the legalizer
# would push them out of the engine regions. Each joins the region it lies in.
proc join_regions {block} {
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# Report slack at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set total [sta::total_negative_slack -max -corner $corner]
    puts [format "%s at %s: setup WNS %.3f ns, TNS %.2f ns, worst setup slack %.3f ns, hold WNS %.3f ns" \
      $stage $corner [expr {min($setup, 0)}] $total $setup $hold]
  }
}

# Report sink arrivals
# Every rising clock pin counts, macros included. Late arrivals give the
# insertion delay and their spread the skew, so the derates add to neither.
proc report_sink_arrivals {stage clock corner} {
  set head "($clock ^) r "
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f min max] == 2} {
      lappend early $min
      lappend late $max
    }
  }
  set first [tcl::mathfunc::min {*}$late]
  set last [tcl::mathfunc::max {*}$late]
  puts [format "%s: %s at %s, %d sinks, late arrival %.3f to %.3f ns, skew %.3f ns, earliest early arrival %.3f ns" \
    $stage $clock $corner [llength $late] $first $last [expr {$last - $first}] [tcl::mathfunc::min {*}$early]]
}
