source flow/setup.tcl

read_db $build/scan.odb
read_libraries
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline is fixed since RTL freeze. It was derived from the freeze's scan netlist, whose cells and macros fill
# 48% of the core, with the die at 1.5:1 and a uniform margin for the supply ring. The margin is a whole number of
# rows (3.78 um) and sites (0.48 um), the core height a whole number of rows and the core width of sites.
set margin 30.24
set core_width 2587.20
set core_height 1704.78
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-20s %12.0f um2" "standard cells" $cell_area]
puts $report [format "%-20s %12.0f um2" "macros" $macro_area]
puts $report [format "%-20s %12s um" "die" [format "%.2f x %.2f" $die_width $die_height]]
puts $report [format "%-20s %12.4f" "die aspect ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-20s %12s um" "core" [format "%.2f x %.2f" $core_width $core_height]]
puts $report [format "%-20s %12.2f um" "margin" $margin]
puts $report [format "%-20s %12.0f um2" "core area" [expr {$core_width * $core_height}]]
puts $report [format "%-20s %12.1f %%" "utilization" [expr {100 * $utilization}]]
close $report
puts [exec cat $build/reports/floorplan.txt]

# TRACKS
# The kit's stock tracks miss the cell grid: 0.48 across and 0.42 up on Metal1 to Metal5 match sites and rows.
set site_width 0.48
set track_pitch 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
apply_routing_settings

# MACROS
# Each bank is found by its wrapper instance. The top row faces south into the lanes, the bottom row north, and the
# west column holds CH0 and CH1 facing each other across the histogram logic, with LB below facing the gradient.
set pin_halo 40.0
set side_halo 10.0
set gap [expr {2 * $side_halo}]
set core_box [$block getCoreArea]
set core_x [expr {double([$core_box xMin]) / $dbu}]
set core_y [expr {double([$core_box yMin]) / $dbu}]

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match ${wrapper}, one expected"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# x snaps up to the site grid and y down to the track grid, both relative to the core origin
proc place_bank {wrapper x y orient} {
  global core_x core_y site_width track_pitch
  set inst [find_macro $wrapper]
  set x [expr {int(ceil($x / $site_width - 1e-6)) * $site_width}]
  set y [expr {int(floor($y / $track_pitch + 1e-6)) * $track_pitch}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-6s %-36s %-3s at %9.2f %9.2f in the core" $wrapper [$inst getName] $orient $x $y]
  return $inst
}

lassign [size_of [find_macro u_ch0]] bank_width small_height
lassign [size_of [find_macro u_tb0]] - large_height
set row_width [expr {3 * $bank_width + 2 * $gap}]
if {$row_width + $side_halo > $core_width} {
  error "a macro row needs [format %.1f $row_width] um, the core is [format %.1f $core_width] um wide"
}
set second_column [expr {$bank_width + $gap}]
set third_column [expr {2 * ($bank_width + $gap)}]

set banks {}
lappend banks [place_bank u_ch0 0 [expr {$core_height - $small_height}] R0]
lappend banks [place_bank u_tb0 $second_column [expr {$core_height - $large_height}] R0]
lappend banks [place_bank u_tb1 $third_column [expr {$core_height - $large_height}] R0]
lappend banks [place_bank u_lb 0 0 MX]
lappend banks [place_bank u_wa0 $second_column 0 MX]
lappend banks [place_bank u_wa1 $third_column 0 MX]

# CH1 splits the west column: the gradient logic between LB and CH1 gets 40% of the free height, the histogram and
# normalizer logic between CH1 and CH0 the rest.
set gradient_share 0.4
set column_free [expr {$core_height - 3 * $small_height - 2 * $pin_halo - $pin_halo - $side_halo}]
if {$column_free < 100} {
  error "the west column leaves [format %.1f $column_free] um for logic"
}
set ch1_y [expr {$small_height + $pin_halo + $gradient_share * $column_free + $side_halo}]
lappend banks [place_bank u_ch1 0 $ch1_y MX]
check_macros

# KEEP-OUTS
# Rows are cut 10 um around every bank. A hard blockage extends the keep-out to 40 um on the pin side, where the
# 350 pins of a bank escape, and a soft blockage 20 um beyond it keeps global placement out of the macro mouth while
# repair and legalization may still use it.
set mouth_depth 20.0
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

proc add_blockage {x1 y1 x2 y2 soft} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set x1 [expr {max(int(round($x1 * $dbu)), [$core xMin])}]
  set y1 [expr {max(int(round($y1 * $dbu)), [$core yMin])}]
  set x2 [expr {min(int(round($x2 * $dbu)), [$core xMax])}]
  set y2 [expr {min(int(round($y2 * $dbu)), [$core yMax])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  if {$soft} {
    $blockage setSoft
  }
}

foreach inst $banks {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu - $side_halo}]
  set x2 [expr {double([$box xMax]) / $dbu + $side_halo}]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {double([$box yMin]) / $dbu}]
    add_blockage $x1 [expr {$edge - $pin_halo}] $x2 [expr {$edge - $side_halo}] 0
    add_blockage $x1 [expr {$edge - $pin_halo - $mouth_depth}] $x2 [expr {$edge - $pin_halo}] 1
  } else {
    set edge [expr {double([$box yMax]) / $dbu}]
    add_blockage $x1 [expr {$edge + $side_halo}] $x2 [expr {$edge + $pin_halo}] 0
    add_blockage $x1 [expr {$edge + $pin_halo}] $x2 [expr {$edge + $pin_halo + $mouth_depth}] 1
  }
}

# PINS
# Pixels enter on the west edge beside the gradient logic, detections leave on the east edge along the lane band,
# the ring uses the north-east gap beside TB1, and clocks, resets and scan the south-east gap beside WA1.
set east_gap_x [expr {$core_x + $third_column + $bank_width + $side_halo}]
set lb_top [expr {$core_y + $small_height + $pin_halo}]
set ch1_bottom [expr {$core_y + $ch1_y - $side_halo}]
set band_bottom [expr {$core_y + $small_height + $pin_halo}]
set band_top [expr {$core_y + $core_height - $large_height - $pin_halo}]

set_io_pin_constraint -region [format "left:%.2f-%.2f" $lb_top $ch1_bottom] \
  -pin_names [get_ports {pix_tdata[*] pix_tuser[*] pix_tlast pix_tvalid pix_tready}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_bottom $band_top] \
  -pin_names [get_ports {det_tdata[*] det_tvalid det_tready}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_gap_x $die_width] \
  -pin_names [get_ports {ring_clk ring_rst_n ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $east_gap_x $die_width] \
  -pin_names [get_ports {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance [expr {$margin + 5}] -min_distance 2

write_db $build/floorplan.odb
write_verilog $build/floorplan.v
