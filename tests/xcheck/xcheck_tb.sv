// ============================================================================
// xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/10ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.62;
  localparam real PEN_PERIOD  = 20.0;
  localparam real TCK_PERIOD  = 50.0;

  // Minimum reset lengths in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 12;
  localparam int PEN_RESET_CYCLES  = 3;
  localparam int TCK_RESET_CYCLES  = 1;

  localparam real RUN_TIME = 3000.0;

  logic        core_clk = 1'b0;
  logic        pen_clk  = 1'b0;
  logic        tck      = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pen_rst_n  = 1'b0;
  logic        trst_n     = 1'b0;
  logic        tms        = 1'b0;
  logic        tdi        = 1'b0;
  logic        tdo;
  logic        pen_valid  = 1'b0;
  logic        pen_ready;
  logic [63:0] pen_data   = '0;
  logic        pix_valid  = 1'b0;
  logic        pix_sof    = 1'b0;
  logic        pix_sol    = 1'b0;
  logic [7:0]  pix_level  = '0;
  logic [3:0]  pix_code   = '0;
  logic        drv_valid;
  logic        drv_sof;
  logic        drv_sol;
  logic [3:0]  drv_code;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  ink_renderer dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(PEN_PERIOD / 2)  pen_clk  = ~pen_clk;
  always #(TCK_PERIOD / 2)  tck      = ~tck;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is released on a falling edge of its clock, away from the
  // rising edges that sample it
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  end

  initial begin
    repeat (PEN_RESET_CYCLES) @(posedge pen_clk);
    @(negedge pen_clk) pen_rst_n = 1'b1;
  end

  initial begin
    repeat (TCK_RESET_CYCLES) @(posedge tck);
    @(negedge tck) trst_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknowns = 0;
  int samples  = 0;

  task automatic report(string name, logic [3:0] value);
    samples++;
    if (^value === 1'bx) begin
      if (unknowns < 20) begin
        $display("xcheck: %s = %0b at %0.2f ns", name, value, $realtime);
      end
      unknowns++;
    end
  endtask

  task automatic report_core();
    report("drv_valid", {3'b000, drv_valid});
    report("drv_sof", {3'b000, drv_sof});
    report("drv_sol", {3'b000, drv_sol});
    report("drv_code", drv_code);
  endtask

  // Outputs are sampled while the resets are still asserted too, and once
  // before the first clock edge, where only the asynchronous resets can
  // define them
  initial begin
    #1;
    report_core();
    report("pen_ready", {3'b000, pen_ready});
    report("tdo", {3'b000, tdo});
  end

  always @(negedge core_clk) begin
    report_core();
  end

  always @(negedge pen_clk) begin
    report("pen_ready", {3'b000, pen_ready});
  end

  always @(negedge tck) begin
    report("tdo", {3'b000, tdo});
  end

  // ==========================================================================
  // Flop state
  // ==========================================================================

  // Generated per netlist. Every flop outside the exempt registers must
  // hold a known value once the block has run out of reset with known
  // inputs. A register that lost its reset and holds its value stays
  // unknown here even when no output shows it yet.
  `include "flop_probes.svh"

  // ==========================================================================
  // End
  // ==========================================================================

  // A pixel pair sent after the run must reach drv_valid seven edges later.
  // This shows that the cell models clock at all, so that a netlist frozen
  // at its reset values cannot pass.
  logic alive;
  int   unknown_flops;
  int   exempt_unknown;

  initial begin
    #(RUN_TIME);
    @(negedge core_clk);
    pix_valid = 1'b1;
    @(negedge core_clk);
    pix_valid = 1'b0;
    repeat (6) @(negedge core_clk);
    alive = (drv_valid === 1'b0);
    @(negedge core_clk);
    alive = alive && (drv_valid === 1'b1);
    @(negedge core_clk);
    alive = alive && (drv_valid === 1'b0);

    if (!alive) begin
      $display("xcheck: FAIL, a pixel pair did not reach drv_valid after 7 cycles");
      $fatal(1);
    end
    check_flops(unknown_flops, exempt_unknown);
    $display("xcheck: %0d of %0d checked flops unknown, %0d of %0d exempt flops unknown",
             unknown_flops, CHECKED_FLOPS, exempt_unknown, EXEMPT_FLOPS);
    if (unknowns != 0 || unknown_flops != 0) begin
      $display("xcheck: FAIL, %0d of %0d output samples and %0d flops unknown", unknowns, samples, unknown_flops);
      $fatal(1);
    end
    $display("xcheck: PASS, %0d samples of the control outputs and %0d flops, none unknown",
             samples, CHECKED_FLOPS);
    $finish;
  end

endmodule
