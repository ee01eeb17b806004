# Worst path of each timing class

set corner $::env(CORNER)

# Read the slow corner with its extracted wires
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
read_spef -corner $corner [file rootname $::env(LAYOUT_SPEF)]_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
puts "timing_classes: $::env(LAYOUT_DB), corner $corner, clk period $period ns"

# Collect cells by name
# Flat names hold brackets, which patterns would read as character sets, so
# the cells are found by prefix in the database, where the brackets are
# escaped, and named one by one.
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc cells_under {prefix} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string first $prefix [plain $name]] == 0} {
      lappend names $name
    }
  }
  return $names
}

# Report one class
# The period that a class would allow is the clock period less its worst
# setup slack.
set missing 0
proc report_class {class from to} {
  global period missing
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "timing_classes: class $class FAIL, no cells matched"
    incr missing
    return
  }
  set args [list -path_delay max -group_path_count 1 -sort_by_slack]
  if {$from ne "*"} {
    lappend args -from $from
  }
  if {$to ne "*"} {
    lappend args -to $to
  }
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    puts "timing_classes: class $class FAIL, no path found"
    incr missing
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "timing_classes: class %s slack %.3f ns period %.3f ns from %s to %s" \
    $class $slack [expr {$period - $slack}] $start $end]
}

proc pins_of {cells} {
  if {$cells eq "*"} {
    return "*"
  }
  return [get_cells $cells]
}

# Whole design
report_class "worst of the design" * *

# Macro reads
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  report_class "read [plain [$inst getName]]" [get_cells [$inst getName]] *
  report_class "write [plain [$inst getName]]" * [get_cells [$inst getName]]
}

# Recursion loops, the store read into the combine, the combine
foreach engine {0 1} {
  set prefix "engines\[$engine\].u_engine"
  foreach unit {u_forward_acs u_acquisition_acs u_backward_acs} {
    set cells [cells_under $prefix.$unit.]
    report_class "loop $prefix.$unit" [pins_of $cells] [pins_of $cells]
  }
  set store [cells_under $prefix.u_store.]
  report_class "store $prefix" [pins_of $store] [pins_of $store]
  report_class "store read into the combine $prefix" [pins_of $store] [pins_of [cells_under $prefix.u_combine.]]
  set settings [concat [cells_under $prefix.energy] [cells_under $prefix.tap] [cells_under $prefix.scale]]
  report_class "configuration copy $prefix" [pins_of $settings] *
  set combine [cells_under $prefix.u_combine.]
  report_class "combine $prefix" [pins_of $combine] [pins_of $combine]
}

# Distributor and ports
set distributor [cells_under u_distributor.]
set engines [concat [cells_under engines\[0\].] [cells_under engines\[1\].]]
report_class "distributor" [pins_of $distributor] [pins_of $distributor]
report_class "distributor to the engines" [pins_of $distributor] [pins_of $engines]
report_class "input ports" [get_ports in_*] *
report_class "output ports" * [get_ports {out_* in_ready}]

if {$missing} {
  puts "timing_classes: FAIL, $missing classes without a path"
  exit 1
}
puts "timing_classes: done"
