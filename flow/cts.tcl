source flow/setup.tcl

read_db $build/stitched.odb
read_libraries
read_constraints constraints/func.sdc
apply_routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# BANK CLOCK PINS
# The banks leave the tree builder, which would balance them with the registers. They are hung on earlier taps of
# the finished tree instead.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk"} {
      error "[$inst getName]/A_CLK is not on clk"
    }
    $pin disconnect
    lappend bank_pins $pin
  }
}

# CLOCK TREES
# The kit's fanout limit of 8 holds for clock nets too, so leaf clusters take at most 8 sinks, clock gates included.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers 100 \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

# PROPAGATED CLOCKS
# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
free_scan_enable

# Late arrival of a clock rise at a timer pin, at the slow corner unless a scene is named
proc clock_arrival {pin {scene slow}} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> path_scene] && $path_scene eq $scene} {
      set arrival [sta::time_sta_ui [$path arrival]]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
  }
  $paths finish
  return $latest
}

# Flops only: the banks are registers to the timer too.
proc register_clock_pins {clock} {
  set flops {}
  foreach cell [get_cells [all_registers -edge_triggered -clock $clock]] {
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
      lappend flops $cell
    }
  }
  return [get_pins -of_objects $flops -filter is_clock]
}

proc mean_register_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
    set total [expr {$total + [clock_arrival $pin $scene]}]
    incr count
  }
  return [expr {$total / $count}]
}

# BANK CLOCK TAPS
# Bank inputs need up to 1.05 ns of hold at the slow corner, so each bank clock pin is fed about 0.7 ns ahead of the
# mean register arrival. The address and write paths have the setup slack to absorb it, and the bank reads gain.
set bank_lead 0.7
set register_arrival [mean_register_arrival clk slow]
set bank_target [expr {$register_arrival - $bank_lead}]
puts [format "registers on clk: mean arrival %.3f ns at the slow corner, bank clock target %.3f ns" $register_arrival $bank_target]

# Taps are the buffers of the ungated clk tree, found from the port, that can take one more load.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {[llength [$output getITerms]] < 8} {
        lappend taps $inst
      }
      lappend next $output
    }
  }
  set nets $next
}
puts "clock taps with room for a bank: [llength $taps]"

# The tap is chosen by its arrival plus the expected delay of a local buffer and 0.4 ns/mm of wire to it, and taps
# over 600 um away are penalized. A second pass corrects the buffer's delay by what the first one measured.
# Arrivals are read before any pin moves.
set local_buffer [[ord::get_db] findMaster sg13g2_buf_8]
proc tap_arrivals {} {
  global taps
  set arrivals {}
  foreach inst $taps {
    dict set arrivals $inst [clock_arrival [sta::find_pin [$inst getName]/X]]
  }
  return $arrivals
}

proc tap_distance {pin inst} {
  lassign [$pin getAvgXY] - pin_x pin_y
  lassign [$inst getLocation] x y
  return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
}

proc choose_tap {pin buffer_delay arrivals} {
  global bank_target
  set best ""
  set best_error 1e9
  dict for {inst arrival} $arrivals {
    set distance [tap_distance $pin $inst]
    set error [expr {abs($arrival + $buffer_delay + 0.0004 * $distance - $bank_target) + 0.0005 * max(0, $distance - 600)}]
    if {$error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  return $best
}

proc hang_bank {pin tap} {
  global block local_buffer
  set macro [[$pin getInst] getName]
  set buffer [$block findInst ${macro}_clock_buffer]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $local_buffer ${macro}_clock_buffer]
    set net [odb::dbNet_create $block ${macro}_clock]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [[$tap findITerm X] getNet]
  puts "$macro hangs on [$tap getName]"
}

set arrivals [tap_arrivals]
set choices [lmap pin $bank_pins { choose_tap $pin 0.12 $arrivals }]
foreach pin $bank_pins tap $choices {
  hang_bank $pin $tap
}
detailed_placement
estimate_parasitics -placement

set arrivals [tap_arrivals]
set buffer_delays {}
foreach pin $bank_pins {
  set macro [[$pin getInst] getName]
  set tap [[[[$block findInst ${macro}_clock_buffer] findITerm A] getNet] getFirstOutput]
  set local_delay [expr {[clock_arrival [sta::find_pin $macro/A_CLK]] - [dict get $arrivals [$tap getInst]]}]
  lappend buffer_delays [expr {$local_delay - 0.0004 * [tap_distance $pin [$tap getInst]]}]
}
set choices [lmap pin $bank_pins buffer_delay $buffer_delays { choose_tap $pin $buffer_delay $arrivals }]
foreach pin $bank_pins tap $choices {
  hang_bank $pin $tap
}
detailed_placement
estimate_parasitics -placement

# FAR CLOCK SINKS
# Where sinks are sparse the tree builder can give a leaf buffer a flop far away (a ring output flop beside its
# pin, 850 um off), whose clock edge then breaks the clock slew limit. Each sink over 250 um from its leaf driver
# gets a buffer of its own beside it, driven from the same leaf net.
set far_limit [expr {250 * $dbu}]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
      continue
    }
    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block $local_buffer far_clock_buffer_$far_buffers]
    set local_net [odb::dbNet_create $block far_clock_$far_buffers]
    $local_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $local_net
    [$buffer findITerm X] connect $local_net
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$name gets its own clock buffer, [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] um from [[$driver getInst] getName]"
    incr far_buffers
  }
}
puts "far clock sinks buffered: $far_buffers"
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold are repaired over both corners. The hold margin is small, since the extracted parasitics of the
# final layout leave little difference to these estimates.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# EXIT CHECKS
global_connect
check_supplies
check_macros
estimate_parasitics -placement
check_constraints cts

write_db $build/cts.odb

# REPORTS
report_cts -out_file $build/reports/cts_tree.txt
report_clock_skew > $build/reports/cts_skew.txt
report_clock_latency >> $build/reports/cts_skew.txt

set report [open $build/reports/cts_clocks.txt w]
foreach clock {clk ring_clk} {
  foreach scene $corner_names {
    set arrivals [lmap pin [register_clock_pins $clock] { clock_arrival $pin $scene }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-9s %-5s registers %5d   arrival mean %6.3f  min %6.3f  max %6.3f ns" $clock $scene \
      [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
puts $report ""
puts $report [format "%-22s %-5s %9s %9s %9s" bank corner "A_CLK ns" "lead ns" "hold ns"]
foreach pin $bank_pins {
  set macro [[$pin getInst] getName]
  foreach scene $corner_names {
    set mean [mean_register_arrival clk $scene]
    set arrival [clock_arrival [sta::find_pin $macro/A_CLK] $scene]
    set inputs [get_pins -quiet "$macro/A_ADDR* $macro/A_DIN* $macro/A_WEN $macro/A_MEN $macro/A_REN $macro/A_BM*"]
    set hold [tcl::mathfunc::min {*}[lmap input $inputs { get_property $input slack_min }]]
    puts $report [format "%-22s %-5s %9.3f %9.3f %9.3f" $macro $scene $arrival [expr {$mean - $arrival}] $hold]
  }
}
close $report
puts [exec cat $build/reports/cts_clocks.txt]

set summary [open $build/reports/cts_summary.txt w]
foreach corner $corner_names {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-5s %-6s worst slack %8.3f ns   total negative slack %10.3f ns" $corner $check $worst $total]
  }
}
close $summary
puts [exec cat $build/reports/cts_summary.txt]
report_design_area
