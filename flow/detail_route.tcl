source flow/setup.tcl

read_db $build/groute.odb
read_libraries
apply_routing_settings
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# DETAILED ROUTE
# Signals stay on Metal1 to TopMetal1. The guides of the global route are kept in the database.
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_layer ne "TopMetal1"} {
  error "the signal layers end on $top_layer, not TopMetal1"
}
set route_options [list \
  -output_drc $build/reports/droute_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# A diode needs a new route of its net, so each round of repair is followed by another detailed route.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/droute_antennas.txt
global_connect

# EXIT CHECKS
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set markers 0
if {[file exists $build/reports/droute_drc.rpt]} {
  set markers [regexp -all -line {^violation type:} [exec cat $build/reports/droute_drc.rpt]]
}
puts "detailed route: $markers DRC markers"

write_db $build/routed.odb
report_design_area
