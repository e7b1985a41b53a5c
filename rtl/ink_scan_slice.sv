// ============================================================================
// ink_scan_slice.sv : word prefetch and phase advance, one bank pair
// ============================================================================

module ink_scan_slice
  import ink_pkg::*;
  import ink_scan_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  // Assertions use rst_n as their disable
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  slice_cmd_t  cmd,
  output slice_rsp_t  rsp,
  output logic        resv,
  output scan_req_t   req,
  input  scan_rdata_t rdata,
  input  word_wb_t    wb
);

  localparam logic [1:0] SELF = 2'(BANK);

  // ==========================================================================
  // Commands for this pair
  // ==========================================================================

  logic visit_here;
  logic fetch_here;
  logic write_here;

  assign visit_here = cmd.visit & (cmd.visit_bank == SELF);
  assign fetch_here = cmd.fetch & (cmd.fetch_bank == SELF);
  assign write_here = cmd.writeback & (cmd.writeback_bank == SELF);

  // ==========================================================================
  // Bank access sequence
  // ==========================================================================

  // access[k] is cycle t+k of the access reserved in cycle t. The request
  // goes out in t+3, wb_* of t+5 is preloaded, the read data loads in t+6.
  logic [3:0] access;
  logic       access_write;
  logic       discard;
  logic [2:0] load_stage;
  logic       write_pending;
  logic       preload;
  logic       load;

  assign resv          = access[0];
  assign write_pending = write_here | (access_write & (|access));
  assign preload       = load_stage[1] & ~cmd.drop;
  assign load          = load_stage[2] & ~cmd.drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access       <= '0;
      access_write <= 1'b0;
      discard      <= 1'b0;
      load_stage   <= '0;
    end else begin
      access <= {access[2:0], fetch_here | write_here};
      if (fetch_here | write_here) begin
        access_write <= write_here;
      end

      if (fetch_here) begin
        discard <= 1'b0;
      end else if (cmd.drop) begin
        discard <= 1'b1;
      end

      load_stage[0] <= access[3] & ~access_write & ~discard & ~cmd.drop;
      load_stage[1] <= load_stage[0] & ~cmd.drop;
      load_stage[2] <= load_stage[1] & ~cmd.drop;
    end
  end

  // ==========================================================================
  // Held word
  // ==========================================================================

  logic [8:0] address;
  logic       held;
  logic       address_clk;

  ink_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (fetch_here),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= cmd.fetch_addr;
  end

  // A word being written back stays held through a drop, so that its
  // defer sets reach the engine until the request has gone out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (fetch_here) begin
      held <= 1'b0;
    end else if (cmd.drop & ~write_pending) begin
      held <= 1'b0;
    end else if (access[3] & access_write) begin
      held <= 1'b0;
    end else if (load) begin
      held <= 1'b1;
    end
  end

  // ==========================================================================
  // Merge writes
  // ==========================================================================

  logic        snoop;
  logic [15:0] cov_hit;
  logic [15:0] phase_hit;

  assign snoop = wb.valid & (wb.addr == address) & (held | preload | load);

  for (genvar i = 0; i < 16; i++) begin : g_hit
    assign cov_hit[i]   = snoop & wb.cov_bm[4*i];
    assign phase_hit[i] = snoop & wb.phase_bm[4*i];
  end

  // ==========================================================================
  // Visit of the pair
  // ==========================================================================

  logic [63:0] cov_word;
  logic [63:0] phase_word;
  logic [15:0] changed;
  logic [15:0] visit_nibble;
  logic [15:0] rsp_defer_set;
  logic [3:0]  seen_cov   [2];
  logic [3:0]  seen_phase [2];
  logic [3:0]  next_phase [2];
  logic [1:0]  phase_change;

  for (genvar k = 0; k < 2; k++) begin : g_pixel
    logic idle;
    logic last;
    logic start;
    logic restart;

    assign seen_cov[k]   = cov_word[{cmd.pair, 1'(k), 2'b00} +: 4];
    assign seen_phase[k] = phase_word[{cmd.pair, 1'(k), 2'b00} +: 4];

    assign idle    = seen_phase[k] == 4'd0;
    assign last    = seen_phase[k] == 4'd15;
    assign start   = cmd.defer[k] | (cmd.coded[k] & (seen_cov[k] != 4'd0));
    assign restart = cmd.defer[k] | cmd.coded[k];

    always_comb begin
      if (idle) begin
        next_phase[k] = {3'd0, start};
      end else if (last) begin
        next_phase[k] = {3'd0, restart};
      end else begin
        next_phase[k] = seen_phase[k] + 4'd1;
      end
    end

    assign phase_change[k] = ~idle | start;
  end

  for (genvar i = 0; i < 16; i++) begin : g_decode
    assign visit_nibble[i] = visit_here & (cmd.pair == 3'(i / 2));
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  // Overrides mark nibbles written by the merge one edge after the read, so
  // the load keeps them instead of the older read data.
  logic [15:0] cov_override;
  logic [15:0] phase_override;
  logic [15:0] ended;
  logic [15:0] visit_last;
  logic [15:0] phase_one;

  for (genvar i = 0; i < 16; i++) begin : g_last
    assign visit_last[i] = visit_nibble[i] & (phase_word[4*i +: 4] == 4'd15);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed        <= '0;
      ended          <= '0;
      cov_override   <= '0;
      phase_override <= '0;
    end else begin
      if (fetch_here) begin
        changed <= '0;
        ended   <= '0;
      end else begin
        changed <= changed | (visit_nibble & {8{phase_change}});
        ended   <= ended | visit_last;
      end

      cov_override   <= preload ? cov_hit : '0;
      phase_override <= preload ? phase_hit : '0;
    end
  end

  // Each nibble is written on its own gated clock to avoid a hold
  // multiplexer on every flop of the word.
  for (genvar i = 0; i < 16; i++) begin : g_nibble
    logic       cov_load;
    logic       phase_visit;
    logic       phase_snoop;
    logic       phase_load;
    logic       cov_clk;
    logic       phase_clk;
    logic [3:0] cov_stored;
    logic [3:0] phase_stored;

    assign cov_load    = cov_hit[i] | (load & ~cov_override[i]);
    assign phase_visit = visit_nibble[i] & phase_change[i % 2];
    assign phase_snoop = phase_hit[i] & ~changed[i];
    assign phase_load  = phase_one[i] | phase_visit | phase_snoop | (load & ~phase_override[i]);

    ink_clock_gate u_cov_gate (
      .clk         (clk),
      .enable      (cov_load),
      .test_enable (scan_en),
      .gclk        (cov_clk)
    );

    ink_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (phase_load),
      .test_enable (scan_en),
      .gclk        (phase_clk)
    );

    always_ff @(posedge cov_clk) begin
      if (cov_hit[i]) begin
        cov_stored <= wb.cov[4*i +: 4];
      end else begin
        cov_stored <= rdata.cov[4*i +: 4];
      end
    end

    always_ff @(posedge phase_clk) begin
      if (phase_one[i]) begin
        phase_stored <= 4'd1;
      end else if (phase_visit) begin
        phase_stored <= next_phase[i % 2];
      end else if (phase_snoop) begin
        phase_stored <= wb.phase[4*i +: 4];
      end else begin
        phase_stored <= rdata.phase[4*i +: 4];
      end
    end

    assign cov_word[4*i +: 4]   = cov_stored;
    assign phase_word[4*i +: 4] = phase_stored;
  end

  // ==========================================================================
  // Defer set on a rise at phase 2 or more
  // ==========================================================================

  // The phase compared is the one this cycle's visit writes, and at the load
  // it is the loaded one, so a rise preloaded at t+5 is judged in t+6.
  // A visit leaves phase 2 or more exactly when it finds phase 1 to 14.
  logic [15:0] defer_set;
  logic [15:0] defer_clear;
  logic [1:0]  next_advanced;

  for (genvar k = 0; k < 2; k++) begin : g_advanced
    assign next_advanced[k] = (seen_phase[k] != 4'd0) & (seen_phase[k] != 4'd15);
  end

  for (genvar i = 0; i < 16; i++) begin : g_defer
    logic word_advanced;
    logic read_advanced;
    logic loaded_advanced;
    logic current_advanced;
    logic after_advanced;
    logic rise;

    assign word_advanced    = phase_word[4*i+1 +: 3] != 3'd0;
    assign read_advanced    = rdata.phase[4*i+1 +: 3] != 3'd0;
    assign loaded_advanced  = phase_override[i] ? word_advanced : read_advanced;
    assign current_advanced = load ? loaded_advanced : word_advanced;
    assign after_advanced   = visit_nibble[i] ? next_advanced[i % 2] : current_advanced;
    assign rise             = (cov_hit[i] & (held | load)) | (load & cov_override[i]);
    assign defer_set[i]     = rise & after_advanced;
  end

  // Until the write-back lands, a merge reads phase 15 for a pixel whose
  // phase-15 visit has passed, and sets d where it should start the pixel or
  // do nothing. The slice then starts a pixel that the visit ended, and the
  // engine clears d. An F1 request of the cycle before a visit reaches the
  // engine after its d read, so a visit at phase 15 also restarts on it and
  // clears it. The terms are formed per nibble, off the visit's pair mux.
  for (genvar i = 0; i < 16; i++) begin : g_late
    logic ended_idle;
    logic visit_ends;
    logic late_restart;
    logic start_ready;
    logic clear_ready;

    assign ended_idle   = ended[i] & (phase_word[4*i +: 4] == 4'd0);
    assign visit_ends   = visit_last[i] & ~cmd.defer[i % 2] & ~cmd.coded[i % 2];
    assign late_restart = visit_last[i] & rsp_defer_set[i];
    assign start_ready  = held & (ended_idle | visit_ends);
    assign clear_ready  = held & (ended[i] | visit_last[i]);

    assign phase_one[i]   = (cov_hit[i] & start_ready) | late_restart;
    assign defer_clear[i] = (cov_hit[i] & clear_ready) | late_restart;
  end

  // ==========================================================================
  // Response and bank request
  // ==========================================================================

  logic [7:0]  rsp_cov;
  logic [7:0]  rsp_phase;
  logic        rsp_group;
  logic [15:0] rsp_defer_clear;

  always_ff @(posedge clk) begin
    rsp_cov   <= {seen_cov[1], seen_cov[0]};
    rsp_phase <= {seen_phase[1], seen_phase[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_group       <= 1'b0;
      rsp_defer_set   <= '0;
      rsp_defer_clear <= '0;
    end else begin
      rsp_group       <= address[0];
      rsp_defer_set   <= defer_set;
      rsp_defer_clear <= defer_clear;
    end
  end

  assign rsp.cov         = rsp_cov;
  assign rsp.phase       = rsp_phase;
  assign rsp.group       = rsp_group;
  assign rsp.defer_set   = rsp_defer_set;
  assign rsp.defer_clear = rsp_defer_clear;

  assign req.valid = access[3];
  assign req.write = access_write;
  assign req.addr  = address;

  // A late start in the request cycle itself reaches the buffer only after
  // the request, so it is merged into the write data.
  for (genvar i = 0; i < 16; i++) begin : g_request
    assign req.din[4*i +: 4] = phase_one[i] ? 4'd1 : phase_word[4*i +: 4];
    assign req.bm[4*i +: 4]  = {4{changed[i]}};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // One access in flight, the read data where it is expected, and merge
  // writes with whole-pixel masks that only raise coverage
  a_single_access : assert property (@(posedge clk) disable iff (!rst_n)
    ~(fetch_here | write_here) | ((access == 4'd0) & ~(fetch_here & write_here)));

  a_visit_held : assert property (@(posedge clk) disable iff (!rst_n)
    ~visit_here | held);

  a_read_data : assert property (@(posedge clk) disable iff (!rst_n)
    ~load | rdata.valid);

  a_no_late_write : assert property (@(posedge clk) disable iff (!rst_n)
    ~load | ((cov_hit == 16'd0) & (phase_hit == 16'd0)));

  for (genvar i = 0; i < 16; i++) begin : g_check
    a_cov_mask : assert property (@(posedge clk) disable iff (!rst_n)
      ~wb.valid | (wb.cov_bm[4*i +: 4] == 4'h0) | (wb.cov_bm[4*i +: 4] == 4'hf));

    a_phase_mask : assert property (@(posedge clk) disable iff (!rst_n)
      ~wb.valid | (wb.phase_bm[4*i +: 4] == 4'h0) | (wb.phase_bm[4*i +: 4] == 4'hf));

    a_rise : assert property (@(posedge clk) disable iff (!rst_n)
      ~(cov_hit[i] & held) | (wb.cov[4*i +: 4] > cov_word[4*i +: 4]));
  end

endmodule
