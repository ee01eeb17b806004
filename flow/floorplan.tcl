# Floorplan of katsura_siso

source $::env(FLOW_DIR)/setup.tcl
read_constraints

proc snap {value step {origin 0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Check the engine count
set engines $::env(ENGINES)
set sram_1p $::env(SRAM_1P)
set sram_2p $::env(SRAM_2P)
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_1p} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] != $engines} {
  error "the netlist has [llength $buffers] symbol buffers, the settings ENGINES = $engines"
}
puts "floorplan: $engines engines"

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

# Measure the macros
set master_2p [[ord::get_db] findMaster $sram_2p]
set master_1p [[ord::get_db] findMaster $sram_1p]
set width_2p [expr {[$master_2p getWidth] / double($dbu)}]
set height_2p [expr {[$master_2p getHeight] / double($dbu)}]
set width_1p [expr {[$master_1p getWidth] / double($dbu)}]
set height_1p [expr {[$master_1p getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)

# Split the core into engine strips
# Engines pair up back to back around their logic bands. A channel of rows
# between pairs carries the clock root and north-south wires.
set pairs [expr {($engines + 1) / 2}]
set pair_gap [expr {$::env(CHANNEL_HEIGHT) + 2 * $halo}]
set core_height [expr {$core_y1 - $core_y0}]
set strip_rows [expr {int(($core_height - ($pairs - 1) * $pair_gap) / $engines / $row_height)}]
set strip_height [expr {$strip_rows * $row_height}]
set channel_height [expr {$pairs > 1 ? ($core_height - $engines * $strip_height) / ($pairs - 1) - 2 * $halo : 0}]
puts "floorplan: engine strips $strip_height um, channel [format %.2f $channel_height] um"
set top $core_y1
for {set e 0} {$e < $engines} {incr e} {
  set strip_top($e) $top
  set strip_bottom($e) [expr {$top - $strip_height}]
  set top $strip_bottom($e)
  if {$e % 2 == 1} {
    set top [expr {$top - $channel_height - 2 * $halo}]
  }
}
set strip_bottom([expr {$engines - 1}]) $core_y0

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
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [lsearch -exact [lmap prefix $engine_prefixes {string first $prefix $name}] 0] >= 0} {
    continue
  }
  set top_area [expr {$top_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set column_width [expr {$top_area * $::env(TOP_COLUMN_GROWTH) / $::env(TOP_COLUMN_DENSITY) / ($core_y1 - $core_y0)}]
set row_x0 [snap [expr {$core_x0 + $column_width + $halo}] $site_width $core_x0]
puts [format "floorplan: top-level logic %.0f um2, west column %.1f um" $top_area [expr {$row_x0 - $core_x0 - $halo}]]

# Place the metric store rows
# Each row runs from the west column to the east side, with the gaps between
# macros shared out evenly. Even engines keep their pins facing south and odd
# ones are mirrored, so that both face their own logic band.
set gap [expr {floor(($core_x1 - $row_x0 - 4 * $width_2p) / 3 / $site_width) * $site_width}]
if {$gap < $::env(MACRO_GAP)} {
  error "the metric store row leaves gaps of $gap um, under MACRO_GAP = $::env(MACRO_GAP) um"
}
set row_x0 [snap [expr {$core_x1 - 4 * $width_2p - 3 * $gap}] $site_width $core_x0]
puts [format "floorplan: metric store rows from x %.2f um, gaps of %.2f um" $row_x0 $gap]
for {set e 0} {$e < $engines} {incr e} {
  set prefix [format $::env(ENGINE_INSTANCE) $e].
  set stores {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_2p && [string first $prefix [$inst getName]] == 0} {
      lappend stores [$inst getName]
    }
  }
  set stores [lsort -dictionary $stores]
  if {[llength $stores] != 4} {
    error "engine $e has [llength $stores] metric store macros"
  }
  if {$e % 2 == 0} {
    set orient R0
    set y [expr {$strip_top($e) - $height_2p}]
    set band_bottom($e) $strip_bottom($e)
    set band_top($e) [expr {$y - $halo}]
  } else {
    set orient MX
    set y $strip_bottom($e)
    set band_bottom($e) [expr {$y + $height_2p + $halo}]
    set band_top($e) $strip_top($e)
  }
  set x $row_x0
  foreach name $stores {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $width_2p + $gap}]
  }
  puts "floorplan: engine $e metric store at y $y, $orient"
}

