source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $top
set block [ord::get_db_block]

# SCAN REPLACEMENT
# The kit's scan flops keep the reset pin, so every flop has a twin. The grid must not exist yet, or scan_replace fails.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
if {[llength $plain_flops]} {
  error "[llength $plain_flops] flops have no scan twin: [lrange $plain_flops 0 9]"
}

# SCAN ENABLE
# Every scan flop takes the scan enable now, so that placement and repair see its tree. The chains are stitched by
# location after placement, and their SCD pins stay open until then.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  lappend scan_flops [$inst getName]
}
puts "scan flops: [llength $scan_flops]"

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block. Each pin gets its own, so that the outline counts
# them: every flop without a reset ties its reset pin high.
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# CHAIN PLAN
read_constraints constraints/func.sdc
set core_flops {}
set ring_flops {}
foreach inst [get_cells [all_registers -edge_triggered -clock clk]] {
  if {[string match sg13g2_sdf* [get_property $inst ref_name]]} {
    lappend core_flops [get_full_name $inst]
  }
}
foreach inst [get_cells [all_registers -edge_triggered -clock ring_clk]] {
  if {[string match sg13g2_sdf* [get_property $inst ref_name]]} {
    lappend ring_flops [get_full_name $inst]
  }
}
set unclocked [expr {[llength $scan_flops] - [llength $core_flops] - [llength $ring_flops]}]
if {$unclocked != 0} {
  error "$unclocked scan flops are on neither clk nor ring_clk, or on both"
}

set report [open $build/reports/scan_plan.txt w]
puts $report [format "%-6s %-9s %-12s %-12s %8s" chain clock "scan in" "scan out" flops]
set core_count [llength $core_flops]
set core_chain_count [llength $core_scan_chains]
foreach chain $core_scan_chains {
  set length [expr {$core_count / $core_chain_count + ($chain < $core_count % $core_chain_count)}]
  puts $report [format "%-6d %-9s %-12s %-12s %8d" $chain clk "scan_in\[$chain\]" "scan_out\[$chain\]" $length]
}
foreach chain $ring_scan_chains {
  puts $report [format "%-6d %-9s %-12s %-12s %8d" $chain ring_clk "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $ring_flops]]
}
close $report
puts [exec cat $build/reports/scan_plan.txt]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "chain $chain has no port $port"
    }
  }
}

write_db $build/scan.odb
write_verilog $build/scan.v
