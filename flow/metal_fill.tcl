source flow/setup.tcl

read_db $build/final_unfilled.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getFills] ne ""} {
  error "$build/final_unfilled.odb already holds fill"
}

# METAL FILL
# flow/fill.py lists each box by its LEF layer in nanometres. The boxes become fill shapes of the database, so the
# DEF carries them as FILLS and the GDS is streamed with them.
set fill_list $build/metal_fill.txt
set channel [open $fill_list]
set counts [dict create]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
    error "$fill_list line $line_number is not a fill box: $line"
  }
  if {![dict exists $counts $name]} {
    set layer($name) [$tech findLayer $name]
    if {$layer($name) eq "NULL" || [$layer($name) getType] ne "ROUTING"} {
      error "$fill_list line $line_number names $name, which is no routing layer"
    }
    dict set counts $name 0
  }
  odb::dbFill_create $block 0 0 $layer($name) [expr {$x1 * $dbu / 1000}] [expr {$y1 * $dbu / 1000}] \
    [expr {$x2 * $dbu / 1000}] [expr {$y2 * $dbu / 1000}]
  dict incr counts $name
}
close $channel
if {[dict size $counts] == 0} {
  error "$fill_list holds no fill"
}
dict for {name count} $counts {
  puts [format "%-10s %8d fill boxes" $name $count]
}

# FINAL VIEWS
write_db $build/final.odb
write_def $build/final.def
