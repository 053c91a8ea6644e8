set design_top sandpiper_tlb
set platform $::env(PLATFORM_DIR)

# setup
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag {L R SL} {string cat $platform/lef/asap7sc7p5t_28_ $tag _1x_220121a.lef}]
set macro_cells {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64}
set vt_flavours {LVT RVT SLVT}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corner_tags {ss SS ff FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set clock_wire_layer M5

# floorplan
set target_utilization 0.52
set utilization_tolerance 0.01
set die_aspect 2.0
# outline at RTL freeze, a limit of the sign-off configuration, into which later netlists are placed
set frozen_outline {231.12 115.56}
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set edge_keepout 15.0
set macro_halo 1.08
set bank_row_bottom 0.50
# the walk-cache channel takes the routes into both macros' pin edges from the walk unit around it
set walk_cache_channel 16.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_clock_port scan_clk
set group_root_regexp {^u_root_(\d)\.}
set fabric_root_pattern u_fabric_root.*

# scan groups and chains
set stagger_pattern u_stagger_*
set functional_clock_ports {clk hclk}
set scan_group_count 4
set scan_tile_columns 12
set scan_tile_rows 6
set clone_least_flops 8
set scan_group_ratio 1.04
set chains_per_group 6
set chain_ratio_limit 1.05
set scan_strip_flops 200
set sync_first_stage_pattern *first_stage*

# pass-through stage columns
set passthru_pattern *u_passthru*
set bus_width 544
set stage_column_density 0.60

# pins
set north_layers {M5 M7}
set south_layers {M5 M7}
set side_layers {M4 M6}
set over_macro_layer M6
set pin_corner_margin 4.0
set south_clock_gap 6.0
set south_pin_pitch 0.4

# power grid
# Widths and pitches come from the plan's static-drop budget (Power grid and IR drop). The functional
# workload draws about 60 mW (95 mA at the slow corner's 0.63 V) from a 231 x 116 um block, and the
# drop at its own power must stay within 2.4%, 15 mV. The chip's bumps leave a strip of about 50 um
# without a bump of one net, so current runs far in the lower layers. M5 straps every 2.7 um keep the
# run along each rail short, M6 every 5.4 um keeps each macro's M5 straps short, and M7 straps every
# 2.7 um carry the current south, since the signals use under a quarter of M7's tracks; the deck allows
# M7 no wider than 0.64 um. M8 and M9 carry no signals: straps at the deck's
# largest width (2 um) every 6.25 um cover 64% of each layer, and every bump footprint holds two or
# three straps of its own net.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.312 pitch 2.7 offset 1.35}
set strap_m6 {width 0.288 spacing 0.384 pitch 5.4 offset 2.7}
set strap_m7 {width 0.544 spacing 0.544 pitch 2.7 offset 1.35}
set strap_m8 {width 2.0 spacing 1.125 pitch 6.25 offset 2.0}
set strap_m9 {width 2.0 spacing 1.125 pitch 6.25 offset 2.0}
set macro_strap_m5 {width 0.12 spacing 0.312 pitch 2.16 offset 0.54}
set sram_grid_halo 0.5
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set bump_pitch 50.0
set bump_footprint 16.0
# alignment of the chip's array to the die: its lower-left site and that site's net, the worst of the
# alignment study (run bump_alignment), which leaves two rows of four sites over the die
set bump_offset_x 41.5
set bump_offset_y 49.9
set bump_first_net VSS
# feed points along each M9 strap under a bump, one for each 2 um of the footprint
set feed_point_step 2.0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set setup_corner ss
set hold_corner ff
set port_buffer_cell BUFx2_ASAP7_75t_R
set slew_margin 25

# clock tree
set sram_clock_pins {clk rclk wclk}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 30
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set root_scan_pin B1
set root_delay_buffer BUFx2_ASAP7_75t_R
set root_delay_guess 15.0
set setup_margin 0
set hold_margin 10

# routing
set route_time_limit 2400
set fill_cells [concat {*}[lmap tag {L R SL} {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]

# finish
set layout_tech $platform/KLayout/asap7.lyt
set cell_gds [lmap tag {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ $tag _220121a.gds}]
set gds_allow_empty {fake.*}
set extraction_rules $platform/rcx_patterns.rules
