# Port timing of the layout

set corner $::env(CORNER)

# Read one corner
# The session reads what the timing model of this corner was written from:
# the corner's own libraries, its hand-off SPEF and the same constraints.
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_DB)
read_spef -corner $corner $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
puts "port_timing: $corner corner, $::env(LAYOUT_SPEF)"

# Apply a change for the failing case
if {[info exists ::env(PORT_CHANGE)] && $::env(PORT_CHANGE) ne ""} {
  puts "port_timing: applying $::env(PORT_CHANGE)"
  source $::env(PORT_CHANGE)
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}

# Report the setup and hold requirement of each input
# A requirement counts from the rising edge at the clk port, as a model's
# check does, so the input delay, the clock uncertainty and the reconvergence
# credit of the reference pin are all left out. The worst register decides.
set clock_slew [get_property [get_ports clk] slew_max_rise]
set inputs 0
foreach port [get_ports in_* -filter "direction == input"] {
  set name [get_full_name $port]
  incr inputs
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[get_property $end arrival] - $start}]
        set clock [ns [$end target_clk_delay]]
        set margin [ns [$end margin]]
        set need [expr {$check eq "setup" ? $data - $clock + $margin : $clock + $margin - $data}]
        if {$worst eq "" || $need > $worst} {
          set worst $need
          set register [get_full_name [get_property $end endpoint]]
        }
      }
      if {$worst eq ""} {
        puts "port_timing: $name $check $edge has no path to a register"
        continue
      }
      puts [format "port_timing: %s %s %s %.5f ns at %s, clk slew %.5f, data slew %.5f" \
        $name $check $edge $worst $register $clock_slew $slew]
    }
  }
}

# Report the clock-to-output delay of each output
# The launch edge is the rising edge of clk at time zero, so an arrival at
# the port is the delay from the clk port. The load is that of the port net.
set outputs 0
foreach port [get_ports {in_* out_*} -filter "direction == output"] {
  set name [get_full_name $port]
  set load [get_property [get_nets -of_objects $port] capacitance]
  incr outputs
  foreach edge {rise fall} {
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths -from [get_clocks clk] -${edge}_to $port -path_delay $delay \
          -group_path_count 100 -endpoint_path_count 100] {
        set arrival [get_property $end arrival]
        if {$worst eq "" || ($delay eq "max" ? $arrival > $worst : $arrival < $worst)} {
          set worst $arrival
          set register [get_full_name [get_property $end startpoint]]
        }
      }
      if {$worst eq ""} {
        puts "port_timing: $name clock-to-output $edge $delay has no path from clk"
        continue
      }
      puts [format "port_timing: %s clock-to-output %s %s %.5f ns from %s, clk slew %.5f, load %.5f pF" \
        $name $edge $delay $worst $register $clock_slew $load]
    }
  }
}
puts "port_timing: $inputs inputs and $outputs outputs reported"
