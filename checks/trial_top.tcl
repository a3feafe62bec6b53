set build $::env(BUILD)
set report_file $::env(CHECK_REPORTS)/trial_top.txt
file mkdir [file dirname $report_file]
set lines {}
set failures 0

proc fail {message} {
  global report_file lines
  set channel [open $report_file w]
  puts $channel [join [concat $lines [list "FAIL: $message"]] \n]
  close $channel
  puts stderr "check_trial_top: FAIL: $message"
  exit 1
}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc miss {line} {
  global failures
  note "FAIL: $line"
  incr failures
}

# RESULT OF THE TRIAL
# The result must come from the LEF under test as it is now.
set lef $::env(TRIAL_TOP_LEF)
set result_file $build/trial_top/result.txt
set odb_file $build/trial_top/trial_top.odb
foreach path [list $lef $result_file $odb_file] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
set channel [open $result_file]
set result {}
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  dict set result [lindex $line 0] [lrange $line 1 end]
}
close $channel
foreach key {lef lef_sha256 pins global_route_seconds detailed_route_seconds detailed_route violations} {
  if {![dict exists $result $key]} {
    fail "$result_file has no $key line"
  }
}
set lef_hash [lindex [exec sha256sum $lef] 0]
if {[dict get $result lef_sha256] ne $lef_hash} {
  fail "the trial was built from [dict get $result lef] with another content than $lef; run make trial_top"
}
note "LEF under test: $lef (sha256 [string range $lef_hash 0 11])"

# ROUTER
set route_state [dict get $result detailed_route]
set violations [dict get $result violations]
note "global route [dict get $result global_route_seconds] s, detailed route [dict get $result detailed_route_seconds] s"
if {[lindex $route_state 0] ne "finished"} {
  miss "the detailed router stopped: [lrange $route_state 1 end]"
} elseif {![string is integer -strict $violations]} {
  miss "unreadable violation count $violations"
} elseif {$violations != 0} {
  miss "the detailed router ends with $violations violations"
} else {
  note "detailed route: finished with 0 violations"
}

# PINS OF THE BLOCK
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set instance [$block findInst hog]
if {$instance eq "NULL"} {
  fail "$odb_file has no block instance hog"
}
set master [$instance getMaster]
lassign [$instance getLocation] origin_x origin_y
if {[$instance getOrient] ne "R0"} {
  fail "the block is placed [$instance getOrient], not R0"
}
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$mterm getName]
  }
}
set pin_figures [dict get $result pins]
note "pins: [llength $signal_pins] signal pins in the LEF, [lindex $pin_figures 0] nets in the trial ([join [lmap {side count} [lrange $pin_figures 1 end] { string cat "$count $side" }] {, }])"
if {[llength $signal_pins] == 0 || [llength $signal_pins] != [lindex $pin_figures 0] || [llength $signal_pins] != [llength [$block getNets]]} {
  miss "[llength $signal_pins] signal pins, [lindex $pin_figures 0] recorded and [llength [$block getNets]] nets in the trial"
}

# OBSTRUCTIONS OF THE BLOCK
# In top-level coordinates, by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
}

# CONNECTIVITY
# Each net's wire shapes and via layers are joined where they touch on a layer. The net is connected when one group
# of them touches both the top port and the block pin, each on its own layer.
proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Squared distance between two rectangles, 0 when they touch
proc distance_squared {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  expr {$dx * $dx + $dy * $dy}
}

