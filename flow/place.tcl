# Placement of katsura_siso

source $::env(FLOW_DIR)/setup.tcl
set reports $build/reports
file mkdir $reports

# Swap flops for scan flops
# Each flop is rebuilt on its scan twin under the same name and in the same
# region. This runs before the grid and before the constraints are read.
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [[ord::get_db] findMaster $scan]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_master($plain)]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($plain) $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"

# Open clock gates in shift
# Gates that synthesis inferred have their test enable tied low. Those in
# siso_clock_gate already take scan_en, some through buffers.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $::env(TIE_LOW_CELL)} {
    $enable disconnect
    $enable connect $scan_enable
    incr opened
  }
}
puts "place: $opened inferred clock gates take scan_en"

# Remove unused tie cells
proc remove_idle_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TIE_LOW_CELL)} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}
puts "place: [remove_idle_ties $block] idle tie cells removed"

read_constraints

# Build the grid
source $::env(FLOW_DIR)/pdn.tcl

# Place globally
# The placer weights nets by timing but adds no buffers, because its buffers
# would join no region. Repair follows once the chains are stitched.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# Pull the read registers to the macro pins
# The placer draws a read register toward its loads, up to 1.8 mm from the
# macro, and the wire then eats the 0.5 ns that the read leaves. Each flop
# that a macro output drives alone goes to the row just past the halo, in
# front of its pin.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set pulled 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - $halo - $row_height}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      $flop setLocation $x $y
      incr pulled
    }
  }
}
puts "place: $pulled read registers pulled to their macro pins"

# Stitch scan chains
# Flops are taken in a snake through slices of the die and cut into chains
# that differ by one flop at most. A falling-edge flop goes to the head of the
# first chain, so that it loads half a cycle ahead of the flop behind it.
set slice [expr {12 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set die_top [[$block getDieArea] yMax]
set scan_cells [lmap pair $::env(SCAN_CELL_MAP) {lindex [split $pair :] 1}]
set flops {}
set falling {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver ne "NULL" && [string match sg13g2_inv_* [[[$clock_driver getInst] getMaster] getName]]} {
    lappend falling $inst
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {($die_top - $y) / $slice}]
  lappend flops [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
}
set flops [concat $falling [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $item 2}]]
set chains $::env(SCAN_CHAINS)
proc is_synchronizer {name} {
  foreach pattern $::env(SYNC_FLOPS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set total [llength $flops]
set start 0
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {$total / $chains + ($c < $total % $chains ? 1 : 0)}]
  set chain [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Keep synchronizer flops off the chain end
  # The scan output would otherwise carry a possibly metastable value.
  set last [expr {$length - 1}]
  while {$last > 0 && [is_synchronizer [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last != $length - 1} {
    set tail [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $tail]]
  }

  set in_term [$block findBTerm "scan_in\[$c\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$c"]
    $in_term connect $net
  }
  set k 0
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_${c}_$k"]
      $q connect $net
    }
    incr k
  }
  set out_term [$block findBTerm "scan_out\[$c\]"]
  set placeholder [$out_term getNet]
  $out_term disconnect
  $out_term connect $net
  set lengths($c) $length

  # Remove the placeholder of the scan output
  # Synthesis drives each scan output low through a buffer. Left in place,
  # that buffer keeps driving a net of the port's name, which a netlist
  # written from the layout then joins to the port beside the chain.
  if {$placeholder ne "NULL" && [$placeholder getBTermCount] == 0} {
    foreach iterm [$placeholder getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![$iterm isOutputSignal] || !([string match *_buf_* $master_name] || [string match *_tie* $master_name])} {
        error "scan_out\[$c\] has [[$iterm getInst] getName] ($master_name) on its placeholder net"
      }
    }
    foreach iterm [$placeholder getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $placeholder
  }
}
puts "place: $total scan flops in $chains chains of [lsort -unique [lmap c [array names lengths] {set lengths($c)}]]"
puts "place: [remove_idle_ties $block] idle tie cells removed"

