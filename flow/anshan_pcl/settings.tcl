# =============================================================================
# settings.tcl : top level layout settings by stage
# =============================================================================

set design_top    anshan_pcl
set design_macros {fakeram7_2048x39}
set partition     pcl_search
set partitions    4

# =============================================================================
# Floorplan
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The strip is a west region, four partitions with channels between them and
# on both sides, and an east region. Its width follows from the partition
# width read from the partition's LEF:
#   70 + 10 + 4 x 286.524 + 3 x 9.972 + 10 + 110 = 1,376.1 um
# The height is set by the blocks to the north and south: 1,018 rows of
# 0.27 um, or 274.86 um, which leaves about 10 um above and below a
# partition.
set west_region    70.0
set east_region   110.0
set channel        10.0
set die_rows     1018

# Partition origins sit on a 0.144 um grid in x (M1 to M5 track pitches) and
# a 2.16 um grid in y (rows and M4 tracks), so that their pins lie on the
# top's tracks. The partition pitch is the largest on that grid that keeps
# the channels within 10 um.
set partition_grid_x 0.144
set partition_grid_y 2.16

# Rows stop this far from every partition and action bank.
set partition_halo 2.0
set bank_halo      2.0

# -----------------------------------------------------------------------------
# Action banks
# -----------------------------------------------------------------------------
# Two facing pairs across the east region, pins into each pair's channel,
# centred in height. Bank b is found by the number in its instance name.
set bank_channel  9.0
set bank_gap      2.0
set bank_pattern  {bank\D*(\d+)}

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
# The strips north and south of the partitions hold clock and repeater cells
# only, so global placement may fill them to this share.
set margin_density 20

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set edge_pin_layer   M4
set bottom_pin_layer M5
set edge_pin_size    {0.240 0.024}
set bottom_pin_size  {0.024 0.240}
set pin_track_gap    4

# South edge groups: west group from the west end, east group back from the
# east end.
set south_west_start  4.0
set south_west_end   96.0
set south_east_start 96.0
set south_east_end    4.0

# =============================================================================
# Power grid
# =============================================================================
# The top's own rows take the partition's grid up to M6. M7 straps cross the
# partitions' M6 supply pins, and M8 and M9 carry the supply from the bumps.
set rail_width        0.018
set strap_m5_width    0.120
set strap_m5_spacing  0.072
set strap_m5_pitch    5.400
set strap_m5_offset   2.700
set strap_m6_width    0.288
set strap_m6_spacing  0.096
set strap_m6_pitch    5.400
set strap_m6_offset   2.700
set strap_m7_width    0.544
set strap_m7_spacing  4.856
set strap_m7_pitch   10.800
set strap_m7_offset   2.700
set strap_m8_width    2.000
set strap_m8_spacing  1.000
set strap_m8_pitch    6.000
set strap_m8_offset   2.500
set strap_m9_width    2.000
set strap_m9_spacing  1.000
set strap_m9_pitch    6.000
set strap_m9_offset   2.500
set bank_m5_pitch     2.700

# M8 and M9 are as wide as the layers allow, at the spacing of 1 um that
# straps of 1 um and more need, which fills two thirds of each layer. Over a
# partition the M7 straps come in VSS and VDD pairs every 5.4 um instead of
# the regions' 10.8, and one pair straddles the partition's centre line,
# where the sign-off analysis feeds the partition's current into its pins.
set part_m7_width     0.544
set part_m7_spacing   0.100
set part_m7_pitch     5.400

# Cut pitches that keep the stacked vias within the deck's spacing.
set cut_pitch_m6_m7   0.078
set cut_pitch_m8_m9   0.114

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
# Flip-chip bumps at 50 um for each rail, VSS offset by half a pitch in both
# directions. A bump is a 16 um pad, fed into the M9 straps that run under it.
set bump_pitch   50.0
set bump_size    16.0
set bump_offset  25.0

# =============================================================================
# Taps
# =============================================================================
set tap_distance 25

# =============================================================================
# Scan
# =============================================================================
set core_chains     16
set fabric_chain    16
set scan_flop_map   {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
                     DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                     DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
# Synchronizer flops stay plain and never end a chain. The wrappers are kept
# as modules in synthesis, so their flops sit below a level of hierarchy.
set scan_exclude    {*_sync/stage*}

# =============================================================================
# Placement
# =============================================================================
set place_first_density 0.60
set place_density       0.60

# The east region's own reset synchronizer and stretch registers are fixed
# in a column this far into the east region from its south-west corner.
set east_reset_cells {u_east_reset/*}
set east_reset_spot  {4.0 4.0}

# Output registers stand this far inside the core edge at their pins.
set output_register_gap   1.0
set output_register_reach 20.0

# =============================================================================
# Repair
# =============================================================================
set setup_margin       0.0
# The top takes more hold cells than the partition, so their number is not
# capped.
set max_buffer_percent 100

# =============================================================================
# Clock tree
# =============================================================================
# As in the partition: strong buffers, and the clock wires costed on M5.
set clock_wire_layer  M5
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers     {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew    50

# The partition feed runs this far below the partitions' clock pins, in the
# south margin. Its buffers are strong enough for 150 um of M5 and two pins.
set clock_feed_drop   3.0
set clock_feed_buffer BUFx16f_ASAP7_75t_R

# Each action bank's clock buffer stands this far out from its clock pin.
set bank_clock_buffer BUFx12_ASAP7_75t_R
set bank_clock_offset 2.0

# Delay buffers at the root of the register tree, about 40 ps each at SS
set clock_delay_buffer BUFx12_ASAP7_75t_R
set clock_delay_step   40.0
set clock_delay_rounds 8

# The tree's estimates put the partition feed 115 ps later and the register
# tree 52 ps later than the routed database did at SS (layout T6), so the
# partitions' registers are balanced here to trail the top's by 63 ps.
set clock_balance_lag 63.0

# Hold is repaired to a margin after the tree and global routing.
set hold_margin        10.0

# =============================================================================
# Routed repair
# =============================================================================
set eco_setup_margin    10.0

# The partitions' registers are brought within this of the top's mean at SS
# by resizing the feed's shared buffers, one step at a time.
set clock_balance_tolerance 3.0
set clock_balance_steps     4
set clock_balance_buffers   {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
                             BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set eco_hold_margin      4.0
set hold_pad_setup_room 35.0
set hold_vt_margin      10.0
set hold_vt_setup_room   8.0

# A clock leaf whose registers average more than this ahead of the mean
# arrival after routing gets a delay buffer (ps).
set leaf_early_limit    20.0

# Setup slack under which the delay cells on an output port's path become
# the smallest delay cell after routing (ps)
set output_setup_margin 20.0
set output_delay_cell   HB1xp67_ASAP7_75t_R

# Percent of the slew limit kept in hand by slew repair on the routed
# database: an ICG's SE pin read under the limit there and 334 ps against
# 320 ps after extraction.
set eco_slew_margin  25
set port_buffer_cell BUFx2_ASAP7_75t_R

# Output slew above which a delay cell becomes that buffer. The repair
# session read 236 ps on a delay cell whose slew was 364 ps after extraction,
# against the libraries' 320 ps, so the bound sits well below the limit.
set delay_cell_slew_limit 200.0

# =============================================================================
# Routing
# =============================================================================
# Signals use M2 to M7 at the top, M7 passing over the partitions; M8 and M9
# carry only the grid.
set MIN_ROUTING_LAYER     M2
set MAX_ROUTING_LAYER     M7
set MIN_CLK_ROUTING_LAYER M4
