set build $::env(BUILD)
set report_file $::env(CHECK_REPORTS)/views.txt
set work $::env(CHECK_WORK)/views
file delete -force $work
file mkdir [file dirname $report_file] $work
set lines {}
set failures 0

proc fail {message} {
  global report_file lines
  set channel [open $report_file w]
  puts $channel [join [concat $lines [list "FAIL: $message"]] \n]
  close $channel
  puts stderr "check_views: FAIL: $message"
  exit 1
}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc miss {line} {
  global failures
  note "FAIL: $line"
  incr failures
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach tool {openroad sta} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# FILES
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "$build/signoff/hog_detector"}]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set modes {func shift}
set lef_file $views/hog_detector.lef
set netlist_file $views/hog_detector.v
set power_netlist_file $views/hog_detector_power.v
set liberty_files {}
foreach mode $modes {
  foreach {corner corner_name} $corners {
    lappend liberty_files $views/hog_detector_${mode}_$corner_name.lib
  }
}
note "views in $views, sign-off parasitics in $signoff_out/parasitics"

# PORTS OF THE NETLISTS
# {name {direction width}} from the module header, as write_verilog gives it.
proc netlist_ports {path} {
  set text [read_file $path]
  set header [string range $text 0 [string first "\n wire " $text]]
  set ports {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:0\]\s+)?(\S+);} $header] {
    set width [expr {$range eq "" ? 1 : [lindex [split [string trim $range {[] }] :] 0] + 1}]
    dict set ports $name [list $direction $width]
  }
  if {![dict size $ports]} {
    fail "no ports read from $path"
  }
  return $ports
}

set netlist [netlist_ports $netlist_file]
set power_netlist [netlist_ports $power_netlist_file]
set supplies [dict remove $power_netlist {*}[dict keys $netlist]]
if {[lsort [dict keys [dict remove $power_netlist {*}[dict keys $supplies]]]] ne [lsort [dict keys $netlist]]} {
  miss "the netlists with and without supply pins have different signal ports"
}
if {[lsort [dict keys $supplies]] ne {VDD VSS} || [lsort -unique [lmap {name port} $supplies {lindex $port 0}]] ne "inout"} {
  miss "the netlist with supply pins adds [dict keys $supplies], not the inout pins VDD and VSS"
}

# PORTS OF THE LEF
# Bits are gathered into buses, which must run from 0 without a gap. Each bit keeps its side and layer.
set lef [read_file $lef_file]
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $lef -> die_width die_height]} {
  fail "no SIZE in $lef_file"
}
set lef_ports {}
set lef_supplies {}
set lef_bits {}
set bus_bits {}
set pin ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set direction ""
    set use ""
    set layer ""
    set shapes {}
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^    DIRECTION (\w+) ;$} $line -> direction]} {
    set direction [string tolower $direction]
  } elseif {[regexp {^    USE (\w+) ;$} $line -> use]} {
  } elseif {[regexp {^      LAYER (\S+) ;$} $line -> layer]} {
  } elseif {[regexp {^        RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$} $line -> x1 y1 x2 y2]} {
    lappend shapes [list $layer $x1 $y1 $x2 $y2]
  } elseif {$line eq "  END $pin"} {
    if {$direction eq "" || $use eq "" || ![llength $shapes]} {
      fail "pin $pin in $lef_file has no direction, use or shape"
    }
    if {$use in {POWER GROUND}} {
      dict set lef_supplies $pin [list $direction $use [lsort -unique [lmap shape $shapes {lindex $shape 0}]]]
    } elseif {[llength $shapes] != 1} {
      miss "signal pin $pin has [llength $shapes] shapes, not one"
    } else {
      lassign [lindex $shapes 0] layer x1 y1 x2 y2
      set sides {}
      if {$x1 == 0} { lappend sides west }
      if {$x2 == $die_width} { lappend sides east }
      if {$y1 == 0} { lappend sides south }
      if {$y2 == $die_height} { lappend sides north }
      dict set lef_bits $pin [list $layer $sides]
      set base $pin
      set index -1
      regexp {^(.*)\[(\d+)\]$} $pin -> base index
      dict lappend bus_bits $base $index
      dict set lef_ports $base [list $direction 0]
    }
    set pin ""
  }
}
foreach {base indices} $bus_bits {
  set width [llength $indices]
  if {$indices ne "-1" && [lsort -integer $indices] ne [lsort -integer [lsearch -all [lrepeat $width x] x]]} {
    miss "LEF bus $base has the bits [lsort -integer $indices]"
  }
  dict set lef_ports $base [list [lindex [dict get $lef_ports $base] 0] $width]
}

