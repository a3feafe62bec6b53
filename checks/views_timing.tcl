source flow/setup.tcl

# One side, mode and corner a session: the flat final layout with the sign-off parasitics, or the Liberty view alone
# in a wrapper. Both read the view constraints, so the loads and the case analysis are the same.
set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set figures_file $::env(VIEWS_FIGURES)
file delete $figures_file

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

# INPUT EDGES
# Every input gets the edge that the port driver of the functional constraints gives it on the layout, as the views
# were written. The driver's own delay is left out on both sides: a view lumps each input net into one pin
# capacitance, which a driver sees in full, while on the layout the wire shields part of it.
source $::env(VIEWS_EDGES)

# PORT GROUPS
# Every budget is set to 0 against its own clock with no uncertainty, so a slack reads directly as a figure: the setup
# time is the period less the setup slack, the hold time the negative hold slack, and the clock-to-output times the
# period less the setup slack and the hold slack.
set groups {
  pix_in {pix_tdata[*] pix_tuser[*] pix_tlast pix_tvalid}
  pix_out {pix_tready}
  det_in {det_tready}
  det_out {det_tdata[*] det_tvalid}
  ring_in {ring_in_data[*] ring_in_valid}
  ring_out {ring_out_data[*] ring_out_valid}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
}
if {$mode eq "shift"} {
  lappend groups scan_en {scan_en}
}
set periods [dict create]
foreach clock [all_clocks] {
  set_clock_uncertainty 0.0 $clock
  dict set periods [get_name $clock] [get_property $clock period]
}

set lines {}
foreach {group patterns} $groups {
  set output [expr {[string match *_out $group]}]
  set worst_max -1e30
  set worst_min [expr {$output ? 1e30 : -1e30}]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set clocks [expr {[string match ring_* $name] || $name eq "scan_in\[7\]" || $name eq "scan_out\[7\]" ? "ring_clk" : "clk"}]
    if {$name eq "scan_en"} {
      set clocks {clk ring_clk}
    }
    set add {}
    foreach clock $clocks {
      if {$output} {
        set_output_delay 0.0 -clock $clock {*}$add $port
      } else {
        set_input_delay 0.0 -clock $clock {*}$add $port
      }
      set add -add_delay
    }
    set period [dict get $periods [lindex $clocks 0]]
    set setup_slack [get_property $port slack_max]
    set hold_slack [get_property $port slack_min]
    if {$setup_slack >= 1e29 || $hold_slack >= 1e29} {
      error "$name has no constrained path"
    }
    set worst_max [expr {max($worst_max, $period - $setup_slack)}]
    set worst_min [expr {$output ? min($worst_min, $hold_slack) : max($worst_min, -$hold_slack)}]
  }
  if {$output} {
    lappend lines [format "%s clock_to_output_max %.4f" $group $worst_max]
    lappend lines [format "%s clock_to_output_min %.4f" $group $worst_min]
  } else {
    lappend lines [format "%s setup %.4f" $group $worst_max]
    lappend lines [format "%s hold %.4f" $group $worst_min]
  }
}

set channel [open $figures_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
