source flow/setup.tcl

read_db $build/pdn.odb
read_libraries
read_constraints constraints/func.sdc
apply_routing_settings
set_dont_use $dont_use_cells

# SCAN ENABLE
# The functional constraints hold scan_en at 0, and a constant net gets no repair. The flow frees it with half a
# core period, tighter than half the 40 ns shift period, so that its tree is built and timed in this session.
unset_case_analysis [get_ports scan_en]
set_input_delay -max 5.0 -clock clk [get_ports scan_en]
set_input_delay -min 0.0 -clock clk [get_ports scan_en]

# ENTRY CHECKS
check_constraints floorplan
check_macros
check_supplies 0

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# GLOBAL PLACEMENT
# Cells and macros fill 48% of the core, so the cells alone fill about 30% of the rows left by the banks. A target
# density of 0.55 keeps the lanes compact around the broadcast without crowding the macro mouths.
set placement_density 0.55
global_placement -timing_driven -routability_driven -density $placement_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# TIMING REPAIR
# Setup is repaired over both corners, where the slow one binds. Hold is left to the clock tree stage, since the
# bank clock offset and the tree's skew decide it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# EXIT CHECKS
global_connect
check_supplies
check_macros
estimate_parasitics -placement
check_constraints place

write_db $build/placed.odb
write_verilog $build/placed.v

# REPORTS
report_design_area
set summary [open $build/reports/place_summary.txt w]
foreach corner $corner_names {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-5s %-6s worst slack %8.3f ns   total negative slack %10.3f ns" $corner $check $worst $total]
  }
}
close $summary
puts [exec cat $build/reports/place_summary.txt]

# Path classes with budgets of their own. Bank reads leave a macro and the broadcast leaves the registers that capture
# the table banks, both found from the macro pins. The lane and accumulator stages are found by their RTL names.
set table_capture [get_fanout -from [get_pins {u_tb0.u_macro/A_DOUT* u_tb1.u_macro/A_DOUT*}] -flat -endpoints_only -only_cells]
set path_classes [list \
  "bank reads" [list -through [get_pins {u_*.u_macro/A_DOUT*}]] \
  "broadcast" [list -from $table_capture] \
  "interpolation" [list -from [get_cells -quiet {*.u_lane.knot_* *.u_lane.offset* *.u_lane.slope* *.u_lane.base* *.u_lane.step*}] \
    -to [get_cells -quiet {*.u_lane.slope* *.u_lane.value*}]] \
  "running sum" [list -from [get_cells -quiet {*.u_lane.value* *.u_lane.lane_sum*}] -to [get_cells -quiet {*.u_lane.lane_sum*}]] \
  "lane sums to the shift network" [list -from [get_cells -quiet {*.u_lane.lane_sum*}] -to [get_cells -quiet {u_window_acc.lane_input*}]] \
  "shift network" [list -from [get_cells -quiet {u_window_acc.lane_input*}] -to [get_cells -quiet {u_window_acc.shift_sum*}]] \
  "accumulator write" [list -to [get_pins {u_wa0.u_macro/A_DIN* u_wa1.u_macro/A_DIN*}]]]

set paths_report $build/reports/place_paths.txt
set channel [open $paths_report w]
close $channel
foreach {label arguments} $path_classes {
  exec echo "=== $label: setup, slow corner" >> $paths_report
  if {[lsearch -exact $arguments {}] >= 0} {
    exec echo "no cells match this class" >> $paths_report
    continue
  }
  report_checks {*}$arguments -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths_report
}
exec echo "=== worst setup paths, slow corner" >> $paths_report
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths_report
exec echo "=== worst hold paths, fast corner" >> $paths_report
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths_report
