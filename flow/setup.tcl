source flow/kit.tcl

set top hog_detector
set build $::env(BUILD)
file mkdir $build/reports

# Inputs with no input delay, each bounded by set_max_delay in every mode
set asynchronous_inputs {rst_n ring_rst_n}

# SCAN PLAN
set scan_chains 8
set core_scan_chains {0 1 2 3 4 5 6}
set ring_scan_chains {7}

# ROUTING
# Signals use Metal1 to TopMetal1. TopMetal2 is reserved for the supply pins.
set signal_layers Metal1-TopMetal1
set clock_layers Metal2-TopMetal1

proc read_libraries {} {
  global corner_names cell_lib macro_libs
  define_corners {*}$corner_names
  foreach corner $corner_names {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc apply_routing_settings {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Metal1 carries the rails and cell pins, and a crowded Metal2 slows detailed routing.
  set_global_routing_layer_adjustment Metal1 0.8
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

  source $::platform_dir/setRC.tcl
}

# Object queries in the SDC fail when they match nothing, and the originals come back afterwards.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
  puts "read $sdc"
}

# An endpoint listed by check_setup fails unless it is an unstitched scan input or has a bounded path.
proc check_constraints {stage} {
  global build asynchronous_inputs
  set report $build/reports/${stage}_check_setup.txt
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel

  set problems {}
  set kind ""
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "*input port* missing set_input_delay*" $kind] && $name in $asynchronous_inputs} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $kind]} {
      set pin [sta::find_pin $name]
      if {[string match */SCD $name] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 1e29} {
        continue
      }
    }
    lappend problems "$kind: $name"
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    error "check_setup found [llength $problems] problems, listed in $report"
  }
  puts "check_setup: clean apart from unstitched scan inputs and bounded asynchronous inputs"
}

# Macros are placed, fixed, inside the core, on the manufacturing grid, unrotated and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "$name is oriented [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $boxes] != 14} {
    lappend problems "[expr {[llength $boxes] / 2}] macros found, 7 expected"
  }
  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
  puts "macros: 7 legal"
}

# Every supply pin of every instance is on VDD or VSS, and each supply passes the grid check. Before placement the
# check covers the fixed instances alone.
proc check_supplies {{placed 1}} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "[llength $problems] unconnected supply pins, first [lrange $problems 0 9]"
  }
  set scope [expr {$placed ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$scope -error_file $::build/reports/grid_$net.rpt
  }
  puts "supplies: every supply pin connected, VDD and VSS grids pass"
}

# Functional constraints hold scan_en at 0, and a constant net gets no repair. After the tree the flow frees it
# against the mean register arrival, so that hold repair covers the shift paths along the chains. Its arrival at the
# ring flops is bounded by one shift period, as in the shift constraints.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set core_edge [at_mean_arrival clk]
  set_input_delay {*}$core_edge -max 5.0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
}

# EXTRACTION
# The kit's rules are nominal. Sign-off reads the slow corner at maximum RC and the fast one at minimum RC, which
# here is the coupling and ground capacitance scaled by 1.12 and 0.88, so each corner gets its own SPEF. adjust_rc
# scales the extracted values, not the last adjustment, so each corner's factor is applied as it stands.
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
proc extract_corners {name} {
  global build corner_names rc_scale
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  foreach corner $corner_names {
    adjust_rc -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
    write_spef $build/${name}_$corner.spef
  }
}

proc read_corner_parasitics {name} {
  global build corner_names
  foreach corner $corner_names {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}
