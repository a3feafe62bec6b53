set build $::env(BUILD)
set reports [expr {[info exists ::env(FILL_TIMING_REPORTS)] ? $::env(FILL_TIMING_REPORTS) : "$build/reports"}]
set report_file $::env(CHECK_REPORTS)/fill_timing.txt
file mkdir [file dirname $report_file]
set lines {}
set failures 0

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc finish {} {
  global lines failures report_file
  if {$failures} {
    lappend lines "FAIL: $failures misses"
  } else {
    lappend lines PASS
  }
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  exit [expr {$failures ? 1 : 0}]
}

proc miss {line} {
  global failures
  note "FAIL: $line"
  incr failures
}

# WORST SLACK OF ONE REPORT
# Each report of flow/worst_paths.tcl names its database and parasitics, then lists the worst setup and hold paths.
proc worst {name mode corner} {
  global reports build
  set path $reports/fill_${name}_${mode}_$corner.txt
  if {![file readable $path]} {
    miss "missing $path (make fill_timing)"
    return {}
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set parasitics [dict get {grounded fill_grounded unfilled final} $name]
  if {![regexp "with the parasitics \\S*/${parasitics}_$corner.spef and constraints/$mode.sdc" $text]} {
    miss "$path does not name the $name parasitics at the $corner corner and the $mode constraints"
    return {}
  }
  set slacks {}
  foreach check {setup hold} {
    if {![regexp "\n$check 1: slack (\[-+\]\[0-9.\]+) ns" $text -> slack]} {
      miss "$path gives no worst $check slack"
      return {}
    }
    lappend slacks $slack
  }
  return $slacks
}

# FILL AS GROUND
# Sign-off's extraction leaves the fill out. The final database is timed with every fill box extracted as ground,
# which bounds the fill's added load from above, and each mode and corner must keep a positive margin.
note "Setup and hold with the metal fill of $build/final.odb extracted as ground, against the same layout without fill"
note "reports in $reports (flow/worst_paths.tcl, make fill_timing)"
note ""
note [format "%-6s %-5s %-6s %10s %10s %10s" mode corner check "no fill" "fill" moved]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set grounded [worst grounded $mode $corner]
    set unfilled [worst unfilled $mode $corner]
    if {![llength $grounded] || ![llength $unfilled]} {
      continue
    }
    foreach check {setup hold} without $unfilled with $grounded {
      note [format "%-6s %-5s %-6s %+10.3f %+10.3f %+10.3f" $mode $corner $check $without $with [expr {$with - $without}]]
      if {$with <= 0} {
        miss "$mode $corner $check slack $with ns with the fill extracted as ground"
      }
    }
  }
}
finish
