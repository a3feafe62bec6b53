source flow/setup.tcl
source eco/pin_access.tcl

# One round of repair: REPAIR_FROM is the database that it reads with its extraction (routed or repaired), REPAIR_TO
# the stem of what it writes: the edited DEF and the nets whose pins changed, which eco/held_route.tcl then routes.
# The second round starts from the first one's routed result, whose wires the first round could only estimate.
set eco $build/eco
set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)
read_db $eco/$from.odb
read_libraries

# Fill cells make way for repair, ahead of the first timing update.
remove_fillers

set ::clock_tree_built 1
read_constraints constraints/func.sdc
apply_routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
free_scan_enable

# The shift constraints take scan_en from the mean register arrival, which reads up to 50 ps later at the fast
# corner with both corners in one session, so hold is repaired with scan_en 0.15 ns earlier, as in the release.
set_input_delay {*}[at_mean_arrival clk] -min -0.15 [get_ports scan_en]

# EXTRACTED TIMING
# Placement estimates come first, so that every net that repair changes is estimated again from its new pins. Left
# without them, a changed net has no wire at all in the resizer's view.
estimate_parasitics -placement
foreach corner $corner_names {
  read_spef -corner $corner $eco/${from}_$corner.spef
}

proc report_slack {channel stage} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $channel [format "%-8s %-5s %-6s worst slack %8.3f ns   total negative slack %10.3f ns" \
        $stage $corner $check $worst $total]
    }
  }
}
set summary [open $eco/reports/${to}_summary.txt w]
report_slack $summary $from

# START CELLS
# Cells of the start database keep their places. The resizer has no switch that leaves given cells at their size
# without also refusing buffers in front of them, so a start cell that repair widens into its neighbour gets its
# master back afterwards. The patch's own cells and earlier repair cells may grow and move.
set start_names {}
set channel [open $eco/start.net]
while {[gets $channel line] >= 0} {
  if {[string match "inst *" $line]} {
    dict set start_names [lindex [split $line " "] 1] 1
  }
}
close $channel
set kept {}
set masters {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    lappend kept $inst
    dict set masters $inst [$inst getMaster]
  }
}
puts "start cells kept in place: [llength $kept] of [llength [$block getInsts]]"

# Each net's pins, with their cells' masters and places, for the nets to route again: a net whose cell was resized
# or moved is routed again too.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entry [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      string cat [$inst getName] / [[$iterm getMTerm] getName] " " [cell_state $inst]
    }]
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
set unchanged {}
foreach inst [$block getInsts] {
  dict set unchanged [$inst getName] [cell_state $inst]
}

# The nets and cells before any edit of this round.
set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

# ANTENNAS
# A net that kept its wires while losing pins can break an antenna rule. Diodes join such nets, which are then
# routed again with the rest; the held route repairs the antennas of the nets that it lays. This comes before any
# other edit, since the check reads the routed wires and a net that repair adds has none.
set diodes_before [llength [$block getInsts]]
if {[check_antennas -report_file $eco/reports/${to}_start_antennas.txt]} {
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}
puts "antenna diodes on the incoming wires: [expr {[llength [$block getInsts]] - $diodes_before}]"

# REPAIR
# Slew and capacitance, then hold, then setup against the extracted corners, with the release's margins. Setup
# repair removes no buffer, since every buffer of the start database stays.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.04
# The second round repairs setup to 0.36 ns, above release 1.1's worst slack of 0.342 ns, so that no path that the
# patch's wires slowed stays below the release's worst.
set setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# RECORD DATA PATH
# The worst path into the registered record data runs through start cells of one drive strength that drive long
# wires (in run 11 a nand3_1 into 70 fF and an a22oi_1 into 98 fF, with output slews of 0.97 and 1.35 ns), so a few
# femtofarads of coupling from the patch's wires moved it by tens of picoseconds, and the resizer's own rebuffering
# fails on them (RSZ-0075). While that path's slack is below REPAIR_RECORD_SLACK, each driver on it with an output
# slew above 0.6 ns gets a buffer that takes all of its loads; the start cells keep their masters and places. The
# marker adds no logic to the path, and the buffers are timing repair cells like those above.
set record_pins [get_pins {record_data*/D}]
if {[llength $record_pins] != 64} {
  error "[llength $record_pins] record data registers, 64 expected"
}
set record_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $record_pins] 0]
  set slack [expr {1e9 * [$path slack]}]
  if {$slack >= $::env(REPAIR_RECORD_SLACK)} {
    break
  }
  set slow {}
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 0.6} {
      lappend slow $pin
    }
  }
  puts [format "record data path, pass %d: slack %+.3f ns, %d drivers with an output slew above 0.6 ns" \
    $pass $slack [llength $slow]]
  if {![llength $slow]} {
    break
  }
  foreach pin $slow {
    incr record_buffers
    set inst [[sta::sta_to_db_pin $pin] getInst]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
      -location [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}] \
      -buffer_name ${to}_record_buffer_$record_buffers -net_name ${to}_record_net_$record_buffers
  }
}
set path [lindex [find_timing_paths -path_delay max -scenes slow -to $record_pins] 0]
puts $summary [format "record data path: %d buffers, estimated slack %+.3f ns" $record_buffers [expr {1e9 * [$path slack]}]]

