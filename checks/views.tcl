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

set committed_lef_file views/hog_detector.lef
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

set threads $::env(CHECK_THREADS)
foreach mode $modes {
  foreach {corner corner_name} $corners {
    set spef $signoff_out/parasitics/$corner_name.spef
    set edges $build/view_work/edges_$corner.tcl
    foreach path [list $spef $edges] {
      if {![file readable $path]} {
        fail "missing $path"
      }
    }
    set figures {}
    foreach side {flat model} {
      set figures_file $work/${side}_${mode}_$corner.txt
      set log $work/${side}_${mode}_$corner.log
      set settings [list env VIEWS_SIDE=$side VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_FIGURES=$figures_file \
        VIEWS_ODB=$build/final.odb VIEWS_SPEF=$spef VIEWS_EDGES=$edges VIEWS_WRAPPER=$wrapper \
        VIEWS_LIBERTY=$views/hog_detector_${mode}_$corner_name.lib]
      set tool [expr {$side eq "flat" ? [list openroad -no_init -no_splash -threads $threads -exit] : [list sta -no_init -no_splash -exit]}]
      if {[catch {exec {*}$settings {*}$tool checks/views_timing.tcl > $log 2>@1}] || ![file readable $figures_file]} {
        fail "the $side timing of $mode at $corner_name stopped, see $log"
      }
      foreach line [split [string trim [read_file $figures_file]] \n] {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
          fail "unparsed line in $figures_file: $line"
        }
        dict set figures $side [lindex $line 0] [lindex $line 1] [lindex $line 2]
      }
    }

    # A view figure lies within 2% or 10 ps of the layout's.
    set groups [dict keys [dict get $figures flat]]
    if {[llength $groups] < 8 || $groups ne [dict keys [dict get $figures model]]} {
      fail "$mode $corner_name: the sides give the groups [dict keys [dict get $figures flat]] and [dict keys [dict get $figures model]]"
    }
    foreach group $groups {
      dict for {figure layout} [dict get $figures flat $group] {
        set view [dict get $figures model $group $figure]
        set allowed [expr {max(0.02 * abs($layout), 0.010)}]
        set line [format "%-5s %-15s %-8s %-19s view %7.3f ns, layout %7.3f ns, off %6.1f ps" \
          $mode $corner_name $group $figure $view $layout [expr {1000 * ($view - $layout)}]]
        if {abs($view - $layout) > $allowed} {
          miss "$line, more than [format %.1f [expr {1000 * $allowed}]] ps"
        } else {
          note $line
        }
      }
    }
  }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
puts $channel [expr {$failures ? "FAIL: $failures misses" : "PASS"}]
close $channel
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures > 0}]
