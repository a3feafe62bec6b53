source flow/setup.tcl

# The spliced DEF becomes the stage's database: every net routed, the supplies joined, the macros reached.
#   HELD_DEF  the spliced DEF; HELD_DB  the database to write; HELD_NAME  the name of the reports
set eco $build/eco
set name $::env(HELD_NAME)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(HELD_DEF)
read_libraries
# A DEF carries no global connection rules: these are flow/pdn.tcl's, for the cells that later stages add.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

if {![design_is_routed]} {
  error "nets are left unrouted"
}
set antennas [check_antennas -report_file $eco/reports/${name}_load_antennas.txt]
check_supplies
check_macros
write_db $::env(HELD_DB)
puts "held route $name: antenna violations in the loaded database $antennas"
