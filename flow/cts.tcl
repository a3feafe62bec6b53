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

# CLOCK WIRE PARASITICS
# The kit's clock wire resistance is that of Metal2 and Metal3, but the router takes long clock wires higher. With
# Metal4's resistance and capacitance the placement estimate ranks the gated trees as the extracted layout of run 05
# does (0.03 ns rms in mean arrival against 0.10), so the builder and the balancing steps below work from it.
set_wire_rc -clock -layer Metal4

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

# CLOCK LEAVES
# The builder gives a register with no neighbour inside the cluster diameter no leaf buffer, so it hangs on a branch
# net one stage early, and below 200 sinks it does not cluster at all, so a sparse group such as the ring output
# flops can share a leaf buffer 800 um away. Each such register gets a leaf buffer beside it at the tree's own depth:
# a register on a branch net gets one of its own, and a group over 200 um from its leaf buffer gets a copy of that
# buffer fed from the same parent net, or the buffer itself when it has no near sinks.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_limit [expr {200 * $dbu}]
set group_diameter [expr {100 * $dbu}]
set leaf_buffers 0

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

proc add_leaf_buffer {master parent sinks} {
  global block leaf_buffers
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [iterm_location $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set name clock_leaf_$leaf_buffers
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $parent
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  incr leaf_buffers
}

set clock_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend clock_nets $net
  }
}

foreach net $clock_nets {
  set driver [$net getFirstOutput]
  set sinks {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr branches
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }

  if {$branches} {
    foreach sink $sinks {
      if {[string match sg13g2_*df* [[[$sink getInst] getMaster] getName]]} {
        add_leaf_buffer $leaf_master $net [list $sink]
      }
    }
    continue
  }

  set driver_location [iterm_location $driver]
  set far {}
  foreach sink $sinks {
    if {[distance [iterm_location $sink] $driver_location] > $leaf_limit} {
      lappend far $sink
    }
  }
  if {![llength $far]} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[llength $far] == [llength $sinks] && [llength $sinks] <= 8} {
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [iterm_location $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $driver_inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    puts "[$driver_inst getName] moves to its [llength $sinks] sinks"
    continue
  }
  set parent [[$driver_inst findITerm A] getNet]
  while {[llength $far]} {
    set seed [iterm_location [lindex $far 0]]
    set group {}
    set rest {}
    foreach sink $far {
      if {[llength $group] < 8 && [distance [iterm_location $sink] $seed] <= $group_diameter} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    if {[load_count $parent] >= 8} {
      error "[$parent getName] has no room for a copy of [$driver_inst getName]"
    }
    add_leaf_buffer [$driver_inst getMaster] $parent $group
    puts "[$driver_inst getName] is copied for [llength $group] sinks [format %.0f [expr {[distance $seed $driver_location] / double($dbu)}]] um away"
  }
}
puts "clock leaf buffers added: $leaf_buffers"
detailed_placement
estimate_parasitics -placement

# CLOCK GATE LATENCY
# The builder balances the gated trees against the register tree in whole delay buffers, which in run 05 left the
# lane trees 0.5 ns ahead of the histogram trees. Each tree root (every clock gate, and the register tree's root
# buffer) gets delay buffers at its clock input until the mean arrival of its flops is within half a buffer delay of
# the latest tree's. The register tree of clk holds a quarter of the flops and spreads 0.25 ns by itself around the
# macros, so its 32 branches at the builder's fifth level are balanced as trees of their own. The balancing itself
# runs after the bank taps.
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set delay_buffers 0
set delay_removed 0

proc tree_root {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [$inst findITerm CLK]
    }
    if {[string match clkbuf_regs_* [$inst getName]] || [string match clkbuf_5_*_clk_regs [$inst getName]]} {
      return [$inst findITerm A]
    }
    set iterm [$inst findITerm A]
  }
}

proc root_arrival {root} {
  get_property [sta::find_pin "[[$root getInst] getName]/[[$root getMTerm] getName]"] arrival_max_rise
}

proc delay_root {root} {
  global block delay_master delay_buffers
  set name clock_gate_delay_$delay_buffers
  set buffer [odb::dbInst_create $block $delay_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set input [$root getNet]
  $root disconnect
  $root connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $input
  lassign [iterm_location $root] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr delay_buffers
  return $buffer
}

proc remove_delay {root buffer} {
  set input [[$buffer findITerm A] getNet]
  set net [$root getNet]
  $root disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $root connect $input
  incr ::delay_removed
}

proc tree_arrivals {clock} {
  set trees {}
  foreach pin [register_clock_pins $clock] {
    dict lappend trees [tree_root $pin] [get_property $pin arrival_max_rise]
  }
  return $trees
}

proc latest_tree_mean {clock} {
  tcl::mathfunc::max {*}[lmap arrivals [dict values [tree_arrivals $clock]] { expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]} }]
}

# Every tree that is short gets one buffer a round, and a buffer that moves its tree away from the goal comes out.
proc balance_trees {} {
  set goals {}
  foreach clock {clk ring_clk} {
    set trees [tree_arrivals $clock]
    set means [dict map {root arrivals} $trees { expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]} }]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict for {root mean} $means {
      dict set goals $root [expr {[root_arrival $root] + $target - $mean}]
      puts [format "%-9s %-45s %5d flops  mean arrival %.3f ns, %.3f ns short" $clock [[$root getInst] getName] \
        [llength [dict get $trees $root]] $mean [expr {$target - $mean}]]
    }
  }

  set pending [dict keys $goals]
  while {[llength $pending]} {
    set trials {}
    foreach root $pending {
      dict set trials $root [list [root_arrival $root] [delay_root $root]]
    }
    estimate_parasitics -placement
    set pending {}
    set removed 0
    dict for {root trial} $trials {
      lassign $trial before buffer
      set goal [dict get $goals $root]
      if {abs($goal - [root_arrival $root]) < abs($goal - $before)} {
        lappend pending $root
      } else {
        remove_delay $root $buffer
        incr removed
      }
    }
    if {$removed} {
      estimate_parasitics -placement
    }
  }
  dict for {root goal} $goals {
    puts [format "%-45s ends %+.3f ns from its goal" [[$root getInst] getName] [expr {[root_arrival $root] - $goal}]]
  }
  puts "clock gate delay buffers: [expr {$::delay_buffers - $::delay_removed}]"
  detailed_placement
  estimate_parasitics -placement
}

# BANK CLOCK TAPS
# Bank inputs need up to 1.05 ns of hold at the slow corner, so each bank clock pin is fed about 0.7 ns ahead of the
# mean register arrival. The address and write paths have the setup slack to absorb it, and the bank reads gain.
# That mean is the latest tree's, since every tree is brought to it once the banks hang.
set bank_lead 0.7
set register_arrival [latest_tree_mean clk]
set bank_target [expr {$register_arrival - $bank_lead}]
puts [format "registers on clk: mean arrival %.3f ns at the slow corner, bank clock target %.3f ns" $register_arrival $bank_target]

# Taps are the builder's buffers of the ungated clk tree, found from the port, that can take one more load. The leaf
# and delay buffers added above are passed over, since a bank on one of them would shift a single tree.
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
      if {[string match clock_* [$inst getName]]} {
        lappend next [[$inst findITerm X] getNet]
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

# BALANCE
# After the banks, whose loads shift the trees they hang on
balance_trees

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
