set case_dir [file dirname [file normalize [info script]]]
set tech_lef $case_dir/cells.lef
set stdcell_lef $case_dir/cells.lef
set macro_lefs {}

set bank_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set walk_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_pin_halo 20
set macro_side_halo 5
set signal_layers Metal1-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

set scan_chain_count 8
set scan_core_chains {0 1 2 3 4 5 6}
set scan_apb_chain 7
set scan_chain_end_excluded {*.stage1_reg}
