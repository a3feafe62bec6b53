source flow/setup.tcl

# The placed design by default; CHECK_ODB names another database, such as a deliberately broken copy.
set placed_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/placed.odb"}]
read_db $placed_odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set results {}
proc judge {name passed detail} {
  global results
  lappend results [list $name $passed $detail]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# UTILIZATION AT FLOORPLAN
# The floorplan database holds the scan netlist in the outline that it fixed.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan.odb
set area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
judge "utilization at floorplan" [expr {abs($utilization - 48.0) <= 0.5}] [format "%.2f %% (48 +/- 0.5)" $utilization]

# The die outline fixed at RTL freeze
set outline [format "%.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
judge "die outline" [expr {$outline eq "2647.68 x 1765.26"}] "$outline um (2647.68 x 1765.26)"

set ratio [expr {double([$die dx]) / [$die dy]}]
judge "die aspect ratio" [expr {abs($ratio - 1.5) <= 0.001}] [format "%.4f (1.5)" $ratio]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set spread [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]}]
judge "uniform margin" [expr {$spread <= 0.48 * $dbu}] "[lmap margin $margins { microns $margin }] um"

# MACROS
# Top row R0 facing south, bottom row and CH1 MX facing north, each flush with its core edges.
set layout {
  u_ch0 R0 {west north}
  u_tb0 R0 {north}
  u_tb1 R0 {north}
  u_ch1 MX {west}
  u_lb  MX {west south}
  u_wa0 MX {south}
  u_wa1 MX {south}
}
set flush_tolerance [expr {int(0.42 * $dbu)}]
set banks {}
foreach {wrapper orient edges} $layout {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    judge "macro $wrapper" 0 "[llength $matches] instances found"
    continue
  }
  set inst [lindex $matches 0]
  lappend banks $inst
  set box [$inst getBBox]
  judge "macro $wrapper orientation" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient] ($orient)"
  judge "macro $wrapper fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
  set gaps {}
  foreach edge $edges {
    switch $edge {
      west { lappend gaps [expr {[$box xMin] - [$core xMin]}] }
      east { lappend gaps [expr {[$core xMax] - [$box xMax]}] }
      south { lappend gaps [expr {[$box yMin] - [$core yMin]}] }
      north { lappend gaps [expr {[$core yMax] - [$box yMax]}] }
    }
  }
  set flush [expr {[tcl::mathfunc::max 0 {*}$gaps] <= $flush_tolerance && [tcl::mathfunc::min 0 {*}$gaps] >= 0}]
  judge "macro $wrapper flush $edges" $flush "[lmap gap $gaps { microns $gap }] um from the edges"
}
set other_macros [expr {-[llength $banks]}]
foreach inst [$block getInsts] {
  incr other_macros [[$inst getMaster] isBlock]
}
judge "no other macros" [expr {$other_macros == 0}] "$other_macros unplanned"

# KEEP-OUTS
# No standard cell reaches into 40 um on a bank's pin side or 10 um on its other sides.
set pin_halo [expr {40 * $dbu}]
set side_halo [expr {10 * $dbu}]
set intruders {}
set keepouts {}
foreach inst $banks {
  set box [$inst getBBox]
  set below [expr {[$inst getOrient] eq "R0" ? $pin_halo : $side_halo}]
  set above [expr {[$inst getOrient] eq "R0" ? $side_halo : $pin_halo}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $side_halo}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $side_halo}] [expr {[$box yMax] + $above}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders "[$inst getName] near $name"
    }
  }
}
judge "macro keep-outs" [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside, [lrange $intruders 0 2]"

# PIN SIDES
# Pixels west, detections east, the ring north beside TB1, clocks, resets and scan south beside WA1.
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set east_gap [expr {[tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]]}]
set sides {
  west  {pix_*}
  east  {det_*}
  north {ring_*}
  south {clk rst_n scan_*}
}
foreach {side patterns} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set listed 0
    foreach pattern $patterns {
      incr listed [string match $pattern $name]
    }
    if {[$bterm getSigType] in {POWER GROUND} || !$listed} {
      continue
    }
    incr count
    set placed_side [pin_side $bterm]
    set x [[lindex [$bterm getBPins] 0] getBBox]
    if {$placed_side ne $side || ($side in {north south} && [$x xMin] < $east_gap)} {
      lappend wrong "$name ($placed_side)"
    }
  }
  judge "pins $patterns on the $side edge" [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] misplaced [lrange $wrong 0 2]"
}

# SCAN
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  }
}
judge "every flop is a scan flop" [expr {[llength $plain] == 0 && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain"

set ports_missing {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend ports_missing $port
    }
  }
}
judge "scan ports for $scan_chains chains" [expr {[llength $ports_missing] == 0}] "missing: $ports_missing"

set plan_file $build/reports/scan_plan.txt
set lengths {}
set clocks {}
if {[file exists $plan_file]} {
  set channel [open $plan_file]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign $line chain clock - - length
    dict set clocks $chain $clock
    dict set lengths $chain $length
  }
  close $channel
}
set planned [expr {[dict size $clocks] == $scan_chains}]
foreach chain $core_scan_chains {
  set planned [expr {$planned && [dict exists $clocks $chain] && [dict get $clocks $chain] eq "clk"}]
}
foreach chain $ring_scan_chains {
  set planned [expr {$planned && [dict exists $clocks $chain] && [dict get $clocks $chain] eq "ring_clk"}]
}
judge "chain plan: 0-6 on clk, 7 on ring_clk" $planned $clocks
set core_lengths [lmap chain $core_scan_chains { expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0} }]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
judge "clk chains balanced within 10%" [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "$shortest to $longest flops"

# Every scan enable pin is reached from the scan_en port through buffers alone.
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set enables_off 0
set checked_nets {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  if {$net eq "NULL"} {
    incr enables_off
    continue
  }
  if {![dict exists $checked_nets [$net getName]]} {
    dict set checked_nets [$net getName] [driven_from_port $net scan_en]
  }
  incr enables_off [expr {![dict get $checked_nets [$net getName]]}]
}
judge "scan enable reaches every SCE pin" [expr {$enables_off == 0}] "$enables_off pins not on the scan_en tree"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge "signal routing layers" [expr {"$min_layer-$max_layer" eq $signal_layers && $max_layer eq "TopMetal1"}] "$min_layer-$max_layer ($signal_layers)"
set supply_pin_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
judge "supply pins on TopMetal2 alone" [expr {[dict keys $supply_pin_layers] eq "TopMetal2"}] [dict keys $supply_pin_layers]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge "no signal pin on TopMetal2" [expr {[llength $high_pins] == 0}] $high_pins

# RESULT
set report [open $build/reports/check_floorplan.txt w]
set passed 0
set failed 0
foreach result $results {
  lassign $result name ok detail
  puts $report [format "%-4s %-44s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  incr [expr {$ok ? "passed" : "failed"}]
}
puts $report "$passed passed, $failed failed"
close $report
puts [exec cat $build/reports/check_floorplan.txt]
if {$failed} {
  error "floorplan check: $failed failed"
}
