source flow/setup.tcl
source flow/antenna_areas.tcl

# The cell areas are read from the kit's LEF files, where the view step reads them back out of the database.
set figures_file $::env(VIEWS_FIGURES)
file delete $figures_file
set areas [read_antenna_areas [concat [list $cell_lef] $macro_lefs]]
read_db $::env(VIEWS_ODB)

# FIGURES AND NET TOTALS
# Each line is {PIN KIND LAYER AREA}. The totals add up every cell pin on the port's net, joined or not, so that the
# last gate and diffusion figures of each pin can be held to them.
set lines {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach figure [port_antenna_figures $bterm $areas joins] {
    lappend lines [list $name {*}$figure]
  }
  set total(gate) 0
  set total(diff) 0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    foreach kind {gate diff} {
      if {[dict exists $areas $key $kind]} {
        incr total($kind) [lindex [dict get $areas $key $kind] 0]
      }
    }
  }
  lappend lines [list $name NETGATEAREA all $total(gate)] [list $name NETDIFFAREA all $total(diff)]
}

set channel [open $figures_file w]
puts $channel [join $lines \n]
close $channel
