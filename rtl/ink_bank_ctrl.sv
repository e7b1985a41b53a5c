// ============================================================================
// ink_bank_ctrl.sv : lane grants, defer bank and window clear
// ============================================================================

module ink_bank_ctrl
  import ink_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [BANKS-1:0] rmw_req,
  input  logic [8:0]       rmw_addr [BANKS],
  output logic [BANKS-1:0] rmw_gnt,

  input  logic [BANKS-1:0] scan_resv,
  input  logic             defer_resv,
  input  defer_wr_t        merge_defer [BANKS],
  input  logic [BANKS-1:0] merge_write,
  input  scan_req_t        scan_defer_req,
  output logic             defer_rdata_valid,
  output logic [63:0]      defer_rdata,
  output defer_wr_t        defer_wb,

  input  logic             clear_req,
  output logic             clear_done,
  output logic             clear_active,
  output logic [8:0]       clear_addr,
  output logic             scan_suspend,
  input  logic             scan_quiet,

  output bank_req_t        defer_req,
  input  logic [63:0]      defer_dout,
  output logic             idle
);

  localparam int BANK_BITS = $clog2(BANKS);

  typedef enum logic [2:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_RUN,
    CLEAR_DRAIN,
    CLEAR_DONE
  } clear_state_t;

  clear_state_t clear_state;

  // ==========================================================================
  // Edge bookkeeping
  // ==========================================================================

  // A reservation made at cycle t owns edge t+5 of its pair, so a grant at g
  // meets the reservations of cycles g-3 (edge g+2) and g-1 (edge g+4).
  logic [BANKS-1:0] resv_d1;
  logic [BANKS-1:0] resv_d2;
  logic [BANKS-1:0] resv_d3;
  logic [BANKS-1:0] gnt_d1;
  logic [BANKS-1:0] gnt_d2;
  logic [8:0]       gnt_addr_d1;
  logic [8:0]       gnt_addr;

  always_comb begin
    gnt_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      gnt_addr |= rmw_gnt[b] ? rmw_addr[b] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resv_d1 <= '0;
      resv_d2 <= '0;
      resv_d3 <= '0;
      gnt_d1  <= '0;
      gnt_d2  <= '0;
    end else begin
      resv_d1 <= scan_resv;
      resv_d2 <= resv_d1;
      resv_d3 <= resv_d2;
      gnt_d1  <= rmw_gnt;
      gnt_d2  <= gnt_d1;
    end
  end

  always_ff @(posedge clk) begin
    gnt_addr_d1 <= gnt_addr;
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic [BANKS-1:0]     eligible;
  logic [BANK_BITS-1:0] priority_next;
  logic [BANK_BITS-1:0] priority_first;
  logic                 clear_busy;

  assign clear_busy = (clear_state != CLEAR_IDLE);

  // The defer write of a grant at g lands on edge g+5, which the scan engine
  // reserves in the same cycle, so defer_resv blocks every pair at once.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = rmw_req[b]
                  & ~resv_d1[b]
                  & ~resv_d3[b]
                  & ~gnt_d2[b]
                  & ~(gnt_d1[b] & (rmw_addr[b] == gnt_addr_d1))
                  & ~defer_resv
                  & ~clear_busy;
    end
  end

  // Round robin from the pair after the last grant
  always_comb begin
    logic                 found;
    logic [BANK_BITS-1:0] candidate;

    rmw_gnt = '0;
    found   = 1'b0;
    for (int step = 0; step < BANKS; step++) begin
      candidate = priority_first + BANK_BITS'(step);
      if (eligible[candidate] && !found) begin
        rmw_gnt[candidate] = 1'b1;
        found              = 1'b1;
      end
    end
  end

  always_comb begin
    priority_next = priority_first;
    for (int b = 0; b < BANKS; b++) begin
      if (rmw_gnt[b]) begin
        priority_next = BANK_BITS'(b) + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_first <= '0;
    end else begin
      priority_first <= priority_next;
    end
  end

  // ==========================================================================
  // Defer bank request
  // ==========================================================================

  // Merge b owns bits 16b..16b+15 of the defer word, so the lane write is
  // assembled field by field without a multiplexer.
  logic [BANKS-1:0] merge_valid;
  logic             lane_write;
  logic [8:0]       lane_addr;
  logic [63:0]      lane_data;
  logic [63:0]      lane_mask;
  logic [8:0]       merge_addr [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_merge_field
    defer_wr_t write;

    assign write          = merge_defer[b];
    assign merge_valid[b] = write.valid;
    assign merge_addr[b]  = write.addr;

    assign lane_data[16*b +: 16] = write.valid ? write.data[16*b +: 16] : '0;
    assign lane_mask[16*b +: 16] = write.valid ? write.bm[16*b +: 16] : '0;
  end

  assign lane_write = |merge_valid;

  always_comb begin
    lane_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_addr |= merge_valid[b] ? merge_addr[b] : '0;
    end
  end

  logic scan_write;
  logic scan_read;

  assign scan_write = scan_defer_req.valid & scan_defer_req.write;
  assign scan_read  = scan_defer_req.valid & ~scan_defer_req.write;

  logic        defer_men;
  logic        defer_wen;
  logic        defer_ren;
  logic        lane_pending;
  logic [8:0]  defer_addr;
  logic [63:0] defer_din;
  logic [63:0] defer_bm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defer_men    <= 1'b0;
      defer_wen    <= 1'b0;
      defer_ren    <= 1'b0;
      lane_pending <= 1'b0;
    end else begin
      defer_men    <= lane_write | scan_defer_req.valid | clear_active;
      defer_wen    <= lane_write | scan_write | clear_active;
      defer_ren    <= scan_read;
      lane_pending <= lane_write;
    end
  end

  logic request_load;
  logic request_clk;

  // The gate opens in every merge write cycle, deferring or not: the defer
  // decision comes from the read data late in the cycle, and a load without
  // a request leaves the registers unused (defer_men is 0).
  assign request_load = clear_active | (|merge_write) | scan_defer_req.valid;

  ink_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  // Clear writes zero through a full mask
  always_ff @(posedge request_clk) begin
    if (clear_active) begin
      defer_addr <= clear_addr;
      defer_din  <= '0;
      defer_bm   <= '1;
    end else if (lane_write) begin
      defer_addr <= lane_addr;
      defer_din  <= lane_data;
      defer_bm   <= lane_mask;
    end else begin
      defer_addr <= scan_defer_req.addr;
      defer_din  <= scan_defer_req.din;
      defer_bm   <= scan_defer_req.bm;
    end
  end

  assign defer_req.men  = defer_men;
  assign defer_req.wen  = defer_wen;
  assign defer_req.ren  = defer_ren;
  assign defer_req.addr = defer_addr;
  assign defer_req.din  = defer_din;
  assign defer_req.bm   = defer_bm;

  // Every defer write, shown in the cycle before its edge
  assign defer_wb.valid = defer_men & defer_wen;
  assign defer_wb.addr  = defer_addr;
  assign defer_wb.data  = defer_din;
  assign defer_wb.bm    = defer_bm;

  // ==========================================================================
  // Defer read data
  // ==========================================================================

  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      defer_rdata_valid <= 1'b0;
    end else begin
      read_pending      <= defer_men & defer_ren;
      defer_rdata_valid <= read_pending;
    end
  end

  ink_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    defer_rdata <= defer_dout;
  end

  // ==========================================================================
  // Window clear
  // ==========================================================================

  // Merges and the defer bank all register clear_addr at the next edge, so
  // the nine banks are written together one edge later. DRAIN covers that
  // last write before clear_done.
  logic clear_req_q;
  logic clear_start;

  assign clear_start = clear_req & ~clear_req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_req_q <= 1'b0;
      clear_state <= CLEAR_IDLE;
      clear_addr  <= '0;
    end else begin
      clear_req_q <= clear_req;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_start) begin
            clear_state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (scan_quiet) begin
            clear_state <= CLEAR_RUN;
            clear_addr  <= '0;
          end
        end
        CLEAR_RUN: begin
          clear_addr <= clear_addr + 1'b1;
          if (&clear_addr) begin
            clear_state <= CLEAR_DRAIN;
          end
        end
        CLEAR_DRAIN: begin
          clear_state <= CLEAR_DONE;
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  assign scan_suspend = (clear_state == CLEAR_WAIT)
                      | (clear_state == CLEAR_RUN)
                      | (clear_state == CLEAR_DRAIN);
  assign clear_active = (clear_state == CLEAR_RUN);
  assign clear_done   = (clear_state == CLEAR_DONE);
  assign idle         = ~clear_busy & ~lane_pending;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */

  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(rmw_gnt) <= 1);

  a_grant_requested: assert property (@(posedge clk) disable iff (!rst_n)
    (rmw_gnt & ~rmw_req) == '0);

  a_defer_edge: assert property (@(posedge clk) disable iff (!rst_n)
    !(defer_resv && (rmw_gnt != '0)));

  a_defer_sources: assert property (@(posedge clk) disable iff (!rst_n)
    $countones({merge_valid, scan_defer_req.valid, clear_active}) <= 1);

  a_quiet_scan: assert property (@(posedge clk) disable iff (!rst_n)
    !(scan_suspend && scan_quiet && (scan_resv != '0 || defer_resv)));

  a_clear_barrier: assert property (@(posedge clk) disable iff (!rst_n)
    !(clear_busy && rmw_req != '0));

  for (genvar b = 0; b < BANKS; b++) begin : g_edge_check
    // Edge c+2 of pair b: scan access, lane read or lane write
    a_pair_edge: assert property (@(posedge clk) disable iff (!rst_n)
      $countones({resv_d3[b], rmw_gnt[b], gnt_d2[b]}) <= 1);
  end

  /* verilator lint_on SYNCASYNCNET */

endmodule
