set build $::env(BUILD)
set report_file $::env(CHECK_REPORTS)/layout.txt
set work $::env(CHECK_WORK)/layout
file delete -force $work
file mkdir [file dirname $report_file] $work

proc fail {message} {
  global report_file
  set channel [open $report_file w]
  puts $channel "FAIL: $message"
  close $channel
  puts stderr "check_layout: FAIL: $message"
  exit 1
}

foreach tool {openroad timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
set odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$build/final.odb"}]
if {![file readable $odb]} {
  fail "missing $odb"
}

# LIMITS
# A skew or insertion limit added to the limits file fails here until this check applies it.
set limits_file signoff/hog_detector.limits.toml
if {![file readable $limits_file]} {
  fail "missing $limits_file"
}
set channel [open $limits_file]
set limit_keys [regexp -all -inline -line -nocase {^\s*\w*(?:skew|latency|insertion)\w*\s*=} [read $channel]]
close $channel
if {[llength $limit_keys]} {
  fail "$limits_file sets [string trim [lindex $limit_keys 0] " ="], which this check does not apply"
}

# A clock-path slew limit in the SDC would have to be measured at every clock tree pin, which this check does not do.
set sdc_files {constraints/func.sdc constraints/shift.sdc}
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    fail "missing $sdc"
  }
  set channel [open $sdc]
  set clock_slew_limits [regexp -all -inline -line {^\s*set_max_transition\M.*-clock_path.*$} [read $channel]]
  close $channel
  if {[llength $clock_slew_limits]} {
    fail "$sdc limits the clock-path slew, which this check does not measure: [lindex $clock_slew_limits 0]"
  }
}

# SESSIONS
set threads $::env(CHECK_THREADS)
set modes {func shift}
set corners {slow fast}
foreach mode $modes {
  foreach corner $corners {
    set figures_file $work/${mode}_$corner.txt
    set log $work/${mode}_$corner.log
    set ::env(MODE) $mode
    set ::env(CORNER) $corner
    set ::env(LAYOUT_ODB) $odb
    set ::env(LAYOUT_SPEF) $work/final_$corner.spef
    set ::env(FIGURES) $figures_file
    if {[catch {exec timeout 3600 openroad -no_init -no_splash -threads $threads -exit checks/layout_measure.tcl \
          > $log 2>@1}]} {
      set channel [open $log]
      set error_line [lindex [lsearch -all -inline -regexp [split [read $channel] \n] {^Error}] end]
      close $channel
      fail "the $mode $corner session stopped abnormally ($error_line), see $log"
    }
    if {![file readable $figures_file]} {
      fail "the $mode $corner session wrote no figures, see $log"
    }
  }
}

