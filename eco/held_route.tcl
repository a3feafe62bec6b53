source flow/setup.tcl

# HELD ROUTE
# The detailed router rips up and lays again any net near a new wire, and neither the FIXED wire type nor
# dont_touch stops it. So the ECO routes in a scratch database read from the DEF of the edited database: every net
# that keeps its wires becomes a special net whose shapes are special wires, which the routers route around and never
# move, and only the listed nets are laid. eco/splice_def.py then takes their wiring, and any antenna diodes, back
# into the edited DEF.
#   HELD_DEF     the edited database's DEF, without fill cells
#   HELD_NETS    the nets to route, one a line; their wires in HELD_DEF are dropped
#   HELD_PATCHES the RECT patches of HELD_DEF's nets (eco/held_patches.py)
#   HELD_ROUTED  the scratch DEF written here, and HELD_ROUTED.nets, the nets routed
#   HELD_END_ITER, HELD_RELEASE  see ROUTE below
#   HELD_NAME    the name of the reports under $build/eco/reports
set eco $build/eco
set name $::env(HELD_NAME)
set drc_report $eco/reports/${name}_drc.rpt
file delete $drc_report

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(HELD_DEF)
read_libraries
set block [ord::get_db_block]

set route {}
set channel [open $::env(HELD_NETS)]
foreach net_name [split [string trim [read $channel]] \n] {
  if {$net_name ne ""} {
    dict set route $net_name 1
  }
}
close $channel

# KEPT WIRES AS SPECIAL WIRES
set held 0
set cleared 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $route [$net getName]]} {
    dict set route [$net getName] 2
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
# The wire paths leave out the router's RECT patches, which eco/held_patches.py lists from the same DEF.
set tech [ord::get_db_tech]
set patches 0
set channel [open $::env(HELD_PATCHES)]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] net_name layer_name x1 y1 x2 y2
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "a RECT patch names net $net_name, which is not in the DEF"
  }
  if {![$net isSpecial]} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "a RECT patch of $net_name is on layer $layer_name, which the kit does not have"
  }
  odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x1 $y1 $x2 $y2 NONE
  incr patches
}
close $channel
set missing [dict keys [dict filter $route value 1]]
if {[llength $missing]} {
  error "[llength $missing] nets to route are not in the DEF, such as [lindex $missing 0]"
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets with two pins or more have no wire and are not listed, such as [lindex $unrouted 0]"
}
puts "held route: [dict size $route] nets to route ($cleared had wires), $held nets held with $patches RECT patches"

# Every cell stays where it is; antenna diodes find free sites.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# ROUTE
# With HELD_END_ITER above 0, the route and each antenna repair stop after that many iterations. If markers are
# left there with kept nets at them, those nets are written to HELD_RELEASE and no DEF is written: eco/held_route.sh
# then routes again from the start with them listed too, since a kept net at a marker is one that the new wires need
# moved. Otherwise the route runs to its end.
apply_routing_settings
global_route -congestion_report_file $eco/reports/${name}_congestion.rpt
set route_options [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]

proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  close $channel
  return [dict keys $names]
}

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^violation type:} [exec cat $report]]
}

# Kept signal nets named by a marker, or, where a marker names only routed and supply nets, those with a shape
# within 1.5 um of it.
proc kept_nets_at_markers {report} {
  set release {}
  foreach net_name [marker_nets $report] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      error "a marker names net $net_name, which is not in the database"
    }
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend release $net_name
    }
  }
  if {[llength $release] || ![file exists $report]} {
    return $release
  }
  set margin [expr {int(1.5 * [$::block getDbUnitsPerMicron])}]
  set boxes {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      set dbu [$::block getDbUnitsPerMicron]
      lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
        [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    }
  }
  close $channel
  foreach net [$::block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set near 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend release [$net getName]
    }
  }
  return $release
}

proc route_step {end_iter} {
  if {$end_iter > 0} {
    detailed_route {*}$::route_options -droute_end_iter $end_iter
  } else {
    detailed_route {*}$::route_options
  }
}

# ANTENNAS
# A diode needs a new route of its net, so each round of repair is followed by another detailed route.
# The legalizer that places the diodes sees cells, not wires, and the router treats a diode's pin and a held wire as
# two fixed shapes that it never checks against each other: in run 12 a diode landed on a held Metal1 wire and left
# a short that only sign-off found. So each diode keeps off every held Metal1 shape, by placement blockages that
# stand while the diodes are placed.
proc held_metal1_blockages {} {
  set blockages {}
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  foreach net [$::block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {[$via getBottomLayer] ne $metal1} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $metal1} {
          continue
        }
        lappend blockages [odb::dbBlockage_create $::block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $blockages
}

proc repair_antenna_rounds {end_iter} {
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
      break
    }
    set before [llength [$::block getInsts]]
    set blockages [held_metal1_blockages]
    puts "held route: [llength $blockages] held Metal1 shapes kept free of diodes"
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    incr added [expr {[llength [$::block getInsts]] - $before}]
    route_step $end_iter
  }
  return $added
}

proc release_and_exit {report end_iter} {
  set release [kept_nets_at_markers $report]
  puts "held route: [count_markers $report] markers after $end_iter iterations, [llength $release] kept nets at them"
  if {[llength $release]} {
    set channel [open $::env(HELD_RELEASE) w]
    foreach net_name $release {
      puts $channel $net_name
    }
    close $channel
    exit
  }
}

set end_iter $::env(HELD_END_ITER)
route_step $end_iter
set diodes 0
if {$end_iter > 0} {
  if {[count_markers $drc_report]} {
    release_and_exit $drc_report $end_iter
    detailed_route {*}$route_options
  }
  set diodes [repair_antenna_rounds $end_iter]
  if {[count_markers $drc_report]} {
    release_and_exit $drc_report $end_iter
    detailed_route {*}$route_options
  }
} else {
  set diodes [repair_antenna_rounds 0]
}
set antennas [check_antennas -report_file $eco/reports/${name}_antennas.txt]

set markers [count_markers $drc_report]
write_def $::env(HELD_ROUTED)
set channel [open $::env(HELD_ROUTED).nets w]
foreach net_name [dict keys $route] {
  puts $channel $net_name
}
close $channel
set summary [open $eco/reports/${name}_summary.txt w]
puts $summary "held route: [dict size $route] nets routed, $held nets held, $diodes antenna diodes,\
  DRC markers $markers, antenna violations $antennas"
close $summary
puts [exec cat $eco/reports/${name}_summary.txt]
if {$markers || $antennas} {
  error "the held route leaves $markers DRC markers and $antennas antenna violations"
}
