# Rigel-DSP implementation settings, by stage

# Floorplan
# Core outline set at RTL freeze from the routed cell area of route-3 at 56%.
# It never grows from here.
set core_width 1664.0
set core_height 1110.0
set core_margin 10.0
set target_utilization 56.0
set sram_pin_halo 10.0
set sram_halo 10.0
set program_buffer_gap 15.0
set bank_channel 120.0
# Metal revision tie pairs, in a row at the mean height of the APB pins and
# this far (um) from the west core edge, with free sites between pairs for
# the router
set revision_inset 50.0
set revision_gap_sites 4

# Pins
set south_pins {fill_* done irq}
set centre_pins {clk rst_n}
set west_pins {apb_* pclk presetn}
set east_pins {scan_*}

# Scan
set scan_chains 8

# Routing layers
# Placement estimates with them too.
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# Placement
set place_density 0.62
set regfile_module u_execute.u_regfile
set regfile_density 0.45
set regfile_padding 1
set regfile_density_cap 0.55
set regfile_centre {815.0 640.0}
set regfile_aspect 1.3
set capture_row_fill 0.7
set capture_line_queue 0
set read_driver_cell sg13g2_buf_8
set setup_margin 0.0

# Spare cells
# Clusters are chosen so that every placed cell is within the reach (um) of
# one, as long as a new cluster reaches at least spare_least_bins bins of
# 20 um not yet reached. Extra clusters go where changes are most likely (a
# module's instance prefix or a region, and a count). Each cluster is two
# rows, and tie cells hold every input, spare_tie_fanout pins to a tie.
set spare_reach 150.0
set spare_least_bins 2
set spare_grid 30.0
set spare_clearance 30.0
set spare_spacing 60.0
set spare_extra {u_control.u_apb_regs. 1 u_frontend. 1 regfile 2}
set spare_rows {
  {sg13g2_sdfrbpq_1 sg13g2_xor2_1}
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_antennanp}
}
set spare_ties {sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
set spare_tie_fanout 8

# Clock tree
set cts_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_buffer_distance 100.0
set sram_clock_advance 1.0
set hold_margin 0.08
# Register arrivals are balanced to the median at the slow corner, within
# the window, with buffers of about the pad step each
set clock_target_offset 0.0
set clock_balance_window 0.10
set clock_balance_rounds 3
set clock_pad_buffer sg13g2_buf_2
set clock_pad_step 0.10
# Tap buffers of lifted branches (the stronger one beyond the far distance
# in um), and the cells that the tree builder's delay buffers take: {cell,
# most loads, widest span in um}, first fit
set clock_tap_buffer sg13g2_buf_4
set clock_far_tap_buffer sg13g2_buf_8
set clock_far_tap 300.0
set delay_buffer_rules {{sg13g2_buf_2 2 100.0} {sg13g2_buf_4 4 200.0} {sg13g2_buf_8 8 400.0}}

# Upsizing
# After the ECO rounds, a sizing-only repair against the 150 MHz grade's
# sign-off constraints, up to this setup margin (ns)
set size_setup_margin 0.05
set size_max_passes 10

# Clock slew
# Register clock pins whose slew at the typical corner comes within the
# margin of sign-off's limit (ns) get a clock buffer of their own beside them
# after the ECO rounds
set clock_slew_limit 0.150
set clock_slew_margin 0.015
set clock_slew_buffer sg13g2_buf_8

# Clock spread at the fast corner
# Leaves of clk whose registers all end beyond the spread target less the
# margin (ns) above the earliest register at the fast corner lose a pad
set clock_fast_spread 0.20
set clock_fast_margin 0.02

# Hold
# Endpoints under this hold slack (ns) at the fast corner, timed alone on the
# extraction after the clock-slew stage, get a delay cell in front of them
set hold_fix_margin 0.02
set hold_fix_cell sg13g2_dlygate4sd1_1
# Delay cells of the earlier repairs come out first where every pin they
# feed keeps this hold slack (ns) in every corner and mode without them, the
# pin that drives them holds this setup slack (ns) at the slow corner of the
# 150 MHz grade, and their loads widen the pin box of the net that fed them
# by no more than this (um, half perimeter)
set hold_trim_margin 0.08
set hold_trim_setup_margin 0.10
set hold_trim_max_span 100

# Routing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO
set eco_setup_margin 0.1
set eco_hold_margin 0.03
set eco_max_passes 5
set eco_load_margin 20
# Early clk branches are padded in the first round, on the extraction, up to
# this span (ns) below the latest register, or to the median if that is
# later; 0 leaves the tree as built. A pad is about 0.1 ns, so branches up
# to 0.075 ns below the target stay as they are. On the first round input of
# rel12e a span of 0.30 (target at the median, 2.603 ns) ended at 2.498 to
# 2.894 ns, and 0.25 at 2.555 to 2.894 ns.
set clock_eco_span 0.25
# Before that, branches that end later than this (ns) above the median on
# the extraction lose pad buffers that the tree stage put in front of them
# on placement estimates; 0 leaves them
set clock_eco_late 0.20
# A padded branch may end up to this far (ns) below the latest register,
# so that branches whose registers spread over more than the window still
# take pads
set clock_eco_ceiling 0.05
