// ============================================================================
// ink_merge.sv : word assembly, read-modify-write and collision
// ============================================================================

module ink_merge
  import ink_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  span_t              span,
  input  logic [4*LANES-1:0] cov,
  output logic               ready,

  output logic               rmw_req,
  output logic [8:0]         rmw_addr,
  input  logic               rmw_gnt,
  output defer_wr_t          defer_wr,
  output logic               write_slot,

  input  logic               clear_active,
  input  logic [8:0]         clear_addr,

  input  scan_req_t          scan_req,
  output scan_rdata_t        scan_rdata,
  output word_wb_t           wb,

  output bank_req_t          overlay_req,
  input  logic [63:0]        overlay_dout,
  output bank_req_t          phase_req,
  input  logic [63:0]        phase_dout,
  output logic               idle
);

  // Eight slots keep ready high for a stream of 40 x 28 boxes at every
  // offset of the scan reads and writes. Seven slots stall at some offsets.
  // A span issued in cycle t reaches the merge in cycle t+4.
  localparam int          QUEUE_DEPTH = 8;
  localparam int          SLOT_BITS   = $clog2(QUEUE_DEPTH);
  localparam int          SPANS_AHEAD = 5;
  localparam logic [63:0] PHASE_ONE   = {16{4'h1}};

  // ==========================================================================
  // Lane steering
  // ==========================================================================

  // Lane l covers window column span.x + l. The lanes are shifted into a
  // pair of words, word 0 holding span.x and word 1 the next word.
  logic [4*LANES-1:0] lane_cov;
  logic [127:0]       span_words;
  logic [4:0]         span_end;
  logic [3:0]         next_word;
  logic               in_word0;
  logic               in_word1;
  logic               touch;
  logic               word_done;
  logic [63:0]        word_cov;
  logic [8:0]         word_addr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_valid
    assign lane_cov[4*lane +: 4] = (span.count > 4'(lane)) ? cov[4*lane +: 4] : 4'h0;
  end

  assign span_words = 128'(lane_cov) << {span.x[3:0], 2'b00};
  assign span_end   = {1'b0, span.x[3:0]} + {1'b0, span.count};
  assign next_word  = span.x[7:4] + 1'b1;

  assign in_word0 = span.valid & (span.count != 4'h0) & (span.x[5:4] == 2'(BANK));
  assign in_word1 = span.valid & (span_end > 5'd16) & (next_word[1:0] == 2'(BANK));
  assign touch    = in_word0 | in_word1;

  // A word is complete when its nibble 15 is covered or its row ends
  assign word_done = (in_word0 & span_end[4]) | (touch & span.row_end);
  assign word_cov  = in_word0 ? span_words[63:0] : span_words[127:64];
  assign word_addr = in_word0 ? {span.y, span.x[7:6]} : {span.y, next_word[3:2]};

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic        assembly_valid;
  logic [63:0] assembly_cov;
  logic [63:0] word_merged;
  logic        word_push;
  logic        assembly_load;
  logic        assembly_clk;

  assign word_merged = word_cov | (assembly_valid ? assembly_cov : '0);

  // An all-zero word changes nothing, so it is dropped without an access
  assign word_push = word_done & (|word_merged);
  assign assembly_load  = touch & ~word_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_valid <= 1'b0;
    end else if (touch) begin
      assembly_valid <= ~word_done;
    end
  end

  ink_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assembly_load),
    .test_enable (scan_en),
    .gclk        (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly_cov <= word_merged;
  end

  // ==========================================================================
  // Word queue
  // ==========================================================================

  // head points at the next word to grant and release_slot at the oldest word
  // in flight. A slot is freed at the write edge of its word.
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] release_slot;
  logic [SLOT_BITS:0]   waiting;
  logic [SLOT_BITS:0]   used;
  logic [8:0]           slot_addr [QUEUE_DEPTH];
  logic [63:0]          slot_cov  [QUEUE_DEPTH];
  logic                 write_cycle;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] index);
    return (index == SLOT_BITS'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // A slot is written whenever a span completes a word at the tail, pushed or
  // not: the enable then leaves out the lanes' coverage, which arrives late
  // in the cycle, and an unpushed write lands in the free tail slot only
  // (a_tail_free).
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [8:0]  addr_stored;
    logic [63:0] cov_stored;

    ink_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (word_done & (tail == SLOT_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr_stored <= word_addr;
      cov_stored  <= word_merged;
    end

    assign slot_addr[i] = addr_stored;
    assign slot_cov[i]  = cov_stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail         <= '0;
      head         <= '0;
      release_slot <= '0;
      waiting      <= '0;
      used         <= '0;
    end else begin
      if (word_push) begin
        tail <= next_slot(tail);
      end
      if (rmw_gnt) begin
        head <= next_slot(head);
      end
      if (write_cycle) begin
        release_slot <= next_slot(release_slot);
      end
      waiting <= waiting + (SLOT_BITS + 1)'(word_push) - (SLOT_BITS + 1)'(rmw_gnt);
      used    <= used + (SLOT_BITS + 1)'(word_push) - (SLOT_BITS + 1)'(write_cycle);
    end
  end

  // The spans issued in cycles t-4 to t complete at most one word each, and
  // every word already granted is released before the last of them arrives.
  assign ready    = (waiting <= (SLOT_BITS + 1)'(QUEUE_DEPTH - SPANS_AHEAD));
  assign rmw_req  = (waiting != '0);
  assign rmw_addr = slot_addr[head];
  assign idle     = ~assembly_valid & (used == '0);

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  // Grant at g: read on the pins in cycle g+1, data in cycle g+2, merge and
  // write on the pins in cycle g+3.
  logic       read_cycle;
  logic       data_cycle;
  logic [8:0] addr_q;
  logic [8:0] lane_addr_hold;
  logic       overlay_men_q;
  logic       phase_men_q;
  logic       read_q;
  logic       write_q;
  logic       clear_q;
  logic       scan_read_q;
  logic       scan_dout_valid;
  logic       scan_rdata_valid;
  logic       dout_valid;
  logic       forward_q;
  logic       scan_write;
  logic       scan_read;

  assign scan_write = scan_req.valid & scan_req.write;
  assign scan_read  = scan_req.valid & ~scan_req.write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle       <= 1'b0;
      data_cycle       <= 1'b0;
      write_cycle      <= 1'b0;
      overlay_men_q    <= 1'b0;
      phase_men_q      <= 1'b0;
      read_q           <= 1'b0;
      write_q          <= 1'b0;
      clear_q          <= 1'b0;
      scan_read_q      <= 1'b0;
      scan_dout_valid  <= 1'b0;
      scan_rdata_valid <= 1'b0;
      dout_valid       <= 1'b0;
      forward_q        <= 1'b0;
    end else begin
      read_cycle       <= rmw_gnt;
      data_cycle       <= read_cycle;
      write_cycle      <= data_cycle;
      overlay_men_q    <= rmw_gnt | data_cycle | clear_active | scan_read;
      phase_men_q      <= rmw_gnt | data_cycle | clear_active | scan_req.valid;
      read_q           <= rmw_gnt | scan_read;
      write_q          <= clear_active | scan_write;
      clear_q          <= clear_active;
      scan_read_q      <= scan_read;
      scan_dout_valid  <= scan_read_q;
      scan_rdata_valid <= scan_dout_valid;
      dout_valid       <= read_q;
      forward_q        <= data_cycle & write_q & (addr_q == lane_addr_hold);
    end
  end

  always_ff @(posedge clk) begin
    lane_addr_hold <= addr_q;
    if (rmw_gnt) begin
      addr_q <= rmw_addr;
    end else if (data_cycle) begin
      addr_q <= lane_addr_hold;
    end else if (clear_active) begin
      addr_q <= clear_addr;
    end else begin
      addr_q <= scan_req.addr;
    end
  end

  // Scan phase write, held for the forwarding of cycle g+3
  logic        scan_clk;
  logic [63:0] scan_din_q;
  logic [63:0] scan_bm_q;

  ink_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_write),
    .test_enable (scan_en),
    .gclk        (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_din_q <= scan_req.din;
    scan_bm_q  <= scan_req.bm;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Plain registers on DOUT, placed within 60 um of the macro pins
  logic        read_clk;
  logic [63:0] read_data_cov;
  logic [63:0] read_data_phase;

  ink_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (dout_valid),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_cov   <= overlay_dout;
    read_data_phase <= phase_dout;
  end

  assign scan_rdata.valid = scan_rdata_valid;
  assign scan_rdata.cov   = read_data_cov;
  assign scan_rdata.phase = read_data_phase;

  // ==========================================================================
  // Merge and collision
  // ==========================================================================

  // A scan phase write that landed at edge g+3, after the read at g+2, is
  // folded into the phase before the decision.
  logic [63:0] lane_word;
  logic [63:0] phase_seen;
  logic [15:0] rise;
  logic [15:0] start;
  logic [15:0] defer_set;
  logic [63:0] rise_mask;
  logic [63:0] start_mask;
  logic        any_rise;
  logic        any_start;
  logic        any_defer;

  assign lane_word  = slot_cov[release_slot];
  assign phase_seen = forward_q ? ((read_data_phase & ~scan_bm_q) | (scan_din_q & scan_bm_q))
                                : read_data_phase;

  for (genvar n = 0; n < 16; n++) begin : g_pixel
    assign rise[n]      = lane_word[4*n +: 4] > read_data_cov[4*n +: 4];
    assign start[n]     = rise[n] & (phase_seen[4*n +: 4] == 4'd0);
    assign defer_set[n] = rise[n] & (phase_seen[4*n +: 4] >= 4'd2);

    assign rise_mask[4*n +: 4]  = {4{rise[n]}};
    assign start_mask[4*n +: 4] = {4{start[n]}};
  end

  assign any_rise  = |rise;
  assign any_start = |start;
  assign any_defer = |(start | defer_set);

  // ==========================================================================
  // SRAM pins
  // ==========================================================================

  // Address and enables come from registers. In the write cycle DIN, BM, WEN
  // and MEN come from the merge logic, so an unchanged bank is not enabled.
  assign overlay_req.men  = overlay_men_q & ~(write_cycle & ~any_rise);
  assign overlay_req.wen  = write_cycle ? any_rise : clear_q;
  assign overlay_req.ren  = read_q;
  assign overlay_req.addr = addr_q;
  assign overlay_req.din  = write_cycle ? lane_word : '0;
  assign overlay_req.bm   = write_cycle ? rise_mask : '1;

  assign phase_req.men  = phase_men_q & ~(write_cycle & ~any_start);
  assign phase_req.wen  = write_cycle ? any_start : write_q;
  assign phase_req.ren  = read_q;
  assign phase_req.addr = addr_q;

  logic [63:0] phase_din;
  logic [63:0] phase_bm;

  always_comb begin
    if (write_cycle) begin
      phase_din = PHASE_ONE;
      phase_bm  = start_mask;
    end else if (clear_q) begin
      phase_din = '0;
      phase_bm  = '1;
    end else begin
      phase_din = scan_din_q;
      phase_bm  = scan_bm_q;
    end
  end

  assign phase_req.din = phase_din;
  assign phase_req.bm  = phase_bm;

  // ==========================================================================
  // Write-back snoop and defer bits
  // ==========================================================================

  // wb is valid in every write cycle and its masks name the pixels that
  // change, so the rise OR stays off the slices' snoop paths
  assign wb.valid    = write_cycle;
  assign wb.addr     = addr_q;
  assign wb.cov      = lane_word;
  assign wb.cov_bm   = rise_mask;
  assign wb.phase    = PHASE_ONE;
  assign wb.phase_bm = start_mask;

  // The write cycle itself comes from a register, for the bank control's
  // clock gate enable
  assign write_slot     = write_cycle;
  assign defer_wr.valid = write_cycle & any_defer;
  assign defer_wr.addr  = addr_q;
  assign defer_wr.data  = 64'(defer_set) << (16 * BANK);
  assign defer_wr.bm    = 64'(start | defer_set) << (16 * BANK);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(word_push && used == (SLOT_BITS + 1)'(QUEUE_DEPTH) && !write_cycle));

  // Every completed word, pushed or not, finds the tail slot free
  a_tail_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(word_done && used == (SLOT_BITS + 1)'(QUEUE_DEPTH) && !write_cycle));

  a_grant_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !(rmw_gnt && waiting == '0));

  a_pin_sources: assert property (@(posedge clk) disable iff (!rst_n)
    $countones({rmw_gnt, data_cycle, clear_active, scan_req.valid}) <= 1);

  a_idle_clear: assert property (@(posedge clk) disable iff (!rst_n)
    !(clear_active && !idle));

  /* verilator lint_on SYNCASYNCNET */

endmodule
