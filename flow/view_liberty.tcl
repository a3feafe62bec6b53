source flow/setup.tcl

# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set spef $::env(SPEF)
set liberty $build/views/hog_detector_${mode}_$corner_name.lib

read_liberty $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $spef
read_constraints constraints/view_$mode.sdc
source $build/view_work/edges_$corner.tcl

# TIMING MODEL
# write_timing_model sets the port delays, port loads and derates aside, so the arcs are the block's own nominal
# timing at this corner, at the input edges of the port driver. Without derates they carry no on-chip variation.
file mkdir $build/views
write_timing_model -library_name hog_detector_${mode}_$corner_name $liberty.raw

set channel [open $liberty.raw]
set text [read $channel]
close $channel

# SUPPLY PINS
# The database's supply ports come out as signal inputs. They become the supply pins of the LEF and of the netlist
# with supply pins.
set voltage [dict get {slow 1.08 fast 1.32} $corner]
set supplies [format "  voltage_map (VDD, %.2f);\n  voltage_map (VSS, 0.00);\n" $voltage]
if {![regsub {(\n  nom_voltage +: [\d.]+;\n)} $text "\\1$supplies" text]} {
  error "no nom_voltage in $liberty.raw"
}
foreach net {VDD VSS} type {primary_power primary_ground} {
  set signal "\n    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply "\n    pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }\n"
  if {[string first $signal $text] < 0} {
    error "no $net pin in $liberty.raw"
  }
  set text [string map [list $signal $supply] $text]
}

set channel [open $liberty w]
puts $channel "/* Written by flow/view_liberty.tcl: mode $mode, corner $corner_name, parasitics [file tail $spef] */"
puts -nonewline $channel $text
close $channel
file delete $liberty.raw
puts "wrote $liberty"
