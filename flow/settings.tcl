set design_top sinu_tsp

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set stdcell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set stdcell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set wire_rc_tcl flow/wire_rc.tcl

# The platform folder has no 256x32 view, and its 256x64 Liberty gives A_DOUT a max_capacitance in
# farads in a file whose unit is the picofarad. Both macros are read from the PDK's SRAM folder instead.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs [lmap macro $sram_macros {string cat $sram_dir/lef/$macro.lef}]
set macro_libs(slow) [lmap macro $sram_macros {string cat $sram_dir/lib/${macro}_slow_1p08V_125C.lib}]
set macro_libs(typical) [lmap macro $sram_macros {string cat $sram_dir/lib/${macro}_typ_1p20V_25C.lib}]
set macro_libs(fast) [lmap macro $sram_macros {string cat $sram_dir/lib/${macro}_fast_1p32V_m55C.lib}]

# The kit's make_tracks.tcl puts Metal1 to Metal5 off the cells' pin grid, so those tracks follow the
# site (0.48 um) across and the nine tracks of a row (0.42 um) up. TopMetal1 and TopMetal2 keep the kit's.
set routing_tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.46 2.28 1.46 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}

# synthesis
# The weakest buffer is kept out as well, because repair built the reset tree of 9,000 pins from chains
# of it, with edges of 1.8 ns at the slow corner.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set buffer_cells sg13g2_buf_*
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# This is the script of the stock flow's ABC_AREA option, which in fact maps for delay. After placement
# and repair it left the design 0.8 ns and a third of the negative slack better off than Yosys's own
# script with a 7 ns target, for 8,000 more cells. Its buffers are removed again in the scan stage.
set abc_script {strash dch {map -B 0.9} topo {stime -c} {buffer -c} {upsize -c} {dnsize -c}}

set unit_modules {
  tsp_channel tsp_channel_settings tsp_fitter tsp_sorter tsp_coincidence tsp_event_buffer
  tsp_register_bus tsp_apb_bridge tsp_time_base
}

# scan chains
set scan_chain_count 8
set scan_core_chains {0 1 2 3 4 5 6}
set scan_apb_chain 7
set scan_core_balance 0.10

# A chain that ends on the first stage of a synchronizer gives that flop the scan_out port as a second
# load, and the synchronizer then fails the crossing check.
set scan_chain_end_excluded {*.stage1_reg *.clocked_stage1_reg}

# floorplan
# The outline is fixed at RTL freeze. The core is 4,701 sites by 398 rows, so the scan-inserted cells
# (1,089,525 um2) and the macros (471,699 um2) fill 46% of it at 1.5:1. The margins hold the ring and
# are whole sites and rows, which keeps the core corner on the Metal2 and Metal1 tracks.
set place_site CoreSite
set core_width 2256.48
set core_height 1504.44
set core_margin {25.44 26.46}

set bank_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set walk_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_pattern {^u_event_buffer[./]}
set walk_pattern {^g_fitter}
set bank_channel 100
set walk_gap 10
set macro_pin_halo 20
set macro_side_halo 5

set channel_count 16
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_size_vertical {0.2 0.8}
set pin_size_horizontal {0.8 0.2}
set adc_pin_pitch 7.68
set north_pin_pitch 1.92
set north_pin_order {
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr
  pclk presetn clk rst_n link_ready link_valid link_data*
}
set west_pin_order {scan_en test_mode scan_in*}
set east_pin_order {scan_out*}
set side_pin_start 300
set side_pin_pitch 10.08

# power grid
set pdn_ring_width 5.0
set pdn_ring_spacing 2.0
set pdn_ring_offset 4.0
set pdn_rail_width 0.44
# pdngen drops a rail's stacks to TopMetal1 where a Metal5 strap covers or nears the rail, and then
# stops with PDN-0179. The Metal5 straps therefore run along the middle of a row, 1.89 um above a row
# boundary, at a pitch of whole row pairs.
set pdn_metal5_width 1.8
set pdn_metal5_pitch 98.28
set pdn_metal5_offset 51.03
# The TopMetal1 straps are the block's supply pins, a VDD and a VSS strap in every 33 tracks.
set pdn_topmetal1_width 4.0
set pdn_topmetal1_pitch 75.24
set pdn_topmetal1_offset 24.0
set pdn_sram_width 2.0
set pdn_sram_pitch 20.0
set pdn_sram_offset 5.0

