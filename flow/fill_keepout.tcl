source flow/setup.tcl

# Fill beside a wire adds to its capacitance, which sign-off's extraction does not see. The nets of the functional
# paths at the slow corner that have less setup slack than the fill can cost are listed here with their wires, and
# fill.py keeps its metal fill away from them.
set threshold_ns 1.0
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
# Vias are left out, since the wire segments around them cover them.
set block [ord::get_db_block]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set keepout_list $build/fill_keepout.txt
set channel [open $keepout_list w]
set count 0
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $channel "[[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr count
    }
  }
}
close $channel
puts "wrote $count wire shapes to $keepout_list"
