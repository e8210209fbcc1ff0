# ===========================================================================
# settings.tcl
# Layout settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Common
# ---------------------------------------------------------------------------

set threads            8
set top                tubeworm4
set sram_cell          RM_IHPSG13_1P_256x32_c2_bm_bist
set site               CoreSite
set row_height         3.78
set site_width         0.48
set signal_layers      Metal1-Metal5
set clock_layers       Metal3-Metal5

# Cell and macro Liberty views of each corner
set corners            {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline frozen before the first layout, derived in the specification
# from the four-lane netlist at 62% starting utilization and 1.6:1, with the
# core centred in the die
set core_size          {2891.04 1806.84}
set die_size           {2931.36 1852.20}
set utilization        0.62
set aspect_ratio       1.6
set core_margin        20.0
# The corridors take the width that the 1.6:1 outline leaves beside the
# strips, shared west to east as the plan's 250 to 320 um. The outline is
# frozen, so the floorplan stops where the corridors fall below the least
# width.
set corridor_least     240.0
set west_share         0.44
set corridor_density   50
set edge_depth         80.0
set edge_density       30
set macro_gap          30.0
set macro_halo         15.0
set macro_order        {u_deskew_a u_deskew_b u_dec_a u_dec_m u_dec_b}
set pin_layer_edge_we  Metal3
set pin_layer_edge_sn  Metal2

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width         0.44
# Core Metal5 straps lie on rails of their own net (VDD on odd row edges,
# VSS on even ones), so that no rail's via stack meets the other net
set metal5_width       2.0
set metal5_pitch       60.48
set metal5_offset      25.46
set metal5_spacing     24.46
set macro_m5_width     2.0
set macro_m5_pitch     20.0
set top1_width         10.0
set top1_pitch         66.0
set top2_width         10.0
set top2_pitch         100.0
set top2_offset        40.0
set top2_wide_width    5.0
set top2_wide_space    5.0
set top2_wide_run      50.0
set supply_pins        6
set supply_pin_depth   12.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains        {clk 14 pclk 1 tck 1}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density      0.74
# Port cells fill the rows beside their pins up to this depth from the edge
set port_register_pins {rxa_* rxb_* tx_*}
set port_row_depth     45.0
# A strip beside the receive pins' port rows stays free for the hold cells
# of their paths, from the pins' first to last row and this far beyond
set port_hold_pins     {rxa_* rxb_*}
set port_hold_width    20.0
set port_hold_reach    20.0
# Read-capture registers spread over this many rows under their macro
set capture_rows       4
set place_setup_margin 0.35
# Two sites a side leave gaps of four sites between pre-scan cells, which
# decap cells can fill
set dense_cells        {*.u_prescan.*}
set dense_padding      2

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# About 1% of the instances, with ties, in groups that no point of the core
# is further than the reach from. The flops are scan flops, so that an ECO
# register can join a chain.
set spare_cells        {sg13g2_sdfrbpq_1 3 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_2 4
                        sg13g2_buf_2 3 sg13g2_a21oi_1 3}
set spare_reach        250.0
set spare_row_inset    40.0
set spare_south_row    60.0

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# Buffers only, so every clock pin sees the edge of its own pin. The upper
# half of the tree's levels (the trunk) takes the double-spacing rule.
set cts_roots          {clk sg13g2_buf_16 pclk sg13g2_buf_16 tck sg13g2_buf_8}
set cts_buffers        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_ndr            half
set cts_cluster_size   8
# A skew bound of 0.15 ns let the tree builder spend skew, and its latest
# register came 0.16 ns later by the placement estimate (2.13 against 1.97 ns)
set cts_max_skew       0
set setup_margin       0.10
# Hold into the SRAM pins needs 0.10 ns of margin at the fast corner, as
# much as setup
set hold_margin        0.10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_adjustments  {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set decap_share        0.6
set antenna_margin     30
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Reset and test nets whose coupled noise on the routed design's
# parasitics exceeds this share of the supply (the limit of 0.30 less 0.10)
# get a 4x driver and twice the spacing to their neighbours
set quiet_net_peak     0.20
# The last round takes only the nets that the second round's reroutes
# brought near the limit, so that it reroutes few nets itself
set quiet_net_last     0.25
set quiet_net_spacing  *2
set quiet_net_drive    4

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Metal fill shapes as width and height pairs in um, largest first
set fill_shapes        {5.0 2.0 5.0 1.0 3.0 1.0 2.0 1.0 1.0 1.0}
set fill_space         0.42
set fill_clearance     0.42
set fill_top_shapes    {TopMetal1 {10.0 5.0} TopMetal2 {5.0 10.0}}
set fill_top_space     3.0
set fill_top_clearance 4.9

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# Sign-off RC corners of this kit, as scales of the extracted capacitance
set rc_corner_scale    {slow 1.12 typ 1.0 fast 0.88}
# Cell and macro Liberty views of the sign-off corners
set report_corners     {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
                        fast {fast_1p32V_m40C fast_1p32V_m55C}}
