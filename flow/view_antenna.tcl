source flow/setup.tcl
source flow/antenna_areas.tcl

set abstract $::env(ABSTRACT_LEF)
read_db $build/final.odb
set block [ord::get_db_block]

# CELL PIN AREAS
# OpenROAD's Tcl can't read a pin's antenna model, so the libraries are written back out of the database as LEF and
# their areas are read from there.
set work $build/view_work/antenna
file delete -force $work
file mkdir $work
write_lef $work/libraries.lef
set areas [read_antenna_areas [glob $work/libraries*.lef]]

# FIGURES
set report_lines {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set figures($name) [port_antenna_figures $bterm $areas joins]
  set cells [lmap {iterm layer} $joins {string cat [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName] " from " $layer}]
  lappend report_lines [format "%-16s %-6s %s; %s" $name [string tolower [$bterm getIoType]] [join $cells ", "] \
    [join [lmap figure $figures($name) {lassign $figure kind layer area; string cat "$kind $layer [area_text $area]"}] ", "]]
}

# ABSTRACT WITH ANTENNA DATA
# The statements go after each signal pin's USE, where the kit's SRAM abstracts have them.
set channel [open $abstract]
set text [read $channel]
close $channel
if {[string first ANTENNA $text] >= 0} {
  error "$abstract already holds antenna data"
}
regsub {^(#[^\n]*\n)+} $text "" text

set lines [list "# Written by flow/view_abstract.tcl, with antenna data from flow/view_antenna.tcl, from the final database"]
set pin ""
foreach line [split [string trimright $text \n] \n] {
  lappend lines $line
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
  } elseif {$line eq "    USE SIGNAL ;"} {
    if {![info exists figures($pin)]} {
      error "$abstract has signal pin $pin, which the database lacks"
    }
    foreach figure $figures($pin) {
      lassign $figure kind layer area
      lappend lines "    $kind [area_text $area] LAYER $layer ;"
    }
    unset figures($pin)
  }
}
if {[array size figures]} {
  error "$abstract lacks the signal pins [lsort [array names figures]]"
}

set lef $build/views/hog_detector.lef
set channel [open $lef w]
puts $channel [join $lines \n]
close $channel
puts "wrote $lef"

set report $build/reports/view_antenna.txt
set channel [open $report w]
puts $channel [join [lsort -dictionary $report_lines] \n]
close $channel
puts "wrote $report"
