# Metal-only ECO of katsura_siso: the LLR clamp register

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/extract.tcl
set reports $build/reports
file mkdir $reports

source $::env(ECO_SPARES)
set cells [dict get $choice cells]
puts "eco1: [llength $cells] spare cells in [dict get $choice groups_used] groups"

# Count the placed cells, to show that none is added, removed or moved
proc placement_digest {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set placed_before [placement_digest $block]

# Collect the nets whose wires change
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc find_or_create_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# Free the chosen spares
# Spare cells and their tie nets are dont_touch, so that timing repair in
# release 1.0 left them alone. The tie nets are set again afterwards.
set tie_nets {}
foreach cell $cells {
  set inst [$block findInst [dict get $cell spare]]
  if {$inst eq "NULL"} {
    error "eco1: spare [dict get $cell spare] is not in the database"
  }
  if {[[$inst getMaster] getName] ne [dict get $cell kind]} {
    error "eco1: [dict get $cell spare] is not a [dict get $cell kind]"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend tie_nets $net
    }
  }
}

# Connect the spares as the patched netlist has them
# An input that the patch ties low keeps the group's own tie.
foreach cell $cells {
  set inst [$block findInst [dict get $cell spare]]
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref tie]} {
      continue
    }
    set name [dict get $ref net]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [find_or_create_net $block $name]
    }
    move_pin [$inst findITerm $pin] $net
  }
  dict for {pin name} [dict get $cell output] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      error "eco1: output $pin of [dict get $cell spare] is already connected"
    }
    set net [find_or_create_net $block $name]
    $iterm connect $net
    touch $net
  }
}

# Connect the inverter pairs
# One pair delays the scan data where a chain leaves the new flops, whose
# clock comes one buffer ahead of their neighbours'. Another takes a load off
# a net at the kit's fanout limit and serves the patch beside it.
foreach pair [dict get $choice inverter_pairs] {
  set first [$block findInst [dict get $pair first]]
  set second [$block findInst [dict get $pair second]]
  set middle [find_or_create_net $block [dict get $pair middle]]
  set output [find_or_create_net $block [dict get $pair output]]
  foreach inst [list $first $second] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
      }
    }
  }
  move_pin [$first findITerm A] [$block findNet [dict get $pair source]]
  [$first findITerm Y] connect $middle
  move_pin [$second findITerm A] $middle
  [$second findITerm Y] connect $output
  touch $output
}
puts "eco1: [llength [dict get $choice inverter_pairs]] inverter pairs"

# Move the loads of the changed signals
foreach rewire [dict get $choice rewires] {
  set inst [$block findInst [dict get $rewire instance]]
  set iterm [$inst findITerm [dict get $rewire pin]]
  set current [$iterm getNet]
  set expected [$block findNet [dict get $rewire from]]
  if {$current eq "NULL" || $expected eq "NULL" || [$current getName] ne [$expected getName]} {
    error "eco1: [dict get $rewire instance]/[dict get $rewire pin] is not on [dict get $rewire from]"
  }
  move_pin $iterm [$block findNet [dict get $rewire net]]
}

puts "eco1: [llength [dict get $choice rewires]] pins moved, scan chain links among them"

foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Reroute the touched nets
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets to reroute"
set file [open $reports/eco1_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TREE_LAYERS)
global_route -end_incremental

# Take out the diodes that global routing adds
# A metal-only change adds no cell, so the detailed router cures antennas
# with metal bridges alone.
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    if {[[$inst getMaster] getName] ne $::env(DIODE_CELL)} {
      error "eco1: global routing added [$inst getName], a [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
      $iterm disconnect
    }
    puts "eco1: removed diode [$inst getName] that global routing added"
    odb::dbInst_destroy $inst
  }
}
detailed_route -bridge_antennas -output_drc $reports/eco1_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/eco1_antennas.rpt

# Check that no cell was added, removed or moved
set placed_after [placement_digest $block]
set changes 0
dict for {name place} $placed_before {
  if {![dict exists $placed_after $name]} {
    puts "eco1: removed $name $place"
    incr changes
  } elseif {[dict get $placed_after $name] ne $place} {
    puts "eco1: moved $name $place to [dict get $placed_after $name]"
    incr changes
  }
}
dict for {name place} $placed_after {
  if {![dict exists $placed_before $name]} {
    puts "eco1: added $name $place"
    incr changes
  }
}
if {$changes > 0} {
  error "eco1: placement changed for $changes cells"
}
puts "eco1: placement unchanged, [dict size $placed_after] instances"

# Connect the supplies and write the final database
global_connect
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def

# Extract and time
set ::clock_tree_built 1
read_constraints
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_corners $build/eco1
report_corners "eco1: final"
report_checks -path_delay max -corner slow -group_path_count 50 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/eco1_setup_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 20 > $reports/eco1_setup_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 > $reports/eco1_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -sort_by_slack -format full_clock_expanded > $reports/eco1_hold_fast.rpt

# Time the patch's own paths
set patch_pins {}
foreach cell $cells {
  set inst [$block findInst [dict get $cell spare]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
      lappend patch_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach rewire [dict get $choice rewires] {
  lappend patch_pins [get_pins [dict get $rewire instance]/[dict get $rewire pin]]
}
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -through $patch_pins \
      -group_path_count 20 -sort_by_slack -fields {capacitance slew}}
    set file [open $reports/eco1_patch_${check}_$corner.rpt w]
    puts $file $text
    close $file
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "eco1: no $check path through the patch at $corner"
    }
    puts [format "eco1: patch paths at %s: worst %s slack %.3f ns" $corner $check $slack]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.rpt
foreach corner {slow fast} {
  report_sink_arrivals eco1 clk $corner
}
