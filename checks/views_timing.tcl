source flow/setup.tcl

# One side, mode and corner a session: the flat final layout with the sign-off parasitics, or the Liberty view alone
# in a wrapper. Both read the view constraints, so the loads and the case analysis are the same.
set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set figures_file $::env(VIEWS_FIGURES)
set off_grid_file $::env(VIEWS_OFF_GRID)
set off_grid_loads $::env(VIEWS_LOADS)
file delete $figures_file $off_grid_file

read_liberty $cell_lib($corner)
if {$side eq "flat"} {
  foreach lib $macro_libs($corner) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
} else {
  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design hog_detector_view
}

# The bounds on crossings and resets are left out. A timing model has no exception, and a bound from one clock
# through a port would stand for that port's setup time on the layout side.
foreach command {set_max_delay set_false_path} {
  rename ::$command ::kept_$command
  proc ::$command {args} {}
}
read_constraints constraints/view_$mode.sdc
foreach command {set_max_delay set_false_path} {
  rename ::$command {}
  rename ::kept_$command ::$command
}

# PORT BUDGETS
# Every budget is set to 0 against its own clock with no uncertainty, so a slack reads directly as a figure: the setup
# time is the period less the setup slack, the hold time the negative hold slack, and the clock-to-output times the
# period less the setup slack and the hold slack. Each port's slack covers only the paths through it.
set clock_ports [get_ports {clk ring_clk}]
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_ports $port
  }
}
set periods {}
foreach clock [all_clocks] {
  set_clock_uncertainty 0.0 $clock
  dict set periods [get_name $clock] [get_property $clock period]
}
set port_clocks {}
foreach port [concat $data_ports [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "scan_mode" || ($mode eq "func" && $name eq "scan_en")} {
    continue
  }
  set clocks [expr {[string match ring_* $name] || $name eq "scan_in\[7\]" || $name eq "scan_out\[7\]" ? "ring_clk" : "clk"}]
  if {$name eq "scan_en"} {
    set clocks {clk ring_clk}
  }
  set add {}
  foreach clock $clocks {
    if {[get_property $port direction] eq "output"} {
      set_output_delay 0.0 -clock $clock {*}$add $port
    } else {
      set_input_delay 0.0 -clock $clock {*}$add $port
    }
    set add -add_delay
  }
  dict set port_clocks $name $clocks
}

# INPUT TRANSITIONS
# Both ends of the stated range on the data pins and on the clock pins, and the middle of the range on both, which
# lies between two points of the views' tables.
source $::env(VIEWS_RANGE)
set middle [expr {($transition_min + $transition_max) / 2}]
set settings {}
foreach {data_edge clock_edge} [list $transition_min $transition_min $transition_min $transition_max \
  $transition_max $transition_min $transition_max $transition_max $middle $middle] {
  lappend settings [format "data_%.4f_clock_%.4f" $data_edge $clock_edge] $data_edge $clock_edge
}

set lines {}
foreach {setting data_edge clock_edge} $settings {
  set_input_transition $data_edge $data_ports
  set_input_transition $clock_edge $clock_ports
  dict for {name clocks} $port_clocks {
    set port [get_ports $name]
    set period [dict get $periods [lindex $clocks 0]]
    set setup_slack [get_property $port slack_max]
    set hold_slack [get_property $port slack_min]
    # The resets have no hold arc in the views, since their synchronizers rule hold out.
    set reset [expr {$name in {rst_n ring_rst_n}}]
    if {$setup_slack >= 1e29 || (!$reset && $hold_slack >= 1e29)} {
      error "$name has no constrained path"
    }
    if {[get_property $port direction] eq "output"} {
      lappend lines [format "%s %s clock_to_output_max %.5f" $setting $name [expr {$period - $setup_slack}]]
      lappend lines [format "%s %s clock_to_output_min %.5f" $setting $name $hold_slack]
    } else {
      lappend lines [format "%s %s setup %.5f" $setting $name [expr {$period - $setup_slack}]]
      if {!$reset} {
        lappend lines [format "%s %s hold %.5f" $setting $name [expr {-$hold_slack}]]
      }
    }
  }
}

# LOADS OFF THE GRID
# Every output takes each load between two points of the tables' load axis in turn, at both ends and the middle of
# the transition range. The layout side reads its parasitics again after each load, because a load set once the
# design has been timed changes only part of the delay calculation.
set off_grid_lines {}
foreach load $off_grid_loads {
  set_load $load [all_outputs]
  if {$side eq "flat"} {
    read_spef $::env(VIEWS_SPEF)
  }
  foreach edge [list $transition_min $middle $transition_max] {
    set_input_transition $edge $data_ports
    set_input_transition $edge $clock_ports
    set setting [format "load_%.4f_data_%.4f_clock_%.4f" $load $edge $edge]
    dict for {name clocks} $port_clocks {
      set port [get_ports $name]
      if {[get_property $port direction] ne "output"} {
        continue
      }
      set setup_slack [get_property $port slack_max]
      set hold_slack [get_property $port slack_min]
      if {$setup_slack >= 1e29 || $hold_slack >= 1e29} {
        error "$name has no constrained path"
      }
      set period [dict get $periods [lindex $clocks 0]]
      lappend off_grid_lines [format "%s %s clock_to_output_max %.5f" $setting $name [expr {$period - $setup_slack}]]
      lappend off_grid_lines [format "%s %s clock_to_output_min %.5f" $setting $name $hold_slack]
    }
  }
}

set channel [open $figures_file w]
puts $channel [join $lines \n]
close $channel
set channel [open $off_grid_file w]
puts $channel [join $off_grid_lines \n]
close $channel
puts "[llength $lines] figures, [llength $off_grid_lines] at loads off the grid"
