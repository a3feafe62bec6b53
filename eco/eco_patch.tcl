source flow/setup.tcl

set eco $build/eco
read_db $build/final_unfilled.odb
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]

# EDIT COMMANDS
# The plan names every object. A name that the database lacks, or already has for a new object, stops the run.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_pin {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $inst/$pin"
  }
  return $iterm
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name x y} {
  if {[$::block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  odb::dbInst_create $::block $master $name
  lappend ::new_cells $name
}

proc eco_disconnect {inst pin} {
  [find_pin $inst $pin] disconnect
}

proc eco_connect {inst pin net} {
  set iterm [find_pin $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$inst/$pin is connected already"
  }
  $iterm connect [find_net $net]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# PATCH
# Macro outputs that the release leaves unread are the only nets without a load before the patch.
proc floating_nets {} {
  set floating {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1 || $loads == 0} {
      lappend floating "[$net getName] ($drivers drivers, $loads loads)"
    }
  }
  return $floating
}

# Each net's pins before and after, for the list of nets to route again.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entry [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

set floating_before [floating_nets]
set pins_before [net_pins]
set new_cells {}
source $eco/plan/edits.tcl
global_connect

# CHECKS
# Every signal pin of a new cell is connected, and every net has one driver and a load, as before.
set open_pins {}
foreach name $new_cells {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend open_pins "$name/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] open pins on new cells: [lrange $open_pins 0 9]"
}
set floating {}
foreach net [floating_nets] {
  if {$net ni $floating_before} {
    lappend floating $net
  }
}
if {[llength $floating]} {
  error "[llength $floating] nets without one driver and a load: [lrange $floating 0 9]"
}
puts "patch: [llength $new_cells] cells added"

# NETS TO ROUTE AGAIN
set channel [open $eco/touched_nets.txt w]
set touched 0
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    puts $channel $name
    incr touched
  }
}
close $channel
puts "patch: $touched nets with changed pins"

write_db $eco/patched.odb
