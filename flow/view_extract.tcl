source flow/setup.tcl

# adjust_rc scales the extracted values as first found, not as last adjusted, so each corner gets its own scale
# from the nominal extraction here.
read_db $build/final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

file mkdir $build/view_work
foreach corner $corner_names {
  adjust_rc -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
  write_spef $build/view_work/final_$corner.spef
}