# PORTS OF THE LIBERTY FILES
proc liberty_ports {path} {
  set widths {}
  set ports {}
  set supplies {}
  set group ""
  foreach line [split [read_file $path] \n] {
    if {[regexp {^  type \("(\S+)"\) \{$} $line -> type]} {
      set group type
    } elseif {$group eq "type" && [regexp {^    bit_width : (\d+);$} $line -> width]} {
      dict set widths $type $width
    } elseif {[regexp {^    (pin|bus|pg_pin)\("([^"]+)"\) \{$} $line -> group name]} {
      if {[string match {*\[*} $name]} {
        set group ""
      }
    } elseif {$group in {pin bus} && [regexp {^      direction : (\w+);$} $line -> direction]} {
      if {$group eq "pin"} {
        dict set ports $name [list $direction 1]
      } else {
        dict set ports $name [list $direction [dict get $widths $bus_type]]
      }
    } elseif {$group eq "bus" && [regexp {^      bus_type : (\S+);$} $line -> bus_type]} {
      if {![dict exists $widths $bus_type]} {
        fail "$path: bus $name has an unknown type $bus_type"
      }
    } elseif {$group eq "pg_pin" && [regexp {^      pg_type : (\w+);$} $line -> type]} {
      dict set supplies $name $type
    }
  }
  if {![dict size $ports]} {
    fail "no pins read from $path"
  }
  return [list $ports $supplies]
}

proc same_ports {label ports reference} {
  set names [lsort [dict keys $ports]]
  set expected [lsort [dict keys $reference]]
  foreach name $expected {
    if {![dict exists $ports $name]} {
      miss "$label lacks port $name"
    } elseif {[dict get $ports $name] ne [dict get $reference $name]} {
      miss "$label gives $name as [dict get $ports $name], the netlist as [dict get $reference $name]"
    }
  }
  foreach name $names {
    if {![dict exists $reference $name]} {
      miss "$label has port $name, which the netlist lacks"
    }
  }
}

same_ports "the LEF" $lef_ports $netlist
foreach name {VDD VSS} use {POWER GROUND} {
  if {![dict exists $lef_supplies $name] || [lrange [dict get $lef_supplies $name] 0 1] ne [list inout $use]} {
    miss "the LEF has no inout $use pin $name"
  } elseif {[lindex [dict get $lef_supplies $name] 2] ne "TopMetal2"} {
    miss "the LEF's $name pin is on [lindex [dict get $lef_supplies $name] 2], not TopMetal2 alone"
  }
}
if {[lsort [dict keys $lef_supplies]] ne {VDD VSS}} {
  miss "the LEF's supply pins are [dict keys $lef_supplies]"
}
foreach path $liberty_files {
  lassign [liberty_ports $path] ports liberty_supplies
  same_ports [file tail $path] $ports $netlist
  if {$liberty_supplies ne {VDD primary_power VSS primary_ground}} {
    miss "[file tail $path] has the supply pins $liberty_supplies, not VDD and VSS"
  }
}
note "ports: [dict size $netlist] ports, [llength [dict keys $lef_bits]] bits, compared in the LEF, [llength $liberty_files] Liberty files and both netlists"

# SIDES
# The specification places the pixels west, the detections east, the ring with its clock and reset north, and the
# core clock, reset and scan ports south. Pins on the west and east edges are on Metal3, north and south on Metal4,
# as the floorplan places them.
set placement {
  pix_* west Metal3
  det_* east Metal3
  ring_* north Metal4
  clk south Metal4
  rst_n south Metal4
  scan_* south Metal4
}
set counts {}
dict for {name pin} $lef_bits {
  lassign $pin layer sides
  set found 0
  foreach {pattern side side_layer} $placement {
    if {[string match $pattern $name]} {
      set found 1
      if {$sides ne $side || $layer ne $side_layer} {
        miss "pin $name is on the [join $sides {, }] edge on $layer, not the $side edge on $side_layer"
      } else {
        dict incr counts $side
      }
      break
    }
  }
  if {!$found} {
    miss "pin $name has no side in the specification"
  }
}
note "sides: [join [lmap {side count} $counts {string cat "$count $side"}] {, }]"

# ANTENNA DATA
# Every signal pin's antenna figures, in the built LEF and in the committed one, equal the figures recomputed from
# the final database to the square nanometre, in which both are written. A pin's last gate and diffusion areas must
# also be the totals over every cell pin on its net.
source flow/antenna_areas.tcl

proc lef_antenna {path} {
  set figures {}
  set pin ""
  foreach line [split [read_file $path] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set figures $pin {}
    } elseif {$pin ne "" && [regexp {^    (ANTENNA\w+) ([\d.]+) LAYER (\S+) ;$} $line -> kind value layer]} {
      dict lappend figures $pin [list $kind $layer [expr {round($value * 1e6)}]]
    } elseif {[string match *ANTENNA* $line]} {
      fail "unparsed antenna line in $path: $line"
    } elseif {$pin ne "" && $line eq "  END $pin"} {
      set pin ""
    }
  }
  return $figures
}

proc figures_text {figures} {
  if {![llength $figures]} {
    return "no antenna data"
  }
  return [join [lmap figure $figures {lassign $figure kind layer area; string cat "$kind $layer [area_text $area]"}] ", "]
}

set antenna_file $work/antenna.txt
set log $work/antenna.log
set settings [list env VIEWS_FIGURES=$antenna_file VIEWS_ODB=$build/final.odb]
if {[catch {exec {*}$settings openroad -no_init -no_splash -threads 1 -exit checks/views_antenna.tcl > $log 2>@1}] ||
    ![file readable $antenna_file]} {
  fail "the antenna figures stopped, see $log"
}
set expected {}
set totals {}
foreach line [split [string trim [read_file $antenna_file]] \n] {
  if {[llength $line] != 4 || ![string is integer -strict [lindex $line 3]]} {
    fail "unparsed line in $antenna_file: $line"
  }
  lassign $line pin kind layer area
  if {$kind in {NETGATEAREA NETDIFFAREA}} {
    dict set totals $pin $kind $area
  } else {
    dict lappend expected $pin [list $kind $layer $area]
  }
}
if {[lsort [dict keys $totals]] ne [lsort [dict keys $lef_bits]]} {
  fail "the antenna figures cover [dict size $totals] pins, the LEF has [dict size $lef_bits] signal pins"
}

set committed_lef_file $::env(COMMITTED_VIEWS)/hog_detector.lef
foreach path [list $lef_file $committed_lef_file] {
  set given_figures [lef_antenna $path]
  set count 0
  foreach name [dict keys $lef_supplies] {
    if {[dict exists $given_figures $name] && [llength [dict get $given_figures $name]]} {
      miss "$path gives antenna data for the supply pin $name"
    }
  }
  dict for {pin -} $lef_bits {
    set given [expr {[dict exists $given_figures $pin] ? [dict get $given_figures $pin] : {}}]
    set wanted [expr {[dict exists $expected $pin] ? [dict get $expected $pin] : {}}]
    if {[lsort $given] ne [lsort $wanted]} {
      miss "$path: $pin gives [figures_text $given], the database [figures_text $wanted]"
    }
    foreach kind {GATE DIFF} {
      set last 0
      foreach figure $given {
        if {[lindex $figure 0] eq "ANTENNA${kind}AREA"} {
          set last [lindex $figure 2]
        }
      }
      set total [dict get $totals $pin NET${kind}AREA]
      if {$last != $total} {
        miss "$path: $pin gives [area_text $last] um2 as its last ANTENNA${kind}AREA, its net holds [area_text $total] um2"
      }
    }
    incr count [llength $given]
  }
  note "antenna: $count figures on [dict size $lef_bits] pins in $path"
}

# Largest figures
set gate_largest 0
set joined_above {}
set diodes {}
set metal_largest 0
dict for {pin figures} $expected {
  set pin_layer [lindex [dict get $lef_bits $pin] 0]
  foreach figure $figures {
    lassign $figure kind layer area
    if {$kind eq "ANTENNAGATEAREA" && $area > $gate_largest} {
      set gate_largest $area
      set gate_pin $pin
    }
    if {$kind in {ANTENNAGATEAREA ANTENNADIFFAREA} && $layer ne $pin_layer} {
      dict set joined_above $pin 1
    }
    if {$kind eq "ANTENNADIFFAREA" && [lindex [dict get $netlist [regsub {\[\d+\]$} $pin ""]] 0] eq "input"} {
      dict set diodes $pin 1
    }
    if {$kind eq "ANTENNAPARTIALMETALAREA" && $layer eq $pin_layer && $area > $metal_largest} {
      set metal_largest $area
      set metal_pin $pin
    }
  }
}
note "antenna: largest gate area [area_text $gate_largest] um2 ($gate_pin), largest pin-layer metal [area_text $metal_largest] um2 ($metal_pin), [dict size $joined_above] pins joined to their cells only above the pin layer, diffusion behind [dict size $diodes] inputs"

# INPUT TRANSITION LIMITS
# Every input pin of each Liberty file states the slow end of the range that the view flow derived for its corner
# as its max_transition. The timing below is held at both ends of that range.
proc input_limits {path} {
  set limits {}
  set pin ""
  foreach line [split [read_file $path] \n] {
    if {[regexp {^    (pin|bus|pg_pin)\("([^"]+)"\) \{$} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
    } elseif {$pin ne "" && [regexp {^      max_transition : ([\d.]+);$} $line -> limit]} {
      dict set limits $pin $limit
    }
  }
  return $limits
}

set ranges {}
foreach {corner corner_name} $corners {
  set range_file $build/view_work/range_$corner.tcl
  if {![file readable $range_file]} {
    fail "missing $range_file"
  }
  unset -nocomplain transition_min transition_max
  source $range_file
  if {![info exists transition_min] || ![info exists transition_max] || !($transition_min > 0 && $transition_max > $transition_min)} {
    fail "$range_file gives no input transition range"
  }
  dict set ranges $corner [list $transition_min $transition_max]
  note [format "input transitions at %s: %.3f to %.3f ns" $corner_name $transition_min $transition_max]
}

set input_bits {}
dict for {name port} $netlist {
  lassign $port direction width
  if {$direction ne "input"} {
    continue
  }
  if {$width == 1} {
    lappend input_bits $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend input_bits "$name\[$bit\]"
    }
  }
}
foreach mode $modes {
  foreach {corner corner_name} $corners {
    set path $views/hog_detector_${mode}_$corner_name.lib
    set limits [input_limits $path]
    set expected [lindex [dict get $ranges $corner] 1]
    set wrong {}
    foreach bit $input_bits {
      if {![dict exists $limits $bit] || abs([dict get $limits $bit] - $expected) > 0.0005} {
        lappend wrong $bit
      }
    }
    if {[llength $wrong]} {
      miss "[file tail $path]: [llength $wrong] of [llength $input_bits] input pins lack max_transition $expected, first [lrange $wrong 0 3]"
    }
  }
}
note "limits: max_transition read on [llength $input_bits] input pins of [llength $liberty_files] Liberty files"

# LOAD AXIS
# Clock-to-output is also compared at the middle of every interval of the load axis, where the tables interpolate.
proc load_axis {path} {
  set text [read_file $path]
  if {![regexp {\n  capacitive_load_unit \(1,pF\);\n} $text]} {
    fail "$path does not give its loads in pF"
  }
  if {![regexp {\n  lu_table_template\(output_template\) \{\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1\("[^"]*"\);\n    index_2\("([^"]*)"\);\n  \}} $text -> values]} {
    fail "no load axis in the output template of $path"
  }
  set loads [lmap value [split $values ,] {string trim $value}]
  if {[llength $loads] < 2} {
    fail "$path has [llength $loads] load points"
  }
  foreach load $loads {
    if {![string is double -strict $load]} {
      fail "unparsed load $load in $path"
    }
  }
  if {[lsort -real -unique $loads] ne $loads} {
    fail "the load axis of $path does not rise: $loads"
  }
  return $loads
}

proc middles {points} {
  lmap low [lrange $points 0 end-1] high [lrange $points 1 end] {format %.4f [expr {($low + $high) / 2}]}
}

# TIMING
set wrapper $work/hog_detector_view.v
set channel [open $wrapper w]
puts $channel "module hog_detector_view ([join [dict keys $netlist] {, }]);"
dict for {name port} $netlist {
  lassign $port direction width
  puts $channel "  $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $channel "  hog_detector u_block ([join [lmap name [dict keys $netlist] {string cat ".$name" "($name)"}] {, }]);"
puts $channel "endmodule"
close $channel

# Port groups of the report
set groups {
  pix_in {pix_tdata[*] pix_tuser[*] pix_tlast pix_tvalid}
  pix_out {pix_tready}
  det_in {det_tready}
  det_out {det_tdata[*] det_tvalid}
  ring_in {ring_in_data[*] ring_in_valid}
  ring_out {ring_out_data[*] ring_out_valid}
  reset {rst_n ring_rst_n}
  scan_in {scan_in[*] scan_en}
  scan_out {scan_out[*]}
}

# A view figure is never optimistic, and pessimistic by at most 10 ps: setup, hold and the latest clock-to-output
# no shorter than the layout's and at most 10 ps longer, the earliest clock-to-output no longer and at most 10 ps
# shorter. Every port is compared at every input transition setting.
set bound 10.0
set compared 0
set threads $::env(CHECK_THREADS)

# Pessimism of each figure in ps, gathered by port group and figure
proc pessimism {layout_figures view_figures} {
  global groups
  set results {}
  dict for {key layout} $layout_figures {
    lassign $key setting port figure
    set view [dict get $view_figures $key]
    set pessimism [expr {1000 * ($figure eq "clock_to_output_min" ? $layout - $view : $view - $layout)}]
    set group ""
    foreach {name patterns} $groups {
      foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
          set group $name
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group eq ""} {
      fail "port $port is in no group of the report"
    }
    dict lappend results "$group $figure" [list $pessimism $port $setting]
  }
  return $results
}

proc judge {mode corner_name results where} {
  global groups bound
  foreach {group patterns} $groups {
    foreach figure {setup hold clock_to_output_max clock_to_output_min} {
      if {![dict exists $results "$group $figure"]} {
        continue
      }
      set sorted [lsort -real -index 0 [dict get $results "$group $figure"]]
      lassign [lindex $sorted 0] least least_port least_setting
      lassign [lindex $sorted end] most most_port most_setting
      set line [format "%-5s %-15s %-8s %-19s%s pessimism %6.1f to %6.1f ps over %3d figures" \
        $mode $corner_name $group $figure $where $least $most [llength $sorted]]
      set optimistic 0
      set excessive 0
      foreach result $sorted {
        if {[lindex $result 0] < 0} {
          incr optimistic
        } elseif {[lindex $result 0] > $bound} {
          incr excessive
        }
      }
      if {$optimistic} {
        miss "$line, $optimistic optimistic, worst $least_port at $least_setting"
      } elseif {$excessive} {
        miss "$line, $excessive over $bound ps, worst $most_port at $most_setting"
      } else {
        note $line
      }
    }
  }
}

set output_bits 0
dict for {name port} $netlist {
  if {[lindex $port 0] eq "output"} {
    incr output_bits [lindex $port 1]
  }
}
set off_grid_compared 0
set off_grid_all_loads {}
set off_grid_least {}
set off_grid_most {}
foreach mode $modes {
  foreach {corner corner_name} $corners {
    set spef $signoff_out/parasitics/$corner_name.spef
    set range_file $build/view_work/range_$corner.tcl
    if {![file readable $spef]} {
      fail "missing $spef"
    }
    set liberty_file $views/hog_detector_${mode}_$corner_name.lib
    set off_grid_loads [middles [load_axis $liberty_file]]
    set figures {}
    set off_grid {}
    foreach side {flat model} {
      set figures_file $work/${side}_${mode}_$corner.txt
      set off_grid_file $work/${side}_${mode}_${corner}_off_grid.txt
      set log $work/${side}_${mode}_$corner.log
      set settings [list env VIEWS_SIDE=$side VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_FIGURES=$figures_file \
        VIEWS_OFF_GRID=$off_grid_file VIEWS_LOADS=$off_grid_loads \
        VIEWS_ODB=$build/final.odb VIEWS_SPEF=$spef VIEWS_RANGE=$range_file VIEWS_WRAPPER=$wrapper \
        VIEWS_LIBERTY=$liberty_file]
      set tool [expr {$side eq "flat" ? [list openroad -no_init -no_splash -threads $threads -exit] : [list sta -no_init -no_splash -exit]}]
      if {[catch {exec {*}$settings {*}$tool checks/views_timing.tcl > $log 2>@1}] || ![file readable $figures_file] ||
          ![file readable $off_grid_file]} {
        fail "the $side timing of $mode at $corner_name stopped, see $log"
      }
      foreach {table path} [list figures $figures_file off_grid $off_grid_file] {
        foreach line [split [string trim [read_file $path]] \n] {
          if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
            fail "unparsed line in $path: $line"
          }
          lassign $line setting port figure value
          dict set $table $side "$setting $port $figure" $value
        }
      }
    }
    if {[lsort [dict keys [dict get $figures flat]]] ne [lsort [dict keys [dict get $figures model]]]} {
      fail "$mode $corner_name: the layout and the views give figures for different ports or settings"
    }

    # Every port bit is timed at all five settings, but for the clocks, scan_mode, and scan_en in func.
    set timed [lsort -unique [lmap key [dict keys [dict get $figures flat]] {lrange $key 0 1}]]
    set untimed [expr {$mode eq "func" ? 4 : 3}]
    set expected [expr {5 * ([dict size $lef_bits] - $untimed)}]
    if {[llength $timed] != $expected} {
      fail "$mode $corner_name: [llength $timed] port and setting pairs timed, $expected expected"
    }

    judge $mode $corner_name [pessimism [dict get $figures flat] [dict get $figures model]] ""
    incr compared [dict size [dict get $figures flat]]

    # Every output at every load off the grid and three transition settings, with both clock-to-output figures
    set off_grid_flat [dict get $off_grid flat]
    if {[lsort [dict keys $off_grid_flat]] ne [lsort [dict keys [dict get $off_grid model]]]} {
      fail "$mode $corner_name: off the load grid, the layout and the views give figures for different ports or settings"
    }
    set expected [expr {2 * 3 * [llength $off_grid_loads] * $output_bits}]
    if {[dict size $off_grid_flat] != $expected} {
      fail "$mode $corner_name: [dict size $off_grid_flat] clock-to-output figures off the load grid, $expected expected"
    }
    set results [pessimism $off_grid_flat [dict get $off_grid model]]
    judge $mode $corner_name $results " off grid"
    foreach result [concat {*}[dict values $results]] {
      set value [lindex $result 0]
      if {$off_grid_least eq "" || $value < $off_grid_least} {
        set off_grid_least $value
      }
      if {$off_grid_most eq "" || $value > $off_grid_most} {
        set off_grid_most $value
      }
    }
    incr off_grid_compared $expected
    set off_grid_all_loads [lsort -real -unique [concat $off_grid_all_loads $off_grid_loads]]
  }
}
note "timing: $compared figures compared at 5 input transition settings, each never optimistic and at most $bound ps pessimistic"
note [format "off grid: %d clock-to-output figures of %d outputs at the loads %s pF between the load points, pessimism %.1f to %.1f ps" \
  $off_grid_compared $output_bits [join $off_grid_all_loads ", "] $off_grid_least $off_grid_most]

set channel [open $report_file w]
puts $channel [join $lines \n]
puts $channel [expr {$failures ? "FAIL: $failures misses" : "PASS"}]
close $channel
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures > 0}]
