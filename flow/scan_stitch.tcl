source flow/setup.tcl

read_db $build/placed.odb
read_libraries
read_constraints constraints/func.sdc
apply_routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FLOPS BY CLOCK
proc scan_flops_on {clock} {
  set flops {}
  foreach cell [get_cells [all_registers -edge_triggered -clock $clock]] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend flops [sta::sta_to_db_inst $cell]
    }
  }
  return $flops
}
set core_flops [scan_flops_on clk]
set ring_flops [scan_flops_on ring_clk]

# Neither end of a chain may be a synchronizer's first stage or a reset synchronizer stage: the scan ports would
# then join a crossing that must stay a plain flop pair.
set synchronizer_stages {}
foreach cell [get_cells -quiet {*_sync.stage1* *reset_sync.stage*}] {
  dict set synchronizer_stages [[sta::sta_to_db_inst $cell] getName] 1
}
puts "synchronizer stages kept off the chain ends: [dict size $synchronizer_stages]"

# CHAIN ORDER
# Flops are taken in columns 40 um wide, north in one column and south in the next, and the sequence is cut into
# chains of equal length. Neighbours in a chain are then a few rows apart.
set column_width [expr {40 * $dbu}]
proc snake_order {flops} {
  global column_width
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $entry 2
  }]
}

proc is_synchronizer {inst} {
  return [dict exists $::synchronizer_stages [$inst getName]]
}

# A synchronizer flop at an end trades places with the nearest ordinary flop of its chain.
proc clear_chain_ends {chain} {
  set first [lsearch -exact [lmap inst $chain { is_synchronizer $inst }] 0]
  if {$first < 0} {
    error "a scan chain holds only synchronizer flops"
  }
  if {$first > 0} {
    set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
  }
  set last [lindex [lsearch -all -exact [lmap inst $chain { is_synchronizer $inst }] 0] end]
  if {$last < [llength $chain] - 1} {
    set chain [linsert [lreplace $chain $last $last] end [lindex $chain $last]]
  }
  return $chain
}

proc split_chains {flops count} {
  set ordered [snake_order $flops]
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$total / $count + ($i < $total % $count)}]
    lappend chains [clear_chain_ends [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
  return $chains
}

set chains {}
foreach chain $core_scan_chains flops [split_chains $core_flops [llength $core_scan_chains]] {
  dict set chains $chain $flops
}
foreach chain $ring_scan_chains flops [split_chains $ring_flops [llength $ring_scan_chains]] {
  dict set chains $chain $flops
}

# STITCHING
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# New port buffers start at the port and are legalized with the rest.
proc place_at_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

dict for {chain flops} $chains {
  # scan input: a buffer at the port drives the first flop
  set bterm [$block findBTerm scan_in\[$chain\]]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in\[$chain\]]
    $bterm connect $port_net
  }
  if {[llength [$port_net getITerms]] != 0} {
    error "scan_in\[$chain\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  place_at_port $buffer $bterm
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous

  foreach inst $flops {
    set scan_pin [$inst findITerm SCD]
    if {[$scan_pin getNet] ne "NULL"} {
      error "[$inst getName]/SCD is connected already"
    }
    $scan_pin connect $previous
    set previous [output_net $inst]
  }

  # scan output: the port buffer that drove the RTL's constant 0 now takes the last flop
  set bterm [$block findBTerm scan_out\[$chain\]]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set constant_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$constant_net ne "NULL" && [llength [$constant_net getITerms]] == 1} {
    set tie [[lindex [$constant_net getITerms] 0] getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] was driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant_net
  }
}

# STITCH CHECKS
set open_pins {}
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin ne "NULL" && [$scan_pin getNet] eq "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend open_pins [$inst getName]
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] scan flops are on no chain: [lrange $open_pins 0 9]"
}
set core_lengths [lmap chain $core_scan_chains { llength [dict get $chains $chain] }]
if {[tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths]} {
  error "clk chains are unbalanced: $core_lengths"
}

# CHAIN REPORTS
# The summary gives each chain's ends, and the order file every flop from scan_in to scan_out.
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-12s %-12s %-s" chain clock length "scan in" "scan out" "first flop / last flop"]
set order [open $build/reports/scan_chain_order.txt w]
dict for {chain flops} $chains {
  set clock [expr {$chain in $core_scan_chains ? "clk" : "ring_clk"}]
  puts $report [format "%-6d %-9s %7d  %-12s %-12s %s" $chain $clock [llength $flops] "scan_in\[$chain\]" \
    "scan_out\[$chain\]" "[[lindex $flops 0] getName] / [[lindex $flops end] getName]"]
  set position 0
  foreach inst $flops {
    puts $order "$chain $position [$inst getName]"
    incr position
  }
}
close $order
close $report
puts [exec cat $build/reports/scan_chains.txt]

# PORT NETS
# The chain ends reach the south-east scan pins over long nets, which repair buffers.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
check_constraints stitched

write_db $build/stitched.odb
