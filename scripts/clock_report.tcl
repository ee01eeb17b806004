# Clock insertion delay and skew

set corner $::env(CORNER)
set clock $::env(CLOCK_NAME)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)

# Clock gates are found by master name, so a missing pattern would find none
if {![info exists ::env(CLOCK_GATE_CELL)] || $::env(CLOCK_GATE_CELL) eq ""} {
  puts "clock_report: FAIL, CLOCK_GATE_CELL is not set, so no clock gate can be found"
  exit 1
}
set gate_pattern $::env(CLOCK_GATE_CELL)

# Read one corner
# Each corner has a session of its own, because with several corners loaded
# some latencies mix the corners.
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Read the corner's wires, then time against the built tree
# The constraints are read after the wires, as in sign-off, so that their
# port budgets resolve on the extracted clock arrivals.
read_spef -corner $corner [file rootname $::env(LAYOUT_SPEF)]_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Apply a change for the failing case
if {[info exists ::env(CLOCK_CHANGE)] && $::env(CLOCK_CHANGE) ne ""} {
  puts "clock_report: applying $::env(CLOCK_CHANGE)"
  source $::env(CLOCK_CHANGE)
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  return $names
}

# Collect the sinks
# Register clock pins come from the timer. A macro's BIST clock pins have no
# check of their own in Liberty, so every macro input that carries the clock
# is added.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros 0
foreach master [dict keys $macro_masters] {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    incr macros
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lsearch -exact [clock_names $pin] $clock] >= 0} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# Collect late rising arrivals
# A register that this clock reaches only through the test clock mux, which
# case analysis closes in this mode, has no arrival of it.
set arrivals {}
set untimed 0
set macro_pins 0
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {[lsearch -exact [clock_names $pin] $clock] < 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr untimed
    continue
  }
  set kind flop
  if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind macro
    incr macro_pins
  }
  lappend arrivals [list $arrival $kind $name]
}
if {[llength $arrivals] == 0} {
  puts "clock_report: FAIL, no sink of $clock has an arrival at $corner"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]

# Write every sink's arrival
set report [open $::env(CLOCK_REPORT) w]
puts $report "# $clock sinks at $corner, late rising arrival in ns"
foreach item $arrivals {
  lassign $item arrival kind name
  puts $report [format "%.4f %-5s %s" $arrival $kind $name]
}
close $report

# Summarize by kind
set first [lindex $arrivals 0]
set last [lindex $arrivals end]
foreach kind {flop macro} {
  set values {}
  foreach item $arrivals {
    if {[lindex $item 1] eq $kind} {
      lappend values [lindex $item 0]
    }
  }
  if {[llength $values]} {
    puts [format "clock_report: %s %s, %d %s clock pins, arrival %.3f to %.3f ns" $corner $clock [llength $values] \
      $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
puts [format "clock_report: %s %s, %d sinks timed (%d macro clock pins on %d macros), %d reached only in test mode" \
  $corner $clock [llength $arrivals] $macro_pins $macros $untimed]
puts [format "clock_report: %s earliest %.3f ns at %s" $corner [lindex $first 0] [lindex $first 2]]
puts [format "clock_report: %s latest %.3f ns at %s" $corner [lindex $last 0] [lindex $last 2]]

# Judge against the limits
set insertion [lindex $last 0]
set skew [expr {[lindex $last 0] - [lindex $first 0]}]
set failures 0
foreach {figure value limit} [list "insertion delay" $insertion $max_insertion skew $skew $max_skew] {
  set verdict ok
  if {$value > $limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "clock_report: %s %s %-15s %.3f ns, limit %.3f ns %s" $corner $clock $figure $value $limit $verdict]
}
if {$macro_pins == 0} {
  puts "clock_report: FAIL, no macro clock pin among the sinks"
  incr failures
}

# Trace each gated clock net
# The tree builder can leave a gated net of ten sinks or fewer with no tree,
# which sign-off fails. Such a net must drive at least one buffer or inverter
# and no sink directly. Sinks are register and macro clock pins behind buffers
# and inverters, and a load of any other kind ends the trace.
set small_net_sinks 10
set load_kinds {}
set gates 0
set unbuffered 0
foreach inst [$block getInsts] {
  if {![string match $gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks 0
    set direct_sinks 0
    set direct_buffers 0
    set level 0
    set nets [list [$output getNet]]
    set seen [dict create [$output getNet] 1]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {[$load getIoType] ne "INPUT"} {
            continue
          }

          # Classify each master pin once
          set master [[$load getInst] getMaster]
          set key [$master getName]/[[$load getMTerm] getName]
          if {![dict exists $load_kinds $key]} {
            set lib_cell [get_lib_cells -quiet */[$master getName]]
            set kind other
            if {[$master isBlock]} {
              set kind sink
            } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
              set kind buffer
            } elseif {$lib_cell ne "" && [get_property [get_lib_pins */$key] is_register_clock]} {
              set kind sink
            }
            dict set load_kinds $key $kind
          }

          switch [dict get $load_kinds $key] {
            sink {
              incr sinks
              if {$level == 0} {
                incr direct_sinks
              }
            }
            buffer {
              if {$level == 0} {
                incr direct_buffers
              }
              foreach pin [[$load getInst] getITerms] {
                set driven [$pin getNet]
                if {[$pin getIoType] eq "OUTPUT" && $driven ne "NULL" && ![dict exists $seen $driven]} {
                  dict set seen $driven 1
                  lappend next $driven
                }
              }
            }
          }
        }
      }
      set nets $next
      incr level
    }

    # Judge the small nets
    set buffered [expr {$direct_buffers > 0 && $direct_sinks == 0 ? "yes" : "no"}]
    if {$sinks <= $small_net_sinks && $buffered eq "no"} {
      incr unbuffered
    }
    puts "clock_report: gate [string map {\\ {}} [$inst getName]] sinks $sinks buffered $buffered"
  }
}
if {$gates == 0} {
  puts "clock_report: FAIL, no instance of $gate_pattern"
  incr failures
} else {
  set verdict PASS
  if {$unbuffered} {
    set verdict FAIL
    incr failures
  }
  puts "clock_report: gated nets with ten sinks or fewer unbuffered: $unbuffered $verdict"
}
if {$failures} {
  exit 1
}
