# SETUP MISSES BY PATH FAMILY
# Every endpoint that misses setup at the first repair corner of the final database, with the flow's own
# extraction, counted by the register (or port) family of its start and end point: bus bits, register
# suffixes and pin names are dropped. The families show where the misses come from, which the flow's
# timing report, five paths a group, does not.
#   LEVEL=esu BUILD=build SDC=constraints/esu_func.sdc NETLIST=- openroad -no_init -exit flow/pnr/setup_misses.tcl
source flow/pnr/common.tcl
load_routed_stage $build_dir/6_final.odb
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}
set corner [lindex [dict keys $repair_corners] 0]

proc path_family { name } {
  regsub {\[.*$|_reg.*$|/[^/]*$} $name {} family
  return $family
}

set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
set families {}
foreach path $paths {
  set key "[path_family [get_full_name [get_property $path startpoint]]] ->\
    [path_family [get_full_name [get_property $path endpoint]]]"
  set slack [get_property $path slack]
  if { [dict exists $families $key] } {
    lassign [dict get $families $key] count worst
    dict set families $key [list [incr count] [expr { min($worst, $slack) }]]
  } else {
    dict set families $key [list 1 $slack]
  }
}
set report [open $build_dir/reports/6_final_setup_misses.rpt w]
foreach channel [list stdout $report] {
  puts $channel "setup misses at $corner: [llength $paths] endpoints"
  puts $channel [format "%9s %9s  %s" endpoints "worst ps" "start family -> end family"]
  foreach entry [lsort -real -index 2 [lmap {key value} $families { list $key {*}$value }]] {
    lassign $entry key count worst
    puts $channel [format "%9d %9.1f  %s" $count $worst $key]
  }
}
close $report
