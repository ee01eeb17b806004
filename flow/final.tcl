# Final database of katsura_siso

source $::env(FLOW_DIR)/setup.tcl

# Connect every supply pin
# The rules that the grid stage stored run once more on the routed database,
# and nothing else changes, so the wiring stays the router's.
global_connect

# Count unconnected supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are unconnected"
}
puts "final: every supply pin of [llength [$block getInsts]] instances is connected"

# Write the final database
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
puts "final: wrote $final/$design.odb and $final/$design.def"