# FIGURES
set area {}
set rc_scales {}
set flops {}
set banks {}
foreach mode $modes {
  foreach corner $corners {
    set channel [open $work/${mode}_$corner.txt]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
      if {[regexp {^area core (\S+) cells (\S+) macros (\S+) fill (\S+)$} $line -> core cells macros fill]} {
        set area [list $core $cells $macros $fill]
      } elseif {[regexp {^flops (\w+) (\w+) (\w+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> m c clock count \
                   earliest mean latest earliest_pin latest_pin]} {
        dict set flops $m $c $clock [list $count $earliest $mean $latest $earliest_pin $latest_pin]
      } elseif {[regexp {^flops (\w+) (\w+) (\w+) 0$} $line -> m c clock]} {
        fail "no flops on $clock in the $m $c session"
      } elseif {[regexp {^bank (\w+) (\w+) (\w+) (\S+) (\S+)$} $line -> m c clock pin arrival]} {
        dict set banks $m $c $clock $pin $arrival
      } elseif {[regexp {^parasitics (\w+) (\w+) (\d+) (\S+)$} $line -> m c unloaded scale]} {
        set unloaded_drivers $unloaded
        dict set rc_scales $c $scale
      } else {
        fail "unparsed line in $work/${mode}_$corner.txt: $line"
      }
    }
  }
}
if {[llength $area] != 4} {
  fail "no areas in $work/func_slow.txt"
}
foreach mode $modes {
  foreach corner $corners {
    foreach clock {clk ring_clk} {
      if {![dict exists $flops $mode $corner $clock]} {
        fail "no flop arrivals for $clock in the $mode $corner session"
      }
    }
    if {![dict exists $banks $mode $corner clk] || [dict size [dict get $banks $mode $corner clk]] != 7} {
      fail "the $mode $corner session does not find the clock pins of the seven banks on clk"
    }
  }
}

# MODES
# Modes differ only in case analysis and periods, so shift is listed only where its arrivals differ.
set difference 0.0
foreach corner $corners {
  foreach clock {clk ring_clk} {
    foreach index {1 2 3} {
      set func_value [lindex [dict get $flops func $corner $clock] $index]
      set shift_value [lindex [dict get $flops shift $corner $clock] $index]
      set difference [expr {max($difference, abs($func_value - $shift_value))}]
    }
  }
  dict for {pin arrival} [dict get $banks func $corner clk] {
    set difference [expr {max($difference, abs($arrival - [dict get $banks shift $corner clk $pin]))}]
  }
}
set listed_modes [expr {$difference < 0.0005 ? "func" : $modes}]

# REPORT
lassign $area core cells macros fill
set utilization [expr {100.0 * ($cells + $macros) / $core}]
set lines {}
lappend lines "Clock tree and utilization of $odb"
lappend lines "Parasitics extracted with IHP_rcx_patterns.rules, capacitance scaled by [dict get $rc_scales slow] at the slow\
  corner and [dict get $rc_scales fast] at the fast one ($unloaded_drivers drivers without load left unannotated)."
lappend lines "Arrivals are late rising arrivals at the clock pins, with the SDC's 5% derate."
lappend lines ""
lappend lines [format "utilization: %.2f %% (cells %.0f um2 and macros %.0f um2 in a core of %.0f um2, fill %.0f um2 not counted)" \
  $utilization $cells $macros $core $fill]
lappend lines "  The specification sets 48% at the floorplan only, so the final figure is reported without a limit."
lappend lines ""
lappend lines [format "%-6s %-6s %-9s %6s  %-26s %8s  %s" mode corner clock flops "insertion min/mean/max ns" "skew ns" \
  "earliest / latest flop"]
foreach mode $listed_modes {
  foreach corner $corners {
    foreach clock {clk ring_clk} {
      lassign [dict get $flops $mode $corner $clock] count earliest mean latest earliest_pin latest_pin
      lappend lines [format "%-6s %-6s %-9s %6d  %7.3f / %7.3f / %7.3f %8.3f  %s / %s" $mode $corner $clock $count \
        $earliest $mean $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
    }
  }
}
lappend lines [format "The shift mode differs from func by at most %.3f ns%s." $difference \
  [expr {$difference < 0.0005 ? ", so it is not listed" : ""}]]
lappend lines ""
lappend lines "Bank clock pins, arrival and offset from the mean flop arrival on clk (ns):"
foreach mode $listed_modes {
  foreach corner $corners {
    set mean [lindex [dict get $flops $mode $corner clk] 2]
    set row [format "%-6s %-6s" $mode $corner]
    dict for {pin arrival} [dict get $banks $mode $corner clk] {
      append row [format "  %s %.3f (%+.3f)" [lindex [split $pin .] 0] $arrival [expr {$arrival - $mean}]]
    }
    lappend lines $row
  }
}
lappend lines ""
lappend lines "Limits: the specification and $limits_file set no skew or insertion limit, so these figures are reported only."
lappend lines "Clock-path slew: [join $sdc_files { and }] set no set_max_transition -clock_path, so no clock-path slew\
  limit of the project applies."
lappend lines PASS

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