# RESIZED CELLS
# A kept cell whose new master reaches into another kept cell takes its old master back. Such a cell is then set
# dont_touch and setup repair runs again, so that it finds another move for the path (a buffer, or a neighbour that
# grows), up to three times; a start cell that the last of them widens takes its old master back without one. In run 12 three start cells of the second round took their old masters back, among
# them the nor2_1 that drives queue entry 0's clock-gate enable, and the path through it ended 0.2 ns below what
# the repair had reached.
proc restore_start_masters {} {
  set rows {}
  foreach inst $::kept {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set restored {}
  foreach inst $::kept {
    set master [dict get $::masters $inst]
    if {[$inst getMaster] eq $master} {
      continue
    }
    incr ::resized
    set box [$inst getBBox]
    set clear [expr {[$box xMax] <= [[$::block getCoreArea] xMax]}]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right other
      if {$other ne $inst && $left < [$box xMax] && [$box xMin] < $right} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      $inst swapMaster $master
      lappend restored $inst
    }
  }
  return $restored
}
set resized 0
set restored [restore_start_masters]
set untouched {}
for {set pass 1} {$pass <= 3 && [llength $restored]} {incr pass} {
  foreach inst $restored {
    set_dont_touch [get_cells [$inst getName]]
    lappend untouched $inst
  }
  puts "setup repair again with [llength $untouched] start cells held at their masters"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  set restored [restore_start_masters]
}
foreach inst $untouched {
  unset_dont_touch [get_cells [$inst getName]]
}
set restored [expr {[llength $untouched] + [llength $restored]}]
puts "resized kept cells: $resized, of which $restored took their old master back"

# LEGALIZATION
# Only the cells that this round added, and the patch's or earlier repair's cells that it resized, may move. Every
# other cell is locked, since a cell that legalization shifts takes its nets back to the router.
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $unchanged $name]} {
    continue
  }
  if {![dict exists $start_names $name] && [lindex [dict get $unchanged $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
# Repair cells keep off the routed Metal1 wiring, as the patch's cells do (eco/eco_place.tcl), and need a free
# Metal2 landing above each pin (eco/pin_access.tcl).
write_def $eco/${to}_wires.def
exec $::env(PYTHON) eco/wire_blockages.py $eco/${to}_wires.def $eco/${to}_wires.txt
set blockages {}
set channel [open $eco/${to}_wires.txt]
while {[gets $channel line] >= 0} {
  lassign $line x1 y1 x2 y2
  lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
close $channel
detailed_placement
file delete $eco/${to}_wires.def

# NETS TO ROUTE
# Every net whose pins, or whose cells' masters or places, changed. The list is written before the pin access
# rounds, which judge against the wires of every other net, and again after them.
# A net that the resizer tried and put back can come back without its wire (run 12's second round: 11 nets at start
# cells resized and given their old master again), so every net of two pins or more without a wire joins too.
proc changed_nets {} {
  set names {}
  dict for {name pins} [net_pins] {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
      dict set names $name 1
    }
  }
  set ::nets_without_wire 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [dict exists $names [$net getName]]} {
      continue
    }
    dict set names [$net getName] 1
    incr ::nets_without_wire
  }
  return [dict keys $names]
}
proc write_list {path names} {
  set channel [open $path w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}
write_list $eco/${to}_route_nets.txt [changed_nets]
set access [place_with_pin_access $eco/${to}_access $unchanged $eco/${to}_route_nets.txt]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
set touched [changed_nets]
write_list $eco/${to}_route_nets.txt $touched
global_connect
check_supplies
check_macros

# The held route takes it from here (eco/held_route.tcl), and the final stage of the flow after the last round.
write_def $eco/${to}_edit.def

puts $summary [format "cells added %d, nets to route again %d (%d of them unchanged but without a wire), cells without a free Metal2 landing %d" \
  [expr {[llength [$block getInsts]] - $cells_before}] [llength $touched] $nets_without_wire $access]
close $summary
puts [exec cat $eco/reports/${to}_summary.txt]