# placement
set signal_layers Metal1-Metal5
set place_density 0.70
set place_timing_driven 1
set place_padding 1
set place_setup_margin 0.0
# Extraction finds more resistance and coupling than the estimates before routing, so slew and load
# are repaired with a margin in percent.
set repair_slew_margin 20
set repair_cap_margin 20
# Repair split the core reset into a chain of buffers nine deep, with edges of 1 ns after routing. The
# reset and scan enable nets get balanced trees before repair instead.
set tree_fanout_threshold 32
set port_buffer_cell sg13g2_buf_2
set tree_control_pins {RESET_B SCE}
set tree_max_fanout 8
set tree_leaf_buffer sg13g2_buf_4
set tree_branch_buffer sg13g2_buf_8
set place_image_resolution 2.0

# clock tree
# The kit's Liberty limits every pin to a fanout of 8, clock nets included, so leaf clusters hold at
# most 8 sinks. A leaf cluster of 8 registers within 60 um loads its buffer with about 45 fF, which
# sg13g2_buf_4 drives. The nets above the leaves are routed on Metal4 and Metal5, whose resistance is a
# quarter of the kit's clock wire estimate, so their buffers stand 400 um apart instead of 200. Root
# gates are clustered only within 250 um, because clusters of up to 1.6 mm gave one buffer four gates
# across the die. The delay buffers take the root buffer's master.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set cts_leaf_sizes {sg13g2_buf_4 sg13g2_buf_8}
set cts_delay_buffer sg13g2_buf_2
set cts_balance_passes 3
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_gate_cluster_size 4
set cts_gate_cluster_diameter 250
set cts_buffer_distance 400
set clock_trunk_layers {Metal4 Metal5}
set cts_max_fanout 8
set clock_gate_cell sg13g2_slgcp_1
set clock_input_buffer sg13g2_buf_16
# The sign-off limits clock pin slew to 150 ps at the typical corner, about 200 ps at the slow one.
set cts_clock_pin_slew 0.16
set cts_setup_margin 0.0
set cts_hold_margin 0.05

# global route
# Metal1 holds the rails and the cell pins, so signal wires start on Metal2 and the router reaches the
# pins from there. Derating Metal2 and Metal3 hard keeps room for pin access, which is where detailed
# routing spends its time on this kit.
set route_signal_layers Metal2-Metal5
set route_clock_layers Metal4-Metal5
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 100
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10
set groute_setup_margin 0.0

# detailed route
set droute_end_iteration 64
set droute_antenna_rounds 2

# engineering change
# The routed design is repaired on extracted parasitics, so hold gets its margin at every corner and the
# long nets that only routing shows get buffers.
# A margin of 0.05 ns left -0.01 ns after rerouting in the first release run.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_corners {slow typical fast}
set clock_tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set eco_sequential_cells {*/sg13g2_*df* */sg13g2_dlh* */sg13g2_dll* */sg13g2_*lgcp* */sg13g2_sighold}
# The SRAMs' outputs are limited to 64 fF, which repair leaves alone.
set eco_macro_output_pins A_DOUT*
set eco_macro_output_limit 0.064
set eco_macro_output_buffer sg13g2_buf_8

# extraction
# The technology LEF gives a cut resistance for Via1 alone, and the rule deck is nominal. Every cut layer
# takes the resistance that the sign-off extraction uses, and the slow and fast corners scale the
# capacitance by 1.12 and 0.88 as it does.
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# finishing
# Decap cells are kept out because their Metal1 breaks M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_image_resolution 4.0
set gds_layer_map $platform_dir/sg13g2.map
set klayout_tech $platform_dir/sg13g2.lyt
set stdcell_gds $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds [lmap macro $sram_macros {string cat $sram_dir/gds/$macro.gds}]