# Place the symbol buffers
# Each sits at the west end of its logic band, on the side away from the
# metric store, with its pins facing that store. The two buffers of a pair
# meet back to back at the strip boundary.
for {set e 0} {$e < $engines} {incr e} {
  set name [lindex $buffers $e]
  if {[string first [format $::env(ENGINE_INSTANCE) $e]. $name] != 0} {
    error "symbol buffer $name is not in engine $e"
  }
  if {$e % 2 == 0} {
    set orient MX
    set y [expr {$strip_bottom($e) + $::env(MACRO_GAP) / 2.0}]
  } else {
    set orient R0
    set y [expr {$strip_top($e) - $::env(MACRO_GAP) / 2.0 - $height_1p}]
  }
  place_macro -macro_name $name -location [list $row_x0 $y] -orientation $orient -exact
}

# Keep cells off the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence each engine
# An engine's region is its strip from the east side to the column kept for
# the distributor, configuration, BIST and test access logic, so each engine
# spreads west at its own height. A lane box at the east end of each logic
# band stays outside the region for the output lane, which is top-level logic.
set fence_x0 [snap [expr {$row_x0 - $halo}] $site_width $core_x0]
set lane_x0 [snap [expr {$core_x1 - $::env(LANE_COLUMN_WIDTH)}] $site_width $core_x0]
for {set e 0} {$e < $engines} {incr e} {
  set region [odb::dbRegion_create $block engine_$e]
  $region setRegionType INCLUSIVE
  set boxes [list [list $fence_x0 $band_bottom($e) $lane_x0 $band_top($e)]]
  if {$e % 2 == 0} {
    lappend boxes [list $fence_x0 $band_top($e) $core_x1 $strip_top($e)]
  } else {
    lappend boxes [list $fence_x0 $strip_bottom($e) $core_x1 $band_bottom($e)]
  }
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
# at the south end of that edge, test pins on the south edge west of the
# last metric store row, and each lane at its own engine's logic band.
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set span $::env(INPUT_PIN_SPAN)
set_io_pin_constraint -pin_names [get_ports {in_*}] -group -order
set_io_pin_constraint -pin_names [get_ports {in_*}] \
  -region left:[expr {$middle - $span / 2.0}]-[expr {$middle + $span / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region left:[expr {$core_y0 + 10}]-[expr {$core_y0 + 40}]
set test_ports [get_ports {scan_* test_mode jtag_*}]
set test_x1 [expr {min($core_x0 + 10 + $::env(TEST_PIN_SPAN), $row_x0 - $halo)}]
if {[info exists ::env(TEST_PIN_PLACES)] && [string trim $::env(TEST_PIN_PLACES)] ne ""} {
  # Test pins at given places
  # A layout that keeps an earlier release's south edge lists each test pin
  # with the x of its centre in um. Each is fixed there on the vertical pin
  # layer, as wide as the layer's width and 0.72 um deep from the die's
  # south edge at y 0, as the pin placer draws them, and the pin placer
  # leaves fixed pins where they are.
  set places $::env(TEST_PIN_PLACES)
  if {[llength $places] != 2 * [llength $test_ports]} {
    error "TEST_PIN_PLACES lists [expr {[llength $places] / 2}] pins, the design has [llength $test_ports] test pins"
  }
  set width [expr {[[[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)] getWidth] / double($dbu)}]
  foreach {name x} $places {
    if {[llength [get_ports $name]] != 1} {
      error "TEST_PIN_PLACES names $name, which is not a port"
    }
    if {$x < $core_x0 + 10 || $x > $test_x1} {
      error "TEST_PIN_PLACES puts $name at $x um, outside the test span"
    }
    place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) \
      -location [list $x 0.36] -pin_size [list $width 0.72]
  }
} else {
  set_io_pin_constraint -pin_names $test_ports -region bottom:[expr {$core_x0 + 10}]-$test_x1
}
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
