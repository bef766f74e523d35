# Greylock-DBE setup

set design greylock_dbe
set history_depth [expr {[info exists ::env(HISTORY_DEPTH)] ? $::env(HISTORY_DEPTH) : 9}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM macros
# The PDK's own Liberty is read, not the flow platform's copy, because the
# copy gives the read data's max_capacitance in farads against a pF unit.
set macros {
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_corner(slow) slow_1p08V_125C
set macro_corner(typical) typ_1p20V_25C
set macro_corner(fast) fast_1p32V_m55C
set macro_count 15

# Cells kept out of mapping and repair
set dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
}
set buffer_cells {sg13g2_buf_* sg13g2_dlygate*}
set tie_cells {sg13g2_tiehi sg13g2_tielo}

# Units and their cell budgets
set unit_budget {
    "input and control"       {1500  {u_acquisition_control u_command_parser}}
    "filterbank"              {3500  {u_filterbank}}
    "FFT"                     {11000 {u_fft}}
    "reorder and unscramble"  {1500  {u_reorder u_unscramble}}
    "power"                   {2000  {u_power}}
    "accumulator"             {1500  {u_accumulator}}
    "ranking"                 {6000  {u_ranking}}
    "band"                    {3000  {u_band}}
    "telemetry and link"      {2500  {u_telemetry_builder u_link_bridge}}
    "test and clocks"         {500   {u_test_clock_control u_link_clock_mux u_core_reset_sync u_link_reset_sync}}
}
set cell_target 33000

# Synthesis
set clock_period_ps 7500
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script

# Outline
set target_utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.4
set die_margin 20.0
# Placement and repair grow the cell area over the scan netlist, so the
# core is sized for the grown area to reach the target after placement.
set placement_growth 1.03

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set unused_layers {TopMetal2}

# Macro rows, north to south
set macro_halo 10.0
set turn_gap 60.0
set macro_spacing 20.0
set pin_channel 20.0

# Placement
set place_density 0.60
set repair_setup_margin 0.15
