source flow/setup.tcl

# One session holds one mode at one corner, with the parasitics of the sign-off run, as sign-off times them.
set mode $::env(MODE)
set corner $::env(CORNER)
regexp {stdcell_(\S+)\.lib$} [file tail $cell_lib($corner)] -> corner_name
set spef $::env(SIGNOFF_OUT)/parasitics/$corner_name.spef
foreach file [list $build/final.odb $spef] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

read_db $build/final.odb
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_spef -corner $corner $spef
read_constraints constraints/$mode.sdc
read_spef -corner $corner $spef

# PORT GROUPS
# Setup at the slow corner and hold at the fast corner, the worst path of each group.
set side [expr {$corner eq "slow" ? "max" : "min"}]
file mkdir $build/reports
set channel [open $build/reports/port_slack_${mode}_$corner.txt w]
puts $channel "Worst [expr {$side eq "max" ? "setup" : "hold"}] slack of each port group, $mode mode, $corner corner, parasitics $spef"
foreach {label direction pattern} {
  "pixel inputs" from {pix_tdata* pix_tuser* pix_tlast pix_tvalid}
  "pix_tready" to {pix_tready}
  "det_tready" from {det_tready}
  "detection outputs" to {det_tdata* det_tvalid}
  "ring inputs" from {ring_in_data* ring_in_valid}
  "ring outputs" to {ring_out_data* ring_out_valid}
} {
  set ends [find_timing_paths -$direction [get_ports $pattern] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no timed path for the $label"
  }
  set worst [[lindex $ends 0] slack]
  foreach end $ends {
    set worst [expr {min($worst, [$end slack])}]
  }
  puts $channel [format "%-18s %+.3f ns" $label [sta::time_sta_ui $worst]]
}
close $channel
puts [exec cat $build/reports/port_slack_${mode}_$corner.txt]
