# Clock gate without a tree

# Find the first clock leaf with eight flops
set block [ord::get_db_block]
set flops {}
foreach leaf [$block getNets] {
  if {[$leaf getSigType] ne "CLOCK"} {
    continue
  }
  set flops {}
  foreach iterm [$leaf getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ![$master isBlock]
        && [get_property [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] >= 8} {
    break
  }
}
if {[llength $flops] < 8} {
  puts "clock_bare_gate: no clock leaf has eight flops"
  exit 1
}

# Hang a new clock gate on the leaf
set master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gate [odb::dbInst_create $block $master clock_bare_gate]
$gate setLocation {*}[[[lindex $flops 0] getInst] getLocation]
$gate setPlacementStatus PLACED
[$gate findITerm CLK] connect $leaf

# Move eight flops onto its output
set gated [odb::dbNet_create $block clock_bare_gate_gclk]
$gated setSigType CLOCK
[$gate findITerm GCLK] connect $gated
foreach iterm [lrange $flops 0 7] {
  $iterm disconnect
  $iterm connect $gated
}
puts "clock_bare_gate: clock_bare_gate on [$leaf getName] drives 8 flops directly"
