package require json

set report_file $::env(CHECK_REPORTS)/reset_x.txt
set work $::env(CHECK_WORK)/reset_x
file mkdir [file dirname $report_file] $work

proc fail {message} {
  global report_file
  set channel [open $report_file w]
  puts $channel "FAIL: $message"
  close $channel
  puts stderr "check_reset_x: FAIL: $message"
  exit 1
}

foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# SOURCES
set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]
set rtl_files [dict get $design files]
if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
  set rtl_files $::env(RTL_FILES)
}

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set kit_files [list \
  $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
set cell_library [list $cell_dir/sg13g2_stdcell.v $cell_dir/sg13g2_udp.v]
foreach path [concat $rtl_files $kit_files $cell_library] {
  if {![file readable $path]} {
    fail "missing source $path"
  }
}

# ICARUS REWRITES
# Icarus 13 cannot elaborate a variable index into a packed two-dimensional array that is followed by a part-select.
# The RTL is compiled from copies in which those selects are written out by case. Both keep the four-state result of
# the original: a write at an unknown index changes nothing, and a read there gives all X.
set rewrites {
  rtl/hog_gradient.sv
  {slot_word[slot][8 * column +: 8] <= pix_tdata;}
  {if (slot === 1'b0) slot_word[0][8 * column +: 8] <= pix_tdata; else if (slot === 1'b1) slot_word[1][8 * column +: 8] <= pix_tdata;}
  rtl/hog_gradient.sv
  {slot_word[data_slot][8 * data_phase +: 8]}
  {((data_slot === 1'b1) ? slot_word[1][8 * data_phase +: 8] : (data_slot === 1'b0) ? slot_word[0][8 * data_phase +: 8] : 8'bx)}
}
set compile_files {}
set applied {}
set rewritten {}
foreach path $rtl_files {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {target original replacement} $rewrites {
    if {$target ne $path && ![string match */$target $path]} {
      continue
    }
    set count [expr {([string length $text] - [string length [string map [list $original ""] $text]]) / [string length $original]}]
    if {$count == 0} {
      fail "the Icarus rewrite of $path no longer matches: $original"
    }
    set text [string map [list $original $replacement] $text]
    lappend applied "$path: $count x \"$original\""
    dict incr rewritten $target
  }
  set copy $work/[file tail $path]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend compile_files $copy
}

foreach {target original replacement} $rewrites {
  if {![dict exists $rewritten $target]} {
    fail "no source file of $::env(DESIGN_JSON) is $target, which the Icarus rewrites need"
  }
}

# COMPILE
# The bench comes first, so its timescale also holds for the RTL, which has none.
set binary $work/reset_x.vvp
set compile_log $work/compile.log
set command [list iverilog -g2012 -gno-assertions -DFUNCTIONAL -s reset_x_tb -o $binary checks/reset_x_tb.sv \
  {*}$compile_files {*}$kit_files]
foreach path $cell_library {
  lappend command -l $path
}
if {[catch {exec {*}$command > $compile_log 2>@1} message]} {
  fail "Icarus could not compile the RTL and bench, see $compile_log"
}
if {![file exists $binary]} {
  fail "Icarus wrote no simulation image, see $compile_log"
}

# SIMULATE
set run_log $work/simulation.log
if {[catch {exec timeout 300 vvp -n $binary > $run_log 2>@1} message]} {
  fail "the simulation stopped abnormally, see $run_log"
}
set channel [open $run_log]
set lines [split [string trim [read $channel]] \n]
close $channel
set verdict [lsearch -inline -regexp $lines {^RESET_X (PASS|FAIL)}]

set channel [open $report_file w]
puts $channel "Four-state reset simulation of $top from $::env(DESIGN_JSON) (Icarus, RTL with the kit's SRAM and clock gate models)"
puts $channel ""
puts $channel "Icarus rewrites of the RTL copies:"
foreach line $applied {
  puts $channel "  $line"
}
puts $channel ""
foreach line $lines {
  if {[regexp {^(reset:|watched:|last values:|status read:|unknown:)} $line]} {
    puts $channel $line
  }
}
if {$verdict eq "RESET_X PASS"} {
  puts $channel PASS
} elseif {$verdict eq ""} {
  puts $channel "FAIL: the simulation gave no verdict, see $run_log"
} else {
  puts $channel "FAIL: [regsub {^RESET_X FAIL: } $verdict {}]"
}
close $channel
puts [exec cat $report_file]
if {$verdict ne "RESET_X PASS"} {
  exit 1
}
