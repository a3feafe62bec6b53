source flow/setup.tcl

read_db $build/final.odb
file mkdir $build/view_work
set block [ord::get_db_block]

# NETLISTS
write_verilog $build/views/hog_detector.v
write_verilog -include_pwr_gnd $build/views/hog_detector_power.v

# ABSTRACT
# The bloated abstract obstructs every routing layer over the whole block and gives the TopMetal2 straps as the VDD
# and VSS pins. TopMetal2 carries only the chip's supply, so its obstruction is dropped and the chip can join the
# straps and route its own supply over the block.
set raw $build/view_work/hog_detector_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set text [read $channel]
close $channel

proc microns {value} {
  set text [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
  return [string trimright [string trimright $text 0] .]
}

set obstruction_pattern {\n  OBS\n((?:    LAYER \S+ ;\n     RECT  [^\n]*;\n)+)  END\n}
if {![regexp $obstruction_pattern $text -> obstructions]} {
  error "$raw has no obstruction block of the expected form"
}
set die [$block getDieArea]
set die_rect "RECT  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
set layers {}
foreach {- layer rect} [regexp -all -inline {LAYER (\S+) ;\n     ([^\n]*;)} $obstructions] {
  if {$rect ne $die_rect} {
    error "$raw obstructs $layer with $rect, not the whole block"
  }
  lappend layers $layer
}
if {$layers ne {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}} {
  error "$raw obstructs $layers, not Metal1 to TopMetal2"
}
set obstructed_layers [lrange $layers 0 end-1]
foreach net {VDD VSS} use {POWER GROUND} {
  if {![regexp "PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal2 ;" $text]} {
    error "$raw has no $net pin on TopMetal2"
  }
}

# ACCESS TO THE SIGNAL PINS
# Each layer's obstruction is cut back around every signal pin on that layer by the layer's minimum spacing, so a
# chip wire can reach the pin on its own layer. Other nets keep that spacing from the pin, and the check below holds
# the layout to it. The layers above and below keep their obstruction, because the block routes pin nets along its
# edges there, less than one micron from the pins.
set cuts {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      if {$spacing <= 0} {
        error "the technology LEF gives [$layer getName] no minimum spacing"
      }
      dict lappend cuts [$layer getName] [list [$bterm getNet] [expr {[$box xMin] - $spacing}] \
        [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
  incr pin_count
}
foreach layer [dict keys $cuts] {
  if {$layer ni $obstructed_layers} {
    error "signal pins on $layer, which the abstract does not obstruct"
  }
}

# FOREIGN METAL IN THE CUTS
# Wires, vias, supply shapes, other pins and instances of any other net must stay out of every cut. Every cut lies
# within reach of the die edge, so a shape inside the band that this leaves is passed at once.
set reach 0
foreach entry [concat {*}[dict values $cuts]] {
  lassign $entry - x1 y1 x2 y2
  set reach [expr {max($reach, min($x2 - [$die xMin], $y2 - [$die yMin], [$die xMax] - $x1, [$die yMax] - $y1))}]
}
set inner [list [expr {[$die xMin] + $reach}] [expr {[$die yMin] + $reach}] [expr {[$die xMax] - $reach}] [expr {[$die yMax] - $reach}]]

proc foreign_overlap {layer_name net x1 y1 x2 y2} {
  global cuts inner
  lassign $inner inner_x1 inner_y1 inner_x2 inner_y2
  if {($x1 >= $inner_x1 && $y1 >= $inner_y1 && $x2 <= $inner_x2 && $y2 <= $inner_y2) || ![dict exists $cuts $layer_name]} {
    return 0
  }
  foreach entry [dict get $cuts $layer_name] {
    lassign $entry cut_net cut_x1 cut_y1 cut_x2 cut_y2
    if {$cut_net ne $net && $x1 < $cut_x2 && $cut_x1 < $x2 && $y1 < $cut_y2 && $cut_y1 < $y2} {
      return 1
    }
  }
  return 0
}

set foreign {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[foreign_overlap [[$box getTechLayer] getName] $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
              lappend foreign "[$net getName] via [$via getName] at $x $y"
            }
          }
        } elseif {[foreign_overlap [[$shape getTechLayer] getName] $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend foreign "[$net getName] wire on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set box_layers [expr {[$box isVia] ? $obstructed_layers : [[$box getTechLayer] getName]}]
      foreach layer $box_layers {
        if {[foreign_overlap $layer $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lappend foreign "[$net getName] supply shape on $layer"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[foreign_overlap [[$box getTechLayer] getName] [$bterm getNet] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend foreign "pin [$bterm getName]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach layer [dict keys $cuts] {
    if {[foreign_overlap $layer "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend foreign "instance [$inst getName]"
    }
  }
}
if {[llength $foreign]} {
  error "[llength $foreign] shapes of other nets lie in the cuts around the pins: [lrange $foreign 0 9]"
}
puts "cuts: [llength [concat {*}[dict values $cuts]]] around $pin_count signal pins, reaching [microns $reach] um from the edge, no other net's metal in them"

# OBSTRUCTION RECTANGLES
set obstruction_text "\n  OBS\n"
set rectangle_count 0
foreach layer $obstructed_layers {
  set area [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $cuts $layer]} {
    foreach entry [dict get $cuts $layer] {
      lassign $entry - x1 y1 x2 y2
      set area [odb::subtractSet $area [odb::newSetFromRect $x1 $y1 $x2 $y2]]
    }
  }
  append obstruction_text "    LAYER $layer ;\n"
  foreach rect [odb::getRectangles $area] {
    append obstruction_text "     RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;\n"
    incr rectangle_count
  }
}
append obstruction_text "  END\n"
regsub $obstruction_pattern $text $obstruction_text text
puts "obstructions: $rectangle_count rectangles on [llength $obstructed_layers] layers"

set lef $build/view_work/hog_detector_access.lef
set channel [open $lef w]
puts $channel "# Written by flow/view_abstract.tcl from the final database"
puts -nonewline $channel $text
close $channel
puts "wrote $lef"
