yosys -import
source flow/kit.tcl

set top hog_detector
set build $::env(BUILD)
file mkdir $build/reports

# SOURCES
if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  package require json
  set design_file [open design.json]
  set rtl_files [dict get [json::json2dict [read $design_file]] files]
  close $design_file
}
puts "RTL files: $rtl_files"

read_liberty -lib -overwrite $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty -lib -overwrite $lib
}
read_slang --threads 4 --top $top --ignore-assertions -D SYNTHESIS {*}$rtl_files
hierarchy -check -top $top

# The kit clock gates are instantiated by hog_clock_gate and must survive flattening and cleanup.
setattr -set keep 1 t:sg13g2_slgcp_1

# RTL ARRAYS
# Arrays are mapped to flops word by word ahead of generic synthesis. Its memory passes would widen and
# merge the words, and the flops would no longer carry the RTL's names.
yosys proc
flatten
memory_collect
memory_map

# GENERIC SYNTHESIS
# The stock generic script with -keepdc on the opt passes. A flop with no reset matches the RTL only
# after its first load, so flops with the same input are not merged and flops with a constant input stay.
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -full -keepdc
techmap
opt -fast -keepdc
opt_clean -purge

# REGISTER NAMES
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# FLOPS
set dont_use_args [concat {*}[lmap cell $synth_dont_use_cells { list -dont_use $cell }]]
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
select -assert-none {t:$_*DFF*} {t:$_*SR_*} {t:$_*DLATCH*}

# LOGIC MAPPING
# ABC maps for delay and sizes gates against the 10 ns core clock. Its stock delay script gave slower logic on this kit.
setundef -zero
set constraint_file $build/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set delay_target 10000
set channel [open flow/abc_delay.script]
set abc_script [string map [list {{D}} $delay_target] [read $channel]]
close $channel
set channel [open $build/abc_delay.script w]
puts -nonewline $channel $abc_script
close $channel
abc -script $build/abc_delay.script -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraint_file -D $delay_target
splitnets
opt_clean -purge

# BUFFERS
# ABC buffers are dropped here, since repair_design buffers again from placed wire lengths.
proc count_cells {pattern} {
  return [llength [lsearch -all -inline -regexp [split [tee -q -s result.string select -list $pattern] \n] {\S}]]
}
set abc_cells [count_cells t:*]
set abc_buffers [count_cells t:sg13g2_buf_*]
techmap -map flow/remove_buffers.v t:sg13g2_buf_*
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

# CHECKS
tee -o $build/reports/synth_check.txt check -assert -mapped
select -assert-none {t:$_*}

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# CELL REPORT
tee -q -o $build/reports/synth_stat.txt stat -liberty $cell_lib(slow) {*}[concat {*}[lmap lib $macro_libs(slow) { list -liberty $lib }]]
set all_cells [count_cells t:*]
set buffers [count_cells t:sg13g2_buf_*]
set ties [count_cells t:sg13g2_tie*]
set flops [count_cells t:sg13g2_*df*]
set macros [count_cells t:RM_IHPSG13_*]
set clock_gates [count_cells t:sg13g2_slgcp_1]
set report [open $build/reports/synth_cells.txt w]
foreach {label value} [list \
    "cells after ABC" $abc_cells \
    "ABC buffers removed" $abc_buffers \
    "cells in netlist" $all_cells \
    "buffers" $buffers \
    "tie cells" $ties \
    "cells without buffers and ties" [expr {$all_cells - $buffers - $ties}] \
    "flops" $flops \
    "clock gates" $clock_gates \
    "macros" $macros] {
  puts $report [format "%-32s %8d" $label $value]
}
close $report
puts [exec cat $build/reports/synth_cells.txt]
