package require json

set build $::env(BUILD)
set report_file $::env(CHECK_REPORTS)/scan.txt
set work $::env(CHECK_WORK)/scan
file mkdir [file dirname $report_file] $work

proc fail {message} {
  global report_file
  set channel [open $report_file w]
  puts $channel "FAIL: $message"
  close $channel
  puts stderr "check_scan: FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach tool {yosys iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

set design_file [open $::env(DESIGN_JSON)]
set top [dict get [json::json2dict [read $design_file]] top]
close $design_file

# CHAIN REPORTS
# The summary gives each chain's clock and length, the order file each flop from scan_in to scan_out.
set netlist [expr {[info exists ::env(SCAN_NETLIST)] ? $::env(SCAN_NETLIST) : "$build/final.v"}]
set summary_file $build/reports/scan_chains.txt
set order_file $build/reports/scan_chain_order.txt
set expected_chains 8

set lengths {}
set clocks {}
foreach line [lrange [split [string trim [read_file $summary_file]] \n] 1 end] {
  if {![regexp {^(\d+)\s+(clk|ring_clk)\s+(\d+)\s} $line -> chain clock length]} {
    fail "unreadable line in $summary_file: $line"
  }
  dict set lengths $chain $length
  dict set clocks $chain $clock
}
if {[dict size $lengths] != $expected_chains} {
  fail "$summary_file lists [dict size $lengths] chains, not $expected_chains"
}

set order {}
foreach line [split [string trim [read_file $order_file]] \n] {
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    fail "unreadable line in $order_file: $line"
  }
  if {![dict exists $lengths $chain]} {
    fail "$order_file names chain $chain, which the summary does not list"
  }
  set flops [expr {[dict exists $order $chain] ? [dict get $order $chain] : {}}]
  if {$position != [llength $flops]} {
    fail "$order_file gives position $position of chain $chain out of sequence"
  }
  dict lappend order $chain [string map {\\ {}} $name]
}
dict for {chain length} $lengths {
  set listed [expr {[dict exists $order $chain] ? [llength [dict get $order $chain]] : 0}]
  if {$listed != $length} {
    fail "chain $chain is $length flops long in the summary and $listed in the order file"
  }
}

# NETLIST
# Every scan flop of the netlist must be on exactly one chain, and every chain flop must be in the netlist.
set netlist_text [read_file $netlist]
if {![regexp -line "^module $top\\M" $netlist_text]} {
  fail "$netlist holds no module $top"
}
set netlist_flops {}
foreach {- cell name} [regexp -all -line -inline {^\s*(sg13g2_sdf\w+)\s+\\?(\S+)\s*\(} $netlist_text] {
  dict set netlist_flops $name $cell
}
set plain_flops [regexp -all -line -inline {^\s*sg13g2_df\w+\s+\S+} $netlist_text]
unset netlist_text
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops of the netlist have no scan input, first [lindex $plain_flops 0]"
}
set chained {}
dict for {chain flops} $order {
  foreach name $flops {
    if {![dict exists $netlist_flops $name]} {
      fail "chain $chain flop $name is not a scan flop of $netlist"
    }
    if {[dict exists $chained $name]} {
      fail "$name is on chains [dict get $chained $name] and $chain"
    }
    dict set chained $name $chain
  }
}
set unchained {}
foreach name [dict keys $netlist_flops] {
  if {![dict exists $chained $name]} {
    lappend unchained $name
  }
}
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops of the netlist are on no chain, first [lrange $unchained 0 4]"
}

