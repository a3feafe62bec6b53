source flow/setup.tcl

set lef $::env(TRIAL_TOP_LEF)
set work $build/trial_top
file mkdir $work
file delete $work/result.txt $work/trial_top.odb $work/drc.rpt
read_lef $tech_lef
read_lef $lef
set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  error "$lef has no macro $top"
}

# DIE
# The block sits in a die 20.16 um larger on every side, a whole number of Metal3 and Metal4 pitches, so the tracks
# of both levels line up.
set margin [expr {round(20.16 * [$tech getDbUnitsPerMicron])}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trial_top]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set instance [odb::dbInst_create $block $master hog]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM

# PORTS AND NETS
# Every signal pin of the block gets one net and a top port of the same shape on the die edge in front of it.
set sides {west 0 east 0 north 0 south 0}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$x1 == 0} {
    set side west
    set port [list 0 [expr {$y1 + $margin}] [expr {$x2 - $x1}] [expr {$y2 + $margin}]]
  } elseif {$x2 == $block_width} {
    set side east
    set port [list [expr {$die_width - ($x2 - $x1)}] [expr {$y1 + $margin}] $die_width [expr {$y2 + $margin}]]
  } elseif {$y1 == 0} {
    set side south
    set port [list [expr {$x1 + $margin}] 0 [expr {$x2 + $margin}] [expr {$y2 - $y1}]]
  } elseif {$y2 == $block_height} {
    set side north
    set port [list [expr {$x1 + $margin}] [expr {$die_height - ($y2 - $y1)}] [expr {$x2 + $margin}] $die_height]
  } else {
    error "pin $name does not reach the block edge"
  }
  dict incr sides $side

  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$port
  $bpin setPlacementStatus FIRM
  [$instance findITerm $name] connect $net
}
puts "ports: [llength [$block getNets]] nets, [join [lmap {side count} $sides { string cat "$count $side" }] {, }]"

# ROUTE
make_tracks
set_routing_layers -signal $signal_layers
set start [clock milliseconds]
global_route -congestion_report_file $work/congestion.rpt -verbose
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# A router that stops still leaves its database and figures for the check, which judges them.
set start [clock milliseconds]
set routed [expr {![catch {detailed_route -output_drc $work/drc.rpt -verbose 1} route_message]}]
set detailed_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set violations [expr {$routed ? [detailed_route_num_drvs] : -1}]
if {!$routed} {
  puts "detailed route stopped: $route_message"
}
write_db $work/trial_top.odb

set channel [open $work/result.txt w]
puts $channel "# Written by flow/trial_top.tcl"
puts $channel "lef $lef"
puts $channel "lef_sha256 [lindex [exec sha256sum $lef] 0]"
puts $channel "pins [llength [$block getNets]] [join $sides { }]"
puts $channel "global_route_seconds $global_seconds"
puts $channel "detailed_route_seconds $detailed_seconds"
puts $channel "detailed_route [expr {$routed ? {finished} : [list stopped [string map {\n { }} $route_message]]}]"
puts $channel "violations $violations"
close $channel
puts "trial top: [expr {$routed ? {routed} : {router stopped}}], $violations violations, global route $global_seconds s, detailed route $detailed_seconds s"
