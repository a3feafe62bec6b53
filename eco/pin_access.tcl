# PIN ACCESS
# The ECO's router keeps every wire that it does not lay, so a cell that the ECO places needs a free landing on
# Metal2 above each pin. After a legalization, eco/pin_access.py lists the judged cells without one; each gets a
# placement blockage over its site and the movable cells are legalized again, up to eight rounds. The blockages go
# again afterwards. Returns the number of cells still without a landing.
#   work        path stem of the round's DEF and lists
#   unchanged   a dict of cell name to "master x y": a cell found there as it was is not judged; any other is
#   route_file  the nets that the router lays again, whose wires don't count
proc cell_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation]"
}

proc place_with_pin_access {work unchanged route_file} {
  set block [ord::get_db_block]
  set added {}
  set failing 0
  for {set round 1} {$round <= 8} {incr round} {
    set channel [open $work.cells w]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isBlock] || ([dict exists $unchanged $name] && [dict get $unchanged $name] eq [cell_state $inst])} {
        continue
      }
      puts $channel $name
    }
    close $channel
    write_def $work.def
    puts [exec $::env(PYTHON) eco/pin_access.py $work.def $::cell_lef $work.cells $route_file $work.txt]
    set channel [open $work.txt]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set failing [llength [lsearch -all -inline -not -exact $lines ""]]
    puts "pin access, round $round: $failing cells without a free Metal2 landing"
    if {$failing == 0 || $round == 8} {
      break
    }
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      lassign [split $line " "] name x1 y1 x2 y2
      lappend added [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    }
    detailed_placement
  }
  foreach blockage $added {
    odb::dbBlockage_destroy $blockage
  }
  file delete $work.def
  return $failing
}
