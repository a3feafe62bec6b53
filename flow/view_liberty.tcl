source flow/setup.tcl

# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set spef $::env(SPEF)
set liberty $build/views/hog_detector_${mode}_$corner_name.lib
set work $build/view_work/liberty_${mode}_$corner
file delete -force $work
file mkdir $work $build/views

read_liberty $cell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $spef
read_constraints constraints/view_$mode.sdc
source $build/view_work/range_$corner.tcl

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# AXES
# Six input transitions evenly over the range, for data and clock pins alike. The loads run to 0.25 pF, which every
# output states as its max_capacitance, since the buf_1 cells at scan_out have a limit of 0.3 pF that their wire
# inside the block shares. The specification's port loads of 10 and 20 fF are points of the axis.
set edges {}
for {set point 0} {$point < 6} {incr point} {
  lappend edges [format %.4f [expr {$transition_min + $point * ($transition_max - $transition_min) / 5}]]
}
set loads {0.001 0.010 0.020 0.050 0.100 0.150 0.200 0.250}
set load_max [lindex $loads end]

# Every figure moves 5 ps to its pessimistic side: setup, hold and the latest clock-to-output up, the earliest
# clock-to-output down. This covers the interpolation between the points.
set guard 0.005

set clock_ports {}
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set data_ports {}
foreach port [all_inputs] {
  if {![dict exists $clock_of_port [get_full_name $port]]} {
    lappend data_ports $port
  }
}

