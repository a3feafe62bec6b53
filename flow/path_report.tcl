source flow/setup.tcl
source flow/path_groups.tcl

set odb $build/final.odb
set signoff_out $::env(SIGNOFF_OUT)
set document $::env(PATH_REPORT)
set work $build/path_report
file delete -force $work
file mkdir $work [file dirname $document]

# SIGN-OFF EXTRACTION
regexp {stdcell_(\S+)\.lib$} [file tail $cell_lib(slow)] -> corner_name
set spef $signoff_out/parasitics/$corner_name.spef
set signoff_report $signoff_out/report.json
foreach file [list $odb $spef $signoff_report] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
set channel [open $signoff_report]
set found [regexp {"verdict":\s*"(\w+)"} [read $channel] -> verdict]
close $channel
if {!$found} {
  error "no verdict in $signoff_report"
}
if {$verdict ne "PASS"} {
  error "the sign-off run in $signoff_out gave $verdict, and the report is written only from a signed-off run"
}

# The layout is named by its DEF's content, so that a rebuild of the same layout writes the same document.
set layout_hash [string range [lindex [exec sha256sum $build/final.def] 0] 0 15]

# SLOW CORNER, EXTRACTED AND WITH PIN LOADS ONLY
# The second corner has no parasitics, so its nets carry their pin capacitance alone and no wire delay.
read_db $odb
define_corners extracted pins
foreach corner {extracted pins} {
  read_liberty -corner $corner $cell_lib(slow)
  foreach lib $macro_libs(slow) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1

# The port budgets count from a register picked by its extracted clock arrival, so the parasitics come first. They
# are read again after the constraints, since a later load does not reach a net that has been timed.
read_spef -corner extracted $spef
read_constraints constraints/func.sdc
read_spef -corner extracted $spef

proc report_path {name corner arguments} {
  global work
  set file $work/${name}_$corner.txt
  report_checks -path_delay max -corner $corner {*}$arguments -format full -fields {input_pin fanout cap} -digits 6 > $file
  set paths [read_path_report $file]
  if {[llength $paths] != 1} {
    error "$file holds [llength $paths] paths, not one"
  }
  return [lindex $paths 0]
}

# The same pins with the same transitions, from the same clock pin
proc same_path_arguments {path} {
  set arguments [list [expr {[dict get $path launch_edge] eq "^" ? "-rise_from" : "-fall_from"}] \
    [get_pins [dict get $path launch_pin]]]
  set steps [dict get $path steps]
  foreach step [lrange $steps 0 end-1] {
    lappend arguments [expr {[dict get $step edge] eq "^" ? "-rise_through" : "-fall_through"}] \
      [get_pins [dict get $step pin]]
  }
  set last [lindex $steps end]
  lappend arguments [expr {[dict get $last edge] eq "^" ? "-rise_to" : "-fall_to"}] [get_pins [dict get $last pin]]
  return $arguments
}

# STAGES
# One stage a driving pin: its cell delay, then its net up to the next pin on the path.
proc path_stages {name arguments} {
  global work
  set path [report_path $name extracted $arguments]
  set bare [report_path ${name} pins [same_path_arguments $path]]
  set pins [lmap step [dict get $path steps] { dict get $step pin }]
  if {[lmap step [dict get $bare steps] { dict get $step pin }] ne $pins} {
    error "the $name path with pin loads only does not run through the same pins"
  }

  set extracted [sta::find_scene extracted]
  set bare_scene [sta::find_scene pins]
  set stages {}
  set steps [dict get $path steps]
  foreach step $steps bare_step [dict get $bare steps] next [lrange $steps 1 end] {
    if {[dict get $step direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects [get_pins [dict get $step pin]]]
    if {[$net wire_capacitance $extracted max] <= 0.0} {
      error "net [get_full_name $net] of the $name path has no extracted wire"
    }
    if {[$net wire_capacitance $bare_scene max] != 0.0} {
      error "net [get_full_name $net] has wire capacitance in the timing with pin loads only"
    }
    lappend stages [dict create pin [dict get $step pin] cell [dict get $step cell] net [get_full_name $net] \
      fanout [dict get $step fanout] cap [expr {1000.0 * [dict get $step cap]}] \
      wire_cap [expr {1e15 * [$net wire_capacitance $extracted max]}] \
      delay [dict get $step delay] wire [dict get $next delay] bare [dict get $bare_step delay]]
  }

  # Routed length of each net, all branches
  set nets [lmap stage $stages { dict get $stage net }]
  report_wire_length -net $nets -detailed_route -file $work/${name}_lengths.csv
  set channel [open $work/${name}_lengths.csv]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign $line tool net length
    set lengths([string map {\\ {}} $net]) $length
  }
  close $channel
  for {set index 0} {$index < [llength $stages]} {incr index} {
    set net [dict get [lindex $stages $index] net]
    if {![info exists lengths($net)]} {
      error "no routed length for net $net"
    }
    lset stages $index [dict replace [lindex $stages $index] length $lengths($net)]
  }

  set bare_cell 0.0
  foreach stage $stages {
    set bare_cell [expr {$bare_cell + [dict get $stage bare]}]
  }
  return [dict replace $path stages $stages bare_cell $bare_cell]
}

set broadcast [path_stages broadcast [concat -corner extracted [broadcast_path_arguments]]]
set shift [path_stages shift_network [concat -corner extracted [shift_network_path_arguments]]]

# DOCUMENT
proc ns {value} {
  return [format %.3f $value]
}

proc location {instance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells $instance]] getLocation] x y
  return [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc row {cells} {
  set lines [list "   * - [lindex $cells 0]"]
  foreach cell [lrange $cells 1 end] {
    lappend lines [string trimright "     - $cell"]
  }
  return $lines
}

set title "Setup paths through the table broadcast and the shift network"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines "Written by flow/path_report.tcl in \`\`make signoff\`\`, from the sign-off run that has just judged the\
  final layout (build/final.def, SHA-256 $layout_hash...). Do not edit it by hand. It reads:" ""
lappend lines "- the final database, $odb"
lappend lines "- the sign-off extraction of that database at the slow corner, $spef, from a run whose verdict was PASS"
lappend lines "- the functional constraints, constraints/func.sdc" ""
lappend lines "The specification names the table broadcast, which fans 128 bits out to the knot selectors of every\
  lane, and the shift network, which moves each lane sum by up to four lane positions toward the accumulator banks,\
  as the block's two timing risks. Each section below gives the worst setup path of one of them at the slow corner\
  ($corner_name), with sign-off's 5% late derate on cells and nets and the 0.3 ns setup uncertainty." ""
lappend lines "- The broadcast paths run from the table banks' capture registers to the lane registers."
lappend lines "- The shift network paths run from the window accumulator's lane input registers to its shift\
  registers. The load enable of the shift registers is not part of it." ""
lappend lines "A stage is one driving pin. Its cell delay runs from the cell's input on the path to that pin (clock\
  to output for the launching register), and its wire delay from that pin to the next pin on the path. A net's load\
  shows in its driver's delay, so we time each path again through the same pins and transitions with pin loads\
  alone, without wire resistance or capacitance. The difference in cell delay is what the net's wire capacitance\
  adds to its driver, and the wire's real cost is that added delay plus the wire delay. Net length is the routed\
  length of the whole net, every branch included, and net capacitance is the whole load on the driver." ""
lappend lines "Summary" "-------" "" ".. list-table::" "   :header-rows: 1" ""
lappend lines {*}[row {Path "Slack (ns)" "Data path (ns)" "Cell delay (ns)" "Wire delay (ns)" \
  "Cell delay, pin loads only (ns)" "Added by wire load (ns)" "Wire cost (ns)" Stages}]
foreach {label path} [list Broadcast $broadcast "Shift network" $shift] {
  set added [expr {[dict get $path cell] - [dict get $path bare_cell]}]
  lappend lines {*}[row [list $label [ns [dict get $path slack]] [ns [dict get $path data]] \
    [ns [dict get $path cell]] [ns [dict get $path wire]] [ns [dict get $path bare_cell]] [ns $added] \
    [ns [expr {$added + [dict get $path wire]}]] [llength [dict get $path stages]]]]
}
lappend lines ""
foreach {label path} [list broadcast $broadcast "shift network" $shift] {
  set added [expr {[dict get $path cell] - [dict get $path bare_cell]}]
  lappend lines [format "- In the %s path the wires' load accounts for %.3f ns (%.0f%%) of the %.3f ns cell delay, so\
    with the wire delay the wires cost %.3f ns of the %.3f ns data path." $label $added \
    [expr {100.0 * $added / [dict get $path cell]}] [dict get $path cell] [expr {$added + [dict get $path wire]}] \
    [dict get $path data]]
}
lappend lines ""

foreach {label path} [list Broadcast $broadcast "Shift network" $shift] {
  lappend lines $label [string repeat - [string length $label]] ""
  lappend lines "- Startpoint \`\`[dict get $path startpoint]\`\` at [location [dict get $path startpoint]] um"
  lappend lines "- Endpoint \`\`[dict get $path endpoint]\`\` at [location [dict get $path endpoint]] um"
  lappend lines "- Clock network delay [ns [dict get $path launch_latency]] ns at the launching register,\
    [ns [dict get $path capture_latency]] ns at the capturing one"
  lappend lines "- Setup time [ns [expr {-[dict get $path margin]}]] ns, uncertainty\
    [ns [expr {-[dict get $path uncertainty]}]] ns, clock reconvergence pessimism [ns [dict get $path pessimism]] ns"
  lappend lines "- Slack [ns [dict get $path slack]] ns" ""
  lappend lines ".. list-table::" "   :header-rows: 1" ""
  lappend lines {*}[row {Pin Cell Fanout "Net length (um)" "Net cap (fF)" "Wire cap (fF)" "Cell delay (ns)" \
    "Wire delay (ns)" "Cell delay, pin loads only (ns)" "Added by wire load (ns)"}]
  foreach stage [dict get $path stages] {
    lappend lines {*}[row [list "\`\`[dict get $stage pin]\`\`" [dict get $stage cell] [dict get $stage fanout] \
      [format %.1f [dict get $stage length]] [format %.1f [dict get $stage cap]] \
      [format %.1f [dict get $stage wire_cap]] [ns [dict get $stage delay]] [ns [dict get $stage wire]] \
      [ns [dict get $stage bare]] [ns [expr {[dict get $stage delay] - [dict get $stage bare]}]]]]
  }
  lappend lines {*}[row [list Total "" "" "" "" "" [ns [dict get $path cell]] [ns [dict get $path wire]] \
    [ns [dict get $path bare_cell]] [ns [expr {[dict get $path cell] - [dict get $path bare_cell]}]]]]
  lappend lines ""
}
lappend lines "In the timing with pin loads only the clock tree has no wires either, so the launching register's\
  clock to output there also sees a slightly different clock slew."

set channel [open $document w]
puts $channel [join $lines \n]
close $channel
puts "path_report: wrote $document"
foreach {label path} [list broadcast $broadcast "shift network" $shift] {
  puts [format "%-14s slack %7.3f ns  cells %6.3f ns  wires %6.3f ns  cells with pin loads only %6.3f ns" $label \
    [dict get $path slack] [dict get $path cell] [dict get $path wire] [dict get $path bare_cell]]
}
