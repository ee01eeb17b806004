# Floorplan of katsura_siso with the single-port metric store

source $::env(FLOW_DIR)/setup.tcl
read_constraints

proc snap {value step {origin 0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Sort the macros by engine
# Every macro is of one type. Each pair of the metric store is a row of two
# halves, and the one macro of an engine outside its store is the symbol
# buffer.
set engines $::env(ENGINES)
if {$engines != 2} {
  error "the floorplan holds two engines, the settings ENGINES = $engines"
}
set macro_name $::env(STORE_MACRO)
for {set e 0} {$e < $engines} {incr e} {
  set prefix [format $::env(ENGINE_INSTANCE) $e].
  set buffer($e) {}
  set pairs($e,0) {}
  set pairs($e,1) {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_name || [string first $prefix $name] != 0} {
      continue
    }
    set pair -1
    foreach q {0 1} {
      if {[string first $prefix[format $::env(STORE_PAIR_INSTANCE) $q]. $name] == 0} {
        set pair $q
      }
    }
    if {$pair < 0} {
      lappend buffer($e) $name
    } else {
      lappend pairs($e,$pair) $name
    }
  }
  if {[llength $buffer($e)] != 1 || [llength $pairs($e,0)] != 2 || [llength $pairs($e,1)] != 2} {
    error "engine $e has [llength $buffer($e)] symbol buffers and [llength $pairs($e,0)] + [llength $pairs($e,1)] metric store macros, 1 and 2 + 2 wanted"
  }
  set buffer($e) [lindex $buffer($e) 0]
  set pairs($e,0) [lsort -dictionary $pairs($e,0)]
  set pairs($e,1) [lsort -dictionary $pairs($e,1)]
}
set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_macros
  }
}
if {$all_macros != 5 * $engines} {
  error "the netlist has $all_macros macros, [expr {5 * $engines}] of $macro_name wanted"
}
puts "floorplan: $engines engines, $all_macros macros of $macro_name"

# Size the die and core
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_x0 [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set core_x1 [snap [expr {$die_width - $margin}] $site_width $core_x0]
set core_y1 [snap [expr {$die_height - $margin}] $row_height $core_y0]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Make tracks
# The kit's own Metal1 to Metal5 pitches miss the cell grid, so the tracks
# follow the site width in x and the Metal1 pitch in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Measure the macro
set master [[ord::get_db] findMaster $macro_name]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)
set gap [expr {ceil($::env(MACRO_GAP) / $site_width - 1e-6) * $site_width}]

# Split the core at the centre line
# The channel is a whole number of rows on the middle row boundary, so that
# cutting the halos leaves all of them. The inner rows stand on either side
# of it past their halos, and the outer rows on the core's north and south
# edges.
set middle_rows [expr {int(round(($core_y1 - $core_y0) / $row_height / 2))}]
set middle [expr {$core_y0 + $middle_rows * $row_height}]
set channel_rows [expr {int(ceil($::env(CHANNEL_HEIGHT) / $row_height - 1e-6))}]
set channel_y0 [expr {$middle - ($channel_rows / 2) * $row_height}]
set channel_y1 [expr {$channel_y0 + $channel_rows * $row_height}]
set inner_y(0) [expr {$channel_y1 + $halo}]
set inner_y(1) [expr {$channel_y0 - $halo - $height}]
set outer_y(0) [expr {$core_y1 - $height}]
set outer_y(1) $core_y0
set strip_bottom(0) $channel_y1
set strip_top(0) $core_y1
set strip_bottom(1) $core_y0
set strip_top(1) $channel_y0
set band_bottom(0) [expr {$inner_y(0) + $height + $halo}]
set band_top(0) [expr {$outer_y(0) - $halo}]
set band_bottom(1) [expr {$outer_y(1) + $height + $halo}]
set band_top(1) [expr {$inner_y(1) - $halo}]
puts [format "floorplan: clock channel %.2f to %.2f um (%d rows), logic bands %.2f um tall" \
  $channel_y0 $channel_y1 $channel_rows [expr {$band_top(0) - $band_bottom(0)}]]

