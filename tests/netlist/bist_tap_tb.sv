// ============================================================================
// bist_tap_tb.sv : TAP and memory BIST on a netlist
// ============================================================================

`timescale 1ns/1ps

module bist_tap_tb;

  localparam real CORE_PERIOD = 8.62;
  localparam real PEN_PERIOD  = 20.0;
  localparam real TCK_PERIOD  = 50.0;

  localparam int CORE_RESET_CYCLES = 12;
  localparam int PEN_RESET_CYCLES  = 3;
  localparam int TRST_CYCLES       = 14;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_INK_STATUS   = 4'b0110;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam logic [31:0] INK_STATUS_RESET = 32'h0000_0010;
  localparam logic [31:0] INK_STATUS_BIST  = 32'h0000_0110;
  localparam logic [31:0] BIST_PASSED      = 32'h0000_0002;

  // A run is 17,920 access cycles and a few around each group, about 155 us
  localparam real BIST_TIMEOUT = 250_000.0;
  localparam real POLL_TIME    = 10_000.0;

  // Stuck-at-1 cell in phase bank 2 (macro 6), as the top-level bench plants it
  localparam logic [8:0] FAULT_ADDRESS  = 9'h0A5;
  localparam int         FAULT_BIT      = 13;
  localparam logic [3:0] FAULT_MACRO    = 4'd6;

  logic        core_clk   = 1'b0;
  logic        pen_clk    = 1'b0;
  logic        tck        = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pen_rst_n  = 1'b0;
  logic        trst_n     = 1'b0;
  logic        tms        = 1'b1;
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
  // Checks
  // ==========================================================================

  int checks = 0;
  int errors = 0;

  task automatic check(input string what, input logic [31:0] value, input logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      errors++;
      $display("netlist_bist_tap: %-40s %h, expected %h  FAIL", what, value, expected);
    end else begin
      $display("netlist_bist_tap: %-40s %h  pass", what, value);
    end
  endtask

  // ==========================================================================
  // SRAM models
  // ==========================================================================

  localparam int SRAMS = 11;

  task automatic sram_counts(input int macro, output int writes, output int reads, output int violations,
                             output int words);
    case (macro)
      0: begin
        writes     = dut.\g_bank[0].u_overlay.u_sram .bist_writes;
        reads      = dut.\g_bank[0].u_overlay.u_sram .bist_reads;
        violations = dut.\g_bank[0].u_overlay.u_sram .violations;
      end
      1: begin
        writes     = dut.\g_bank[1].u_overlay.u_sram .bist_writes;
        reads      = dut.\g_bank[1].u_overlay.u_sram .bist_reads;
        violations = dut.\g_bank[1].u_overlay.u_sram .violations;
      end
      2: begin
        writes     = dut.\g_bank[2].u_overlay.u_sram .bist_writes;
        reads      = dut.\g_bank[2].u_overlay.u_sram .bist_reads;
        violations = dut.\g_bank[2].u_overlay.u_sram .violations;
      end
      3: begin
        writes     = dut.\g_bank[3].u_overlay.u_sram .bist_writes;
        reads      = dut.\g_bank[3].u_overlay.u_sram .bist_reads;
        violations = dut.\g_bank[3].u_overlay.u_sram .violations;
      end
      4: begin
        writes     = dut.\g_bank[0].u_phase.u_sram .bist_writes;
        reads      = dut.\g_bank[0].u_phase.u_sram .bist_reads;
        violations = dut.\g_bank[0].u_phase.u_sram .violations;
      end
      5: begin
        writes     = dut.\g_bank[1].u_phase.u_sram .bist_writes;
        reads      = dut.\g_bank[1].u_phase.u_sram .bist_reads;
        violations = dut.\g_bank[1].u_phase.u_sram .violations;
      end
      6: begin
        writes     = dut.\g_bank[2].u_phase.u_sram .bist_writes;
        reads      = dut.\g_bank[2].u_phase.u_sram .bist_reads;
        violations = dut.\g_bank[2].u_phase.u_sram .violations;
      end
      7: begin
        writes     = dut.\g_bank[3].u_phase.u_sram .bist_writes;
        reads      = dut.\g_bank[3].u_phase.u_sram .bist_reads;
        violations = dut.\g_bank[3].u_phase.u_sram .violations;
      end
      8: begin
        writes     = dut.\u_defer.u_sram .bist_writes;
        reads      = dut.\u_defer.u_sram .bist_reads;
        violations = dut.\u_defer.u_sram .violations;
      end
      9: begin
        writes     = dut.\g_wave[0].u_table.u_sram .bist_writes;
        reads      = dut.\g_wave[0].u_table.u_sram .bist_reads;
        violations = dut.\g_wave[0].u_table.u_sram .violations;
      end
      10: begin
        writes     = dut.\g_wave[1].u_table.u_sram .bist_writes;
        reads      = dut.\g_wave[1].u_table.u_sram .bist_reads;
        violations = dut.\g_wave[1].u_table.u_sram .violations;
      end
      default: begin
        writes     = -1;
        reads      = -1;
        violations = -1;
      end
    endcase
    words = (macro >= 9) ? 256 : 512;
  endtask

  // Every macro saw the whole march of each run (five writes and five
  // reads an address), and no access met a change of A_BIST_EN
  task automatic check_srams(input string what, input int runs);
    int writes;
    int reads;
    int violations;
    int words;
    for (int macro = 0; macro < SRAMS; macro++) begin
      sram_counts(macro, writes, reads, violations, words);
      check($sformatf("%s: macro %0d BIST writes", what, macro), writes, 5 * words * runs);
      check($sformatf("%s: macro %0d BIST reads", what, macro), reads, 5 * words * runs);
      check($sformatf("%s: macro %0d A_BIST_EN violations", what, macro), violations, 0);
    end
  endtask

  // ==========================================================================
  // JTAG host
  // ==========================================================================

  // tms and tdi change at the falling edge. tdo comes from a rising-edge
  // register, so it is taken at the falling edge, as the chip's pad
  // register takes it.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  // step is used only outside Shift-IR and Shift-DR, where tdo must be 0
  int idle_samples = 0;
  int idle_nonzero = 0;

  task automatic step(input logic tms_value);
    logic value;
    clock(tms_value, 1'b0, value);
    idle_samples++;
    if (value !== 1'b0) idle_nonzero++;
  endtask

  // From Run-Test/Idle through one shift back to Run-Test/Idle, LSB first
  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1);
    if (instruction) step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < length; index++) begin
      clock(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] data_out;
    scan(1'b1, 4, {28'd0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic read_register(input logic [3:0] instruction, input int length, output logic [31:0] value);
    logic [3:0] captured;
    load_instruction(instruction, captured);
    check($sformatf("IR capture, loading %b", instruction), {28'd0, captured}, 32'h1);
    scan(1'b0, length, '0, value);
  endtask

  // ==========================================================================
  // BIST run through the TAP
  // ==========================================================================

  task automatic run_bist(input string what, output logic [31:0] status);
    logic [31:0] value;
    logic [3:0]  captured;
    bit          seen_busy;
    realtime     started;

    load_instruction(IR_MBIST_CTRL, captured);
    scan(1'b0, 8, 32'h01, value);
    check({what, ": MBIST_CTRL before the start"}, value, 32'h0);

    // Busy must be seen, then done with busy low
    started   = $realtime;
    seen_busy = 1'b0;
    load_instruction(IR_MBIST_STATUS, captured);
    forever begin
      #(POLL_TIME);
      scan(1'b0, 32, '0, status);
      if ($isunknown(status)) break;
      if (status[0] && !seen_busy) begin
        seen_busy = 1'b1;
        read_register(IR_INK_STATUS, 32, value);
        check({what, ": INK_STATUS during the run"}, value & 32'h1FF, INK_STATUS_BIST);
        load_instruction(IR_MBIST_STATUS, captured);
      end
      if (!status[0] && status[1]) break;
      if ($realtime - started > BIST_TIMEOUT) break;
    end
    check({what, ": busy seen"}, {31'd0, seen_busy}, 32'h1);
    $display("netlist_bist_tap: %s done seen %0.1f us after the start", what, ($realtime - started) / 1000.0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] expected_idcode;

  initial begin
    logic [31:0] value;
    logic [3:0]  captured;

    if (!$value$plusargs("idcode=%h", expected_idcode)) expected_idcode = 32'h1C8A_0001;

    // trst_n is held until after the core reset ends, so the TAP never
    // sees the core reset and abort reads 0
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (PEN_RESET_CYCLES) @(posedge pen_clk);
        @(negedge pen_clk) pen_rst_n = 1'b1;
      end
      begin
        repeat (TRST_CYCLES) @(posedge tck);
        @(negedge tck) trst_n = 1'b1;
      end
    join

    // Two edges pass the TAP reset synchronizer, then Run-Test/Idle
    step(1'b1);
    step(1'b1);
    step(1'b1);
    step(1'b0);

    // IDCODE is selected by reset
    scan(1'b0, 32, 32'hFFFF_FFFF, value);
    check("IDCODE after reset", value, expected_idcode);

    // BYPASS for an unused code: one stage that captures 0
    load_instruction(IR_BYPASS, captured);
    check("IR capture", {28'd0, captured}, 32'h1);
    scan(1'b0, 9, 32'h16D, value);
    check("BYPASS, 9 bits in", value & 32'h1FF, 32'h0DA);
    read_register(IR_IDCODE, 32, value);
    check("IDCODE loaded", value, expected_idcode);

    // Status after reset
    read_register(IR_MBIST_STATUS, 32, value);
    check("MBIST_STATUS after reset", value, 32'h0);
    read_register(IR_INK_STATUS, 32, value);
    check("INK_STATUS after reset", value, INK_STATUS_RESET);

    // Clean memories
    run_bist("clean run", value);
    check("MBIST_STATUS after the clean run", value, BIST_PASSED);
    check_srams("clean run", 1);

    // One stuck-at-1 cell: done, fail, its macro and address
    dut.\g_bank[2].u_phase.u_sram .fault_address = FAULT_ADDRESS;
    dut.\g_bank[2].u_phase.u_sram .fault_bit     = FAULT_BIT;
    dut.\g_bank[2].u_phase.u_sram .fault_value   = 1'b1;
    dut.\g_bank[2].u_phase.u_sram .fault_enable  = 1'b1;
    run_bist("stuck-at run", value);
    check("MBIST_STATUS after the stuck-at run", value, {14'd0, FAULT_ADDRESS, FAULT_MACRO, 5'b00110});
    dut.\g_bank[2].u_phase.u_sram .fault_enable = 1'b0;
    check_srams("both runs", 2);

    read_register(IR_INK_STATUS, 32, value);
    check("INK_STATUS after the runs", value, INK_STATUS_RESET);
    read_register(IR_MBIST_CTRL, 8, value);
    check("MBIST_CTRL after the runs", value, 32'h0);
    check($sformatf("tdo not 0 outside a shift, %0d samples", idle_samples), idle_nonzero, 0);

    if (errors != 0) begin
      $display("netlist_bist_tap: FAIL, %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
    $display("netlist_bist_tap: PASS, %0d checks", checks);
    $finish;
  end

endmodule
