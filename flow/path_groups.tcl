# Procs shared by the path check and the path reports. Each raises an error when the design does not hold what it
# looks for, so that its caller fails.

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
# The broadcast runs from the table banks' capture registers to the lane registers. Synthesis names the capture
# registers after one lane's input, so they are found from the bank outputs.
proc broadcast_path_arguments {} {
  set bank_outputs [get_pins -of_objects [get_cells {u_tb0.u_macro u_tb1.u_macro}] -filter "direction == output"]
  set capture {}
  foreach end [find_timing_paths -from $bank_outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend capture [[$end pin] instance]
  }
  if {[llength $capture] != [llength $bank_outputs]} {
    error "[llength $capture] capture registers behind [llength $bank_outputs] table bank outputs"
  }
  set lane_inputs [data_pins {g_lane\[*\].u_lane.*}]
  if {[llength $lane_inputs] == 0} {
    error "no lane registers found"
  }
  return [list -from $capture -to $lane_inputs]
}

# SHIFT NETWORK
# The network moves the lane sums from the accumulator's input registers to its shift registers. The load enable of
# the shift registers is not part of it.
proc shift_network_path_arguments {} {
  set lane_sums [cells_matching {u_window_acc.lane_input*}]
  set shift_inputs [data_pins {u_window_acc.shift_sum*}]
  if {[llength $lane_sums] == 0 || [llength $shift_inputs] == 0} {
    error "[llength $lane_sums] lane input and [llength $shift_inputs] shift registers found"
  }
  return [list -from $lane_sums -to $shift_inputs]
}

# PATH STEPS
# Reads a report_checks text with the input_pin, fanout and cap fields back into one dict a path. In the data path a
# step into an input pin is wire delay, and a step out of an output pin is cell delay, the launching register's clock
# to output included. An input port counts as a driver and an output port as a load. Any other line fails.
proc read_path_report {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set paths {}
  set section none
  set number {(-?[\d.]+(?:e-?\d+)?)}
  set step "^\\s*(?:(\\d+)\\s+$number\\s+)?$number\\s+$number\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((\\S+)\\)$"
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
      if {$section ni {none done}} {
        error "$file: a path ends in section $section"
      }
      set path [dict create startpoint $startpoint launch_clock "" launch_latency 0.0 capture_clock "" \
        capture_latency 0.0 external 0.0 uncertainty 0.0 pessimism 0.0 margin 0.0 check "" steps {}]
      set section header
    } elseif {$section eq "none" || $section eq "done" || [string trim $line] eq ""} {
      continue
    } elseif {$section eq "header"} {
      if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
        dict set path endpoint $endpoint
      } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
        dict set path group $group
      } elseif {[regexp {^-+$} $line]} {
        set section launch
      }
    } elseif {$section eq "launch" || $section eq "data"} {
      if {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> - - clock]} {
        dict set path launch_clock $clock
      } elseif {[regexp "^\\s*$number\\s+$number\\s+clock network delay \\((propagated|ideal)\\)$" $line -> delay]} {
        dict set path launch_latency $delay
      } elseif {[regexp "^\\s*$number\\s+$number\\s+(?:\[\\^v\]\\s+)?input external delay$" $line -> delay]} {
        dict set path external $delay
      } elseif {[regexp $step $line -> fanout cap delay time edge pin cell]} {
        if {$section eq "launch"} {
          dict set path launch_pin $pin
          dict set path launch_edge $edge
          set section data
          if {$cell ne "in"} {
            dict set path launch $time
            continue
          }
          dict set path launch [expr {$time - $delay}]
        }
        if {$cell eq "in"} {
          set direction output
        } elseif {$cell eq "out"} {
          set direction input
        } else {
          set direction [get_property [get_pins $pin] direction]
        }
        if {$direction ni {input output}} {
          error "$file: pin $pin is neither input nor output"
        }
        dict lappend path steps [dict create pin $pin edge $edge cell $cell direction $direction \
          fanout $fanout cap $cap delay $delay time $time]
      } elseif {$section eq "data" && [regexp "^\\s*$number\\s+data arrival time$" $line -> arrival]} {
        dict set path arrival $arrival
        set section required
      } else {
        error "$file: unparsed line: $line"
      }
    } elseif {$section eq "required"} {
      if {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> - - clock]} {
        dict set path capture_clock $clock
      } elseif {[regexp "^\\s*$number\\s+$number\\s+clock network delay \\((propagated|ideal)\\)$" $line -> delay]} {
        dict set path capture_latency $delay
      } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty$" $line -> delay]} {
        dict set path uncertainty $delay
      } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism$" $line -> delay]} {
        dict set path pessimism $delay
      } elseif {[regexp "^\\s*$number\\s+$number\\s+(library \\S+ time|output external delay)$" $line -> delay - check]} {
        dict set path margin $delay
        dict set path check $check
      } elseif {[regexp "^\\s*$number\\s+$number\\s+(max_delay|min_delay)$" $line -> - - check]} {
        dict set path capture_clock $check
      } elseif {[regexp {^\s*-?[\d.]+\s+(?:[\^v]\s+)?\S+ \(\S+\)$} $line]} {
        continue
      } elseif {[regexp "^\\s*$number\\s+data required time$" $line -> required]} {
        dict set path required $required
        set section slack
      } else {
        error "$file: unparsed line: $line"
      }
    } elseif {$section eq "slack"} {
      if {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
        dict set path slack $slack
        lappend paths [path_totals $file $path]
        set section done
      } elseif {![regexp {^-+$|data required time$|data arrival time$} $line]} {
        error "$file: unparsed line: $line"
      }
    }
  }
  if {$section ni {none done}} {
    error "$file: a path ends in section $section"
  }
  return $paths
}

proc path_totals {file path} {
  set cell_delay 0.0
  set wire_delay 0.0
  set cells 0
  foreach step [dict get $path steps] {
    if {[dict get $step direction] eq "output"} {
      set cell_delay [expr {$cell_delay + [dict get $step delay]}]
      incr cells
    } else {
      set wire_delay [expr {$wire_delay + [dict get $step delay]}]
    }
  }
  set data [expr {[dict get $path arrival] - [dict get $path launch]}]
  if {[llength [dict get $path steps]] < 2} {
    error "$file: the path to [dict get $path endpoint] has no complete data path"
  }
  if {abs($cell_delay + $wire_delay - $data) > 1e-5} {
    error "$file: the steps of the path to [dict get $path endpoint] do not add up to its data delay"
  }
  dict set path data $data
  dict set path cell $cell_delay
  dict set path wire $wire_delay
  dict set path cells $cells
  return $path
}
