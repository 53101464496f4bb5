# =============================================================================
# settings.tcl : search partition layout settings by stage
# =============================================================================

set design_top   pcl_search
set design_macros {fakeram_256x128 fakeram7_128x64}

# =============================================================================
# Floorplan
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Width is fixed by the macro columns, west to east:
#   input strip 8 + 4 lane pairs x (16.72 + 20 + 16.72) + 3 back-to-back gaps x 2
#   + tree column 16.72 + tree channel 30 + east strip 12 = 286.48 um,
#   rounded up to 5306 sites of 0.054 um = 286.524 um.
# Height follows from the area at 62% utilization, cells and macros over the
# core, but no less than the stack of three rule banks with their two gaps
# (3 x 84 + 2 x 0.96 = 253.92 um):
#   macros 24 x 1,404.48 + 8 x 361.15 = 36,597 um2
#   cells after placement, taps and repair included: about 7,400 um2
#   (36,597 + 7,400) / 0.62 / 285.444 = 249 um, below the stack, so the
#   core is 941 rows of 0.27 um = 254.07 um high.
# The core sits 0.54 um inside the die on every side, so that only the M6
# straps reach the edge as supply pins. The macros stand flush with the
# south and north core edges, since rows narrower than the 2 um halo would
# be cut anyway. Die 286.524 x 255.15 um, core 285.444 x 254.07 um
# (72,523 um2), utilization about 61%.
set core_margin 0.54
set die_width   286.524
set die_height  255.15

# -----------------------------------------------------------------------------
# Macro columns
# -----------------------------------------------------------------------------
set input_strip   8.0
set lane_channel  20.0
set tree_channel  30.0
set back_gap      2.0

# Stacked rule banks stand apart by two M4 tracks, because a wire to the top
# pin of the lower bank broke spacing to the obstruction of the upper one.
set stack_gap     0.96
set macro_bottom  0.0

# Rows stop 2 um short of every macro, which also closes the back-to-back
# gaps to rows and leaves the channel-side pins room for access.
set macro_halo    2.0

# Level i of the tree sits at macro_bottom + i x node_pitch, spread over the
# height of the rule stacks.
set node_pitch    33.12

# Instance names of the memories: lane and bank of a rule bank, level of a
# node bank.
set rule_bank_pattern {lane\D*(\d+)\D.*bank\D*(\d+)\D}
set node_bank_pattern {level\D*(\d+)\D}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set edge_pin_layer   M4
set bottom_pin_layer M5
set edge_pin_size    {0.240 0.024}
set bottom_pin_size  {0.024 0.240}
set pin_track_gap    4

# =============================================================================
# Taps
# =============================================================================
set tap_distance 25

# =============================================================================
# Power grid
# =============================================================================
set rail_width       0.018
set strap_m5_width   0.120
set strap_m5_spacing 0.072
set strap_m5_pitch   5.400
set strap_m5_offset  2.700
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   5.400
set strap_m6_offset  2.700
set macro_m5_pitch   2.700

# The memory grid ends 1 um out from each macro, inside the row cut, so the
# outermost rails still meet the core straps.
set grid_macro_halo  1.0

# =============================================================================
# Scan
# =============================================================================
set scan_chains       16
set scan_flop_map     {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
                       DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                       DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
# Synchronizer flops stay plain and never end a chain.
set scan_exclude      {*u_sync*stage* *u_reset_sync*}

# =============================================================================
# Placement
# =============================================================================
set place_first_density 0.70
set place_density       0.70

# =============================================================================
# Repair
# =============================================================================
set setup_margin       0.0
set max_buffer_percent 20

# Hold inside the partition reads a few ps worse in flat timing than alone.
set hold_margin        10.0

# =============================================================================
# Clock tree
# =============================================================================
# Strong buffers only, since a tree that also used BUFx4 and BUFx8 reached
# 550 ps of insertion delay against about 400 ps.
set clock_wire_layer  M5
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers     {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
# The registers beside the pins pay the skew against the reference register
# twice, for setup at SS and for hold at FF. A bound of 50 ps left the
# near-side slot inputs 0.9 ps short at SS after routing (run P6), and 30 ps
# gave them 3.5 ps to spare (run P7).
set clock_max_skew    30

# Ports whose register stands beside the pin
set near_side_outputs {east_res_* west_r2_*}
set near_side_inputs  {west_slot_* core_srst_n}

# =============================================================================
# Routed repair
# =============================================================================
# Sign-off read setup 7 ps worse than the layout tool on the near-side
# inputs, whose reference register it picks over all corners. Hold inside the
# partition reads 4 to 6 ps worse in flat timing than alone. The repair on
# extracted wires keeps both in hand.
set eco_setup_margin 10.0
set eco_hold_margin  5.0

# Percent of the slew limit kept in hand by slew repair on the routed
# database: an ICG's SE pin read under the limit there and 334 ps against
# 320 ps after extraction.
set eco_slew_margin  25

# Input port buffers that hold repair made delay cells become this again
# where setup needs it.
set port_buffer_cell BUFx2_ASAP7_75t_R

# Output slew above which a delay cell becomes that buffer. The repair
# session read 236 ps on a delay cell whose slew was 364 ps after extraction,
# against the libraries' 320 ps, so the bound sits well below the limit.
set delay_cell_slew_limit 200.0

# =============================================================================
# Routing
# =============================================================================
# Signals stay on M2 to M6, and the top's M7 passes over the partition.
set MIN_ROUTING_LAYER     M2
set MAX_ROUTING_LAYER     M6
set MIN_CLK_ROUTING_LAYER M4

# =============================================================================
# Reports
# =============================================================================
# Registers of the reset pipeline, by name.
set reset_register_pattern {*srst*}
