source flow/setup.tcl

# The views hold over a range of input transitions, the same on every input pin, clocks included. Its fast end is
# the edge of the port driver alone at the lightest pin, and its slow end that of the driver through the chip wire
# below at the heaviest pin.
set corner $::env(CORNER)
set spef $::env(SPEF)
set range_file $build/view_work/range_$corner.tcl

read_liberty $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $spef
read_constraints constraints/func.sdc

# CHIP WIRE
# The chip reaches each pin through at most 500 um of Metal3 from its last driver. Metal3 has the higher resistance
# and capacitance of the two pin layers. Its capacitance is scaled to the corner as the block's own extraction is.
source $::platform_dir/setRC.tcl
set wire_length 500.0
set wire_layer [[ord::get_db_tech] findLayer Metal3]
set scene [lindex [sta::parse_scenes_or_all {}] 0]
set wire_resistance [expr {[est::layer_resistance $wire_layer $scene] * $wire_length * 1e-6}]
set wire_capacitance [expr {[est::layer_capacitance $wire_layer $scene] * $wire_length * 1e-6 * $rc_scale($corner)}]
puts [format "chip wire: %.0f um of Metal3, %.1f ohm, %.1f fF" $wire_length $wire_resistance [expr {$wire_capacitance * 1e15}]]

proc port_edges {} {
  set edges {}
  set scenes [sta::parse_scenes_or_all {}]
  foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach transition {rise fall} {
      set edge [$vertex slew_scenes_string $transition $scenes max 0 6]
      if {![string is double -strict $edge]} {
        error "no edge read at [get_full_name $port]: $edge"
      }
      dict lappend edges [get_full_name $port] $edge
    }
  }
  return $edges
}

# FAST END
# The driver of the functional constraints, sg13g2_buf_4 with an ideal input edge, right at the pin.
set fastest 1e30
dict for {name edges} [port_edges] {
  foreach edge $edges {
    if {$edge < $fastest} {
      set fastest $edge
      set fastest_port $name
    }
  }
}

# SLOW END
# The wire's capacitance loads the driver, and its resistance slows the edge further on the way to the pin, as a
# single pole at the Elmore delay (20 to 80%). The driver keeps its ideal input edge: one as slow as the result
# moves the slow end by under 2 ps, which the rounding covers.
set pin_capacitance {}
foreach port [all_inputs] {
  dict set pin_capacitance [get_full_name $port] [[get_nets [get_full_name $port]] capacitance $scene max]
}
set_load [expr {$wire_capacitance * 1e12}] [all_inputs]
# A load set after the parasitics is timed only once they are read again.
read_spef $spef
set slowest 0.0
dict for {name edges} [port_edges] {
  set elmore [expr {$wire_resistance * ($wire_capacitance / 2 + [dict get $pin_capacitance $name]) * 1e9}]
  foreach edge $edges {
    set far [expr {sqrt($edge ** 2 + (log(4) * $elmore) ** 2)}]
    if {$far > $slowest} {
      set slowest $far
      set slowest_port $name
      set slowest_driver $edge
    }
  }
}

# RANGE
# The fast end is rounded down to 1 ps and the slow end up to 10 ps.
set transition_min [expr {floor($fastest * 1000) / 1000}]
set transition_max [expr {ceil($slowest * 100) / 100}]
file mkdir [file dirname $range_file]
set channel [open $range_file w]
puts $channel [format "set transition_min %.3f" $transition_min]
puts $channel [format "set transition_max %.3f" $transition_max]
close $channel
puts [format "fast end %.4f ns at %s, slow end %.4f ns at %s (driver %.4f ns), range %.3f to %.3f ns" \
  $fastest $fastest_port $slowest $slowest_port $slowest_driver $transition_min $transition_max]
puts "wrote $range_file"
