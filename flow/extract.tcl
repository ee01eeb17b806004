# Extraction by corner

# Extract the routed wires
# The router's own extractor gave the clock net 22% more capacitance than
# sign-off's, which reads the DEF into OpenROAD and extracts it there. The
# routed design is therefore written as DEF and extracted by OpenROAD in the
# same way, with the via resistance of the technology LEF.
proc extract_nominal {base} {
  write_def $base.def
  set ::env(EXTRACT_DEF) $base.def
  set ::env(EXTRACT_SPEF) $base.spef
  file delete $base.spef
  if {[catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/extract_rc.tcl > $base.extract.log 2>@1} message]} {
    error "extract: OpenROAD stopped, see $base.extract.log: $message"
  }
  if {![file exists $base.spef] || [catch {exec grep -m1 -c "^\\*D_NET" $base.spef}]} {
    error "extract: $base.spef holds no net, see $base.extract.log"
  }
}

# Extract and read each corner
# The kit's extraction rules are nominal. Sign-off scales every capacitance by
# RC_SCALE of the corner (1.12 slow, 0.88 fast, the spread of the kit's other
# rule sets), so each corner reads a copy of the nominal SPEF with its
# capacitance unit scaled in the same way.
proc extract_corners {base} {
  extract_nominal $base
  foreach corner {slow fast} {
    set scale $::env(RC_SCALE_[string toupper $corner])
    exec sed "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" ${base}_$corner.spef}]} {
      error "extract: ${base}_$corner.spef has no capacitance unit of $scale PF"
    }
    read_spef -corner $corner ${base}_$corner.spef
    puts "extract: $corner corner reads ${base}_$corner.spef, capacitance times $scale"
  }
}

# Extract and read one corner
# A session that loads a single corner scales its own SPEF in place, so the
# file that it writes carries the corner's capacitance unit.
proc extract_corner {corner spef} {
  extract_nominal [file rootname $spef]
  set scale $::env(RC_SCALE_[string toupper $corner])
  exec sed -i "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef
  if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $spef}]} {
    error "extract: $spef has no capacitance unit of $scale PF"
  }
  read_spef -corner $corner $spef
  puts "extract: $corner corner reads $spef, capacitance times $scale"
}
