# Routed layout figures

set corner $::env(CORNER)
set mode $::env(MODE)
set spare_prefix $::env(SPARE_PREFIX)

# Read one corner
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc figure {check item value detail} {
  puts "route_figures: figure $check $item $value $detail"
}

# Check the macros
# Only the session that is told to looks at the layout itself, since it is
# the same in every mode and corner.
if {$::env(ROUTE_PHYSICAL)} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set illegal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend illegal "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name is outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend illegal "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend illegal "$name is turned [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend illegal "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  figure macros illegal [llength $illegal] "of [llength $boxes] macros[expr {[llength $illegal] ? ", [lindex $illegal 0]" : ""}]"

  # Check the supply pins
  set pins 0
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  figure grid unconnected_supply_pins [llength $open] "of $pins supply pins[expr {[llength $open] ? ", such as [lindex $open 0]" : ""}]"

  # Check that each supply net is in one piece
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[check_power_grid -net $name]} {
      figure grid apart/$name 0 "$name is in one piece"
    } else {
      figure grid apart/$name 1 "$name has shapes or instances off the grid"
    }
  }

  # Check that every signal net is routed
  set nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  figure routing unrouted_nets [llength $unrouted] "of $nets signal nets[expr {[llength $unrouted] ? ", such as [lindex $unrouted 0]" : ""}]"
}

# Read the corner's wires, then the mode's constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints resolve to a reference register when they are read. Sign-off
# reads its wires first, so the register is chosen here on extracted clock
# arrivals too, not on unextracted ones. The two timers still time a port
# against that register differently (see the closure record, Flow against
# sign-off), so port paths read up to 0.15 ns less slack here.
# Warnings printed between the two lines around read_sdc are read as names
# that match nothing.
read_spef -corner $corner [file rootname $::env(LAYOUT_SPEF)]_$corner.spef
set ::clock_tree_built 1
puts "route_figures: reading $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
puts "route_figures: read $::env(MODE_SDC)"
set_propagated_clock [all_clocks]

# Apply a change for the failing case
if {[info exists ::env(ROUTE_CHANGE)] && $::env(ROUTE_CHANGE) ne ""} {
  puts "route_figures: applying $::env(ROUTE_CHANGE)"
  source $::env(ROUTE_CHANGE)
}

# Count unconstrained endpoints
# Spare flops have their clock tied off, so their pins are left out.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set endpoints {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "Warning:*" $line] && ![string match "$spare_prefix*" $line]} {
    lappend endpoints $line
  }
}
figure constrained unconstrained/$mode/$corner [llength $endpoints] \
  "endpoints[expr {[llength $endpoints] ? ", such as [lindex $endpoints 0]" : ""}]"

# Count other timing setup problems
with_output_to_variable text {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}
set problems {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "$spare_prefix*" $line] && ![string match "Warning: There are * unclocked*" $line]} {
    lappend problems $line
  }
}
figure constrained setup_problems/$mode/$corner [llength $problems] \
  "lines from the timer[expr {[llength $problems] ? ", such as [lindex $problems 0]" : ""}]"

# Measure slack
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  with_output_to_variable text {report_checks -path_delay $delay -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -format end}
  set negative [regexp -all {\(VIOLATED\)|-\d+\.\d+ \(?VIOLATED} $text]
  set total [sta::total_negative_slack -$delay]
  figure slack $check/$mode/$corner [format %.4f $slack] [format "ns, TNS %.3f ns, %d endpoints negative" $total $negative]
}
