source flow/setup.tcl
source checks/parasitics.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Pin arrival properties give the worst over every loaded corner, so a session loads one corner alone.
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# The first session of a run at each corner extracts, and the others read its SPEF.
set unloaded [read_parasitics $::env(LAYOUT_SPEF) $corner]

set figures [open $::env(FIGURES) w]
puts $figures "parasitics $mode $corner $unloaded $rc_scale($corner)"

# AREAS
# Fill cells hold no logic, so they count as free core.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $figures [format "area core %.1f cells %.1f macros %.1f fill %.1f" $core_area $cell_area $macro_area $fill_area]

# CLOCK ARRIVALS
# Late rising arrivals at every register clock pin, flops and banks apart.
foreach clock {clk ring_clk} {
  set flop_arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts $figures "unknown $mode $corner $clock $name $arrival"
      continue
    }
    if {[string match RM_IHPSG13_* $cell]} {
      puts $figures [format "bank %s %s %s %s %s" $mode $corner $clock $name $arrival]
    } elseif {[string match sg13g2_*df* $cell]} {
      lappend flop_arrivals [list $arrival $name]
    } else {
      puts $figures "other $mode $corner $clock $name $cell"
    }
  }
  if {[llength $flop_arrivals] == 0} {
    puts $figures "flops $mode $corner $clock 0"
    continue
  }
  set sorted [lsort -real -index 0 $flop_arrivals]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts $figures [format "flops %s %s %s %d %s %.6f %s %s %s" $mode $corner $clock [llength $sorted] \
    $earliest [expr {$sum / [llength $sorted]}] $latest $earliest_pin $latest_pin]
}
close $figures
