source flow/setup.tcl

# The same fill boxes of one window are added to the unfilled database first as fill shapes, then as shapes of the
# ground net, and each time every net's capacitance is compared with the plain extraction. Extraction runs as
# sign-off runs it.
set odb $build/final_unfilled.odb
set fill_list $build/metal_fill.txt
foreach file [list $odb $fill_list] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
set window_um {1500 700 1600 800}
set work $build/fill_extraction
file mkdir $work

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# WINDOW FILL
# The list is in nanometres.
lassign [lmap value $window_um { expr {round($value * 1000)} }] left bottom right top
set boxes {}
set channel [open $fill_list]
while {[gets $channel line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
    lappend boxes [list $layer [expr {$x1 * $dbu / 1000}] [expr {$y1 * $dbu / 1000}] [expr {$x2 * $dbu / 1000}] [expr {$y2 * $dbu / 1000}]]
  }
}
close $channel
if {[llength $boxes] == 0} {
  error "no fill in the window $window_um um"
}

proc extract_to {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
}

proc net_capacitance {spef} {
  set channel [open $spef]
  set names [dict create]
  set caps [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> net cap]} {
      dict set caps [expr {[dict exists $names $net] ? [dict get $names $net] : $net}] $cap
    }
  }
  close $channel
  return $caps
}

# THREE EXTRACTIONS
extract_to $work/plain.spef

foreach box $boxes {
  lassign $box layer x1 y1 x2 y2
  odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
extract_to $work/fill.spef
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach box $boxes {
  lassign $box layer x1 y1 x2 y2
  odb::dbSBox_create $ground [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
}
extract_to $work/ground.spef

# COMPARISON
set plain [net_capacitance $work/plain.spef]
set lines [list "Fill in extraction: [llength $boxes] fill boxes of $fill_list in the window $window_um um" \
  "Database $odb, rules [file tail $rules]" ""]
foreach variant {fill ground} {
  set caps [net_capacitance $work/$variant.spef]
  set changed {}
  set added 0.0
  dict for {net cap} $caps {
    set before [dict get $plain $net]
    if {$cap != $before} {
      lappend changed [list $net $before $cap [expr {$cap - $before}]]
      set added [expr {$added + $cap - $before}]
    }
  }
  lappend lines [format "%-7s %6d nets changed, capacitance added %9.3f pF" $variant [llength $changed] $added]
  foreach row [lrange [lsort -real -decreasing -index 3 $changed] 0 4] {
    lassign $row net before cap
    lappend lines [format "        %-60s %8.5f -> %8.5f pF" $net $before $cap]
  }
}
set report [open $build/reports/fill_extraction.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
