source flow/setup.tcl

set eco $build/eco
read_db $eco/placed.odb
read_libraries
apply_routing_settings
set block [ord::get_db_block]

# NETS WHOSE PINS CHANGED
# A database read afresh gives the incremental global route no nets of its own, so each changed net is made again
# under its name, type and rule, with its pins. That drops its wires and guides, and the global route then routes it
# alone while every other net keeps its guides and wires.
set channel [open $eco/touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

global_route -start_incremental
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the patch is not in the database"
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $eco/reports/route_congestion.rpt

# DETAILED ROUTE
set route_options [list -output_drc $eco/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
global_connect

# EXIT CHECKS
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set markers 0
if {[file exists $eco/reports/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type:} [exec cat $eco/reports/route_drc.rpt]]
}
set antennas [check_antennas -report_file $eco/reports/route_antennas.txt]
check_supplies
check_macros

write_db $eco/routed.odb

set summary [open $eco/reports/route_summary.txt w]
puts $summary "nets routed again $rerouted, DRC markers $markers, antenna violations $antennas"
close $summary
puts [exec cat $eco/reports/route_summary.txt]
