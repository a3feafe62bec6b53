source flow/setup.tcl

# SOURCE
# A database is read as it is. A synthesized netlist is linked against the kit's views.
set source $::env(NETLIST_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_libraries
  read_verilog $source
  link_design $top
}
set block [ord::get_db_block]

# DUMP
# One line for each port, instance and signal pin, with the net or - for none.
set channel [open $::env(NETLIST_DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $channel "port [$bterm getName] [$bterm getIoType] [$net getName]"
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $channel "inst [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $channel "pin [$mterm getName] [$mterm getIoType] $name"
  }
}
close $channel
