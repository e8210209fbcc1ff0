# ===========================================================================
# bad_settings.tcl
# Settings for the rejected floorplan case
# ===========================================================================

set sram_cell          RM_IHPSG13_1P_256x32_c2_bm_bist
set row_height         3.78
set signal_layers      Metal1-Metal5
set core_size          {2490.24 1557.36}
set die_size           {2530.56 1602.72}
set utilization        0.62
set aspect_ratio       1.6
set core_margin        20.0
set macro_halo         15.0
set macro_order        {u_deskew_a u_deskew_b u_dec_a u_dec_m u_dec_b}
set supply_pins        6
set scan_chains        {clk 1}
