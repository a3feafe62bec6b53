# Procs shared by the antenna step of the views and by check_views. Areas are whole square nanometres (1e-6 um2),
# which hold the database's shapes and the cell LEF values exactly, and each raises an error when the design does not
# hold what it looks for.

# CELL PIN AREAS
# {MASTER/PIN {gate AREAS diff AREAS}} from the ANTENNAGATEAREA and ANTENNADIFFAREA lines of cell LEF files, with
# one area for each layer that a line names.
proc read_antenna_areas {paths} {
  set areas {}
  foreach path $paths {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set macro ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s+LAYER\s+(\S+)\s*;} $line -> kind value layer]} {
        set kind [string tolower $kind]
        if {$pin eq "" || ![string is double -strict $value]} {
          error "$path: unread antenna line: $line"
        }
        dict lappend areas $macro/$pin $kind [expr {round($value * 1e6)}]
      }
    }
  }
  if {![dict size $areas]} {
    error "no antenna areas in $paths"
  }
  return $areas
}

proc area_text {area} {
  return [string trimright [string trimright [format %d.%06d [expr {$area / 1000000}] [expr {$area % 1000000}]] 0] .]
}

# Area covered by boxes {x1 y1 x2 y2}, counted once where they overlap
proc union_area {boxes} {
  set edges [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 > $left || $x2 < $right} {
        continue
      }
      list $y1 $y2
    }]]
    set covered 0
    set top ""
    foreach span $spans {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        incr covered [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr covered [expr {$high - $top}]
        set top $high
      }
    }
    incr area [expr {($right - $left) * $covered}]
  }
  return $area
}

# SHAPES OF A PORT NET
# {LAYER_NUMBER x1 y1 x2 y2 OWNER}, where OWNER is "pin" for the port's own shape, an ITerm for a cell pin shape and
# empty for the routed wire, its vias split into their metal and cut boxes.
proc port_net_shapes {bterm} {
  set net [$bterm getNet]
  set name [$bterm getName]
  set wire [$net getWire]
  if {$wire eq "NULL" || [llength [$net getSWires]]} {
    error "net [$net getName] of $name is not routed as a signal net"
  }

  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
    }
  }
  if {[llength $shapes] != 1} {
    error "port $name has [llength $shapes] shapes, not one"
  }
  foreach iterm [$net getITerms] {
    foreach {layer rect} [join [$iterm getGeometries]] {
      lappend shapes [list [$layer getNumber] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $iterm]
    }
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getNumber] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] ""]
        }
      } else {
        set box [$shape getBox]
        lappend shapes [list [[$shape getTechLayer] getNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
  }
  return $shapes
}

# FIGURES OF A PORT
# A chip's wire meets the port on the pin layer, so the chip's antenna check sees the block's net from there up. As
# each layer is etched, the net inside the block is joined to the pin only through that layer and those below it.
# The figures are taken at each such step from the pin layer up to TopMetal1:
# - ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA, the block's metal or cuts on that layer joined to the pin;
# - ANTENNAGATEAREA and ANTENNADIFFAREA, the gate and diffusion areas of the cell pins joined to it, each given from
#   the layer where it grows.
# Returns {{KIND LAYER AREA} ...} in that order, and the layer where each cell pin joins in the variable joins_name.
proc port_antenna_figures {bterm areas joins_name} {
  upvar $joins_name joins
  set tech [[ord::get_db] getTech]
  set shapes [port_net_shapes $bterm]
  set pin_layer [lindex $shapes 0 0]
  set top_layer [[$tech findLayer TopMetal1] getNumber]
  foreach layer [$tech getLayers] {
    set layer_name([$layer getNumber]) [$layer getName]
    set layer_type([$layer getNumber]) [$layer getType]
  }

  # Cell pin areas
  # A few cells give one gate area again for Metal2. Differing areas on two layers would need the layer of each.
  set pin_areas {}
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    foreach kind {gate diff} {
      set values [expr {[dict exists $areas $key $kind] ? [lsort -unique [dict get $areas $key $kind]] : 0}]
      if {[llength $values] != 1} {
        error "$key on the net of [$bterm getName] has the $kind areas $values on different layers"
      }
      set $kind $values
    }
    if {$gate == 0 && $diff == 0} {
      error "$key on the net of [$bterm getName] has no antenna area in the cell LEF"
    }
    if {[$iterm getIoType] eq "OUTPUT" && $diff == 0} {
      error "output $key on the net of [$bterm getName] has no diffusion area"
    }
    dict set pin_areas $iterm [list $gate $diff]
  }

  # Shapes touch within a layer, and a cut joins the metal below and above it. Each contact becomes usable at the
  # step of its upper layer.
  set count [llength $shapes]
  set contacts {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer_i x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] layer_j u1 v1 u2 v2
      set adjacent [expr {abs($layer_i - $layer_j) == 1 && "CUT" in [list $layer_type($layer_i) $layer_type($layer_j)]}]
      if {($layer_i == $layer_j || $adjacent) && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        lappend contacts [list [expr {max($layer_i, $layer_j)}] $i $j]
      }
    }
  }
  set contacts [lsort -integer -index 0 $contacts]

  # STEPS
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set figures {}
  set gate_given 0
  set diff_given 0
  set joins {}
  set next 0
  for {set step $pin_layer} {$step <= $top_layer} {incr step} {
    while {$next < [llength $contacts] && [lindex $contacts $next 0] <= $step} {
      lassign [lindex $contacts $next] - i j
      while {$parent($i) != $i} { set i $parent($i) }
      while {$parent($j) != $j} { set j $parent($j) }
      set parent($i) $j
      incr next
    }

    set root 0
    while {$parent($root) != $root} { set root $parent($root) }
    set boxes {}
    set gate 0
    set diff 0
    set joined {}
    for {set i 0} {$i < $count} {incr i} {
      set k $i
      while {$parent($k) != $k} { set k $parent($k) }
      if {$k != $root} {
        continue
      }
      lassign [lindex $shapes $i] layer x1 y1 x2 y2 owner
      if {$owner in {"" pin} && $layer == $step} {
        lappend boxes [list $x1 $y1 $x2 $y2]
      } elseif {$owner ni {"" pin} && ![dict exists $joined $owner]} {
        dict set joined $owner 1
        lassign [dict get $pin_areas $owner] pin_gate pin_diff
        incr gate $pin_gate
        incr diff $pin_diff
        if {![dict exists $joins $owner]} {
          dict set joins $owner $layer_name($step)
        }
      }
    }
    set area [union_area $boxes]
    if {$area > 0} {
      set kind [expr {$layer_type($step) eq "CUT" ? "ANTENNAPARTIALCUTAREA" : "ANTENNAPARTIALMETALAREA"}]
      lappend figures [list $kind $layer_name($step) $area]
    }
    if {$diff > $diff_given} {
      lappend figures [list ANTENNADIFFAREA $layer_name($step) $diff]
      set diff_given $diff
    }
    if {$gate > $gate_given} {
      lappend figures [list ANTENNAGATEAREA $layer_name($step) $gate]
      set gate_given $gate
    }
  }

  if {[dict size $joins] != [dict size $pin_areas]} {
    error "[expr {[dict size $pin_areas] - [dict size $joins]}] cell pins on the net of [$bterm getName] are not joined to it by TopMetal1"
  }
  return $figures
}
