source flow/setup.tcl
source checks/parasitics.tcl
source flow/path_groups.tcl

set report_file $::env(CHECK_REPORTS)/paths.txt
set work $::env(CHECK_WORK)/paths
file delete -force $work
file mkdir [file dirname $report_file] $work

proc fail {message} {
  global report_file
  set channel [open $report_file w]
  puts $channel "FAIL: $message"
  close $channel
  puts stderr "check_paths: FAIL: $message"
  exit 1
}

# SLOW CORNER, FUNCTIONAL MODE
set odb [expr {[info exists ::env(PATHS_ODB)] ? $::env(PATHS_ODB) : "$build/final.odb"}]
if {![file readable $odb]} {
  fail "missing $odb"
}
read_db $odb
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
define_corners slow
read_liberty -corner slow $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
if {[catch {read_parasitics $work/final_slow.spef slow} message]} {
  fail "parasitics: $message"
}

# BROADCAST AND SHIFT NETWORK
if {[catch {
  set broadcast_arguments [broadcast_path_arguments]
  set shift_arguments [shift_network_path_arguments]
} message]} {
  fail $message
}

# WORST PATHS
proc path_figures {name arguments} {
  global work dbu
  set worst [find_timing_paths -path_delay max {*}$arguments]
  if {[llength $worst] == 0 || [[lindex $worst 0] is_unconstrained]} {
    fail "no constrained setup path through the $name"
  }
  set steps_file $work/${name}_steps.txt
  report_checks -path_delay max {*}$arguments -format full -fields {input_pin} -digits 6 > $steps_file
  report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $work/$name.txt
  if {[catch {read_path_report $steps_file} paths]} {
    fail $paths
  }
  if {[llength $paths] != 1} {
    fail "$steps_file holds [llength $paths] paths, not one"
  }
  set path [lindex $paths 0]
  set pins [lmap step [dict get $path steps] { dict get $step pin }]

  # Span from the startpoint to the endpoint
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $pins 0]]]] getLocation] x1 y1
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $pins end]]]] getLocation] x2 y2
  set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]

  return [list startpoint [dict get $path startpoint] endpoint [dict get $path endpoint] slack [dict get $path slack] \
    data [dict get $path data] cell [dict get $path cell] wire [dict get $path wire] cells [dict get $path cells] \
    distance $distance]
}

set broadcast [path_figures broadcast $broadcast_arguments]
set shift [path_figures shift_network $shift_arguments]

# REPORT
set lines {}
lappend lines "Worst setup paths of $odb, func mode, slow corner"
lappend lines "Parasitics extracted with IHP_rcx_patterns.rules, capacitance scaled by $rc_scale(slow)."
lappend lines ""
lappend lines [format "%-14s %9s %11s %11s %11s %6s %13s" path "slack ns" "data ns" "cells ns" "wires ns" stages \
  "span um"]
foreach {label figures} [list broadcast $broadcast "shift network" $shift] {
  lappend lines [format "%-14s %9.3f %11.3f %11.3f %11.3f %6d %13.1f" $label [dict get $figures slack] \
    [dict get $figures data] [dict get $figures cell] [dict get $figures wire] [dict get $figures cells] \
    [dict get $figures distance]]
}
lappend lines ""
foreach {label figures} [list broadcast $broadcast "shift network" $shift] {
  lappend lines "$label: [dict get $figures startpoint] to [dict get $figures endpoint]"
}
lappend lines ""
lappend lines "The broadcast runs from the table banks' capture registers to the lane registers, and the shift network"
lappend lines "from the window accumulator's lane input registers to its shift registers. Cell delay includes the"
lappend lines "launching clock to output, and the span is the Manhattan distance from the startpoint to the endpoint."
foreach name {broadcast shift_network} {
  set channel [open $work/$name.txt]
  lappend lines "" "[string toupper [string map {_ " "} $name]] PATH" [string trimright [read $channel]]
  close $channel
}
lappend lines "" PASS

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
