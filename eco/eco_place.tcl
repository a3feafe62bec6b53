source flow/setup.tcl

source eco/pin_access.tcl

set eco $build/eco
read_db $eco/patched.odb
read_libraries
set block [ord::get_db_block]

set new_cells {}
set channel [open $eco/plan/new_cells.txt]
foreach line [split [string trim [read $channel]] \n] {
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new cell $name is not in the database"
  }
  lappend new_cells $inst
}
close $channel

# FILLERS OUT
remove_fillers

# CENTROIDS
# Each new cell goes to the mean of the pins that it connects to, new cells by their latest place. Nets of more than
# 16 pins (resets, scan enable) and clock nets would pull everything to the middle, so they are left out.
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
  dict set place $inst {}
}
proc pin_point {iterm} {
  global place
  set inst [$iterm getInst]
  if {[dict exists $place $inst]} {
    return [dict get $place $inst]
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $others] > 16} {
        continue
      }
      foreach other $others {
        set point [pin_point $other]
        if {$point ne {}} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set place $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# Cells with nothing but large nets (a new flop between reset, scan enable and clock) take their clock leaf's place.
foreach inst $new_cells {
  set point [dict get $place $inst]
  if {$point eq {}} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set driver [[$clock getNet] getFirstOutput]
      set point [pin_point $driver]
    } else {
      set point $middle
    }
  }
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Every start cell is locked while the new cells find free sites, and gets its own status back afterwards.
set statuses {}
set unchanged {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set unchanged [$inst getName] [cell_state $inst]
    dict set statuses $inst [$inst getPlacementStatus]
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
# Placement blockages over the routed Metal1 wiring keep the new cells off it, so that the router need not rip up a
# start net whose wire lies where a new cell's pins would land. They are taken away again once the cells are legal.
set blockages {}
set channel [open $::env(WIRE_BLOCKAGES)]
while {[gets $channel line] >= 0} {
  lassign $line x1 y1 x2 y2
  lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
close $channel
puts "placement: [llength $blockages] blockages over routed Metal1"
detailed_placement
# The router keeps every other wire where it is, so a new cell also needs a free landing on Metal2 above each pin
# (eco/pin_access.py). A cell without one gets a blockage over its site and is legalized again, up to eight times.
set access [place_with_pin_access $eco/placed_access $unchanged $eco/route_nets.txt]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

set moved 0
set total 0.0
set worst 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $place $inst] px py
  if {$px eq ""} {
    continue
  }
  set master [$inst getMaster]
  set distance [expr {(abs($x + [$master getWidth] / 2 - $px) + abs($y + [$master getHeight] / 2 - $py)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "placement: %d new cells, mean distance from their centroid %.1f um, largest %.1f um" \
  [llength $new_cells] [expr {$total / max(1, [llength $new_cells])}] $worst]

# Fill cells come back in the final stage; the held route reads the placed cells from the DEF.
check_placement -verbose
global_connect
check_supplies
check_macros

write_db $eco/placed.odb
write_def $eco/placed.def
puts "placement: $access new cells without a free Metal2 landing"
