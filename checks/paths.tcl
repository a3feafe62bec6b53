source flow/setup.tcl
source checks/parasitics.tcl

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

proc cells_matching {pattern} {
  set cells {}
  foreach cell [get_cells *] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc data_pins {pattern} {
  return [get_pins -quiet -of_objects [cells_matching $pattern] -filter "lib_pin_name == D"]
}

# BROADCAST
# Synthesis names the banks' capture registers after one lane's input, so they are found from the bank outputs.
set bank_outputs [get_pins -of_objects [get_cells {u_tb0.u_macro u_tb1.u_macro}] -filter "direction == output"]
set capture {}
foreach end [find_timing_paths -from $bank_outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  lappend capture [[$end pin] instance]
}
if {[llength $capture] != [llength $bank_outputs]} {
  fail "[llength $capture] capture registers behind [llength $bank_outputs] table bank outputs"
}
set lane_inputs [data_pins {g_lane\[*\].u_lane.*}]
if {[llength $lane_inputs] == 0} {
  fail "no lane registers found"
}

# SHIFT NETWORK
# The network moves the lane sums from the accumulator's input registers to its shift registers. The load enable of
# the shift registers is not part of it.
set lane_sums [cells_matching {u_window_acc.lane_input*}]
set shift_inputs [data_pins {u_window_acc.shift_sum*}]
if {[llength $lane_sums] == 0 || [llength $shift_inputs] == 0} {
  fail "[llength $lane_sums] lane input and [llength $shift_inputs] shift registers found"
}

# WORST PATHS
# In the data path a step into an input pin is wire delay, and a step out of an output pin is cell delay, the
# launching register's clock to output included.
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

  set channel [open $steps_file]
  set lines [split [read $channel] \n]
  close $channel
  set section before
  set pins {}
  set cell_delay 0.0
  set wire_delay 0.0
  set cells 0
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
      continue
    } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      continue
    } elseif {$section eq "before" && [regexp {clock network delay \(propagated\)$} $line]} {
      set section clock
    } elseif {$section eq "clock" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(\S+\)$} $line -> - launch]} {
      set section data
    } elseif {$section eq "data" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(\S+\)$} $line -> delay - pin]} {
      lappend pins $pin
      set direction [get_property [get_pins $pin] direction]
      if {$direction eq "output"} {
        set cell_delay [expr {$cell_delay + $delay}]
        incr cells
      } elseif {$direction eq "input"} {
        set wire_delay [expr {$wire_delay + $delay}]
      } else {
        fail "pin $pin of the $name path is neither input nor output"
      }
    } elseif {$section eq "data" && [regexp {^\s*(-?[\d.]+)\s+data arrival time$} $line -> arrival]} {
      set section after
    } elseif {$section eq "data"} {
      fail "unparsed line in $steps_file: $line"
    } elseif {$section eq "after" && [regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      set section done
    }
  }
  if {$section ne "done" || [llength $pins] < 2} {
    fail "$steps_file has no complete path"
  }
  if {abs($cell_delay + $wire_delay - ($arrival - $launch)) > 1e-5} {
    fail "the steps of the $name path do not add up to its data delay"
  }

  # Span from the startpoint to the endpoint
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $pins 0]]]] getLocation] x1 y1
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $pins end]]]] getLocation] x2 y2
  set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]

  return [list startpoint $startpoint endpoint $endpoint slack $slack data [expr {$arrival - $launch}] \
    cell $cell_delay wire $wire_delay cells $cells distance $distance]
}

set broadcast [path_figures broadcast [list -from $capture -to $lane_inputs]]
set shift [path_figures shift_network [list -from $lane_sums -to $shift_inputs]]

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
