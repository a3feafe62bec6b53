source flow/setup.tcl

# The arcs of a timing model do not follow the input slew, so each view is written at the edge that the port driver
# of the functional constraints gives at each input pin of the block at this corner.
set corner $::env(CORNER)
set spef $::env(SPEF)
set edges $build/view_work/edges_$corner.tcl

read_liberty $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $spef
read_constraints constraints/func.sdc

file mkdir [file dirname $edges]
set channel [open $edges w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set scenes [sta::parse_scenes_or_all {}]
  set rise_max [$vertex slew_scenes_string rise $scenes max 0 4]
  set fall_max [$vertex slew_scenes_string fall $scenes max 0 4]
  if {![string is double -strict $rise_max] || ![string is double -strict $fall_max]} {
    error "no edge read at $name: $rise_max $fall_max"
  }
  puts $channel [format "set_input_transition -rise %s \[get_ports {%s}\]" $rise_max $name]
  puts $channel [format "set_input_transition -fall %s \[get_ports {%s}\]" $fall_max $name]
}
close $channel
puts "wrote $edges"
