# Every failing setup endpoint of a routed layout, grouped by class
#
# Reads one corner of a routed database with its extracted wires under one
# mode's constraints, lists the worst path into each endpoint whose setup
# slack is negative, and hands the list to scripts/timing_groups.py, which
# puts each endpoint into a class. The worst path of each class is then
# reported in full. An endpoint that no class takes fails the script.

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(GROUP_DIR)
file mkdir $out_dir

define_corners $corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_DB)
read_spef -corner $corner $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
puts "timing_groups: $::env(LAYOUT_DB), corner $corner, mode $mode, constraints $::env(MODE_SDC)"
foreach clock [all_clocks] {
  puts [format "timing_groups: clock %s period %.3f ns" [get_name $clock] [get_property $clock period]]
}

# Worst path into each failing endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
set list_file $out_dir/endpoints_$mode.tsv
set fh [open $list_file w]
puts $fh "slack\tstartpoint\tendpoint\tstart_clock\tend_clock"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  puts $fh [format "%.4f\t%s\t%s\t%s\t%s" [get_property $path slack] $start $end $start_clock $end_clock]
}
close $fh
puts "timing_groups: [llength $paths] failing endpoints written to $list_file"

# Class of each endpoint, and the worst path of each class
# The classifier gives each class's worst path by its line in the list, the
# header not counted, which is its place in the sorted paths.
set worst_file $out_dir/worst_$mode.tsv
if {[catch {exec python3 $::env(GROUP_SCRIPT) classify --endpoints $list_file --mode $mode \
      --table $out_dir/groups_$mode.txt --worst $worst_file} message]} {
  puts "timing_groups: FAIL, the classifier stopped: $message"
  exit 1
}
puts $message

set fh [open $worst_file r]
set lines [split [string trim [read $fh]] "\n"]
close $fh
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] class index
  puts "timing_groups: worst path of class $class"
  sta::report_path_ends [list [lindex $paths $index]]
}
puts "timing_groups: done"
