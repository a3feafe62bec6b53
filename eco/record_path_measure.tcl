source flow/setup.tcl
source flow/path_groups.tcl

set odb $::env(RECORD_ODB)
set spef $::env(RECORD_SPEF)
set figures_file $::env(RECORD_FIGURES)
set paths_file $::env(RECORD_PATHS)

# SLOW CORNER, FUNCTIONAL MODE
read_db $odb
define_corners slow
read_liberty -corner slow $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1

# The port budgets count from a register picked by its extracted clock arrival, so the parasitics come first. They
# are read again after the constraints, since a later load does not reach a net that has been timed.
read_spef -corner slow $spef
read_constraints constraints/func.sdc
read_spef -corner slow $spef

# RECORD DATA REGISTERS
# The flat netlist names the registers after the window accumulator's output net.
set registers [concat [cells_matching {record_data\[*\]*}] [cells_matching {u_window_acc.record_data\[*\]*}]]
set inputs [get_pins -quiet -of_objects $registers -filter "lib_pin_name == D"]
if {[llength $inputs] == 0} {
  error "no record_data registers found in $odb"
}

set figures [open $figures_file w]
foreach pin $inputs {
  puts $figures "register [get_full_name [get_cells -of_objects $pin]]"
}
set worst [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1]
if {[llength $worst] != 1 || [$worst is_unconstrained]} {
  error "no constrained setup path into the record_data registers"
}
puts $figures [format "slack %.6f" [get_property $worst slack]]
puts $figures "startpoint [get_full_name [get_property $worst startpoint]]"
puts $figures "endpoint [get_full_name [get_property $worst endpoint]]"
close $figures
report_checks -path_delay max -to $inputs -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths_file