# Add spare cell groups
# Groups are added after stitching, so no spare flop is on a chain. The flop
# is left free of dont_touch, because a dont_touch flop stops the clock tree
# builder (ODB-0370). The tie nets are dont_touch instead, or repair buffers
# the flop's pins off the tie-low.
proc spare_ties {} {
  set pins(high) 0
  set pins(low) 0
  foreach master_name [list $::env(SPARE_FLOP) {*}$::env(SPARE_LOGIC)] {
    set level [expr {$master_name in $::env(SPARE_TIED_HIGH) ? "high" : "low"}]
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr pins($level)
      }
    }
  }
  set fanout $::env(SPARE_TIE_FANOUT)
  return [list [expr {($pins(high) + $fanout - 1) / $fanout}] [expr {($pins(low) + $fanout - 1) / $fanout}]]
}

# Each tie cell drives at most SPARE_TIE_FANOUT pins, the kit's fanout limit.
lassign [spare_ties] tie_high_count tie_low_count
set spare_masters [concat [lrepeat $tie_high_count $::env(SPARE_TIE_HIGH)] [lrepeat $tie_low_count $::env(TIE_LOW_CELL)] \
  $::env(SPARE_FLOP) $::env(SPARE_LOGIC)]
puts "place: each spare group has $tie_high_count tie-high and $tie_low_count tie-low cells"

proc add_spare_group {block name x y orient masters} {
  set nets(high) {}
  set nets(low) {}
  set used(high) -1
  set used(low) -1
  set k 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$k]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr k
    if {$master_name in [list $::env(SPARE_TIE_HIGH) $::env(TIE_LOW_CELL)]} {
      set level [expr {$master_name eq $::env(SPARE_TIE_HIGH) ? "high" : "low"}]
      set net [odb::dbNet_create $block ${name}_${level}_[llength $nets($level)]]
      [$inst getFirstOutput] connect $net
      lappend nets($level) $net
      $inst setDoNotTouch true
      continue
    }

    # Deal the inputs over the tie nets in turn
    set level [expr {$master_name in $::env(SPARE_TIED_HIGH) ? "high" : "low"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr used($level)
      $iterm connect [lindex $nets($level) [expr {$used($level) % [llength $nets($level)]}]]
    }
    if {$master_name ne $::env(SPARE_FLOP)} {
      $inst setDoNotTouch true
    }
  }
  foreach net [concat $nets(high) $nets(low)] {
    $net setDoNotTouch true
  }
}

# Lay the spare grid
# A grid point that falls on a macro or halo moves to the nearest row, and is
# dropped when a group already lies within half a pitch of that spot.
set group_width 0
foreach master_name $spare_masters {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($::env(SPARE_PITCH) * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / double($::env(SPARE_PITCH) * $dbu)))}]
set x_step [expr {[$core dx] / double($columns)}]
set y_step [expr {[$core dy] / double($grid_rows)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free {}
set moved {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * $x_step - $group_width / 2}]
    set y [expr {[$core yMin] + ($j + 0.5) * $y_step}]
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $group_width)}]
      set distance [expr {hypot($row_x - $x, max(0, [$box yMin] - $y, $y - [$box yMax]))}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set site_x [expr {[$box xMin] + int(($row_x - [$box xMin]) / $site_width) * $site_width}]
        set best [list $distance $site_x [$box yMin] [$row getOrient]]
      }
    }
    if {[lindex $best 0] == 0} {
      lappend free [lrange $best 1 end]
    } else {
      lappend moved [lrange $best 1 end]
    }
  }
}
set spots $free
foreach spot $moved {
  lassign $spot x y
  set near 0
  foreach kept $spots {
    if {hypot([lindex $kept 0] - $x, [lindex $kept 1] - $y) < min($x_step, $y_step) / 2} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend spots $spot
  }
}
set g 0
foreach spot $spots {
  add_spare_group $block $::env(SPARE_PREFIX)$g {*}$spot $spare_masters
  incr g
}
puts "place: $g spare groups on a $columns x $grid_rows grid, [llength $moved] points moved off macros"

# Connect the spares to the supplies
global_connect
set floating 0
foreach inst [$block getInsts] {
  if {[string first $::env(SPARE_PREFIX) [$inst getName]] != 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating spare supply pins are unconnected"
}

# Repair design and setup
# Hold waits for the clock tree, since ideal clocks tell nothing of it.
estimate_parasitics -placement
repair_design
repair_timing -setup
puts "place: [join_regions $block] added cells joined their engine regions"

# Place in detail
detailed_placement
check_placement

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 50 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/place_hold_fast.rpt
report_wns > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_worst_slack -max >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
puts [exec cat $reports/place_summary.rpt]

# Write the placement
write_db $build/place.odb
write_def $build/place.def
