# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]

# CORNERS
# The banks' views come from the kit itself: the flow's copies give A_DOUT a maximum capacitance of "6.4e-14" pF,
# which stops repair. The kit characterizes the fast view at -55 C, and it serves the fast corner as given.
set corner_names {slow fast}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_libs(slow) [lmap name $macro_names { string cat $sram_lib_dir/${name}_slow_1p08V_125C.lib }]
set macro_libs(fast) [lmap name $macro_names { string cat $sram_lib_dir/${name}_fast_1p32V_m55C.lib }]

# CELL CHOICE
# Clock gates and latches come only from the RTL wrappers, and delay cells only from hold repair.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set synth_dont_use_cells [concat $dont_use_cells sg13g2_dlygate4sd*]
set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tie_cells {sg13g2_tiehi sg13g2_tielo}
