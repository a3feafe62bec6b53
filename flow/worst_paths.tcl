source flow/setup.tcl
source flow/path_groups.tcl

# One session holds one mode at one corner, as sign-off times them.
set mode $::env(MODE)
set corner $::env(CORNER)
set odb $build/final.odb
regexp {stdcell_(\S+)\.lib$} [file tail $cell_lib($corner)] -> corner_name
set spef $::env(SIGNOFF_OUT)/parasitics/$corner_name.spef
set name worst_paths

# Another extraction of the same database can be timed under its own name.
if {[info exists ::env(PARASITICS)]} {
  set spef $::env(PARASITICS)
  set name $::env(PARASITICS_NAME)
}
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
set work $build/$name
file mkdir $work

read_db $odb
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1

# The port budgets count from a register picked by its extracted clock arrival, so the parasitics come first. They
# are read again after the constraints, since a later load does not reach a net that has been timed.
read_spef -corner $corner $spef
read_constraints constraints/$mode.sdc
read_spef -corner $corner $spef

proc ns {value} {
  return [format %.3f $value]
}

# TWO WORST PATHS EACH WAY
# Setup takes register and clock gate setup, output delays and path delays, and hold the same on the early side.
# Recovery and removal of the asynchronous resets have one line each, since rst_n alone reaches thousands of flops.
set lines [list "Worst paths of $odb in the $mode mode at the $corner corner ($corner_name)" \
  "Written by flow/worst_paths.tcl with the parasitics $spef and constraints/$mode.sdc" ""]
set resets {}
set options {-format full -fields {input_pin fanout cap} -digits 6}
sta::parse_report_path_options report_checks options full 1
foreach {side label reset} {max setup recovery min hold removal} {
  set worst {}
  set worst_reset {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] eq $reset} {
      if {[llength $worst_reset] == 0} {
        set worst_reset $end
      }
    } elseif {[llength $worst] < 2} {
      lappend worst $end
    }
  }
  if {[llength $worst] < 2} {
    error "[llength $worst] constrained $label paths found, not two"
  }
  set file $work/${mode}_${corner}_$label.txt
  sta::redirect_file_begin $file
  foreach end $worst {
    sta::report_path_end $end
  }
  sta::redirect_file_end
  set paths [read_path_report $file]
  foreach path $paths end $worst {
    if {abs([dict get $path slack] - 1e9 * [$end slack]) > 1e-5} {
      error "$file: the slack of the path to [dict get $path endpoint] was read wrongly"
    }
  }
  if {$worst_reset eq ""} {
    lappend resets "$reset: no path"
  } else {
    set pins [[$worst_reset path] pins]
    lappend resets [format "%s: slack %+.3f ns, %s to %s" $reset [expr {1e9 * [$worst_reset slack]}] \
      [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
  }

  set rank 0
  foreach path $paths {
    incr rank
    set launch_clock [expr {[dict get $path launch_clock] eq "" ? "latency ignored" : [dict get $path launch_clock]}]
    set capture_clock [dict get $path capture_clock]
    # The report subtracts a setup time from the required time and adds a hold time to it.
    set margin [expr {$side eq "max" ? -[dict get $path margin] : [dict get $path margin]}]
    set steps [dict get $path steps]
    set holds [llength [lsearch -all -regexp [lmap step $steps { dict get $step pin }] {^hold\d+/X$}]]
    lappend lines [format "%s %d: slack %+.3f ns, %s, group %s" $label $rank [dict get $path slack] \
      [dict get $path check] [dict get $path group]]
    lappend lines "  from [dict get $path launch_pin] ($launch_clock, clock network\
      [ns [dict get $path launch_latency]] ns, external delay [ns [dict get $path external]] ns)"
    lappend lines "  to   [dict get [lindex $steps end] pin] ($capture_clock, clock network\
      [ns [dict get $path capture_latency]] ns)"
    lappend lines "  data [ns [dict get $path data]] ns: cells [ns [dict get $path cell]] ns, wires\
      [ns [dict get $path wire]] ns, [dict get $path cells] cells of which $holds hold buffers;\
      [dict get $path check] [ns $margin] ns, uncertainty\
      [ns [expr {abs([dict get $path uncertainty])}]] ns, pessimism [ns [expr {abs([dict get $path pessimism])}]] ns"
    lappend lines [format "  %8s %8s %6s %8s  %s" "cell ns" "wire ns" fanout "load fF" "driving pin (cell)"]
    foreach step $steps next [lrange $steps 1 end] {
      if {[dict get $step direction] eq "output"} {
        lappend lines [format "  %8.3f %8.3f %6s %8.1f  %s (%s)" [dict get $step delay] [dict get $next delay] \
          [dict get $step fanout] [expr {1000.0 * [dict get $step cap]}] [dict get $step pin] [dict get $step cell]]
      }
    }
    lappend lines ""
  }
}
lappend lines {*}$resets

# PORT GROUPS
# The worst setup and hold slack of the paths from each input group and to each output group, against the budgets
# in the mode's constraints.
lappend lines "" [format "%-28s %9s %9s" "port group" "setup ns" "hold ns"]
foreach {label direction patterns} {
  "pixel inputs"     -from {pix_tdata[*] pix_tuser[*] pix_tlast pix_tvalid}
  "pix_tready"       -to   {pix_tready}
  "det_tready"       -from {det_tready}
  "detection outputs" -to  {det_tdata[*] det_tvalid}
  "ring inputs"      -from {ring_in_data[*] ring_in_valid}
  "ring outputs"     -to   {ring_out_data[*] ring_out_valid}
} {
  set ports [get_ports $patterns]
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend slacks "none"
    } else {
      lappend slacks [format %+.3f [expr {1e9 * [[lindex $ends 0] slack]}]]
    }
  }
  lappend lines [format "%-28s %9s %9s" $label {*}$slacks]
}

set report $build/reports/${name}_${mode}_$corner.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
