# ============================================================================
# ink_renderer.sdc : interfaces and crossings, read after the mode file
# ============================================================================

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk: base pixels and drive codes
# ============================================================================

set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max $pix_input_delay  [get_ports pix_*]
set_input_delay  {*}$core_clock -min 0.0               [get_ports pix_*]
set_output_delay {*}$core_clock -max $drv_output_delay [get_ports drv_*]
set_output_delay {*}$core_clock -min 0.0               [get_ports drv_*]

# ============================================================================
# pen_clk: pen stream
# ============================================================================

set pen_clock [at_mean_arrival pen_clk]

set_input_delay  {*}$pen_clock -max $pen_input_delay  [get_ports {pen_valid pen_data*}]
set_input_delay  {*}$pen_clock -min 0.0               [get_ports {pen_valid pen_data*}]
set_output_delay {*}$pen_clock -max $pen_output_delay [get_ports pen_ready]
set_output_delay {*}$pen_clock -min 0.0               [get_ports pen_ready]

# ============================================================================
# tck: TAP
# ============================================================================

set tck_clock [at_mean_arrival tck]

set_input_delay  {*}$tck_clock -max [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
set_input_delay  {*}$tck_clock -min 0.0                        [get_ports {tms tdi}]
set_output_delay {*}$tck_clock -max [expr {0.5 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tck_clock -min 0.0                        [get_ports tdo]

# ============================================================================
# Scan ports: chains 0 to 6 on core_clk, chain 7 on pen_clk
# ============================================================================

set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max [expr {0.5 * $core_period}] $core_chains
set_input_delay  {*}$core_clock -min 0.0                         $core_chains
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_chain_outs
set_output_delay {*}$core_clock -min 0.0                         $core_chain_outs

set_input_delay  {*}$pen_clock -max [expr {0.5 * $pen_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$pen_clock -min 0.0                        [get_ports {scan_in[7]}]
set_output_delay {*}$pen_clock -max [expr {0.5 * $pen_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pen_clock -min 0.0                        [get_ports {scan_out[7]}]

set_input_delay  {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0.0                         [get_ports scan_en]
set_input_delay  {*}$pen_clock  -max [expr {0.5 * $pen_period}]  [get_ports scan_en] -add_delay
set_input_delay  {*}$pen_clock  -min 0.0                         [get_ports scan_en] -add_delay

# ============================================================================
# Asynchronous resets
# ============================================================================

set reset_ports [get_ports {core_rst_n pen_rst_n trst_n}]

set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$pen_clock  -max [expr {0.5 * $pen_period}]  [get_ports pen_rst_n]
set_input_delay {*}$tck_clock  -max [expr {0.5 * $tck_period}]  [get_ports trst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$pen_clock  -min 0.0 [get_ports pen_rst_n]
set_input_delay {*}$tck_clock  -min 0.0 [get_ports trst_n]

# Each reset is asserted asynchronously and released through its domain's
# synchronizer, so the pin is bounded to one period of its domain, at the
# registers of that domain, and has no hold check. The bound counts the
# clock's latency at both ends, as for any input: the input delay is taken
# at the registers' mean clock arrival (about 4 ns after the tree), and
# with the latency ignored at the synchronizer the release kept 0.19 ns of
# the period for the wire. The bypass multiplexer's input, which test_mode
# = 0 cuts, is no endpoint of the bound.
set_max_delay $core_period -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay $pen_period  -from [get_ports pen_rst_n]  -to [get_clocks pen_clk]
set_max_delay $tck_period  -from [get_ports trst_n]     -to [get_clocks tck]
set_false_path -hold -from $reset_ports

# ============================================================================
# Clock domain crossings
# ============================================================================

# The pen FIFO passes Gray pointers and synchronized resets through ink_sync.
# Its words are loaded by the decoder only when it takes them, behind the
# synchronized write pointer, so they are stable when sampled. Each crossing
# is bounded to the core period, the shorter side, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pen_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pen_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pen_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pen_clk]

# The TAP handshake and status bits cross through ink_sync, bounded the
# same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
