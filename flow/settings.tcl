# kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $platform/lib/sg13g2_stdcell_$corner.lib
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $sram_views/lef/$master.lef
  lappend macro_libs $sram_views/lib/${master}_$corner.lib
}

# timing corners as sign-off names them, with the standard-cell and SRAM Liberty of each
set timing_corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}

set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_spread {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads 8

# speed grades by sign-off name, with the clk_core period of each; the layout is implemented to the faster grade
set grades {rics 8.333 rics_133 7.5}
set implementation_grade rics_133
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : $implementation_grade}]
if {![dict exists $grades $grade]} { error "unknown speed grade $grade" }
set ::env(CORE_PERIOD) [dict get $grades $grade]

# synthesis keeps to plain logic and reset flops, so scan replacement finds a twin for each
set synth_dont_use {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
set resize_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2}
# abc's delay target is the clk_core period of the implemented grade less what abc cannot see: clock to
# output 0.42 ns, setup 0.35, uncertainty 0.225, derate 0.4 and about 0.9 of wire and repair buffers
set synth_delay_target 5.2
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set site CoreSite
set core_width 3850
set core_height 861.84
set utilization 0.52
set core_margin 10.08
set macro_channel 20
set pin_window_north 250
set pin_window_south 520
set halo_pin_edge 15.12
set halo_side 10

# role, master and name pattern of each macro
set macro_table {
  a0      RM_IHPSG13_1P_512x64_c2_bm_bist {accum.*a0\M}
  a1      RM_IHPSG13_1P_512x64_c2_bm_bist {accum.*a1\M}
  a2      RM_IHPSG13_1P_512x16_c2_bm_bist {accum.*a2\M}
  r0      RM_IHPSG13_1P_512x64_c2_bm_bist {ring.*bank\D*0\D}
  r1      RM_IHPSG13_1P_512x64_c2_bm_bist {ring.*bank\D*1\D}
  r2      RM_IHPSG13_1P_512x64_c2_bm_bist {ring.*bank\D*2\D}
  r3      RM_IHPSG13_1P_512x64_c2_bm_bist {ring.*bank\D*3\D}
  r4      RM_IHPSG13_1P_512x64_c2_bm_bist {ring.*bank\D*4\D}
  weights RM_IHPSG13_1P_512x32_c2_bm_bist {weights}
}
# rows from west to east
set north_row {a0 a1 a2 r3 r4}
set south_row {weights r0 r1 r2}

# macro pins are on the bottom edge, so the north row stays as built and the south row is mirrored
set north_orient R0
set south_orient MX

# spare cells for metal-only changes, in clusters at fixed places. A cluster serves every cell within 250 um
# (Manhattan, centre to centre), and the plan keeps 40 um of that in hand. In the channel (442 um high) a row
# of clusters runs 145 um either side of the trunk, the rows staggered by half their pitch, so a cell on the
# channel's edge lies within 76 um plus half the pitch of a cluster and a cell on the trunk within 145 um plus
# a quarter of it: a pitch of at most 260 um keeps both within 210 um (217 um at the east end, where the south
# row stops half a pitch short). A free end of a macro row (208 um high) has one line of clusters along its
# middle, at most 212 um apart (104 um plus half of that).
set spare_reach 250
set spare_row_offset 145
set spare_pitch 260
set spare_end_pitch 212
set spare_trunk_clearance 20
# ECO 1's registers lay along the channel's south edge, 130 to 735 um from the west end, so there the south
# row runs at half its pitch, and its first clusters hold a pclk and a clk_tdc flip-flop each
set spare_west_clusters 6
set spare_west_clocks {pclk clk_tdc}
# the south-west end holds the photon port's clk_tdc registers and no clk_core ones
set spare_clocks {channel clk_core south_west clk_tdc south_east clk_core north_west clk_core north_east clk_core}
# kind, master and count in a cluster, placed in this order in lines of at most spare_cluster_width
set spare_kinds {
  flop  sg13g2_sdfrbpq_1 1
  mux   sg13g2_mux2_1    2
  xor   sg13g2_xor2_1    1
  buf   sg13g2_buf_4     1
  aoi   sg13g2_a21oi_1   1
  nand  sg13g2_nand2_1   2
  nor   sg13g2_nor2_1    2
  inv   sg13g2_inv_1     2
  tie   sg13g2_tielo     4
  diode sg13g2_antennanp 2
}
set spare_cluster_width 34
set spare_tie_loads 7

# pins by edge
set pins_north {res_*}
set pins_south {ph_*}
set pins_west {clk_* pclk rst_* presetn apb_* scan_*}

# routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set rail_width 0.44
set strap_m5_width 2.0
set strap_m5_pitch 75.6
set strap_m5_macro_pitch 25.2
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6

# macro clock offset: 0.25 ns target, about 0.33 ns at the slow corner
set macro_offset_slow 0.33

# placement
set place_density 0.60
set tie_separation 5
set tie_fanout 8
set tie_reach 30
# repair_design fixes slew above half the kit's 2.5 ns limit, since a minimum gate on a long wire can sit just
# under the limit and still cost several ns of a clk_core path
set repair_slew_margin 50
set macro_register_distance 22

# scan chains by clock, each running east along the lower half of its band and back along the upper half
set scan_chains {clk_core {0 1 2 3 4 5} clk_tdc {6} pclk {7}}
set scan_first_stages {*.first_stage*}
set scan_column 20
set port_buffer sg13g2_buf_2

# clk_core sink groups and their scheduled offsets, in ns ahead of the common arrival
set skew_schedule {macros 0.25 macro_inputs 0 core 0}
# clk_core loops, by register name; each keeps the common arrival
set loop_groups {
  accumulator_loop  {^u_engine\.u_accumulator\.(read_register[0-2]|resolved_squares|resolved_cross|pin_data[0-2]|pin_address)\[}
  lane_accumulators {^u_engine\.u_correlator\.lane\[[0-9]+\]\.u_lane\.u_(aa|bb|ab)\.(sum|carry)\[}
  ring_writer_queue {^u_engine\.u_ring_writer\.queue_slot\[}
}

# clock tree: a buffered trunk along the channel, split in halves down to the taps
set trunk_buffer sg13g2_buf_16
set trunk_spacing 800
set trunk_taps 8
set trunk_width 0.4
set trunk_spacing_rule 0.42
set early_roles {a0 a1 a2 r0 r1 r2 r3 r4}
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 150
set cts_buffer_distance 200
set offset_buffer sg13g2_buf_4
set clock_fanout 8
set clock_split_buffer sg13g2_buf_8

# delay cells at macro inputs, counted in the hold budget
set macro_input_delay sg13g2_dlygate4sd1_1
set table_input_delay sg13g2_dlygate4sd3_1
# routing moves hold by up to 0.06 ns against the placement estimate, so repair keeps that much in hand
set hold_margin 0.08

# routing: Metal2 is the crowded layer; Metal5 is free in the channel for the clock trunk
set clock_layer_min Metal4
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
