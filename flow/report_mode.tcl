source flow/setup.tcl

# One session holds one mode on a stage's database with its tree built. Routed stages are extracted, earlier ones
# estimated from placement.
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build/$stage.odb
read_libraries
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
apply_routing_settings
if {$stage eq "final"} {
  extract_corners final_$mode
  read_corner_parasitics final_$mode
} else {
  estimate_parasitics -placement
}
check_constraints ${stage}_$mode

set summary [open $build/reports/${stage}_${mode}_summary.txt w]
foreach corner $corner_names {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-5s %-5s %-6s worst slack %8.3f ns   total negative slack %10.3f ns" $mode $corner $check $worst $total]
  }
}
close $summary
puts [exec cat $build/reports/${stage}_${mode}_summary.txt]

set paths_report $build/reports/${stage}_${mode}_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths_report
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths_report
