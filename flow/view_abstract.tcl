source flow/setup.tcl

read_db $build/final.odb
file mkdir $build/view_work

# NETLISTS
write_verilog $build/views/hog_detector.v
write_verilog -include_pwr_gnd $build/views/hog_detector_power.v

# ABSTRACT
# The bloated abstract obstructs every routing layer over the whole block and gives the TopMetal2 straps as the VDD
# and VSS pins. TopMetal2 carries only the chip's supply, so its obstruction is dropped and the chip can join the
# straps and route its own supply over the block.
set raw $build/view_work/hog_detector_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set text [read $channel]
close $channel

set obstruction_pattern {\n    LAYER TopMetal2 ;\n     RECT  [^\n]*;}
if {[regexp -all $obstruction_pattern $text] != 1} {
  error "$raw has no single TopMetal2 obstruction"
}
regsub $obstruction_pattern $text "" text
foreach net {VDD VSS} use {POWER GROUND} {
  if {![regexp "PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal2 ;" $text]} {
    error "$raw has no $net pin on TopMetal2"
  }
}

set lef $build/views/hog_detector.lef
set channel [open $lef w]
puts $channel "# Written by flow/view_abstract.tcl from the final database"
puts -nonewline $channel $text
close $channel
puts "wrote $lef"
