// ============================================================================
// unknown_cell.v : netlist with a cell that no library holds
// ============================================================================
module ink_renderer (core_clk,
    tdi,
    tdo);
 input core_clk;
 input tdi;
 output tdo;

 sg13g2_dfrbpq_9 u_tap_tdo (.CLK(core_clk),
    .D(tdi),
    .Q(tdo),
    .RESET_B(core_clk));
endmodule
