# ============================================================================
# settings.tcl : flow settings of ink_renderer, by stage
# ============================================================================

set build_dir   [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ============================================================================
# Kit views
# ============================================================================

set design       ink_renderer

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lefs    [lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}]

set corner_slow  slow_1p08V_125C
set corner_fast  fast_1p32V_m40C
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_$corner_slow.lib
set cell_lib_fast $platform_dir/lib/sg13g2_stdcell_$corner_fast.lib
set sram_libs_slow [lmap master $sram_masters {string cat $sram_dir/lib/${master}_$corner_slow.lib}]
set sram_libs_fast [lmap master $sram_masters {string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib}]

set rc_script    $platform_dir/setRC.tcl
set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}

# Pads would be taken as buffers by ABC if their library were read. The
# explicit clock gate sg13g2_slgcp_1 stays usable because the RTL
# instantiates it.
set dont_use     {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ============================================================================
# Timing
# ============================================================================

# Constraints read by every physical stage: the functional mode, with
# scan_en free so that the shift paths are repaired too
set flow_sdc         {constraints/func.sdc constraints/ink_renderer.sdc flow/scan_free.sdc}

# Until the tree is built, clocks are ideal with this slew, and the SRAM
# clock pins get the advance that the tree will give them
set ideal_clock_slew   0.15
set sram_clock_advance 1.0

# ============================================================================
# Routing
# ============================================================================

# Track pitches that match the cell grid
set track_pitch_x    0.48
set track_pitch_y    0.42
set signal_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5

# Global-route capacity reductions: Metal2 carries most pin access
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# The global router blocks its top layer over any macro that obstructs the
# layer below, so with Metal5 on top every bank was closed to signals. The
# router gets TopMetal1 as its top layer with no capacity, which leaves
# Metal5 over the banks open, and the detailed router stops at Metal5.
set router_top_layer TopMetal1

# Unit resistance (kohm/um) and capacitance (pF/um) of the signal layers
# for the estimates. Resistance is the platform's. Capacitance is fitted to
# the extraction of run 12's routed database, since the platform's RC
# script takes Metal5 at 0.086 fF/um against 0.187 extracted, so long nets
# on Metal5 read half their load at global route.
set layer_rc {
  Metal2 {2.53519e-3 1.42e-4}
  Metal3 {1.54329e-3 1.69e-4}
  Metal4 {6.31424e-4 1.46e-4}
  Metal5 {6.84051e-4 1.87e-4}
}

# Capacitance scale of the extraction at each corner, as sign-off's. The
# estimates take the same scale.
set extraction_cap_scale {slow 1.12 fast 0.88}

# ============================================================================
# Synthesis
# ============================================================================

set abc_period_ps   8620
set abc_driver      sg13g2_buf_4
set abc_load_ff     6.0

# ============================================================================
# Floorplan
# ============================================================================

# The outline is taken from the first full layout (run 5): its routed
# standard cells (1.389 mm2) and the macros (1.450 mm2) filled 55.1% of the
# core less the keep-out at 2,880 x 1,920 um. At 2,952 x 1,968 um (3:2)
# with shared tie cells the same design is about 51%, against the
# specification's 52%.
set site            CoreSite
set die_width       2952.0
set die_height      1968.0

# Core margin: a whole number of sites (0.48) and of Metal3 tracks (0.42)
set core_margin     30.24

# PLL keep-out at the north-east corner of the die
set keepout_width   350.0
set keepout_height  300.0

set utilization_target 0.52

# ============================================================================
# Pins
# ============================================================================

set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_width        0.26
set pin_depth        1.0
set pin_pitch        4.8

# Interface groups, each centred at a fraction of its edge or ending just
# west of the keep-out. Ports run in bus order, left to right on north and
# south, bottom to top on west.
set pin_groups {
  west  0.62 {pen_clk pen_rst_n pen_valid pen_ready pen_data*}
  south 0.50 {pix_valid pix_sof pix_sol pix_level* pix_code* drv_valid drv_sof drv_sol drv_code*}
  north 0.40 {test_mode scan_en scan_in* scan_out*}
  north 0.62 {tck tms tdi tdo trst_n}
  north keepout {core_rst_n core_clk}
}

# ============================================================================
# Scan
# ============================================================================

# The TAP controls the test, so its registers stay off the chains
set scan_clocks       {core_clk pen_clk}
set scan_excluded     u_tap.
set scan_enable_port  scan_en
set scan_equivalents  {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ============================================================================
# Macros
# ============================================================================

set bank_master     RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master    RM_IHPSG13_1P_256x32_c2_bm_bist

# Logic strip west of the west bank column, and the open end of each east
# channel. With 75 um (run 8) the east column's west halo edge lay 2 um
# from a TopMetal1 strap's edge, and the core grid's and the SRAM grid's
# TopVia1 arrays overlapped there (35 markers, M5.b, TV1.a, TV1.b). At
# 104 um that halo edge lies midway between two straps, as the west
# column's does.
set west_strip      310.0
set channel_outer   104.0

# Channel of a pair: at least the plan's 80 um, and tall enough to hold the
# pair's merge unit and scan slice at the channel density
set channel_height  80.0
set channel_density 0.75
set pair_gap        30.0
set south_band      340.0
set table_channel   80.0
set macro_halo      10.0

# Read-data registers sit in rows along the DOUT pins of their bank
set read_data_rows  4
set read_data_reach 60.0
set read_data_region_type INCLUSIVE
set read_data_pattern *.read_data_*
set defer_read_pattern *.defer_rdata*
set table_read_pattern *.dout_stored*

# ============================================================================
# Power grid
# ============================================================================

set rail_width        0.44
set rail_via_cuts     2

set strap_tm1_width   14.0
set strap_tm1_spacing 6.0
set strap_tm1_pitch   60.48
set strap_tm1_offset  10.0

# Each Metal5 strap lies midway between two rails (rails every 3.78 um from
# the core's lower edge, offsets to the strap's centre), so that no rail's
# via stack lands under a strap or within 0.48 um of one. A 4 um strap over
# a rail put its stack's TopVia1 beside the strap's own (TV1.a, TV1.b) and
# left 0.13 um to the next rail's stack (M5.b); the VSS and VDD straps of a
# pair stand two rows apart.
set strap_m5_width    2.2
set strap_m5_spacing  5.36
set strap_m5_pitch    45.36
set strap_m5_offset   13.23

# Metal5 pairs over each SRAM, counted from its pin edge: one in the VDD!
# band, the rest over VDDARRAY!
set sram_m5_width     2.2
set sram_m5_spacing   4.0
set sram_m5_pairs {
  RM_IHPSG13_1P_512x64_c2_bm_bist {10.0 75.0 140.0}
  RM_IHPSG13_1P_256x32_c2_bm_bist {10.0 70.0}
}

# Supply taps on TopMetal1, placed as fractions of the die edge
set tap_width       20.0
set tap_length      10.0
set taps_south      {0.25 0.50 0.75}
set taps_west       {0.12 0.24}
set tap_pair_offset 30.0

# South tap bars in the core margin, VDD and VSS either side of the tap point
set tap_bar_length    330.0
set tap_bar_gap       20.0
set tap_bar_clearance 2.0

# ============================================================================
# Design repair
# ============================================================================

# test_mode is held at 0 by case analysis in the flow's constraints, and
# repair_design leaves a constant net alone: its net to every SRAM wrapper
# and reset synchronizer went unbuffered, with 9.9 ns of slew. Each repair
# lifts the case analysis while it runs.
proc repair_design_all {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Placement
# ============================================================================

set place_density      0.60

# Neighbouring tie cells of one kind merge up to this fanout and reach
set tie_share_fanout   8
set tie_share_reach    25.0
set timing_driven      1
set routability_driven 1

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer      sg13g2_buf_16

# Below each branch tap, every clock gate is placed at the centre of its
# registers and drives a subtree of its own: a driver and a leaf buffer for
# each group of registers, each sized by its load. A gate whose registers
# span more than the reach, or make more than eight groups, gets a copy for
# each further subtree. The branch's free registers get the same subtrees
# under a head buffer in place of the gate. The tree builder then builds
# one tree a branch over the gates and heads, so that every register sits
# three cells below it, and only the tree above the gates switches every
# cycle. Release 1.0's tree (overrides/gate_trees.tcl) and run 25's leaf
# drivers (overrides/clock_leaves.tcl) are flow variants.
set clock_tree_style         subtrees
set clock_sram_pins          {A_CLK A_BIST_CLK}
set clock_buffers            {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_tree_root_buffer   sg13g2_buf_8
set clock_sink_buffer        sg13g2_buf_8
set clock_tree_buffer        sg13g2_buf_8
set clock_sink_cluster       8
set clock_cluster_diameter   250.0
set clock_buffer_distance    300.0

set clock_leaf_size          8
set clock_leaf_diameter      100.0
set clock_leaf_head_buffer   sg13g2_buf_2
set clock_gate_leaf_diameter 150.0
set clock_subtree_reach      400.0

# Buffers by load (fF) and their input capacitance, from the slow corner's
# Liberty. The limits hold the slew near 0.1 ns at placement, under the
# flow's 0.12 ns at the clock pins. Wire is estimated at 0.21 fF for each
# um of a net's half perimeter, the median of run 28's leaf nets.
set clock_subtree_buffers    {{sg13g2_buf_4 55 3.46} {sg13g2_buf_8 105 8.0} {sg13g2_buf_16 1e9 15.9}}
set clock_wire_cap           0.21
set clock_register_pin_cap   2.75
set clock_subtree_tolerance  0.12

# The leaf style only
set clock_leaf_buffer        sg13g2_buf_4
set clock_gate_leaf_fanout   1
set clock_gate_leaf_buffer   sg13g2_buf_8
set clock_gate_small_group   5
set clock_gate_small_buffer  sg13g2_buf_4

# Trunk, branch and SRAM feed wires get a repeater every 300 um. Every
# clock pin, SRAM or register, whose slew at the slow corner exceeds the
# limit below has its driver sized up or split first (cts_sram.tcl); a pin
# still over it gets a buffer of its own beside it.
set clock_repeater_distance 300.0
set clock_pin_slew          0.12
set clock_pin_buffer        sg13g2_buf_8

# The sizes that a clock buffer over the slew limit steps through before
# a pin gets a buffer of its own
set clock_slew_sizes        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Delay cells at the head of a branch that arrives early, and between the
# port and the side (SRAMs or registers) that arrives too early, until the
# branches and the mean SRAM advance are within the tolerance
set clock_delay_cell        sg13g2_buf_4
set clock_delay_cell_delay  0.12
set clock_delay_steps       30
set clock_advance_tolerance 0.08

# With a fixed target the branches are delayed towards the latest branch
# of the first step only. Otherwise a branch that a cell took past the
# latest becomes the new target, and with branches a cell apart the delay
# cells leapfrog until the steps run out.
set clock_balance_fixed_target 1

# ============================================================================
# Timing repair
# ============================================================================

set setup_margin      0.05
set hold_margin       0.08

# Delay cells in front of a clock gate whose enable has less slack than the
# margin: one per step of missing slack, two at most. A gate sits three
# cells above its registers, so only an enable still short after repair
# gets them.
set clock_gate_master sg13g2_slgcp_1
set clock_gate_margin 0.15
set clock_gate_step   0.2
set clock_gate_cells  2

# A gate enable that still misses gets this buffer beside its driver
set clock_gate_enable_buffer sg13g2_buf_8

# A core_clk port register that arrives more than the target before the
# mean at slow gets clock delay cells ahead of its clock pin (run 15:
# u_bank_ctrl.gnt_d1[3] 0.96 ns early, against sign-off's 0.5), and one
# that arrives more than the target after it moves up the tree, one buffer
# a step, eight steps at most
set port_skew_target 0.25
set port_skew_cells  8

# ============================================================================
# Global route
# ============================================================================

# Repair on the global-route estimates, ahead of the one detailed route.
# With the fitted layer capacitance, the estimates of run 12's routed
# database read slews within 22% of the extracted ones at the 99th
# percentile (31% above 0.5 ns) and setup slack at most 0.21 ns better at
# the 1st percentile of endpoints, so the margins cover those. Nets are
# buffered every 600 um, so that no BIST or enable net runs long from a
# small driver.
set route_slew_margin     25
set route_cap_margin      20
set route_max_wire_length 600
set route_setup_margin    0.2
set route_hold_margin     0.08

set antenna_diode  sg13g2_antennanp
set antenna_margin 10

# Every SRAM input and every gate that an SRAM drives has a diode of its
# own on its net within this distance of its pin (um, flow/macro_diodes.tcl): past
# the 10 um halo and the diode's own row, with room for the legalizer
set macro_diode_reach 40.0

# The kit's fanout limit, which counts each diode, and the buffer that
# takes a group of a net's loads when the diodes lift it over the limit
set macro_diode_fanout 8
set macro_diode_buffer sg13g2_buf_4

# ============================================================================
# Detailed route
# ============================================================================

set route_iterations 64
set antenna_rounds   3

# The kit's extraction deck grows every Via1 to Via4 cut by 5 nm and then
# closes gaps of up to 0.21 um, so two cuts of different nets at the
# technology LEF's 0.22 um, side by side, become one contact there and join
# their nets. In run 29 two Via1 on the B and C pins of one sg13g2_nor3_1,
# 0.41 um apart, joined g_pair[2].u_merge.read_data_phase[29] and [31], and
# sign-off's LVS failed on a layout that its DRC passed. While the detailed
# router runs, these layers' plain cut spacing is raised by the margin below
# (um); the databases keep the LEF's rules.
set cut_spacing_layers {Via1 Via2 Via3 Via4}
set cut_spacing_margin 0.01

# ============================================================================
# ECO
# ============================================================================

# Last repairs on the routed database with extracted parasitics. Only the
# nets they touch are routed again, so the margins are small.
set eco_hold_margin    0.10
set eco_setup_margin   0.10
set eco_buffer_percent 5

# Slew and capacitance margins (percent) of the ECO's design repair. The
# nets it buffers are judged as wire load models (EST-0027).
set eco_slew_margin    10
set eco_cap_margin     10

# Pins still over these slews at the slow corner get a buffer beside them.
# Clock pins read 1.25 times their typical slew there (run 13), and sign-off
# bounds them at 150 ps at typical. The SRAM inputs' limit is 0.60 ns.
set eco_clock_pin_slew 0.17
set eco_sram_pin_slew  0.54
set eco_clock_buffer   sg13g2_buf_8
set eco_pin_buffer     sg13g2_buf_4

# ============================================================================
# ECO fix
# ============================================================================

# Buffer chains on endpoints still short of the setup margin after the ECO
# are shortened, a sg13g2_buf_1 counted at 0.10 ns of setup at slow and at
# most 0.07 ns of hold at fast, in up to three rounds
set eco_fix_setup_margin  0.05
set eco_fix_hold_margin   0.10
set eco_fix_buffer_setup  0.10
set eco_fix_buffer_hold   0.07
set eco_fix_rounds        3

# On routed parasitics, a port register still more than this from the
# mean at slow is mended the same way, four steps at most
set eco_port_skew_target  0.40
set eco_port_skew_cells   4

# An SRAM output whose routed load is over this (pF, the slow corner's
# limit is 0.064) gets a buffer for all its loads, placed the reach (um)
# towards them (run 18: the defer bank's A_DOUT[4] reached registers
# 190 um away, 66 fF)
set eco_sram_output_load  0.058
set eco_sram_output_reach 30.0

# ============================================================================
# Fill
# ============================================================================

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Views
# ============================================================================

set rcx_rules $platform_dir/IHP_rcx_patterns.rules

set view_cell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set view_sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# ============================================================================
# Overrides
# ============================================================================

# An experiment names a Tcl file of its own settings in FLOW_OVERRIDES
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
