source flow/setup.tcl

# One database with the parasitics of its own final stage, timed in the functional mode as the final stage does.
set label $::env(TIMING_LABEL)
set folder $::env(TIMING_FOLDER)
read_db $folder/final_unfilled.odb
read_libraries
set ::clock_tree_built 1
read_constraints constraints/func.sdc
foreach corner $corner_names {
  read_spef -corner $corner $folder/final_$corner.spef
}

# WORST SETUP PATHS
# Over the whole design, and into the registered record data of the window accumulators. A path is named by the
# register output or port that launches it.
set record_pins [get_pins -quiet {record_data*/D}]
if {[llength $record_pins] != 64} {
  error "[llength $record_pins] record data registers, 64 expected"
}
proc launch {pins} {
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    if {[string match */Q $name] || [string match */A_DOUT* $name]} {
      return $name
    }
  }
  return [get_full_name [lindex $pins end]]
}

# Each search frees the paths of the one before, so every path is reported as soon as it is found.
set channel [open $::env(TIMING_REPORT) a]
foreach {name arguments} [list "worst setup" {-group_path_count 1 -sort_by_slack} "into record_data" [list -to $record_pins]] {
  set path [lindex [find_timing_paths -path_delay max -scenes slow {*}$arguments] 0]
  set pins [[$path path] pins]
  puts $channel [format "%-8s %-17s %+8.3f ns  %s -> %s" $label $name [expr {1e9 * [$path slack]}] \
    [launch $pins] [get_full_name [lindex $pins 0]]]
}
close $channel