# SETUP, HOLD AND CLOCK TREE
# write_timing_model gives every arc at one transition on each pin. It runs at each pair of clock and data
# transitions, and the arcs are gathered into tables over both.
set models {}
foreach clock_edge $edges {
  foreach data_edge $edges {
    set_input_transition $clock_edge $clock_ports
    set_input_transition $data_edge $data_ports
    set raw $work/model_${clock_edge}_$data_edge.lib
    write_timing_model -library_name hog_detector_${mode}_$corner_name $raw
    lappend models [read_text $raw]
  }
}
set skeleton [lindex $models 0]
set shape [regsub -all {values\("[^"]*"\)} $skeleton {values()}]
set model_values {}
foreach model $models {
  if {[regsub -all {values\("[^"]*"\)} $model {values()}] ne $shape} {
    error "the timing models at different transitions have different arcs"
  }
  lappend model_values [regexp -all -inline {values\("[^"]*"\)} $model]
}

# CLOCK TO OUTPUT
# Measured on the layout at each load and clock transition. write_timing_model places the load at the output's
# driver, ahead of the block's own wire to the pin, which made the latest clock-to-output up to 0.3 ns short at
# 94 fF. The output delays are 0 against the clock of the arc, so the slacks read as the delays.
set output_clocks {}
set pin ""
foreach line [split $skeleton \n] {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set related ""
  } elseif {[regexp {^        related_pin : "(\w+)";$} $line -> related]} {
  } elseif {[regexp {^        timing_type : (\w+);$} $line -> type] && $type eq "rising_edge"} {
    dict set output_clocks $pin [dict get $clock_of_port $related]
  }
}
foreach clock [all_clocks] {
  set_clock_uncertainty 0.0 $clock
}
dict for {name clock} $output_clocks {
  set_output_delay 0.0 -clock $clock [get_ports $name]
}
set_input_transition [lindex $edges 0] $data_ports
set clock_output {}
foreach load $loads {
  set_load $load [all_outputs]
  # A load set after the parasitics is timed only once they are read again.
  read_spef $spef
  foreach clock_edge $edges {
    set_input_transition $clock_edge $clock_ports
    dict for {name clock} $output_clocks {
      set port [get_ports $name]
      set period [get_property [get_clocks $clock] period]
      foreach transition {rise fall} {
        set latest [expr {$period - [get_property $port slack_max_$transition]}]
        set earliest [get_property $port slack_min_$transition]
        dict set clock_output $name,max,cell_$transition,$clock_edge,$load [expr {$latest + $guard}]
        dict set clock_output $name,min,cell_$transition,$clock_edge,$load [expr {$earliest - $guard}]
        dict set clock_output $name,max,${transition}_transition,$clock_edge,$load [get_property $port slew_max_$transition]
        dict set clock_output $name,min,${transition}_transition,$clock_edge,$load [get_property $port slew_min_$transition]
      }
    }
  }
}

# Every output driver keeps its own capacitance limit at the largest load.
set_load $load_max [all_outputs]
read_spef $spef
report_check_types -max_capacitance -violators > $work/capacitance.txt
if {[string trim [read_text $work/capacitance.txt]] ne ""} {
  error "an output driver exceeds its capacitance limit at $load_max pF:\n[read_text $work/capacitance.txt]"
}

# Values of a table, one row for each point of the first axis
proc table_rows {values columns indent} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    lappend rows "\"[join [lrange $values $start [expr {$start + $columns - 1}]] ,]\""
  }
  return "values([join $rows ", \\\n$indent       "]);"
}

# LIBERTY
# The model's text is kept, with its load template replaced by the three below and every table rewritten over them.
# Each clock-to-output arc is given twice, with the latest and with the earliest delays, each under a condition that
# is always true. OpenSTA keeps both arcs only when both have a condition, and then takes the later for setup and
# the earlier for hold. min_delay_flag marks the earlier for timers that read it. The tables include the block's own wire
# behind each output, so the outputs carry no capacitance that a timer would add to the load.
set templates [format {  lu_table_template(constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("%1$s");
    index_2("%1$s");
  }
  lu_table_template(clock_tree_template) {
    variable_1 : input_net_transition;
    index_1("%1$s");
  }
  lu_table_template(output_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("%1$s");
    index_2("%2$s");
  }} [join $edges ", "] [join $loads ", "]]

set lines [split $skeleton \n]
set text {}
set position 0
set group ""
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  incr index

  # Templates
  if {[regexp {^  lu_table_template\(template_\d+\) \{$} $line]} {
    while {[lindex $lines $index] ne "  \}"} {
      incr index
    }
    incr index
    if {$templates ne ""} {
      lappend text $templates
      set templates ""
    }
    continue
  }

  # Pins
  if {[regexp {^    (pin|bus)\("(.+)"\) \{$} $line -> group pin]} {
    lappend text $line
    continue
  }
  if {$group eq "pin" && $line eq "      direction : input;"} {
    lappend text $line [format "      max_transition : %.3f;" $transition_max]
    continue
  }
  if {$group eq "pin" && [dict exists $output_clocks $pin] && [regexp {^      capacitance : } $line]} {
    lappend text "      capacitance : 0.0000;" [format "      max_capacitance : %.3f;" $load_max]
    continue
  }
  if {$line ne "      timing() \{"} {
    lappend text $line
    continue
  }

  # Timing groups
  set body {}
  while {[lindex $lines $index] ne "      \}"} {
    lappend body [lindex $lines $index]
    incr index
  }
  incr index
  if {![regexp {timing_type : (\w+);} [join $body \n] -> type]} {
    error "a timing group of $pin has no type"
  }
  set related ""
  regexp {related_pin : "(\w+)";} [join $body \n] -> related
  set versions [expr {$type eq "rising_edge" ? {max min} : {max}}]
  foreach version $versions {
    lappend text $line
    set row 0
    while {$row < [llength $body]} {
      set entry [lindex $body $row]
      incr row
      if {![regexp {^        (\w+)\((scalar|template_\d+)\) \{$} $entry -> table]} {
        lappend text $entry
        if {$version eq "max" && $type eq "rising_edge" && [string match "*timing_type :*" $entry]} {
          lappend text "        when : \"$related | !$related\";"
        } elseif {$version eq "min" && [string match "*timing_type :*" $entry]} {
          lappend text "        when : \"!$related | $related\";" "        min_delay_flag : true;"
        }
        continue
      }
      while {[lindex $body $row] ne "        \}"} {
        incr row
      }
      incr row
      set indent "          "
      switch -glob $type {
        setup_* - hold_* - recovery_* - removal_* {
          set values {}
          foreach model $model_values {
            lappend values [format %.5f [expr {[string range [lindex $model $position] 8 end-2] + $guard}]]
          }
          lappend text "        $table\(constraint_template\) \{" "$indent[table_rows $values 6 $indent]"
        }
        min_clock_tree_path - max_clock_tree_path {
          set values {}
          for {set point 0} {$point < 36} {incr point 6} {
            lappend values [format %.5f [string range [lindex $model_values $point $position] 8 end-2]]
          }
          lappend text "        $table\(clock_tree_template\) \{" "$indent[table_rows $values 6 $indent]"
        }
        rising_edge {
          set values {}
          foreach clock_edge $edges {
            foreach load $loads {
              lappend values [format %.5f [dict get $clock_output $pin,$version,$table,$clock_edge,$load]]
            }
          }
          lappend text "        $table\(output_template\) \{" "$indent[table_rows $values [llength $loads] $indent]"
        }
        default {
          error "no table form for the $type arc of $pin"
        }
      }
      lappend text "        \}"
      if {$version eq [lindex $versions end]} {
        incr position
      }
    }
    lappend text "      \}"
  }
}
if {$position != [llength [lindex $model_values 0]]} {
  error "rewrote $position of [llength [lindex $model_values 0]] tables"
}
set text [join $text \n]

# SUPPLY PINS
# The database's supply ports come out as signal inputs. They become the supply pins of the LEF and of the netlist
# with supply pins.
set voltage [dict get {slow 1.08 fast 1.32} $corner]
set supplies [format "  voltage_map (VDD, %.2f);\n  voltage_map (VSS, 0.00);\n" $voltage]
if {![regsub {(\n  nom_voltage +: [\d.]+;\n)} $text "\\1$supplies" text]} {
  error "no nom_voltage in the timing model"
}
foreach net {VDD VSS} type {primary_power primary_ground} {
  set signal "\n    pin(\"$net\") {\n      direction : input;\n      max_transition : [format %.3f $transition_max];\n      capacitance : 0.0000;\n    }\n"
  set supply "\n    pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }\n"
  if {[string first $signal $text] < 0} {
    error "no $net pin in the timing model"
  }
  set text [string map [list $signal $supply] $text]
}

set channel [open $liberty w]
puts $channel [format "/* Written by flow/view_liberty.tcl: mode %s, corner %s, parasitics %s, input transitions %.3f to %.3f ns */" \
  $mode $corner_name [file tail $spef] $transition_min $transition_max]
puts -nonewline $channel $text
close $channel
file delete -force $work
puts "wrote $liberty"
