# Ludvika-RTAG flow settings

# Outline
# The L is the bounding box less the south-east notch, which the timing
# receiver owns. The core is the L inset by the margin on every edge.
set die_width 3100.0
set die_height 2900.0
set notch_width 1400.0
set notch_height 1550.0
set core_margin 10.0

# Utilization
# Cells, taps and macros over the L core at the floorplan, in percent
set target_utilization 45.0
set utilization_tolerance 1.0

# Macros
# The hub band is the room between the inner corner and the top of the
# west-arm banks, where the hit input, drain select and matcher sit.
set macro_halo 10.0
set min_channel 60.0
set edge_pin_limit 8
set channel_track_share 0.8
set hub_band 250.0

# Hub region
# Both registers of every path between clk_bx and a divided clock are
# placed in the hub, two rectangles given as x0 y0 x1 y1 in um. The first
# runs from the top of the west-arm banks to the foot of the upper-arm
# macros, and its east side is the notch edge where clk_bx enters. The
# second continues east above the notch, under bank 2. Held to the first
# alone, the hub's cells covered 70% of it after the tree stage and global
# routing overflowed there (run r29). Widened west instead, the hub pushed
# the cluster finder out beyond the tower maps, and the latest clk_mem sink
# moved from 3.68 to 3.94 ns or later (run r30).
set hub_region {
    {1000.0 1310.0 1690.0 1840.0}
    {1690.0 1560.0 2400.0 1840.0}
}
proc in_hub {x y} {
    foreach box $::hub_region {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}
set busier_clock {
    sky130_sram_2kbyte_1rw1r_32x512_8 clk1
    sky130_sram_1kbyte_1rw1r_32x256_8 clk1
}
set clock_reach 2300.0
set sram_pin_drivers {sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_16}
set sram_read_receiver sky130_fd_sc_hd__buf_4

# Pins by edge
# Each group lists its edge, the span along that edge in um and its ports
# in order. The notch edge is the notch's west side, along the west arm.
set pin_groups {
    {notch 1460 1520 {bx_sync clk_bx rst_n}}
    {west 1320 1530 {hit_ready hit_valid hit_data[*]}}
    {north 620 1060 {calo_valid calo_data[*]}}
    {north 1140 1600 {hclk hresetn hsel hready hwrite htrans[*] hsize[*] hburst[*] hprot[*]
                      haddr[*] hwdata[*] hreadyout hresp hrdata[*]}}
    {east 1570 1895 {out_ready out_valid out_last out_mask[*] out_clk out_data[*]}}
    {south 700 1000 {test_mode scan_en scan_in[*] scan_out[*]}}
}
set vertical_pin_layer met2
set horizontal_pin_layer met3

# Routing
set signal_layers met1-met4
set top_signal_layer met4

# Global routing capacity held back per layer
# met1 is derated most, because the cell pins and the rails crowd it and
# detailed routing slows where it runs full. With met3 at 0.15 and met4 at
# 0.10, the tree database of run r32 kept 18 gcells one track over; with
# met3 at 0.10 and met4 at 0.05 none. With met2 at 0.35, though, the first
# global route of run r33's tree database started with 3,150 tracks of
# vertical overflow in the hub, where the crossings and the trees' hub
# roots crowd, and removed it in 41 iterations by detours: 391 nets of up
# to six pins ran 0.68 m beyond their spans, the wire grew from 4.19 to
# 4.99 m, and setup on those guides was -5.86 ns before any repair. With
# met2 at 0.20 and met4 at 0 the hub started at 752 tracks, the route
# converged in 13 iterations with 176 such nets (0.22 m) and 4.50 m of
# wire, setup on the guides was -0.50 ns before the repairs and +0.199 ns
# after them, and detailed routing ended with no marker in 8 iterations
# (trials outside the flow on run r33's tree database).
set routing_adjustments {met1 0.45 met2 0.20 met3 0.10 met4 0.0}

# Clock nets between tree cells
# The global router keeps a clock net that reaches no register on these
# layers. In run r15 a 480 um clk_bx trunk net went on met1 and met2 at
# 0.39 pF, 0.8 ns for one stage, and the tree had been built on met3
# wire estimates.
set clock_trunk_layers met3-met4

# Clock trunk rule
# The divided clocks' trunk nets, which reach 2.3 mm out to the far lanes,
# are drawn at twice the width and twice the spacing on the trunk layers.
set clock_trunk_rule clock_trunk_2w2s
set clock_trunk_rule_clocks {clk_mem clk_out}
set supply_layer met5

# Scan
set scan_chains 8
set chain_tolerance 2
set lockup_latch sky130_fd_sc_hd__dlxtn_1

# Placement
# Global placement spreads the cells to place_density of each bin, and
# keeps place_padding sites free to the right of every cell, in global and
# in detailed placement. The standard cells take about 11% of the core that
# the macros leave, so the target binds only where the cells crowd: at 0.60
# without padding the hub band held cells over 56% of the hub's area and
# about 70% in its western half, and a 50-iteration global route kept 456
# tracks of overflow there (run r27). At 0.50 with one site of padding it
# ends with 3; at 0.40 and 0.30 without padding, with 74 and 54 (run r28).
set place_density 0.50
set place_padding 1

# Longest wire between repeaters, in um
# In run r14 two scan hops of 1.9 and 2.1 mm, each driven by one buf_16,
# reached 2.40 and 1.80 ns of slew at ss and carried 33 and 50 antenna
# diodes.
set max_wire_length 1000.0

# Cells that repair must not use
# The probe cells carry shapes on every layer, and the lpflow cells belong
# to power domains that the block does not have.
set dont_use_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