# CHAIN DESCRIPTION FOR THE BENCH
set channel [open $work/scan_chains.svh w]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
puts $channel "localparam int CHAINS = $expected_chains;"
puts $channel "localparam int LONGEST_CHAIN = $longest;"
set start 0
for {set chain 0} {$chain < $expected_chains} {incr chain} {
  dict set values chain_length $chain [dict get $lengths $chain]
  dict set values chain_on_ring $chain [expr {[dict get $clocks $chain] eq "ring_clk"}]
  dict set values chain_start $chain $start
  incr start [dict get $lengths $chain]
}
foreach {function kind} {chain_length int chain_on_ring bit chain_start int} {
  puts $channel "function automatic $kind ${function}(input int chain);"
  puts $channel "  case (chain)"
  dict for {chain value} [dict get $values $function] {
    puts $channel "    $chain: return $value;"
  }
  puts $channel "    default: return 0;"
  puts $channel "  endcase"
  puts $channel "endfunction"
}
puts $channel "wire \[[expr {$start - 1}]:0\] flop_state;"
set index 0
for {set chain 0} {$chain < $expected_chains} {incr chain} {
  foreach name [dict get $order $chain] {
    puts $channel "assign flop_state\[$index\] = dut.\\$name .Q;"
    incr index
  }
}
close $channel

# CELL MODELS
# Cells come from the Liberty functions, whose flops take their data with nonblocking assignments, so a flop behind
# more clock buffers still samples the old value of its neighbour. The kit's Verilog flops are primitives that
# update at once, which loses bits along a chain whose leaves sit at different depths. Liberty has no function for
# the clock gate, so its model is the kit's, copied at run time.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_models $work/cells.v
if {![file readable $cell_liberty]} {
  fail "missing $cell_liberty"
}
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $cell_models" \
      > $work/cells.log 2>@1}]} {
  fail "yosys could not write the cell models, see $work/cells.log"
}
set kit_cells [read_file $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
set gate_start [string first "module sg13g2_slgcp_1 " $kit_cells]
set gate_end [string first endmodule $kit_cells $gate_start]
if {$gate_start < 0 || $gate_end < 0} {
  fail "the kit's Verilog has no sg13g2_slgcp_1"
}
set gate_model [string range $kit_cells $gate_start [expr {$gate_end + [string length endmodule] - 1}]]
set channel [open $work/clock_gate.v w]
puts $channel "`timescale 1ns/10ps"
puts $channel $gate_model
close $channel

set sram_dir $kit/sg13g2_sram/verilog
set sram_models [list \
  $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v]

# COMPILE AND SHIFT
set binary $work/scan.vvp
set compile_log $work/compile.log
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -I $work -s scan_tb -o $binary checks/scan_tb.sv $netlist $cell_models \
      $work/clock_gate.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v {*}$sram_models > $compile_log 2>@1}]} {
  fail "Icarus could not compile the netlist and bench, see $compile_log"
}
set run_log $work/simulation.log
if {[catch {exec timeout 3600 vvp -n $binary > $run_log 2>@1}]} {
  fail "the simulation stopped abnormally, see $run_log"
}
set lines [split [string trim [read_file $run_log]] \n]
set verdict [lsearch -inline -regexp $lines {^SCAN (PASS|FAIL)}]

# REPORT
# Content and break lines name the flop from the order file.
set channel [open $report_file w]
puts $channel "Scan shift simulation of $netlist (Icarus, cells from Liberty functions)"
puts $channel "scan_mode = 1, scan_en = 1, clk and ring_clk at 40 ns, chains from $order_file"
puts $channel ""
foreach line $lines {
  if {[regexp {^(content|break): chain (\d+) position (\d+) (.*)$} $line -> kind chain position rest]} {
    set line "$kind: chain $chain position $position ([lindex [dict get $order $chain] $position]) $rest"
  }
  if {[regexp {^(chain \d+:|output:|content:|break:)} $line]} {
    puts $channel $line
  }
}
if {$verdict eq "SCAN PASS"} {
  puts $channel PASS
} elseif {$verdict eq ""} {
  puts $channel "FAIL: the simulation gave no verdict, see $run_log"
} else {
  puts $channel "FAIL: [regsub {^SCAN FAIL: } $verdict {}]"
}
close $channel
puts [exec cat $report_file]
if {$verdict ne "SCAN PASS"} {
  exit 1
}
