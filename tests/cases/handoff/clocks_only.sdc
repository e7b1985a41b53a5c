# ============================================================================
# clocks_only.sdc : func clocks and case analysis, no port budget
# ============================================================================

create_clock -name core_clk -period 8.62 [get_ports core_clk]
create_clock -name pen_clk  -period 20.0 [get_ports pen_clk]
create_clock -name tck      -period 50.0 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
