set report_file $::env(CHECK_REPORTS)/record_path.txt
set work $::env(CHECK_WORK)/record_path
file delete -force $work
file mkdir [file dirname $report_file] $work
set bound_ns 0.010

proc fail {message} {
  global report_file
  set channel [open $report_file w]
  puts $channel "FAIL: $message"
  close $channel
  puts stderr "check_record_path: FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach tool {openroad timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
foreach name {BUILD SIGNOFF_OUT RELEASE_BUILD RELEASE_SIGNOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set (make eco_checks sets it)"
  }
}
if {[file normalize $::env(BUILD)] eq [file normalize $::env(RELEASE_BUILD)]} {
  fail "the layout under test and release 1.1 are both $::env(BUILD)"
}

# SESSIONS
# Each layout is timed on its final database with the slow-corner extraction of its own sign-off run.
set sides [list release $::env(RELEASE_BUILD) $::env(RELEASE_SIGNOFF_OUT) eco $::env(BUILD) $::env(SIGNOFF_OUT)]
set figures {}
foreach {side build signoff_out} $sides {
  set odb $build/final.odb
  set spef $signoff_out/parasitics/slow_1p08V_125C.spef
  foreach path [list $odb $spef] {
    if {![file readable $path]} {
      fail "missing $path"
    }
  }
  set figures_file $work/$side.txt
  set log $work/$side.log
  set settings [list env BUILD=$build RECORD_ODB=$odb RECORD_SPEF=$spef RECORD_FIGURES=$figures_file \
    RECORD_PATHS=$work/${side}_path.txt]
  if {[catch {exec {*}$settings timeout 1200 openroad -no_init -no_splash -threads $::env(CHECK_THREADS) -exit \
        checks/record_path_measure.tcl > $log 2>@1}] || ![file readable $figures_file]} {
    fail "the $side session stopped, see $log"
  }
  set registers {}
  foreach line [split [string trim [read_file $figures_file]] \n] {
    if {[regexp {^register (\S+)$} $line -> name]} {
      lappend registers $name
    } elseif {[regexp {^slack (-?[\d.]+)$} $line -> slack]} {
      dict set figures $side slack $slack
    } elseif {[regexp {^(startpoint|endpoint) (\S+)$} $line -> key pin]} {
      dict set figures $side $key $pin
    } else {
      fail "unparsed line in $figures_file: $line"
    }
  }
  foreach key {slack startpoint endpoint} {
    if {![dict exists $figures $side $key]} {
      fail "$figures_file gives no $key"
    }
  }
  dict set figures $side registers [lsort $registers]
  dict set figures $side odb $odb
  dict set figures $side spef $spef
}

# The ECO keeps every release 1.1 register, so each record_data register of 1.1 must be found again.
set missing {}
foreach name [dict get $figures release registers] {
  if {$name ni [dict get $figures eco registers]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] record_data registers of release 1.1 are not in the ECO, first [lrange $missing 0 3]"
}

# REPORT
set release_slack [dict get $figures release slack]
set eco_slack [dict get $figures eco slack]
set change [expr {round(1e6 * ($eco_slack - $release_slack)) / 1e6}]
set lines {}
lappend lines "Worst setup path into the registered record data (record_data), func mode, slow corner"
lappend lines "Each layout is timed on its final database with the extraction of its own sign-off run."
lappend lines ""
lappend lines [format "%-12s %10s %10s  %s" layout "registers" "slack ns" "startpoint / endpoint"]
foreach {side label} {release "release 1.1" eco ECO} {
  lappend lines [format "%-12s %10d %10.3f  %s / %s" $label [llength [dict get $figures $side registers]] \
    [dict get $figures $side slack] [dict get $figures $side startpoint] [dict get $figures $side endpoint]]
}
foreach {side label} {release "release 1.1" eco ECO} {
  lappend lines "$label: [dict get $figures $side odb], [dict get $figures $side spef]"
}
lappend lines ""
lappend lines [format "The ECO's worst slack is %+.1f ps from release 1.1's, and may fall by at most %.0f ps." \
  [expr {1000 * $change}] [expr {1000 * $bound_ns}]]
foreach {side label} {release "RELEASE 1.1 PATH" eco "ECO PATH"} {
  lappend lines "" $label [string trimright [read_file $work/${side}_path.txt]]
}
lappend lines ""
if {$change < -$bound_ns} {
  lappend lines [format "FAIL: the ECO's worst setup slack into record_data is %.1f ps below release 1.1's" \
    [expr {-1000 * $change}]]
} else {
  lappend lines PASS
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$change < -$bound_ns}]