set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set connected 0
set unrouted {}
set unreached {}
set close_wires {}
foreach name $signal_pins {
  set net [$block findNet $name]
  set iterm [$instance findITerm $name]
  if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net || [llength [$net getBTerms]] != 1} {
    lappend unrouted "$name (no net from a top port to the pin)"
    continue
  }

  # terminals
  set bterm [lindex [$net getBTerms] 0]
  set port_box [lindex [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] 0]
  set port [list [[$port_box getTechLayer] getName] [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]]
  set pin_box [lindex [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] { $mpin getGeometry }]] 0]
  set pin [list [[$pin_box getTechLayer] getName] [expr {[$pin_box xMin] + $origin_x}] [expr {[$pin_box yMin] + $origin_y}] \
    [expr {[$pin_box xMax] + $origin_x}] [expr {[$pin_box yMax] + $origin_y}]]

  # wire shapes, one group for each via
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set via_shapes {}
        foreach box [$via getBoxes] {
          lappend via_shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend shapes $via_shapes
      } else {
        lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  if {![llength $shapes]} {
    lappend unrouted $name
    continue
  }

  # groups that touch on a layer take the lowest label among them
  set count [llength $shapes]
  set labels [lsearch -all [lrepeat $count x] x]
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        if {[lindex $labels $i] == [lindex $labels $j]} {
          continue
        }
        foreach a [lindex $shapes $i] {
          foreach b [lindex $shapes $j] {
            if {[lindex $a 0] eq [lindex $b 0] && [touches [lrange $a 1 end] [lrange $b 1 end]]} {
              set low [expr {min([lindex $labels $i], [lindex $labels $j])}]
              lset labels $i $low
              lset labels $j $low
              set changed 1
            }
          }
        }
      }
    }
  }

  # terminals reached by one group
  set at_port {}
  set at_pin {}
  foreach group $shapes label $labels {
    foreach box $group {
      if {[lindex $box 0] eq [lindex $port 0] && [touches [lrange $box 1 end] [lrange $port 1 end]]} {
        lappend at_port $label
      }
      if {[lindex $box 0] eq [lindex $pin 0] && [touches [lrange $box 1 end] [lrange $pin 1 end]]} {
        lappend at_pin $label
      }
    }
  }
  set joined 0
  foreach label $at_port {
    if {$label in $at_pin} {
      set joined 1
    }
  }
  if {$joined} {
    incr connected
  } else {
    if {[llength $at_port] && [llength $at_pin]} {
      lappend unreached "$name (port and pin in separate pieces)"
    } elseif {[llength $at_pin]} {
      lappend unreached "$name (top port not reached)"
    } elseif {[llength $at_port]} {
      lappend unreached "$name (block pin not reached)"
    } else {
      lappend unreached "$name (neither terminal reached)"
    }
  }

  # clearance to the obstructions
  # OpenROAD's router lets a wire abut a block's obstruction where the wire meets a pin on the block edge, but a
  # tool that reads the obstruction as metal of another net sees a short there. Each wire is therefore held to its
  # layer's minimum spacing from the obstruction here.
  foreach group $shapes {
    foreach box $group {
      set layer_name [lindex $box 0]
      if {![dict exists $obstructions $layer_name]} {
        continue
      }
      set spacing [[$tech findLayer $layer_name] getSpacing]
      foreach obstruction [dict get $obstructions $layer_name] {
        set distance [expr {sqrt([distance_squared [lrange $box 1 end] $obstruction])}]
        if {$distance < $spacing} {
          lappend close_wires [format "%s on %s at %.3f um" $name $layer_name [expr {$distance / [$tech getDbUnitsPerMicron]}]]
          break
        }
      }
    }
  }
}

# VERDICT
note "nets routed with both terminals joined: $connected of [llength $signal_pins]"
if {[llength $unrouted]} {
  miss "[llength $unrouted] nets unrouted: [lrange $unrouted 0 9]"
}
if {[llength $unreached]} {
  miss "[llength $unreached] nets leave a terminal unreached: [lrange $unreached 0 9]"
}
note "wire shapes closer to the block's obstruction than their layer's spacing: [llength $close_wires]"
if {[llength $close_wires]} {
  miss "[llength $close_wires] wire shapes touch the block's obstruction or come closer than their layer's spacing, first [lrange $close_wires 0 4]"
}

set channel [open $report_file w]
puts $channel [join $lines \n]
puts $channel [expr {$failures ? "FAIL: $failures of the trial's figures missed" : "PASS"}]
close $channel
exit [expr {$failures ? 1 : 0}]
