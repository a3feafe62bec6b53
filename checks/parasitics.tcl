# Extraction uses the kit's rules and the flow's capacitance scale for the corner, as the final stage does. A SPEF
# already written in this run for the corner is read again instead.
proc read_parasitics {spef corner} {
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $::rc_scale($corner) -gndc_factor $::rc_scale($corner)
    write_spef $spef
    if {![file exists $spef]} {
      error "extraction found no routed wires"
    }
  }
  read_spef -corner $corner $spef

  # Only drivers with no load may lack parasitics, such as the banks' unused output bits. A partly annotated driver
  # always has a load.
  set listing [file rootname $spef]_annotation.txt
  report_parasitic_annotation -report_unannotated > $listing
  set channel [open $listing]
  set lines [split [read $channel] \n]
  close $channel
  set unannotated ""
  set loaded {}
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated $count
    } elseif {$name ne "" && ![string match Found* $name]} {
      set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
      set net [get_nets -quiet -of_objects $driver]
      set ends [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      if {$driver eq "" || $ends > 1} {
        lappend loaded $name
      }
    }
  }
  if {$unannotated eq ""} {
    error "no annotation count in $listing"
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics, first [lrange $loaded 0 4]"
  }
  return $unannotated
}
