// ============================================================================
// tb_ink_scan.sv : unit testbench of the scan engine and slices
// ============================================================================

`timescale 1ns / 1ps

module tb_ink_scan;
  import ink_pkg::*;
  import ink_scan_pkg::*;

  // ==========================================================================
  // Test setup
  // ==========================================================================

  localparam int ORIGIN_Y    = 1;
  localparam int FRAME_LINES = 131;
  localparam int RING        = 64;

  int    origin_column;     // window origin in pairs
  int    line_pairs;

  string test_name;
  int    seed;
  bit    outcome_only;      // check end results only, not the write-backs
  int    errors;
  int    cycle;

  // knobs set per test
  int    merge_rate;        // per mille, new lane write per cycle
  int    code_rate;         // base changes per frame
  int    bubble_rate;       // per mille, pix_valid low inside a line
  int    gap_min;
  int    gap_max;
  int    cut_rate;          // per mille, line ended inside the window
  int    table_rate;        // per mille, table write per cycle
  int    slow_rate;         // per mille of lane pixels raised by one level
  int    near_rate;         // per mille of lane writes at the visited word
  int    hunt_rate;         // per mille of restarts raised again at once
  bit    restart_valid;
  int    restart_x;
  int    restart_y;
  bit    check_panel;
  bit    check_schedule;
  bit    traffic_on;
  bit    codes_on;
  bit    table_on;
  int    table_load;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        pix_valid;
  logic        pix_sof;
  logic        pix_sol;
  logic [7:0]  pix_level;
  logic [3:0]  pix_code;
  logic        drv_valid;
  logic        drv_sof;
  logic        drv_sol;
  logic [3:0]  drv_code;
  logic        window_enable;
  logic [11:0] origin_x;
  logic [11:0] origin_y;
  logic        wave_wr_valid;
  logic        wave_wr_ready;
  logic [7:0]  wave_wr_addr;
  logic [31:0] wave_wr_data;
  logic        scan_suspend;
  logic        scan_quiet;
  slice_cmd_t  slice_cmd [BANKS];
  slice_rsp_t  slice_rsp [BANKS];
  logic [BANKS-1:0] scan_resv;
  scan_req_t   slice_req   [BANKS];
  scan_rdata_t slice_rdata [BANKS];
  word_wb_t    slice_wb    [BANKS];
  logic        defer_resv;
  scan_req_t   defer_req;
  logic        defer_rdata_valid;
  logic [63:0] defer_rdata;
  defer_wr_t   defer_wb;
  wave_req_t   wave_req  [2];
  logic [31:0] wave_dout [2];

  ink_scan_engine u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_sol           (pix_sol),
    .pix_level         (pix_level),
    .pix_code          (pix_code),
    .drv_valid         (drv_valid),
    .drv_sof           (drv_sof),
    .drv_sol           (drv_sol),
    .drv_code          (drv_code),
    .window_enable     (window_enable),
    .origin_x          (origin_x),
    .origin_y          (origin_y),
    .wave_wr_valid     (wave_wr_valid),
    .wave_wr_ready     (wave_wr_ready),
    .wave_wr_addr      (wave_wr_addr),
    .wave_wr_data      (wave_wr_data),
    .scan_suspend      (scan_suspend),
    .scan_quiet        (scan_quiet),
    .slice_cmd         (slice_cmd),
    .slice_rsp         (slice_rsp),
    .defer_resv        (defer_resv),
    .defer_req         (defer_req),
    .defer_rdata_valid (defer_rdata_valid),
    .defer_rdata       (defer_rdata),
    .defer_wb          (defer_wb),
    .wave_req          (wave_req),
    .wave_dout         (wave_dout)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slice
    ink_scan_slice #(
      .BANK (bank)
    ) u_slice (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (1'b0),
      .cmd     (slice_cmd[bank]),
      .rsp     (slice_rsp[bank]),
      .resv    (scan_resv[bank]),
      .req     (slice_req[bank]),
      .rdata   (slice_rdata[bank]),
      .wb      (slice_wb[bank])
    );
  end

  bist_bus_t bist_idle;

  assign bist_idle = '0;

  for (genvar copy = 0; copy < 2; copy++) begin : g_table
    logic unused_fail;

    ink_sram_256x32 u_table (
      .clk         (clk),
      .test_mode   (1'b0),
      .bist_active (1'b0),
      .req         (wave_req[copy]),
      .dout        (wave_dout[copy]),
      .bist_en     (1'b0),
      .bist_bus    (bist_idle),
      .bist_fail   (unused_fail)
    );
  end

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic bit chance(int per_mille);
    return ($urandom % 1000) < per_mille;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [3:0] nibble(logic [63:0] word, int i);
    return word[4*i +: 4];
  endfunction

  // ==========================================================================
  // Waveform tables, rail first
  // ==========================================================================

  // Phase 1 is a black reset and 15 - target lightens follow, early (0) or
  // late (1), so the final level is the target from any start level.
  function automatic logic [31:0] table_word(int address, bit late);
    logic [31:0] word;
    int          target;

    word      = '0;
    target    = address % 16;
    word[3:2] = 2'b11;
    for (int p = 2; p <= 15; p++) begin
      if (late ? (p > target) : (p <= 16 - target)) begin
        word[2*p +: 2] = 2'b01;
      end
    end
    return word;
  endfunction

  logic [31:0] table_ref [256];

  // ==========================================================================
  // Memories of the bank pairs and the defer bank
  // ==========================================================================

  logic [63:0] cov_mem   [4][512];
  logic [63:0] phase_mem [4][512];
  logic [63:0] defer_mem [512];

  function automatic int bank_of(int x);
    return (x >> 4) & 3;
  endfunction

  function automatic int address_of(int x, int y);
    return ((y & 127) << 2) | ((x >> 6) & 3);
  endfunction

  function automatic logic [3:0] mem_cov(int x, int y);
    return nibble(cov_mem[bank_of(x)][address_of(x, y)], x & 15);
  endfunction

  function automatic logic [3:0] mem_phase(int x, int y);
    return nibble(phase_mem[bank_of(x)][address_of(x, y)], x & 15);
  endfunction

  function automatic logic mem_defer(int x, int y);
    return defer_mem[address_of(x, y)][x & 63];
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Pending changes of the scan engine, and the history of each pixel for
  // the order, restart and settle checks.
  bit         pend_p_valid [256][128];
  logic [3:0] pend_p       [256][128];
  bit         sent_p_valid [256][128];
  logic [3:0] sent_p       [256][128];
  bit         pend_d_valid [256][128];
  logic       pend_d       [256][128];
  int         ended_read   [256][128];
  bit         hist_fresh   [256][128];
  bit         hist_settled [256][128];
  bit         hist_cause   [256][128];
  bit         hist_ran     [256][128];
  int         hist_last    [256][128];
  int         panel        [256][128];
  int         base_level   [256][128];
  int         shown_level  [256][128];

  // Slice words held for the defer set rule, ended by a fetch, by the
  // write-back or by a drop with no write-back in flight
  bit slice_held      [4];
  int slice_addr      [4];
  int slice_read_edge [4];
  bit slice_discard   [4];
  int slice_write_end [4];

  // A command of cycle C acts at edge C+1, after the defer sets of wb_*
  // shown in cycle C
  slice_cmd_t last_command;

  task automatic track_slice_commands();
    for (int b = 0; b < 4; b++) begin
      if (last_command.writeback && last_command.writeback_bank == 2'(b)) begin
        slice_write_end[b] = cycle + 4;
      end
      if (last_command.fetch && last_command.fetch_bank == 2'(b)) begin
        slice_held[b]    = 1'b0;
        slice_discard[b] = 1'b0;
      end else if (last_command.drop) begin
        slice_discard[b] = 1'b1;
        if (cycle > slice_write_end[b]) begin
          slice_held[b] = 1'b0;
        end
      end
    end
  endtask

  task automatic reference_reset();
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 128; y++) begin
        pend_p_valid[x][y] = 1'b0;
        sent_p_valid[x][y] = 1'b0;
        pend_d_valid[x][y] = 1'b0;
        ended_read[x][y]   = -1;
        hist_fresh[x][y]   = 1'b0;
        hist_settled[x][y] = 1'b0;
        hist_cause[x][y]   = 1'b0;
        hist_ran[x][y]     = 1'b0;
        hist_last[x][y]    = 0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      slice_held[b]      = 1'b0;
      slice_discard[b]   = 1'b0;
      slice_write_end[b] = -10;
      slice_addr[b]      = -1;
    end
  endtask

  int trace_x;
  int trace_y;

  function automatic bit traced(int x, int y);
    return x == trace_x && y == trace_y;
  endfunction

  task automatic note_rise(int x, int y);
    hist_fresh[x][y]   = 1'b0;
    hist_settled[x][y] = 1'b0;
    hist_cause[x][y]   = 1'b1;
  endtask

  task automatic note_drive(int x, int y, int p);
    if (p == 1) begin
      if (hist_last[x][y] != 0 && hist_last[x][y] != 15) begin
        fail($sformatf("pixel (%0d,%0d) phase 1 inside a waveform", x, y));
      end
      if (hist_ran[x][y] && !hist_cause[x][y]) begin
        fail($sformatf("pixel (%0d,%0d) second waveform without a cause", x, y));
      end
      hist_ran[x][y]   = 1'b1;
      hist_cause[x][y] = 1'b0;
      hist_fresh[x][y] = 1'b1;
    end else if (hist_last[x][y] != p - 1) begin
      fail($sformatf("pixel (%0d,%0d) phase %0d after %0d", x, y, p, hist_last[x][y]));
    end
    if (p == 15 && hist_fresh[x][y]) begin
      hist_settled[x][y] = 1'b1;
    end
    hist_last[x][y] = p;
  endtask

  // Scheduled defer changes by edge: visit changes first, then defer sets
  // and clears
  int         flip_count  [RING];
  int         flip_x      [RING][8];
  int         flip_y      [RING][8];
  logic       flip_value  [RING][8];
  int         set_count   [RING];
  int         set_x       [RING][64];
  int         set_y       [RING][64];
  int         clear_count [RING];
  int         clear_x     [RING][64];
  int         clear_y     [RING][64];

  task automatic schedule_flip(int edge_number, int x, int y, logic value);
    int slot;
    slot = edge_number % RING;
    flip_x[slot][flip_count[slot]]     = x;
    flip_y[slot][flip_count[slot]]     = y;
    flip_value[slot][flip_count[slot]] = value;
    flip_count[slot]++;
  endtask

  task automatic schedule_set(int edge_number, int x, int y);
    int slot;
    slot = edge_number % RING;
    if (set_count[slot] < 64) begin
      set_x[slot][set_count[slot]] = x;
      set_y[slot][set_count[slot]] = y;
      set_count[slot]++;
    end else begin
      fail("defer set queue overflow in the testbench");
    end
  endtask

  task automatic schedule_clear(int edge_number, int x, int y);
    int slot;
    slot = edge_number % RING;
    if (clear_count[slot] < 64) begin
      clear_x[slot][clear_count[slot]] = x;
      clear_y[slot][clear_count[slot]] = y;
      clear_count[slot]++;
    end else begin
      fail("defer clear queue overflow in the testbench");
    end
  endtask

  function automatic bit set_due(int edge_number, int x, int y);
    int slot;
    slot = edge_number % RING;
    for (int i = 0; i < set_count[slot]; i++) begin
      if (set_x[slot][i] == x && set_y[slot][i] == y) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Defer changes land in the reference at their edge
  task automatic apply_defer_events(int edge_number);
    int slot;
    slot = edge_number % RING;
    for (int i = 0; i < flip_count[slot]; i++) begin
      pend_d_valid[flip_x[slot][i]][flip_y[slot][i]] = 1'b1;
      pend_d[flip_x[slot][i]][flip_y[slot][i]]       = flip_value[slot][i];
    end
    for (int i = 0; i < set_count[slot]; i++) begin
      pend_d_valid[set_x[slot][i]][set_y[slot][i]] = 1'b1;
      pend_d[set_x[slot][i]][set_y[slot][i]]       = 1'b1;
    end
    for (int i = 0; i < clear_count[slot]; i++) begin
      if (set_due(edge_number, clear_x[slot][i], clear_y[slot][i])) begin
        fail($sformatf("defer set and clear of (%0d,%0d) at one edge", clear_x[slot][i], clear_y[slot][i]));
      end
      pend_d_valid[clear_x[slot][i]][clear_y[slot][i]] = 1'b1;
      pend_d[clear_x[slot][i]][clear_y[slot][i]]       = 1'b0;
    end
    flip_count[slot]  = 0;
    set_count[slot]   = 0;
    clear_count[slot] = 0;
  endtask

  // ==========================================================================
  // Bank model: lane read-modify-writes and scan accesses
  // ==========================================================================

  // Edge occupancy of each pair and of the defer bank
  bit pair_busy  [4][RING];
  bit defer_busy [RING];

  // Scan reservations by edge
  bit scan_reserved  [4][RING];
  bit defer_reserved [RING];

  // Scan requests captured in cycle t+3, acting at t+5
  bit          scan_op_valid [4][RING];
  bit          scan_op_write [4][RING];
  int          scan_op_addr  [4][RING];
  logic [63:0] scan_op_din   [4][RING];
  logic [63:0] scan_op_bm    [4][RING];
  bit          defer_op_valid [RING];
  bit          defer_op_write [RING];
  int          defer_op_addr  [RING];
  logic [63:0] defer_op_din   [RING];
  logic [63:0] defer_op_bm    [RING];

  // Lane read-modify-writes by grant cycle
  bit          rmw_valid  [8];
  int          rmw_grant  [8];
  int          rmw_bank   [8];
  int          rmw_addr   [8];
  logic [63:0] rmw_lane   [8];
  logic [15:0] rmw_pixels [8];
  logic [63:0] rmw_cov    [8];
  logic [63:0] rmw_phase  [8];
  logic [63:0] rmw_cov_wr [8];
  logic [63:0] rmw_cov_bm [8];
  logic [63:0] rmw_ph_wr  [8];
  logic [63:0] rmw_ph_bm  [8];
  logic [63:0] rmw_d_wr   [8];
  logic [63:0] rmw_d_bm   [8];
  int          last_grant_bank;
  int          last_grant_addr;
  int          last_grant_cycle;

  // Pending lane request
  bit          request_valid;
  int          request_bank;
  int          request_addr;
  logic [63:0] request_lane;
  logic [15:0] request_pixels;
  int          raster_x;
  int          raster_y;
  int          lane_writes;

  task automatic make_request();
    int y;
    int word;
    int count;

    if (chance(near_rate)) begin
      y    = raster_y;
      word = raster_x / 16 + rand_range(-1, 0);
    end else if (chance(700)) begin
      y    = (raster_y + rand_range(0, 1)) & 127;
      word = raster_x / 16 + rand_range(-1, 3);
      if (word < 0) begin
        word = 0;
      end
      if (word > 15) begin
        word = 15;
      end
    end else begin
      y    = rand_range(0, 127);
      word = rand_range(0, 15);
    end
    request_bank   = word & 3;
    request_addr   = (y << 2) | (word >> 2);
    request_lane   = '0;
    request_pixels = '0;
    count          = rand_range(1, 8);
    for (int i = 0; i < count; i++) begin
      int n;
      int level;
      n = rand_range(0, 15);
      level = int'(nibble(cov_mem[request_bank][request_addr], n));
      request_pixels[n] = 1'b1;
      if (chance(slow_rate) && level < 15) begin
        request_lane[4*n +: 4] = 4'(level + 1);
      end else begin
        request_lane[4*n +: 4] = 4'(rand_range(1, 15));
      end
    end
    // Raise a pixel just restarted from phase 15, before its write-back
    if (restart_valid && chance(hunt_rate)) begin
      int level;
      request_bank   = bank_of(restart_x);
      request_addr   = address_of(restart_x, restart_y);
      request_lane   = '0;
      request_pixels = '0;
      level = int'(mem_cov(restart_x, restart_y));
      request_pixels[restart_x & 15]      = 1'b1;
      request_lane[4*(restart_x & 15) +: 4] = 4'(level < 15 ? level + 1 : 15);
      restart_valid = 1'b0;
    end
    request_valid = 1'b1;
  endtask

  // Grant rules of the bank control, checked in cycle g after the scan
  // reservations of cycle g are known
  task automatic try_grant();
    int  g;
    bit  allowed;
    int  slot;

    g = cycle;
    if (!request_valid) begin
      return;
    end
    allowed = !pair_busy[request_bank][(g + 2) % RING]
            && !pair_busy[request_bank][(g + 4) % RING]
            && !defer_busy[(g + 5) % RING]
            && !(last_grant_cycle == g - 1 && last_grant_bank == request_bank
                 && last_grant_addr == request_addr);
    if (!allowed) begin
      return;
    end
    slot = g % 8;
    if (rmw_valid[slot]) begin
      fail("testbench lane slot reused");
    end
    rmw_valid[slot]  = 1'b1;
    rmw_grant[slot]  = g;
    rmw_bank[slot]   = request_bank;
    rmw_addr[slot]   = request_addr;
    rmw_lane[slot]   = request_lane;
    rmw_pixels[slot] = request_pixels;
    pair_busy[request_bank][(g + 2) % RING] = 1'b1;
    pair_busy[request_bank][(g + 4) % RING] = 1'b1;
    defer_busy[(g + 5) % RING] = 1'b1;
    last_grant_bank  = request_bank;
    last_grant_addr  = request_addr;
    last_grant_cycle = g;
    request_valid    = 1'b0;
    lane_writes++;
  endtask

  // Situations of the protocol model's counterexamples
  int seen_defer_set;       // rise at phase 2 or more in a held word
  int seen_after_visit;     // C2: rise read at phase 1 after phase 1 was driven
  int seen_restart_rise;    // C3: rise on a pixel restarted from phase 15
  int seen_preload;         // C6: merge write one edge after the scan read
  int seen_forward;         // C7: scan phase write between merge read and write
  int seen_second_rise;     // C1: second rise at phase 1 before the first visit
  int seen_stale_start;     // F3: rise after a visit that ended the pixel
  int seen_request_start;   // F3 start shown in the phase write request cycle
  int seen_stale_running;   // F3: rise after a visit that restarted the pixel
  int seen_late_set;        // F1 request of the cycle before a phase-15 visit
  int seen_late_restart;    // the same, where only that request restarts

  // A rise preloaded one edge after the read counts once the word has
  // loaded, which a drop in those two cycles prevents
  int candidates;
  int candidate_x [16];
  int candidate_y [16];
  int candidate_b [16];
  int confirmed;
  int confirmed_x [16];
  int confirmed_y [16];
  int confirmed_b [16];

  task automatic confirm_preloaded(int edge_number);
    for (int i = 0; i < confirmed; i++) begin
      if (slice_held[confirmed_b[i]]) begin
        schedule_set(edge_number + 1, confirmed_x[i], confirmed_y[i]);
      end
    end
    confirmed = candidates;
    for (int i = 0; i < candidates; i++) begin
      confirmed_x[i] = candidate_x[i];
      confirmed_y[i] = candidate_y[i];
      confirmed_b[i] = candidate_b[i];
    end
    candidates = 0;
  endtask

  // Defer set rule of the reference for a rise landing at edge e
  task automatic reference_rise(int b, int addr, int i, int edge_number);
    int x;
    int y;
    int p;
    bit stale;

    x = (((addr & 3) << 6) | (b << 4) | i);
    y = addr >> 2;
    note_rise(x, y);
    if (traced(x, y)) begin
      $display("TRACE %0d rise lands, held %0d addr %0d read edge %0d, pend_p %0d/%0d mem p %0d d %0d",
               edge_number, slice_held[b], slice_addr[b], slice_read_edge[b], pend_p_valid[x][y],
               pend_p[x][y], mem_phase(x, y), mem_defer(x, y));
    end
    if (slice_held[b] && slice_addr[b] == addr && edge_number > slice_read_edge[b]) begin
      if (pend_p_valid[x][y]) begin
        p = int'(pend_p[x][y]);
      end else if (sent_p_valid[x][y]) begin
        p = int'(sent_p[x][y]);
      end else begin
        p = int'(mem_phase(x, y));
      end
      if (edge_number == slice_read_edge[b] + 1) begin
        seen_preload++;
      end
      if ((pend_p_valid[x][y] || sent_p_valid[x][y]) && p == 2 && mem_phase(x, y) == 1) begin
        seen_after_visit++;
      end
      if ((pend_p_valid[x][y] || sent_p_valid[x][y]) && p == 1 && mem_phase(x, y) == 15) begin
        seen_restart_rise++;
      end
      if (!pend_p_valid[x][y] && !sent_p_valid[x][y] && mem_phase(x, y) == 1) begin
        seen_second_rise++;
      end

      // F3: the merge read phase 15 from before the visit
      stale = ended_read[x][y] == slice_read_edge[b];
      if (stale) begin
        if (p >= 2) begin
          fail($sformatf("rise on (%0d,%0d) after its phase-15 visit finds phase %0d", x, y, p));
        end else if (p == 1) begin
          seen_stale_running++;
        end else if (pend_p_valid[x][y]) begin
          seen_stale_start++;
          pend_p[x][y] = 4'd1;
        end else begin
          fail($sformatf("start of (%0d,%0d) lost, its phase write request has gone out", x, y));
        end
        schedule_clear(edge_number + 1, x, y);
      end

      if (p >= 2) begin
        seen_defer_set++;
        if (edge_number == slice_read_edge[b] + 1) begin
          candidate_x[candidates] = x;
          candidate_y[candidates] = y;
          candidate_b[candidates] = b;
          candidates++;
        end else begin
          schedule_set(edge_number + 1, x, y);
        end
      end
    end
  endtask

  scan_rdata_t read_data [4];
  bit          defer_read_valid;
  logic [63:0] defer_read_data;

  // Clear of all nine banks, one address a cycle, while suspended
  bit clear_running;
  int clear_address;

  scan_req_t last_defer_req;
  bit        merge_write_cycle;

  always @(posedge clk) begin
    int e;
    e = cycle + 1;

    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        slice_rdata[b] <= '0;
        slice_wb[b]    <= '0;
      end
      defer_rdata_valid <= 1'b0;
      defer_rdata       <= '0;
      defer_wb          <= '0;
      last_defer_req     = '0;
    end else begin
      // Read data of the previous edge, registered at this one
      for (int b = 0; b < 4; b++) begin
        slice_rdata[b] <= read_data[b];
        read_data[b]    = '0;
      end
      defer_rdata_valid <= defer_read_valid;
      defer_rdata       <= defer_read_data;
      defer_read_valid   = 1'b0;

      // Reads at this edge
      for (int b = 0; b < 4; b++) begin
        if (scan_op_valid[b][e % RING] && !scan_op_write[b][e % RING]) begin
          read_data[b].valid = 1'b1;
          read_data[b].cov   = cov_mem[b][scan_op_addr[b][e % RING]];
          read_data[b].phase = phase_mem[b][scan_op_addr[b][e % RING]];
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (rmw_valid[s] && rmw_grant[s] + 2 == e) begin
          rmw_cov[s]   = cov_mem[rmw_bank[s]][rmw_addr[s]];
          rmw_phase[s] = phase_mem[rmw_bank[s]][rmw_addr[s]];
        end
      end
      if (defer_op_valid[e % RING] && !defer_op_write[e % RING]) begin
        defer_read_valid = 1'b1;
        defer_read_data  = defer_mem[defer_op_addr[e % RING]];
      end

      // Writes at this edge
      for (int b = 0; b < 4; b++) begin
        if (scan_op_valid[b][e % RING] && scan_op_write[b][e % RING]) begin
          int a;
          a = scan_op_addr[b][e % RING];
          phase_mem[b][a] = (phase_mem[b][a] & ~scan_op_bm[b][e % RING])
                          | (scan_op_din[b][e % RING] & scan_op_bm[b][e % RING]);
          slice_held[b] = 1'b0;
          for (int i = 0; i < 16; i++) begin
            sent_p_valid[((a & 3) << 6) | (b << 4) | i][a >> 2] = 1'b0;
          end
          for (int s = 0; s < 8; s++) begin
            if (rmw_valid[s] && rmw_grant[s] + 3 == e && rmw_bank[s] == b && rmw_addr[s] == a) begin
              seen_forward++;
              rmw_phase[s] = (rmw_phase[s] & ~scan_op_bm[b][e % RING])
                           | (scan_op_din[b][e % RING] & scan_op_bm[b][e % RING]);
            end
          end
        end
        scan_op_valid[b][e % RING] = 1'b0;
      end
      for (int s = 0; s < 8; s++) begin
        if (rmw_valid[s] && rmw_grant[s] + 4 == e) begin
          for (int i = 0; i < 16; i++) begin
            if (rmw_cov_bm[s][4*i]) begin
              reference_rise(rmw_bank[s], rmw_addr[s], i, e);
            end
          end
          cov_mem[rmw_bank[s]][rmw_addr[s]] = (cov_mem[rmw_bank[s]][rmw_addr[s]] & ~rmw_cov_bm[s])
                                            | (rmw_cov_wr[s] & rmw_cov_bm[s]);
          phase_mem[rmw_bank[s]][rmw_addr[s]] = (phase_mem[rmw_bank[s]][rmw_addr[s]] & ~rmw_ph_bm[s])
                                              | (rmw_ph_wr[s] & rmw_ph_bm[s]);
        end
        if (rmw_valid[s] && rmw_grant[s] + 5 == e) begin
          for (int j = 0; j < 64; j++) begin
            if (rmw_d_bm[s][j] && traced(((rmw_addr[s] & 3) << 6) | j, rmw_addr[s] >> 2)) begin
              $display("TRACE %0d merge defer write %0d", e, rmw_d_wr[s][j]);
            end
          end
          defer_mem[rmw_addr[s] & 511] = (defer_mem[rmw_addr[s]] & ~rmw_d_bm[s]) | (rmw_d_wr[s] & rmw_d_bm[s]);
          rmw_valid[s] = 1'b0;
        end
      end
      if (defer_op_valid[e % RING] && defer_op_write[e % RING]) begin
        int a;
        a = defer_op_addr[e % RING];
        defer_mem[a] = (defer_mem[a] & ~defer_op_bm[e % RING]) | (defer_op_din[e % RING] & defer_op_bm[e % RING]);
      end
      defer_op_valid[e % RING] = 1'b0;

      // Reference defer changes and slice commands of this edge
      apply_defer_events(e);
      track_slice_commands();
      last_command = '0;
      confirm_preloaded(e);

      // Lane decisions at g+3, shown on wb; defer writes shown at g+4
      for (int b = 0; b < 4; b++) begin
        slice_wb[b] <= '0;
      end

      // The defer request registers of ink_bank_ctrl load in every merge
      // write cycle and at every scan defer request, and keep their contents
      // otherwise. Only valid tells a write from stale contents.
      defer_wb.valid <= 1'b0;
      merge_write_cycle = 1'b0;
      for (int s = 0; s < 8; s++) begin
        if (rmw_valid[s] && rmw_grant[s] + 4 == e) begin
          merge_write_cycle = 1'b1;
        end
      end
      if (merge_write_cycle || last_defer_req.valid) begin
        defer_wb.valid <= last_defer_req.valid & last_defer_req.write;
        defer_wb.addr  <= last_defer_req.addr;
        defer_wb.data  <= last_defer_req.din;
        defer_wb.bm    <= last_defer_req.bm;
      end
      for (int s = 0; s < 8; s++) begin
        if (rmw_valid[s] && rmw_grant[s] + 3 == e) begin
          rmw_cov_wr[s] = '0;
          rmw_cov_bm[s] = '0;
          rmw_ph_wr[s]  = '0;
          rmw_ph_bm[s]  = '0;
          rmw_d_wr[s]   = '0;
          rmw_d_bm[s]   = '0;
          for (int i = 0; i < 16; i++) begin
            logic [3:0] v;
            logic [3:0] c;
            logic [3:0] p;
            int         bit_index;
            v = nibble(rmw_lane[s], i);
            c = nibble(rmw_cov[s], i);
            p = nibble(rmw_phase[s], i);
            bit_index = (rmw_bank[s] << 4) | i;
            if (rmw_pixels[s][i] && v > c) begin
              rmw_cov_wr[s][4*i +: 4] = v;
              rmw_cov_bm[s][4*i +: 4] = 4'hf;
              if (p == 4'd0) begin
                rmw_ph_wr[s][4*i +: 4] = 4'd1;
                rmw_ph_bm[s][4*i +: 4] = 4'hf;
                rmw_d_bm[s][bit_index] = 1'b1;
              end else if (p >= 4'd2) begin
                rmw_d_wr[s][bit_index] = 1'b1;
                rmw_d_bm[s][bit_index] = 1'b1;
              end
            end
          end
          if (rmw_cov_bm[s] != '0) begin
            slice_wb[rmw_bank[s]].valid    <= 1'b1;
            slice_wb[rmw_bank[s]].addr     <= 9'(rmw_addr[s]);
            slice_wb[rmw_bank[s]].cov      <= rmw_cov_wr[s];
            slice_wb[rmw_bank[s]].cov_bm   <= rmw_cov_bm[s];
            slice_wb[rmw_bank[s]].phase    <= rmw_ph_wr[s];
            slice_wb[rmw_bank[s]].phase_bm <= rmw_ph_bm[s];
          end
        end
        if (rmw_valid[s] && rmw_grant[s] + 4 == e && rmw_d_bm[s] != '0) begin
          defer_wb.valid <= 1'b1;
          defer_wb.addr  <= 9'(rmw_addr[s]);
          defer_wb.data  <= rmw_d_wr[s];
          defer_wb.bm    <= rmw_d_bm[s];
        end
      end

      // Clear writes
      if (clear_running) begin
        for (int b = 0; b < 4; b++) begin
          cov_mem[b][clear_address]   = '0;
          phase_mem[b][clear_address] = '0;
        end
        defer_mem[clear_address] = '0;
        clear_address++;
        if (clear_address == 512) begin
          clear_running = 1'b0;
        end
      end

    end

    // Free the occupancy of this edge
    for (int b = 0; b < 4; b++) begin
      pair_busy[b][e % RING]     = 1'b0;
      scan_reserved[b][e % RING] = 1'b0;
    end
    defer_busy[e % RING]     = 1'b0;
    defer_reserved[e % RING] = 1'b0;
  end

  // Table writes as the macro sees them
  always @(posedge clk) begin
    if (wave_req[0].men && wave_req[0].wen) begin
      table_ref[wave_req[0].addr] = wave_req[0].din;
    end
  end

  // ==========================================================================
  // Scan access checks, cycle t and t+3
  // ==========================================================================

  int resv_cycle [4][RING];
  int disabled_cycles;
  int defer_resv_cycle [RING];
  int accesses_after_quiet;
  bit quiet_seen;

  task automatic check_scan_accesses();
    int t;
    t = cycle;

    // Nothing of the scan engine may act on a bank once it is quiet
    if (scan_quiet) begin
      for (int k = 1; k <= 6; k++) begin
        if (defer_reserved[(t + k) % RING] || scan_reserved[0][(t + k) % RING]
            || scan_reserved[1][(t + k) % RING] || scan_reserved[2][(t + k) % RING]
            || scan_reserved[3][(t + k) % RING]) begin
          fail("scan_quiet with a scan access still to come");
        end
      end
    end

    // Write-backs already visited may follow a disable for a few cycles
    disabled_cycles = window_enable ? 0 : disabled_cycles + 1;
    if (disabled_cycles > 12 && (scan_resv != '0 || defer_resv)) begin
      fail("scan access with the window disabled");
    end

    // reservations of cycle t
    for (int b = 0; b < 4; b++) begin
      if (scan_resv[b]) begin
        if (pair_busy[b][(t + 5) % RING]) begin
          fail($sformatf("pair %0d reservation on a granted edge", b));
        end
        pair_busy[b][(t + 5) % RING]     = 1'b1;
        scan_reserved[b][(t + 5) % RING] = 1'b1;
        resv_cycle[b][t % RING] = 1;
        if (quiet_seen) begin
          accesses_after_quiet++;
        end
      end else begin
        resv_cycle[b][t % RING] = 0;
      end
    end
    if (defer_resv) begin
      if (defer_busy[(t + 5) % RING]) begin
        fail("defer reservation on a granted edge");
      end
      defer_busy[(t + 5) % RING]     = 1'b1;
      defer_reserved[(t + 5) % RING] = 1'b1;
      defer_resv_cycle[t % RING] = 1;
      if (quiet_seen) begin
        accesses_after_quiet++;
      end
    end else begin
      defer_resv_cycle[t % RING] = 0;
    end

    // requests of cycle t, for reservations of t-3
    for (int b = 0; b < 4; b++) begin
      bit expected;
      expected = resv_cycle[b][(t + RING - 3) % RING] == 1;
      if (slice_req[b].valid != expected) begin
        fail($sformatf("pair %0d request valid %0d, expected %0d", b, slice_req[b].valid, expected));
      end
      if (slice_req[b].valid) begin
        int e;
        e = t + 2;
        scan_op_valid[b][e % RING] = 1'b1;
        scan_op_write[b][e % RING] = slice_req[b].write;
        scan_op_addr[b][e % RING]  = int'(slice_req[b].addr);
        scan_op_din[b][e % RING]   = slice_req[b].din;
        scan_op_bm[b][e % RING]    = slice_req[b].bm;
        if (slice_req[b].write) begin
          check_phase_write(b, int'(slice_req[b].addr), slice_req[b].din, slice_req[b].bm);
        end else begin
          note_slice_read(b, int'(slice_req[b].addr), e);
        end
      end
    end
    begin
      bit expected;
      expected = defer_resv_cycle[(t + RING - 3) % RING] == 1;
      if (defer_req.valid != expected) begin
        fail($sformatf("defer request valid %0d, expected %0d", defer_req.valid, expected));
      end
      if (defer_req.valid) begin
        int e;
        e = t + 2;
        defer_op_valid[e % RING] = 1'b1;
        defer_op_write[e % RING] = defer_req.write;
        defer_op_addr[e % RING]  = int'(defer_req.addr);
        defer_op_din[e % RING]   = defer_req.din;
        defer_op_bm[e % RING]    = defer_req.bm;
        if (defer_req.write) begin
          check_defer_write(int'(defer_req.addr), defer_req.din, defer_req.bm);
        end else begin
          note_defer_read(int'(defer_req.addr));
        end
      end
    end
  endtask

  // The write-back must carry exactly the pending changes of the word
  int phase_writes;
  int phase_write_pixels;
  int defer_writes;
  int defer_write_bits;
  int defer_sets_seen;

  // A lane rise on wb in this cycle, landing at the next edge
  function automatic bit rise_shown(int b, int addr, int i);
    for (int s = 0; s < 8; s++) begin
      if (rmw_valid[s] && rmw_grant[s] + 3 == cycle && rmw_bank[s] == b && rmw_addr[s] == addr
          && rmw_cov_bm[s][4*i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_phase_write(int b, int addr, logic [63:0] din, logic [63:0] bm);
    int y;
    y = addr >> 2;
    phase_writes++;
    for (int i = 0; i < 16; i++) begin
      int x;
      x = ((addr & 3) << 6) | (b << 4) | i;

      // An F3 start shown in the request cycle goes out with this write
      if (pend_p_valid[x][y] && pend_p[x][y] == 4'd0 && slice_held[b] && slice_addr[b] == addr
          && ended_read[x][y] == slice_read_edge[b] && rise_shown(b, addr, i)) begin
        pend_p[x][y] = 4'd1;
        seen_request_start++;
      end

      if (outcome_only) begin
        // write-back contents not compared
      end else if (bm[4*i +: 4] != (pend_p_valid[x][y] ? 4'hf : 4'h0)) begin
        fail($sformatf("phase write mask of (%0d,%0d) is %h, pending %0d", x, y, bm[4*i +: 4], pend_p_valid[x][y]));
      end else if (pend_p_valid[x][y] && din[4*i +: 4] != pend_p[x][y]) begin
        fail($sformatf("phase write of (%0d,%0d) is %0d, expected %0d", x, y, din[4*i +: 4], pend_p[x][y]));
      end
      if (pend_p_valid[x][y]) begin
        phase_write_pixels++;
        sent_p_valid[x][y] = 1'b1;
        sent_p[x][y]       = pend_p[x][y];
      end
      pend_p_valid[x][y] = 1'b0;
    end
  endtask

  task automatic check_defer_write(int addr, logic [63:0] din, logic [63:0] bm);
    int y;
    y = addr >> 2;
    defer_writes++;
    for (int j = 0; j < 64; j++) begin
      int x;
      x = ((addr & 3) << 6) | j;
      if (traced(x, y)) begin
        $display("TRACE %0d defer write mask %0d data %0d, pending %0d/%0d", cycle, bm[j], din[j],
                 pend_d_valid[x][y], pend_d[x][y]);
      end
      if (outcome_only) begin
        // write-back contents not compared
      end else if (bm[j] != pend_d_valid[x][y]) begin
        fail($sformatf("defer write mask of (%0d,%0d) is %0d, pending %0d", x, y, bm[j], pend_d_valid[x][y]));
      end else if (pend_d_valid[x][y] && din[j] != pend_d[x][y]) begin
        fail($sformatf("defer write of (%0d,%0d) is %0d, expected %0d", x, y, din[j], pend_d[x][y]));
      end
      if (pend_d_valid[x][y]) begin
        defer_write_bits++;
      end
      pend_d_valid[x][y] = 1'b0;
    end
  endtask

  // A word dropped without write-back may only lose changes that memory
  // already holds
  task automatic check_dropped_phase(int b, int addr);
    int y;
    y = addr >> 2;
    for (int i = 0; i < 16; i++) begin
      int x;
      x = ((addr & 3) << 6) | (b << 4) | i;
      if (pend_p_valid[x][y]) begin
        fail($sformatf("phase change of (%0d,%0d) dropped", x, y));
        pend_p_valid[x][y] = 1'b0;
      end
    end
  endtask

  int defer_buffer_addr  [2];
  bit defer_buffer_valid [2];

  task automatic check_dropped_defer(int addr);
    int y;
    y = addr >> 2;
    for (int j = 0; j < 64; j++) begin
      int x;
      x = ((addr & 3) << 6) | j;
      if (pend_d_valid[x][y]) begin
        if (!outcome_only && pend_d[x][y] != mem_defer(x, y)) begin
          fail($sformatf("defer change of (%0d,%0d) dropped", x, y));
        end
        pend_d_valid[x][y] = 1'b0;
      end
    end
  endtask

  task automatic note_slice_read(int b, int addr, int read_edge);
    if (slice_addr[b] >= 0 && slice_addr[b] != addr) begin
      check_dropped_phase(b, slice_addr[b]);
    end
    slice_held[b]      = !slice_discard[b];
    slice_addr[b]      = addr;
    slice_read_edge[b] = read_edge;
  endtask

  task automatic note_defer_read(int addr);
    int k;
    k = addr & 1;
    if (defer_buffer_valid[k] && defer_buffer_addr[k] != addr) begin
      check_dropped_defer(defer_buffer_addr[k]);
    end
    defer_buffer_valid[k] = 1'b1;
    defer_buffer_addr[k]  = addr;
  endtask

  // ==========================================================================
  // Engine state checks
  // ==========================================================================

  // These read the engine's internal state, which only this unit bench may
  // do. They cover rules that leave no trace at the ports of ink_renderer.
  bit was_suspended;
  int suspends_on_schedule;
  int stale_matches;

  task automatic check_engine_state();

    // Scheduled defer write-backs are cancelled on scan_suspend
    if (was_suspended && defer_resv) begin
      fail("defer_resv in the cycle after a cycle with scan_suspend");
    end
    if (scan_suspend && !was_suspended && u_engine.schedule[2]) begin
      suspends_on_schedule++;
    end
    was_suspended = scan_suspend;

    // A defer buffer takes bits from defer_wb only when it shows a write
    if (u_engine.g_buffer[0].snoop && !defer_wb.valid) begin
      fail($sformatf("defer buffer 0 snooped defer_wb at address %0d with no write shown", defer_wb.addr));
    end
    if (u_engine.g_buffer[1].snoop && !defer_wb.valid) begin
      fail($sformatf("defer buffer 1 snooped defer_wb at address %0d with no write shown", defer_wb.addr));
    end
    if (!defer_wb.valid && defer_wb.addr == u_engine.defer_address[0]
        && (u_engine.defer_held[0] || u_engine.preload[0] || u_engine.load[0])) begin
      stale_matches++;
    end
  endtask

  // ==========================================================================
  // Raster and display pipeline
  // ==========================================================================

  // One record per pair, by the cycle whose edge loads the input register
  bit         pair_valid  [RING];
  bit         pair_sof    [RING];
  bit         pair_sol    [RING];
  logic [3:0] pair_code   [RING];
  logic [7:0] pair_level  [RING];
  int         pair_x      [RING];
  int         pair_y      [RING];
  bit         pair_window [RING];
  bit         pair_visit  [RING];
  logic [3:0] expect_code [RING];
  int         pair_phase  [RING][2];
  int         pair_target [RING][2];
  int         pair_mode   [RING][2];   // 0 pass, 1 table, 2 blocked
  logic [3:0] pair_cov    [RING][2];

  int  line_pair;
  int  line_number;
  int  gap_left;
  int  line_end;
  bit  frame_pending;
  int  frames;

  // Next pair of the raster, driven before the edge that samples it
  task automatic drive_raster();
    int n;
    n = cycle + 1;
    pair_valid[n % RING] = 1'b0;
    pair_visit[n % RING] = 1'b0;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_sol   = 1'b0;
    pix_code  = 4'($urandom);
    pix_level = 8'($urandom);
    pair_code[n % RING] = pix_code;
    if (gap_left > 0) begin
      gap_left--;
    end else if (line_pair > 0 && chance(bubble_rate)) begin
      // bubble inside the line
    end else begin
      int px;
      int py;
      int wx;
      int wy;
      logic [3:0] code;
      logic [7:0] level;
      px = 2 * line_pair;
      py = line_number;
      wx = px - (2 * origin_column);
      wy = py - ORIGIN_Y;
      code  = '0;
      level = '0;
      for (int k = 0; k < 2; k++) begin
        int x;
        x = wx + k;
        if (x >= 0 && x < 256 && wy >= 0 && wy < 128) begin
          int step;
          step = 0;
          if (shown_level[x][wy] != base_level[x][wy]) begin
            step = shown_level[x][wy] < base_level[x][wy] ? 2 : 1;
            shown_level[x][wy] += shown_level[x][wy] < base_level[x][wy] ? 1 : -1;
          end
          code[2*k +: 2]  = 2'(step);
          level[4*k +: 4] = 4'(base_level[x][wy]);
        end else begin
          code[2*k +: 2]  = 2'($urandom);
          level[4*k +: 4] = 4'($urandom);
        end
      end
      pix_valid = 1'b1;
      pix_sof   = line_pair == 0 && line_number == 0;
      pix_sol   = line_pair == 0;
      pix_code  = code;
      pix_level = level;
      pair_valid[n % RING]  = 1'b1;
      pair_sof[n % RING]    = pix_sof;
      pair_sol[n % RING]    = pix_sol;
      pair_code[n % RING]   = code;
      pair_level[n % RING]  = level;
      pair_x[n % RING]      = wx;
      pair_y[n % RING]      = wy;
      pair_window[n % RING] = wx >= 0 && wx < 256 && wy >= 0 && wy < 128;
      if (wy >= 0 && wy < 128) begin
        raster_x = wx < 0 ? 0 : (wx > 255 ? 255 : wx);
        raster_y = wy;
      end
      line_pair++;
      if (line_pair == line_end) begin
        line_pair = 0;
        line_end  = line_pairs;
        gap_left  = rand_range(gap_min, gap_max);
        if (chance(cut_rate)) begin
          line_end = rand_range(origin_column + 2, line_pairs - 1);
        end
        line_number++;
        if (line_number == FRAME_LINES) begin
          line_number = 0;
          frames++;
          gap_left += rand_range(20, 60);
          new_frame();
        end
      end
    end
  endtask

  // Base changes for the display pipeline, once a frame
  task automatic new_frame();
    if (codes_on) begin
      for (int i = 0; i < code_rate; i++) begin
        int x;
        int y;
        x = rand_range(0, 255);
        y = rand_range(0, 127);
        base_level[x][y] = rand_range(0, 15);
      end
    end
  endtask

  // ==========================================================================
  // Schedule of the scan engine, as specified
  // ==========================================================================

  bit armed;
  bit live;
  bit row_fetched;
  int row_next;
  int fetch_cycle;
  bit cut_seen;

  task automatic predict_schedule();
    int  n;
    bit  valid;
    bit  frame_start;
    bit  line_start;
    bit  hit;
    bit  first_window;
    bit  last_window;
    bit  armed_now;
    bit  cut;
    bit  live_now;
    bit  row_ready;
    int  target;
    int  col;

    n = cycle;
    valid       = pair_valid[n % RING];
    frame_start = valid && pair_sof[n % RING];
    line_start  = valid && (pair_sof[n % RING] || pair_sol[n % RING]);
    hit         = valid && pair_window[n % RING];
    col         = pair_x[n % RING] / 2;
    first_window = hit && col == 0;
    last_window  = hit && col == 127;
    armed_now = window_enable && !scan_suspend && (armed || frame_start);
    cut       = live && (line_start || !armed_now);
    row_ready = row_fetched && row_next == (pair_y[n % RING] & 127) && n - fetch_cycle >= 8;
    live_now  = first_window ? (armed_now && row_ready) : (live && !cut);
    if (cut) begin
      cut_seen = 1'b1;
    end
    pair_visit[n % RING] = live_now && hit;

    if (armed_now && last_window) begin
      row_fetched = 1'b1;
      row_next    = (pair_y[n % RING] + 1) & 127;
      fetch_cycle = n;
    end else if (!armed_now) begin
      row_fetched = 1'b0;
    end else if (first_window) begin
      row_fetched = 1'b0;
    end else if (line_start) begin
      target = (pair_y[n % RING] >= 0 && pair_y[n % RING] < 128) ? pair_y[n % RING] : 0;
      if (!(row_fetched && row_next == target)) begin
        row_fetched = 1'b1;
        row_next    = target;
        fetch_cycle = n;
      end
    end
    armed = armed_now;
    live  = live_now && !last_window;
  endtask

  // ==========================================================================
  // Visit reference, cycle n+1
  // ==========================================================================

  int visits;
  int visits_running;
  int restarts;
  int passes_in_window;

  task automatic visit_reference();
    int n;
    bit visit;
    n = cycle - 1;
    if (!pair_valid[n % RING]) begin
      return;
    end

    // The engine's own visit decision against the schedule
    visit = slice_cmd[0].visit;
    if (visit) begin
      if (!pair_window[n % RING]
          || slice_cmd[0].visit_bank != 2'(bank_of(pair_x[n % RING]))
          || slice_cmd[0].pair != 3'((pair_x[n % RING] >> 1) & 7)) begin
        fail("visit of a pair that is not in the window");
      end
    end
    if (check_schedule && visit != pair_visit[n % RING]) begin
      fail($sformatf("visit %0d of pair (%0d,%0d), schedule says %0d", visit,
                     pair_x[n % RING], pair_y[n % RING], pair_visit[n % RING]));
    end
    pair_visit[n % RING] = visit;
    if (pair_window[n % RING] && !visit) begin
      passes_in_window++;
    end

    for (int k = 0; k < 2; k++) begin
      pair_mode[n % RING][k] = 0;
      if (visit) begin
        int         x;
        int         y;
        logic [3:0] c;
        logic [3:0] p;
        logic       d;
        logic [3:0] base;
        bit         coded;
        logic [3:0] p_new;
        logic       d_new;
        bit         start;
        bit         late;

        x = pair_x[n % RING] + k;
        y = pair_y[n % RING];
        c = mem_cov(x, y);
        p = mem_phase(x, y);
        d = mem_defer(x, y);
        if (traced(x, y)) begin
          $display("TRACE %0d visit c %0d p %0d d %0d code %b", cycle, c, p, d, pair_code[n % RING][2*k +: 2]);
        end
        base  = pair_level[n % RING][4*k +: 4];
        coded = pair_code[n % RING][2*k +: 2] != 2'b00;
        visits++;
        if (pend_p_valid[x][y]) begin
          fail($sformatf("visit of (%0d,%0d) with a phase change pending", x, y));
        end
        if (!outcome_only && slice_cmd[0].defer[k] != d) begin
          fail($sformatf("visit of (%0d,%0d) with d %0d, memory %0d", x, y, slice_cmd[0].defer[k], d));
        end
        if (phase15_on && target_of[x][y] >= 0) begin
          phase15_watch(x, y, p, d);
        end
        pair_cov[n % RING][k]   = c;
        pair_phase[n % RING][k] = p;
        pair_target[n % RING][k] = {base, (c > base) ? c : base};

        if (p != 0) begin
          visits_running++;
          pair_mode[n % RING][k] = 1;
          note_drive(x, y, p);
          if (coded && p >= 2) begin
            hist_cause[x][y] = 1'b1;
          end
        end else if (c != 0) begin
          pair_mode[n % RING][k] = 2;
          if (coded) begin
            hist_cause[x][y] = 1'b1;
          end
        end

        // Visit rules. An F1 request of the cycle before reaches the engine
        // after its d read, so a visit at phase 15 takes it as d and clears it.
        start = d || (coded && c != 0);
        late  = p == 15 && set_due(n + 2, x, y);
        if (p == 15) begin
          ended_read[x][y] = slice_read_edge[bank_of(x)];
        end
        if (late) begin
          seen_late_set++;
          if (!(d || coded)) begin
            seen_late_restart++;
          end
          schedule_clear(n + 3, x, y);
        end
        if (p == 0) begin
          p_new = start ? 4'd1 : 4'd0;
        end else if (p == 15) begin
          p_new = (d || coded || late) ? 4'd1 : 4'd0;
        end else begin
          p_new = p + 4'd1;
        end
        d_new = (p >= 2 && p <= 14) && (d || coded);
        if (p == 15 && p_new == 1) begin
          restarts++;
          if (c < 15) begin
            restart_valid = 1'b1;
            restart_x     = x;
            restart_y     = y;
          end
        end
        if (p_new != p) begin
          pend_p_valid[x][y] = 1'b1;
          pend_p[x][y]       = p_new;
        end
        if (d_new != d) begin
          schedule_flip(n + 3, x, y, d_new);
        end
      end
    end
  endtask

  // The slice's registered response one cycle later
  task automatic check_response();
    int n;
    n = cycle - 2;
    if (pair_valid[n % RING] && pair_visit[n % RING]) begin
      int b;
      b = bank_of(pair_x[n % RING]);
      for (int k = 0; k < 2; k++) begin
        if (slice_rsp[b].cov[4*k +: 4] != pair_cov[n % RING][k]
            || slice_rsp[b].phase[4*k +: 4] != 4'(pair_phase[n % RING][k])) begin
          fail($sformatf("slice state of (%0d,%0d) is c %0d p %0d, memory c %0d p %0d",
                         pair_x[n % RING] + k, pair_y[n % RING],
                         slice_rsp[b].cov[4*k +: 4], slice_rsp[b].phase[4*k +: 4],
                         pair_cov[n % RING][k], pair_phase[n % RING][k]));
        end
      end
    end
  endtask

  // Table lookups in cycle n+2 and entries read at edge n+3
  int table_writes;
  int lookups;
  bit wrote_last_cycle;

  task automatic check_lookup();
    int n;
    bit expected [2];
    bit writing;
    n = cycle - 2;
    writing = wave_req[0].men && wave_req[0].wen;
    for (int k = 0; k < 2; k++) begin
      expected[k] = pair_valid[n % RING] && pair_visit[n % RING] && pair_mode[n % RING][k] == 1;
      if (wave_req[k].men != (expected[k] || writing)) begin
        fail($sformatf("table copy %0d enable %0d, expected %0d", k, wave_req[k].men, expected[k] || writing));
      end
      if (expected[k]) begin
        lookups++;
        if (writing || wave_req[k].wen || !wave_req[k].ren
            || wave_req[k].addr != 8'(pair_target[n % RING][k])) begin
          fail($sformatf("table copy %0d lookup request wrong", k));
        end
      end
    end
    if (writing && (expected[0] || expected[1])) begin
      fail("table write in a lookup cycle");
    end
    if (wave_wr_ready != wrote_last_cycle) begin
      fail("wave_wr_ready not the cycle after a table write");
    end
    wrote_last_cycle = writing;
    if (writing) begin
      table_writes++;
      if (!wave_req[1].men || !wave_req[1].wen || wave_req[0].ren || wave_req[1].ren
          || wave_req[1].addr != wave_req[0].addr || wave_req[1].din != wave_req[0].din
          || wave_req[0].bm != '1 || wave_req[1].bm != '1) begin
        fail("table write not the same on both copies");
      end
      if (!wave_wr_valid || wave_req[0].addr != wave_wr_addr || wave_req[0].din != wave_wr_data) begin
        fail("table write without a matching request");
      end
    end
  endtask

  task automatic resolve_codes();
    int n;
    n = cycle - 3;
    if (pair_valid[n % RING] || 1) begin
      logic [3:0] code;
      code = pair_code[n % RING];
      if (pair_valid[n % RING] && pair_visit[n % RING]) begin
        for (int k = 0; k < 2; k++) begin
          if (pair_mode[n % RING][k] == 1) begin
            code[2*k +: 2] = table_ref[pair_target[n % RING][k]][2*pair_phase[n % RING][k] +: 2];
          end else if (pair_mode[n % RING][k] == 2) begin
            code[2*k +: 2] = 2'b00;
          end
        end
      end
      expect_code[n % RING] = code;
    end
  endtask

  // ==========================================================================
  // Outputs at edge n+7 and the panel
  // ==========================================================================

  int outputs_checked;

  task automatic check_output();
    int  n;
    bit  valid;
    n = cycle - 7;
    valid = pair_valid[n % RING];
    if (drv_valid != valid || (valid && (drv_sof != pair_sof[n % RING] || drv_sol != pair_sol[n % RING]))) begin
      fail($sformatf("drv_valid/sof/sol %0d%0d%0d for pair of cycle %0d", drv_valid, drv_sof, drv_sol, n));
    end
    if (valid) begin
      outputs_checked++;
      if (drv_code != expect_code[n % RING]) begin
        fail($sformatf("drv_code %b for (%0d,%0d), expected %b", drv_code,
                       pair_x[n % RING], pair_y[n % RING], expect_code[n % RING]));
      end
      for (int k = 0; k < 2; k++) begin
        int x;
        int y;
        x = pair_x[n % RING] + k;
        y = pair_y[n % RING];
        if (x >= 0 && x < 256 && y >= 0 && y < 128) begin
          case (drv_code[2*k +: 2])
            2'b01:   panel[x][y] = panel[x][y] > 0 ? panel[x][y] - 1 : 0;
            2'b10:   panel[x][y] = panel[x][y] < 15 ? panel[x][y] + 1 : 15;
            2'b11:   panel[x][y] = 15;
            default: ;
          endcase
        end
      end
    end
  endtask

  // ==========================================================================
  // Waveform table writes from the configuration
  // ==========================================================================

  bit table_late;
  int table_next;

  // The write is taken at the edge that sees valid and ready together
  bit ready_seen;

  task automatic drive_table();
    if (wave_wr_valid && ready_seen) begin
      wave_wr_valid = 1'b0;
    end
    if (!wave_wr_valid && (table_load > 0 || (table_on && chance(table_rate)))) begin
      wave_wr_valid = 1'b1;
      wave_wr_addr  = 8'(table_next);
      wave_wr_data  = table_word(table_next, table_late);
      table_next++;
      if (table_load > 0) begin
        table_load--;
      end
      if (table_next == 256) begin
        table_next = 0;
        table_late = !table_late;
      end
    end
  endtask

  // ==========================================================================
  // Phase-15 landings
  // ==========================================================================

  // Each target is a pixel pair preloaded at phase 15. Both pixels get one
  // lane rise, shown on wb at a set offset from the slice's visit cycle V,
  // and one of them has k != 00 at that visit. R = V + 11 - pair is the
  // cycle of the word's phase write request at the full pair rate. Every
  // offset is tried in the last word of a defer group and in another word.
  localparam int TARGETS = 264;

  bit phase15_on;
  int target_count;
  int target_x      [TARGETS];
  int target_y      [TARGETS];
  int target_pair   [TARGETS];
  int target_offset [TARGETS];
  int target_end    [TARGETS];
  int target_coded  [TARGETS];
  int target_visit  [TARGETS];
  int target_grant  [TARGETS];
  int target_state  [TARGETS];      // 0 waiting, 1 planned, 2 granted, 3 refused
  int target_stage  [TARGETS][2];   // visits checked, per pixel
  bit target_miss   [TARGETS][2];
  int target_of     [256][128];

  task automatic phase15_setup();
    int i;
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 128; y++) begin
        target_of[x][y] = -1;
      end
    end

    // Four targets a row, 32 pairs apart
    i = 0;
    for (int group_end = 0; group_end < 2; group_end++) begin
      for (int j = 0; j < 8; j++) begin
        for (int offset = -4; offset <= 15 - j; offset++) begin
          int y;
          int word;
          y    = i / 4;
          word = 4 * (i % 4) + (group_end ? 3 : y % 3);
          target_x[i]      = 16 * word + 2 * j;
          target_y[i]      = y;
          target_pair[i]   = j;
          target_offset[i] = offset;
          target_end[i]    = group_end;
          target_coded[i]  = (offset + j) & 1;
          target_state[i]  = 0;
          for (int k = 0; k < 2; k++) begin
            int x;
            int n;
            x = target_x[i] + k;
            n = x & 15;
            cov_mem[bank_of(x)][address_of(x, y)][4*n +: 4]   = 4'd4;
            phase_mem[bank_of(x)][address_of(x, y)][4*n +: 4] = 4'd15;
            hist_last[x][y]    = 14;
            hist_ran[x][y]     = 1'b1;
            hist_fresh[x][y]   = 1'b1;
            panel[x][y]        = base_level[x][y] > 4 ? base_level[x][y] : 4;
            target_of[x][y]    = i;
            target_stage[i][k] = 0;
            target_miss[i][k]  = 1'b0;
          end
          i++;
        end
      end
    end
    target_count = i;
  endtask

  // Plan the frame's landings at its first pair. The raster has no bubbles
  // and a fixed gap, so the visit cycle follows from the position.
  task automatic phase15_plan();
    int n;
    n = cycle + 1;
    if (!pair_valid[n % RING] || !pair_sof[n % RING]) begin
      return;
    end
    for (int i = 0; i < target_count; i++) begin
      int x;
      int y;
      x = target_x[i];
      y = target_y[i];
      if (target_state[i] == 0 && mem_phase(x, y) == 15 && mem_phase(x + 1, y) == 15) begin
        target_visit[i] = n + (y + ORIGIN_Y) * (line_pairs + gap_min) + x / 2 + origin_column + 1;
        target_grant[i] = target_visit[i] + target_offset[i] - 3;
        target_state[i] = 1;
        x += target_coded[i];
        base_level[x][y] = shown_level[x][y] < 15 ? shown_level[x][y] + 1 : shown_level[x][y] - 1;
      end
    end
  endtask

  // Lane rise on both pixels, granted in its planned cycle or not at all
  task automatic phase15_fire();
    for (int i = 0; i < target_count; i++) begin
      if (target_state[i] == 1 && target_grant[i] == cycle) begin
        int x;
        int y;
        x = target_x[i];
        y = target_y[i];
        request_bank   = bank_of(x);
        request_addr   = address_of(x, y);
        request_lane   = '0;
        request_pixels = '0;
        for (int k = 0; k < 2; k++) begin
          request_pixels[(x + k) & 15]          = 1'b1;
          request_lane[4*((x + k) & 15) +: 4]   = mem_cov(x + k, y) + 4'd1;
        end
        request_valid = 1'b1;
        try_grant();
        target_state[i] = request_valid ? 3 : 2;
        request_valid   = 1'b0;
      end
    end
  endtask

  // The visit at phase 15, then phase 1 and phase 2 with d = 0
  task automatic phase15_watch(int x, int y, logic [3:0] p, logic d);
    int    i;
    int    k;
    string code;
    string what;
    i    = target_of[x][y];
    k    = x - target_x[i];
    code = k == target_coded[i] ? "!= 00" : "00";
    what = $sformatf("(%0d,%0d) pair %0d k %s W-V %0d W-R %0d", x, y, target_pair[i], code,
                     target_offset[i], target_offset[i] - 11 + target_pair[i]);
    case (target_stage[i][k])
      0: begin
        if (target_state[i] == 0) begin
          fail($sformatf("last_phase target %s visited with no landing planned", what));
        end else if (cycle != target_visit[i]) begin
          fail($sformatf("last_phase target %s visited in cycle %0d, planned %0d", what, cycle, target_visit[i]));
        end
        if (p != 4'd15) begin
          fail($sformatf("last_phase target %s visited at phase %0d", what, p));
        end
        target_stage[i][k] = 1;
      end
      1, 2: begin
        if (target_state[i] == 3) begin
          target_stage[i][k] = 3;
        end else begin
          if (p != 4'(target_stage[i][k]) || d != 1'b0) begin
            fail($sformatf("last_phase miss %s: visit %0d after phase 15 finds p %0d d %0d",
                           what, target_stage[i][k], p, d));
            target_miss[i][k] = 1'b1;
          end
          target_stage[i][k]++;
        end
      end
      default: ;
    endcase
  endtask

  task automatic phase15_report();
    string classes [7];
    int    landed  [7];
    int    refused [7];
    int    misses  [7][2];
    classes[0] = "W <= V-2, before the d read";
    classes[1] = "W = V-1, late F1";
    classes[2] = "W = V, with the visit";
    classes[3] = "V < W < R, held after the visit";
    classes[4] = "W = R, request cycle";
    classes[5] = "W = R+1 to R+3";
    classes[6] = "W = R+4, after the write lands";
    for (int c = 0; c < 7; c++) begin
      landed[c]    = 0;
      refused[c]   = 0;
      misses[c][0] = 0;
      misses[c][1] = 0;
    end
    for (int i = 0; i < target_count; i++) begin
      int offset;
      int from_request;
      int c;
      offset       = target_offset[i];
      from_request = offset - 11 + target_pair[i];
      c = offset <= -2 ? 0 : offset == -1 ? 1 : offset == 0 ? 2 : from_request < 0 ? 3
        : from_request == 0 ? 4 : from_request < 4 ? 5 : 6;
      if (target_state[i] == 2) begin
        landed[c]++;
        for (int k = 0; k < 2; k++) begin
          if (target_stage[i][k] != 3) begin
            fail($sformatf("last_phase target (%0d,%0d) checked at %0d of 3 visits",
                           target_x[i] + k, target_y[i], target_stage[i][k]));
          end
          if (target_miss[i][k]) begin
            misses[c][k == target_coded[i]]++;
          end
        end
      end else if (target_state[i] == 3) begin
        refused[c]++;
      end else begin
        fail($sformatf("last_phase target (%0d,%0d) never planned", target_x[i], target_y[i]));
      end
    end
    $display("last_phase landings by wb cycle W, visit cycle V and request cycle R:");
    for (int c = 0; c < 7; c++) begin
      $display("  %s: %0d landed, %0d refused, misses %0d at k 00 and %0d at k != 00",
               classes[c], landed[c], refused[c], misses[c][0], misses[c][1]);
    end
    for (int j = 0; j < 8; j++) begin
      string list [3];
      for (int l = 0; l < 3; l++) begin
        list[l] = "";
      end
      for (int offset = -4; offset <= 15 - j; offset++) begin
        bit refused [2];
        for (int i = 0; i < target_count; i++) begin
          if (target_pair[i] == j && target_offset[i] == offset) begin
            refused[target_end[i]] = target_state[i] == 3;
          end
        end
        if (refused[0] || refused[1]) begin
          int l;
          l = refused[0] && refused[1] ? 2 : refused[1];
          list[l] = {list[l], $sformatf(" %0d", offset)};
        end
      end
      $display("  pair %0d, W-V from -4 to %0d: refused in both words at%s, in the other word at%s, in the group end word at%s",
               j, 15 - j, list[2] == "" ? " none" : list[2], list[0] == "" ? " none" : list[0],
               list[1] == "" ? " none" : list[1]);
    end
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  bit running;

  // Checks in the second half of a cycle, inputs changed just after the edge
  always @(negedge clk) begin
    if (running) begin
      if (!rst_n) begin
        if (drv_valid !== 1'b0 || drv_code !== 4'd0) begin
          fail("outputs not cleared in reset");
        end
        was_suspended = 1'b0;
      end else begin
        check_scan_accesses();
        check_engine_state();
        last_defer_req = defer_req;
        if (scan_quiet && scan_suspend) begin
          quiet_seen = 1'b1;
        end
        check_output();
        resolve_codes();
        check_lookup();
        check_response();
        last_command = slice_cmd[0];
        visit_reference();
        predict_schedule();
        if (traffic_on) begin
          if (!request_valid && (chance(merge_rate) || (restart_valid && hunt_rate > 0))) begin
            make_request();
          end
          try_grant();
        end else if (phase15_on) begin
          phase15_fire();
        end
        ready_seen = wave_wr_valid && wave_wr_ready;
      end
    end
  end

  always @(posedge clk) begin
    #1;
    if (running && rst_n) begin
      drive_table();
      drive_raster();
      if (phase15_on) begin
        phase15_plan();
      end
    end
  end

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Scenario inputs change just after an edge, like the drivers
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_frames(int count);
    int target;
    target = frames + count;
    while (frames < target) begin
      @(posedge clk);
    end
  endtask

  task automatic load_tables(bit late);
    table_next = 0;
    table_late = late;
    table_load = 256;
    while (table_load > 0 || wave_wr_valid) begin
      @(posedge clk);
    end
    table_late = late;
    wait_cycles(2);
  endtask

  task automatic stop_traffic();
    traffic_on    = 1'b0;
    request_valid = 1'b0;
    wait_cycles(10);
  endtask

  // Window clear as ink_bank_ctrl runs it
  int quiet_latency;

  task automatic window_clear(bit on_schedule = 1'b0);
    int start;
    stop_traffic();
    next_cycle();

    // Raise scan_suspend in the cycle in which a group's defer write-back
    // would reserve, the last cycle in which it can still be cancelled
    if (on_schedule) begin
      start = cycle;
      while (u_engine.schedule[1] !== 1'b1) begin
        next_cycle();
        if (cycle - start > 4000) begin
          fail("no defer write-back scheduled to aim the clear at");
          break;
        end
      end
      next_cycle();
    end

    scan_suspend = 1'b1;
    start = cycle;
    while (!scan_quiet) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        fail("scan_quiet not raised");
        break;
      end
    end
    if (cycle - start > quiet_latency) begin
      quiet_latency = cycle - start;
    end
    next_cycle();
    clear_address = 0;
    clear_running = 1'b1;
    while (clear_running) begin
      @(negedge clk);
    end
    wait_cycles(3);
    next_cycle();
    if (accesses_after_quiet != 0) begin
      fail($sformatf("%0d scan reservations after scan_quiet", accesses_after_quiet));
    end
    reference_reset();
    for (int k = 0; k < 2; k++) begin
      defer_buffer_valid[k] = 1'b0;
    end
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 128; y++) begin
        shown_level[x][y] = base_level[x][y];
        panel[x][y]       = base_level[x][y];
      end
    end
    scan_suspend = 1'b0;
    quiet_seen   = 1'b0;
    accesses_after_quiet = 0;
  endtask

  // End state: every inked pixel idle, settled at max(base, c)
  task automatic final_checks();
    int unsettled;
    int wrong_panel;
    int busy;
    unsettled   = 0;
    wrong_panel = 0;
    busy        = 0;
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 128; y++) begin
        int c;
        c = mem_cov(x, y);
        if (mem_phase(x, y) != 0 || mem_defer(x, y) != 0 || pend_p_valid[x][y]) begin
          busy++;
        end
        if (!outcome_only && pend_d_valid[x][y] && pend_d[x][y] != mem_defer(x, y)) begin
          fail($sformatf("defer change of (%0d,%0d) never written", x, y));
        end
        if (c != 0 && !hist_settled[x][y]) begin
          unsettled++;
        end
        if (check_panel && panel[x][y] != (c > base_level[x][y] ? c : base_level[x][y])) begin
          wrong_panel++;
          if (wrong_panel <= 3) begin
            $display("  panel (%0d,%0d) at %0d, base %0d, c %0d", x, y, panel[x][y], base_level[x][y], c);
          end
        end
      end
    end
    if (busy != 0) begin
      fail($sformatf("%0d pixels still running at the end", busy));
    end
    if (unsettled != 0) begin
      fail($sformatf("%0d inked pixels did not settle", unsettled));
    end
    if (wrong_panel != 0) begin
      fail($sformatf("%0d panel pixels at the wrong level", wrong_panel));
    end
  endtask

  task automatic settle();
    stop_traffic();
    codes_on = 1'b0;
    table_on = 1'b0;
    gap_min  = 8;
    cut_rate = 0;
    wait_frames(40);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("trace_x=%d", trace_x)) begin
      trace_x = -1;
    end
    if (!$value$plusargs("trace_y=%d", trace_y)) begin
      trace_y = -1;
    end
    outcome_only = $test$plusargs("outcome_only");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors         = 0;
    cycle          = 0;
    merge_rate     = 150;
    code_rate      = 0;
    bubble_rate    = 20;
    gap_min        = 8;
    gap_max        = 16;
    cut_rate       = 0;
    table_rate     = 0;
    slow_rate      = 300;
    near_rate      = 100;
    hunt_rate      = 0;
    restart_valid  = 1'b0;
    candidates     = 0;
    confirmed      = 0;
    disabled_cycles  = 0;
    wrote_last_cycle = 1'b0;
    origin_column  = 4;
    line_pairs     = 136;
    quiet_latency  = 0;
    was_suspended  = 1'b0;
    suspends_on_schedule = 0;
    stale_matches  = 0;
    phase15_on     = 1'b0;
    target_count   = 0;

    // The gap test has no pairs outside the window, so the gap is blanking
    if (test_name == "gap") begin
      origin_column = 0;
      line_pairs    = 128;
    end

    check_panel    = 1'b1;
    check_schedule = 1'b1;
    traffic_on     = 1'b0;
    codes_on       = 1'b0;
    table_on       = 1'b0;
    running        = 1'b0;
    armed          = 1'b0;
    live           = 1'b0;
    row_fetched    = 1'b0;
    line_pair      = 0;
    line_number    = 0;
    line_end       = line_pairs;
    gap_left       = 0;
    frames         = 0;
    request_valid  = 1'b0;
    last_grant_cycle = -10;
    table_late     = 1'b0;
    table_next     = 0;
    table_load     = 0;
    ready_seen     = 1'b0;
    clear_running  = 1'b0;
    quiet_seen     = 1'b0;
    accesses_after_quiet = 0;

    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        cov_mem[b][a]   = '0;
        phase_mem[b][a] = '0;
      end
    end
    for (int a = 0; a < 512; a++) begin
      defer_mem[a] = '0;
    end
    for (int i = 0; i < RING; i++) begin
      flip_count[i]  = 0;
      set_count[i]   = 0;
      clear_count[i] = 0;
      defer_busy[i]  = 1'b0;
      defer_reserved[i] = 1'b0;
      defer_op_valid[i] = 1'b0;
      defer_resv_cycle[i] = 0;
      pair_valid[i] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        pair_busy[b][i]     = 1'b0;
        scan_reserved[b][i] = 1'b0;
        scan_op_valid[b][i] = 1'b0;
        resv_cycle[b][i]    = 0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      rmw_valid[s] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      read_data[b] = '0;
    end
    defer_read_valid = 1'b0;
    defer_buffer_valid[0] = 1'b0;
    defer_buffer_valid[1] = 1'b0;
    reference_reset();
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 128; y++) begin
        base_level[x][y]  = rand_range(0, 15);
        shown_level[x][y] = base_level[x][y];
        panel[x][y]       = base_level[x][y];
      end
    end

    pix_valid     = 1'b0;
    pix_sof       = 1'b0;
    pix_sol       = 1'b0;
    pix_level     = '0;
    pix_code      = '0;
    window_enable = 1'b0;
    origin_x      = 12'(2 * origin_column);
    origin_y      = 12'(ORIGIN_Y);
    wave_wr_valid = 1'b0;
    wave_wr_addr  = '0;
    wave_wr_data  = '0;
    scan_suspend  = 1'b0;

    // Reset, then the tables before the window is enabled
    rst_n = 1'b0;
    running = 1'b1;
    wait_cycles(8);
    next_cycle();
    rst_n = 1'b1;
    load_tables(1'b0);
    for (int a = 0; a < 256; a++) begin
      if (table_ref[a] != table_word(a, 1'b0)) begin
        fail("table load");
      end
    end
    next_cycle();
    window_enable = 1'b1;

    case (test_name)
      "basic": begin
        traffic_on = 1'b1;
        wait_frames(8);
        settle();
        final_checks();
      end

      "coherence": begin
        merge_rate  = 500;
        slow_rate   = 900;
        near_rate   = 400;
        hunt_rate   = 300;
        code_rate   = 2000;
        codes_on    = 1'b1;
        bubble_rate = 0;
        gap_min     = 8;
        gap_max     = 9;
        traffic_on  = 1'b1;
        wait_frames(24);
        settle();
        wait_frames(10);
        final_checks();
      end

      "display": begin
        code_rate  = 3000;
        codes_on   = 1'b1;
        traffic_on = 1'b1;
        wait_frames(8);
        settle();
        wait_frames(20);
        final_checks();
      end

      "table": begin
        check_panel = 1'b0;
        table_rate  = 300;
        table_on    = 1'b1;
        traffic_on  = 1'b1;
        wait_frames(8);
        settle();
        final_checks();
      end

      "gap": begin
        gap_min    = 0;
        gap_max    = 10;
        traffic_on = 1'b1;
        wait_frames(8);
        settle();
        final_checks();
        if (passes_in_window == 0) begin
          fail("no window line was passed through for a short gap");
        end
      end

      "clear": begin
        check_panel = 1'b0;
        traffic_on  = 1'b1;
        wait_frames(3);
        while (!(line_number == ORIGIN_Y + 40 && line_pair == 70)) begin
          next_cycle();
        end
        window_clear();
        traffic_on = 1'b1;
        wait_frames(3);
        // Clear right after the last window row, with row 0 prefetched
        while (!(line_number == ORIGIN_Y + 128 && line_pair == 4)) begin
          next_cycle();
        end
        window_clear();
        traffic_on = 1'b1;
        wait_frames(3);
        // Clear in the first cycle of a group's defer write-back
        while (!(line_number == ORIGIN_Y + 60 && line_pair == 20)) begin
          next_cycle();
        end
        window_clear(1'b1);
        wait_frames(3);
        settle();
        final_checks();
        if (suspends_on_schedule == 0) begin
          fail("no scan_suspend rose with a defer write-back due");
        end
      end

      "enable": begin
        traffic_on = 1'b1;
        for (int i = 0; i < 6; i++) begin
          wait_cycles(rand_range(5000, 30000));
          next_cycle();
          window_enable = 1'b0;
          wait_cycles(rand_range(1, 3000));
          next_cycle();
          window_enable = 1'b1;
        end
        wait_frames(2);
        settle();
        final_checks();
      end

      "cut": begin
        check_panel    = 1'b0;
        check_schedule = 1'b0;
        cut_rate       = 100;
        gap_min        = 0;
        gap_max        = 12;
        traffic_on     = 1'b1;
        wait_frames(8);
        settle();
        final_checks();
      end

      "reset": begin
        check_panel = 1'b0;
        traffic_on  = 1'b1;
        wait_frames(2);
        wait_cycles(rand_range(1, 5000));
        stop_traffic();
        next_cycle();
        rst_n = 1'b0;
        armed = 1'b0;
        live  = 1'b0;
        row_fetched = 1'b0;
        for (int i = 0; i < RING; i++) begin
          pair_valid[i] = 1'b0;
          resv_cycle[0][i] = 0;
          resv_cycle[1][i] = 0;
          resv_cycle[2][i] = 0;
          resv_cycle[3][i] = 0;
          defer_resv_cycle[i] = 0;
          scan_op_valid[0][i] = 1'b0;
          scan_op_valid[1][i] = 1'b0;
          scan_op_valid[2][i] = 1'b0;
          scan_op_valid[3][i] = 1'b0;
          defer_op_valid[i] = 1'b0;
          flip_count[i] = 0;
          set_count[i] = 0;
          clear_count[i] = 0;
        end
        wait_cycles(8);
        next_cycle();
        rst_n = 1'b1;
        window_enable = 1'b0;
        window_clear();
        window_enable = 1'b1;
        traffic_on = 1'b1;
        wait_frames(4);
        settle();
        final_checks();
      end

      "last_phase": begin
        bubble_rate = 0;
        gap_min     = 8;
        gap_max     = 8;
        phase15_setup();
        phase15_on = 1'b1;
        wait_frames(18);
        final_checks();
        phase15_report();
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    running = 1'b0;
    $display("%s: %0d frames, %0d outputs, %0d visits (%0d running), %0d lookups, %0d lane writes,",
             test_name, frames, outputs_checked, visits, visits_running, lookups, lane_writes);
    $display("  %0d phase writes (%0d pixels), %0d defer writes (%0d bits), %0d table writes,",
             phase_writes, phase_write_pixels, defer_writes, defer_write_bits, table_writes);
    $display("  %0d window pairs passed through, quiet after %0d cycles",
             passes_in_window, quiet_latency);
    $display("  %0d restarts from phase 15, %0d suspends with a defer write-back due,", restarts,
             suspends_on_schedule);
    $display("  %0d cycles of stale defer_wb at the address of defer buffer 0", stale_matches);
    $display("  rises in held words: %0d defer sets, %0d after phase 1 (C2), %0d after a restart (C3),",
             seen_defer_set, seen_after_visit, seen_restart_rise);
    $display("  %0d one edge after the read (C6), %0d at phase 1 before the visit (C1), %0d forwarded (C7)",
             seen_preload, seen_second_rise, seen_forward);
    $display("  after a phase-15 visit (F3): %0d starts, %0d of them in the request cycle, %0d restarted,",
             seen_stale_start + seen_request_start, seen_request_start, seen_stale_running);
    $display("  %0d F1 requests one cycle before a phase-15 visit, %0d restarting only by it",
             seen_late_set, seen_late_restart);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