# Size the west column
# The column holds the top-level logic (distributor, configuration, BIST,
# test access port and the input stage at the in_ pins). Its width comes
# from that logic's synthesized area, grown by TOP_COLUMN_GROWTH for scan,
# repair and the tree, at TOP_COLUMN_DENSITY over the full core height.
set engine_prefixes {}
for {set e 0} {$e < $engines} {incr e} {
  lappend engine_prefixes [format $::env(ENGINE_INSTANCE) $e].
}
set top_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set name [$inst getName]
  if {[$cell isBlock] || [lsearch -exact [lmap prefix $engine_prefixes {string first $prefix $name}] 0] >= 0} {
    continue
  }
  set top_area [expr {$top_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}
set column_width [expr {$top_area * $::env(TOP_COLUMN_GROWTH) / $::env(TOP_COLUMN_DENSITY) / ($core_y1 - $core_y0)}]
set row_x0 [snap [expr {$core_x0 + $column_width + $halo}] $site_width $core_x0]
puts [format "floorplan: top-level logic %.0f um2, west column %.1f um" $top_area [expr {$row_x0 - $core_x0 - $halo}]]

# Place the symbol buffers
# They stand back to back at the west end of the centre line, each with its
# pins facing its own band.
place_macro -macro_name $buffer(0) -location [list $row_x0 $inner_y(0)] -orientation MX -exact
place_macro -macro_name $buffer(1) -location [list $row_x0 $inner_y(1)] -orientation R0 -exact
puts [format "floorplan: symbol buffers at x %.2f um" $row_x0]

# Lay out the metric store rows
# Pair 0 of each engine is its outer row and pair 1 its inner row, halves[0]
# to the west. The inner rows run against the east side, east of the symbol
# buffers. STORE_OUTER_ROWS puts the outer rows against the east side as
# well, or against the west column.
set east_x [snap [expr {$core_x1 - $width}] $site_width $core_x0]
set inner_x0 [snap [expr {$east_x - $gap - $width}] $site_width $core_x0]
set inner_gap [expr {$inner_x0 - $row_x0 - $width}]
if {$inner_gap < $gap} {
  error [format "the inner rows leave %.2f um east of the symbol buffers, under MACRO_GAP = %s um" $inner_gap $::env(MACRO_GAP)]
}
switch -- $::env(STORE_OUTER_ROWS) {
  east {
    set outer_x0 $inner_x0
  }
  west {
    set outer_x0 $row_x0
  }
  default {
    error "STORE_OUTER_ROWS is $::env(STORE_OUTER_ROWS), east or west wanted"
  }
}
set outer_east_x [expr {$outer_x0 + ($east_x - $inner_x0)}]
puts [format "floorplan: inner rows from x %.2f um, %.2f um east of the symbol buffers; outer rows from x %.2f um" \
  $inner_x0 $inner_gap $outer_x0]

# Place the metric store rows
# Engine 0's outer row faces south from the north edge and its inner row
# north from the centre line. Engine 1 is its mirror image.
set rows [list \
  0 0 $outer_y(0) R0 $outer_x0 $outer_east_x \
  0 1 $inner_y(0) MX $inner_x0 $east_x \
  1 0 $outer_y(1) MX $outer_x0 $outer_east_x \
  1 1 $inner_y(1) R0 $inner_x0 $east_x]
foreach {e q y orient west_x half_east_x} $rows {
  lassign $pairs($e,$q) west_half east_half
  place_macro -macro_name $west_half -location [list $west_x $y] -orientation $orient -exact
  place_macro -macro_name $east_half -location [list $half_east_x $y] -orientation $orient -exact
  puts [format "floorplan: engine %d pair %d at y %.2f um, %s" $e $q $y $orient]
}

# Keep cells off the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence each engine
# An engine's region is its logic band and both macro strips, from the east
# side to the west column, so each engine also takes the rows beside its
# macros. The clock channel belongs to neither, and a lane box at the east
# end of each logic band stays outside the region for the output lane, which
# is top-level logic.
set fence_x0 [snap [expr {$row_x0 - $halo}] $site_width $core_x0]
set lane_x0 [snap [expr {$core_x1 - $::env(LANE_COLUMN_WIDTH)}] $site_width $core_x0]
for {set e 0} {$e < $engines} {incr e} {
  set region [odb::dbRegion_create $block engine_$e]
  $region setRegionType INCLUSIVE
  set boxes [list \
    [list $fence_x0 $band_bottom($e) $lane_x0 $band_top($e)] \
    [list $fence_x0 $band_top($e) $core_x1 $strip_top($e)] \
    [list $fence_x0 $strip_bottom($e) $core_x1 $band_bottom($e)]]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  set group [odb::dbGroup_create $region engine_$e]
  set prefix [format $::env(ENGINE_INSTANCE) $e].
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: engine $e region holds $count cells"
}

# Place pins by edge
# in_ pins sit mid-height on the west edge at the distributor, clk and rst_n
# at the south end of that edge, test pins on the south edge at their
# release 1.0 places, and each lane at its own engine's logic band.
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set span $::env(INPUT_PIN_SPAN)
set_io_pin_constraint -pin_names [get_ports {in_*}] -group -order
set_io_pin_constraint -pin_names [get_ports {in_*}] \
  -region left:[expr {$middle - $span / 2.0}]-[expr {$middle + $span / 2.0}]

# Keep rst_n south of clk, in release 1.0's order
set_io_pin_constraint -pin_names [list [get_ports rst_n] [get_ports clk]] -group -order
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region left:[expr {$core_y0 + 10}]-[expr {$core_y0 + 40}]

# Fix the test pins
# Each is fixed at the x of its centre on the vertical pin layer, as wide as
# the layer's width and 0.72 um deep from the die's south edge, as the pin
# placer draws them. The pin placer leaves fixed pins where they are.
set test_ports [get_ports {scan_* test_mode jtag_*}]
set test_x1 [expr {min($core_x0 + 10 + $::env(TEST_PIN_SPAN), $row_x0 - $halo)}]
set places $::env(TEST_PIN_PLACES)
if {[llength $places] != 2 * [llength $test_ports]} {
  error "TEST_PIN_PLACES lists [expr {[llength $places] / 2}] pins, the design has [llength $test_ports] test pins"
}
set pin_width [expr {[[[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)] getWidth] / double($dbu)}]
foreach {name x} $places {
  if {[llength [get_ports $name]] != 1} {
    error "TEST_PIN_PLACES names $name, which is not a port"
  }
  if {$x < $core_x0 + 10 || $x > $test_x1} {
    error "TEST_PIN_PLACES puts $name at $x um, outside the test span"
  }
  place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) \
    -location [list $x 0.36] -pin_size [list $pin_width 0.72]
}

# Keep each lane at its band
for {set e 0} {$e < $engines} {incr e} {
  set lane [list "out_valid\[$e\]"]
  for {set i 0} {$i < 18} {incr i} {
    lappend lane "out_llr\[[expr {18 * $e + $i}]\]"
  }
  for {set i 0} {$i < 15} {incr i} {
    lappend lane "out_index\[[expr {15 * $e + $i}]\]"
  }
  for {set i 0} {$i < 3} {incr i} {
    lappend lane "out_frame\[[expr {3 * $e + $i}]\]"
  }
  if {$e == 0} {
    lappend lane out_status
  }
  set inset [expr {0.1 * ($band_top($e) - $band_bottom($e))}]
  set_io_pin_constraint -pin_names [get_ports $lane] -group -order
  set_io_pin_constraint -pin_names [get_ports $lane] \
    -region right:[expr {$band_bottom($e) + $inset}]-[expr {$band_top($e) - $inset}]
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 20 -min_distance 2

# Write the floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
