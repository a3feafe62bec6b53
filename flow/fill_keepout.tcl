source flow/setup.tcl

# Fill beside a wire adds to its capacitance, which sign-off's extraction does not see. Two kinds of nets are listed
# here with their wires, and fill.py keeps its metal fill away from them: the nets of the functional paths at the
# slow corner that have less setup slack than the fill can cost, and the nets that break a slew or capacitance limit
# at the slow corner when their capacitance is raised by the most that grounded fill was seen to add to one net.
set threshold_ns 1.0
set fill_factor 1.9
set odb $build/final_unfilled.odb
set spef $build/final_slow.spef
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

read_db $odb
define_corners slow
read_liberty -corner slow $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_spef -corner slow $spef
read_constraints constraints/func.sdc
read_spef -corner slow $spef

# CRITICAL NETS
set nets [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint \
  -slack_max $threshold_ns]
foreach end $ends {
  foreach pin [[$end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
      dict set nets [sta::sta_to_db_net $net] 1
    }
  }
}
puts "[llength $ends] paths under $threshold_ns ns, [dict size $nets] nets"
if {[llength $ends] == 0} {
  error "no path under $threshold_ns ns"
}

# WIRES
# Every wire is read before extraction, which leaves the database without the router's patches. Vias are left
# out, since the wire segments around them cover them.
set block [ord::get_db_block]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  set boxes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes "[[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  dict set wires $net $boxes
}

# NETS NEAR THEIR LIMITS
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set scale [expr {$rc_scale(slow) * $fill_factor}]
adjust_rc -cc_factor $scale -gndc_factor $scale
set scaled_spef $build/fill_keepout_slow.spef
write_spef $scaled_spef
read_spef -corner slow $scaled_spef
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set limited 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [sta::find_pin $name]]
    if {$net ni {"" NULL}} {
      dict set nets [sta::sta_to_db_net $net] 1
      incr limited
    }
  }
}
puts "$limited pins over a slew or capacitance limit with $fill_factor times the capacitance, [dict size $nets] nets in all"

# KEEP-OUT LIST
set keepout_list $build/fill_keepout.txt
set channel [open $keepout_list w]
set count 0
foreach net [dict keys $nets] {
  if {[dict exists $wires $net]} {
    foreach box [dict get $wires $net] {
      puts $channel $box
      incr count
    }
  }
}
close $channel
puts "wrote $count wire shapes to $keepout_list"
