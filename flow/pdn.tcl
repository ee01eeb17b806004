# Power grid of katsura_siso

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

# Place the north bus
# Both buses run on TopMetal2 along the north edge of the core, VSS
# outermost, and short stubs take each tap out to the die edge. The bus width
# carries a tenth of a rail's current each way from every tap.
set bus_width $::env(NORTH_BUS_WIDTH)
set bus_spacing 5.0
set vss_bus_y0 [expr {$core_y1 - 2.0 - $bus_width}]
set vdd_bus_y0 [expr {$vss_bus_y0 - $bus_spacing - $bus_width}]

# Lay the core grid
# TopMetal1 straps carry the current south from the bus and take about a
# fifth of the layer for each rail. The rail vias keep to two columns so that
# the stacks under the wide straps leave Metal2 and Metal4 tracks free.
set strap1_width $::env(TOPMETAL1_STRAP_WIDTH)

# Fit the strap pitch to the taps
# A whole number of straps fits each fifth of the core's width, so every tap
# meets its rail's strap at the same place in its section.
set strap1_pitch [expr {floor(($core_x1 - $core_x0) / ($::env(SUPPLY_TAPS) * $::env(TOPMETAL1_STRAPS_PER_TAP)) * 50) / 50.0}]
puts [format "grid: TopMetal1 straps at a pitch of %.2f um" $strap1_pitch]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap1_width -pitch $strap1_pitch \
  -offset [expr {$strap1_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Spread the current east-west
# Offsets place the centre of a set's first strap, and the count is of sets,
# so the last set stops short of the bus.
set strap2_width $::env(TOPMETAL2_STRAP_WIDTH)
set strap2_pitch $::env(TOPMETAL2_STRAP_PITCH)
set strap2_count [expr {int(($vdd_bus_y0 - $bus_spacing - $core_y0 - 0.75 * $strap2_pitch - $strap2_width / 2.0) / $strap2_pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap2_width -pitch $strap2_pitch \
  -offset [expr {$strap2_pitch / 4.0}] -number_of_straps $strap2_count
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lay the bus
# The grid builder checks a strap's offset as if it were its lower edge, so
# the bus straps may pass the core and the VSS bus keeps 2 um below its top.
foreach net_name {VSS VDD} bus_y0 [list $vss_bus_y0 $vdd_bus_y0] {
  add_pdn_stripe -grid core -layer TopMetal2 -width $bus_width -pitch [expr {4 * $bus_width}] -spacing $bus_spacing \
    -offset [expr {$bus_y0 + $bus_width / 2.0 - $core_y0}] -nets $net_name -number_of_straps 1 \
    -allow_out_of_core -extend_to_boundary
}

# Lay the macro grid
# Metal5 straps cross the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
# and meet the TopMetal1 straps above.
define_pdn_grid -name macros -macro -cells [list $::env(SRAM_1P) $::env(SRAM_2P)] -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Find the strap centres
set layer2 [[ord::get_db_tech] findLayer TopMetal2]
set layer1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set centres($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer1 && [$sbox yMax] >= round($vdd_bus_y0 * $dbu)} {
        lappend centres($net_name) [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

# Choose the taps
# Each rail has one tap in every fifth of the north edge. A VDD tap reaches
# the edge through a gap in the VSS bus, cut over a VDD strap, where no VSS
# via lies.
set taps $::env(SUPPLY_TAPS)
set tap_width [expr {round($::env(SUPPLY_TAP_WIDTH) * $dbu)}]
set section [expr {($core_x1 - $core_x0) / $taps}]
set tap_x(VDD) {}
set tap_x(VSS) {}
for {set i 0} {$i < $taps} {incr i} {
  set x [expr {round(($core_x0 + ($i + 0.5) * $section) * $dbu)}]
  lappend tap_x(VDD) [nearest [expr {$x + round($strap1_pitch * $dbu / 2)}] $centres(VDD)]
  lappend tap_x(VSS) [nearest [expr {$x - round($strap1_pitch * $dbu / 2)}] $centres(VSS)]
}

# Cut the VSS bus at the VDD taps
set gap_half [expr {$tap_width / 2 + round($bus_spacing * $dbu)}]
set bus_bottom [expr {round($vss_bus_y0 * $dbu)}]
set top [$die_box yMax]
set cut 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $layer2 || [$sbox yMin] != $bus_bottom} {
      continue
    }
    set x0 [$sbox xMin]
    set x1 [$sbox xMax]
    set y0 [$sbox yMin]
    set y1 [$sbox yMax]
    odb::dbSBox_destroy $sbox
    foreach x [lsort -integer $tap_x(VDD)] {
      odb::dbSBox_create $swire $layer2 $x0 $y0 [expr {$x - $gap_half}] $y1 STRIPE
      set x0 [expr {$x + $gap_half}]
    }
    odb::dbSBox_create $swire $layer2 $x0 $y0 $x1 $y1 STRIPE
    incr cut
  }
}
if {$cut == 0} {
  error "grid: no VSS bus found at y [expr {$bus_bottom / double($dbu)}] um to cut for the VDD taps"
}

# Draw the tap stubs
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set bottom [expr {round(($net_name eq "VDD" ? $vdd_bus_y0 : $vss_bus_y0) * $dbu)}]
  foreach x $tap_x($net_name) {
    odb::dbSBox_create $swire $layer2 [expr {$x - $tap_width / 2}] $bottom [expr {$x + $tap_width / 2}] $top STRIPE
  }
}

# Make the taps block pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  foreach x $tap_x($net_name) {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer2 [expr {$x - $tap_width / 2}] $bus_bottom [expr {$x + $tap_width / 2}] $top
    $pin setPlacementStatus FIRM
  }
  puts "grid: $net_name taps at [lmap x $tap_x($net_name) {format %.1f [expr {$x / double($dbu)}]}] um"
}
