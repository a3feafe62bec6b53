source flow/setup.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach vertical TopMetal1 straps through via stacks, and horizontal TopMetal2 straps are the block's
# supply pins. TopMetal2 lines wider than 5 um keep 5 um from any TopMetal2 line beside them (TM2.bR), in the ring too.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 5.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANK GRIDS
# A bank's supplies are upright Metal4 stripes (VDD!, VDDARRAY!, VSS!), which only horizontal Metal5 can cross.
# Straps alternate VDD and VSS every 20 um, and the first VDD strap lies 19.4 um from the pin edge because the VDD!
# stripes there are stubs that end 38.8 um into the bank. TopMetal1 straps of the core grid pass over every bank.
set strap_pitch 40.0
set pin_edge_offset 19.4
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set grid bank_$name
  define_pdn_grid -macro -name $grid -instances "^[string map {. \\.} $name]\$" -grid_over_boundary -voltage_domains CORE -halo 0
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set vdd_offset $pin_edge_offset
  } else {
    set vdd_offset [expr {fmod($height - $pin_edge_offset, $strap_pitch)}]
  }
  set vss_offset [expr {fmod($vdd_offset + $strap_pitch / 2, $strap_pitch)}]
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch $strap_pitch -offset $vdd_offset -nets VDD
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch $strap_pitch -offset $vss_offset -nets VSS
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# GRID CHECKS
check_supplies 0

# Each bank has a VDD strap on Metal5 within 38.8 um of its pin edge.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  set nearest 1e9
  foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $metal5 || [$shape getDX] < [$box getDX] / 2} {
        continue
      }
      if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
        continue
      }
      set distance [expr {max(abs([$shape yMin] - $edge), abs([$shape yMax] - $edge)) / double($dbu)}]
      set nearest [expr {min($nearest, $distance)}]
    }
  }
  if {$nearest > 38.8} {
    error "[$inst getName] has no VDD strap on Metal5 within 38.8 um of its pin edge"
  }
  puts [format "%-24s VDD strap on Metal5 ends %.1f um from the pin edge" [$inst getName] $nearest]
}

# TM2.bR: TopMetal2 lines side by side for over 50 um keep 5 um apart where one of them is wider than 5 um.
set metal [[ord::get_db_tech] findLayer TopMetal2]
set lines {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $metal} {
        lappend lines [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set wide [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
set violations 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  lassign [lindex $lines $i] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
    lassign [lindex $lines $j] bx1 by1 bx2 by2
    set widths [list [expr {min($ax2 - $ax1, $ay2 - $ay1)}] [expr {min($bx2 - $bx1, $by2 - $by1)}]]
    if {[tcl::mathfunc::max {*}$widths] <= $wide} {
      continue
    }
    set x_gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set y_gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
    set x_run [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set y_run [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {($y_gap > 0 && $y_gap < $wide && $x_run > $run) || ($x_gap > 0 && $x_gap < $wide && $y_run > $run)} {
      incr violations
      puts "TM2.bR: [lindex $lines $i] and [lindex $lines $j]"
    }
  }
}
if {$violations} {
  error "$violations TopMetal2 pairs break TM2.bR"
}
puts "TM2.bR: [llength $lines] TopMetal2 lines, none closer than 5 um beside a wide line"

write_db $build/pdn.odb
write_verilog $build/pdn.v
