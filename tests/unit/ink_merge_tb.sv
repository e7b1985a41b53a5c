// ============================================================================
// ink_merge_tb.sv : four merge units with bank control and SRAMs
// ============================================================================

module ink_merge_tb;
  import ink_pkg::*;

  localparam int          HORIZON    = 16;
  localparam int          WATCHDOG   = 400000;
  localparam int          LATENCY    = 4;
  localparam int          MEMORIES   = 2 * BANKS + 1;
  localparam int          DEFER      = 2 * BANKS;
  localparam logic [63:0] PHASE_ONE  = {16{4'h1}};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.31 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  span_t              span;
  logic [4*LANES-1:0] lane_cov;
  logic [BANKS-1:0]   merge_ready;
  logic [BANKS-1:0]   merge_idle;
  logic [BANKS-1:0]   rmw_req;
  logic [8:0]         rmw_addr    [BANKS];
  logic [BANKS-1:0]   rmw_gnt;
  defer_wr_t          merge_defer [BANKS];
  logic [BANKS-1:0]   merge_write;
  logic               clear_active;
  logic [8:0]         clear_addr;
  logic [BANKS-1:0]   scan_resv;
  scan_req_t          slice_req   [BANKS];
  scan_rdata_t        slice_rdata [BANKS];
  word_wb_t           slice_wb    [BANKS];
  bank_req_t          bank_req    [MEMORIES];
  logic [63:0]        bank_dout   [MEMORIES];
  logic               defer_resv;
  scan_req_t          defer_scan_req;
  logic               defer_rdata_valid;
  logic [63:0]        defer_rdata;
  defer_wr_t          defer_wb;
  logic               clear_req;
  logic               clear_done;
  logic               scan_suspend;
  logic               scan_quiet;
  logic               bank_idle;
  logic [MEMORIES-1:0] bist_fail;

  for (genvar b = 0; b < BANKS; b++) begin : g_pair
    ink_merge #(
      .BANK (b)
    ) u_merge (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .span         (span),
      .cov          (lane_cov),
      .ready        (merge_ready[b]),
      .rmw_req      (rmw_req[b]),
      .rmw_addr     (rmw_addr[b]),
      .rmw_gnt      (rmw_gnt[b]),
      .defer_wr     (merge_defer[b]),
      .write_slot   (merge_write[b]),
      .clear_active (clear_active),
      .clear_addr   (clear_addr),
      .scan_req     (slice_req[b]),
      .scan_rdata   (slice_rdata[b]),
      .wb           (slice_wb[b]),
      .overlay_req  (bank_req[b]),
      .overlay_dout (bank_dout[b]),
      .phase_req    (bank_req[BANKS + b]),
      .phase_dout   (bank_dout[BANKS + b]),
      .idle         (merge_idle[b])
    );
  end

  ink_bank_ctrl u_bank_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .rmw_req           (rmw_req),
    .rmw_addr          (rmw_addr),
    .rmw_gnt           (rmw_gnt),
    .scan_resv         (scan_resv),
    .defer_resv        (defer_resv),
    .merge_defer       (merge_defer),
    .merge_write       (merge_write),
    .scan_defer_req    (defer_scan_req),
    .defer_rdata_valid (defer_rdata_valid),
    .defer_rdata       (defer_rdata),
    .defer_wb          (defer_wb),
    .clear_req         (clear_req),
    .clear_done        (clear_done),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr),
    .scan_suspend      (scan_suspend),
    .scan_quiet        (scan_quiet),
    .defer_req         (bank_req[DEFER]),
    .defer_dout        (bank_dout[DEFER]),
    .idle              (bank_idle)
  );

  // Memories 0-3 overlay, 4-7 phase, 8 defer
  for (genvar m = 0; m < MEMORIES; m++) begin : g_sram
    ink_sram_512x64 u_sram (
      .clk         (clk),
      .test_mode   (1'b0),
      .bist_active (1'b0),
      .req         (bank_req[m]),
      .dout        (bank_dout[m]),
      .bist_en     (1'b0),
      .bist_bus    ('0),
      .bist_fail   (bist_fail[m])
    );
  end

  function automatic logic [63:0] memory_word(input int m, input int addr);
    case (m)
      0:       return g_sram[0].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      1:       return g_sram[1].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      2:       return g_sram[2].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      3:       return g_sram[3].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      4:       return g_sram[4].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      5:       return g_sram[5].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      6:       return g_sram[6].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      7:       return g_sram[7].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      default: return g_sram[8].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
    endcase
  endfunction

  logic [BANKS-1:0] forward_seen;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    assign forward_seen[b] = g_pair[b].u_merge.forward_q;
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  int errors = 0;
  int cycle  = 0;

  logic [63:0] model      [MEMORIES][512];
  logic [3:0]  max_cov    [256][128];

  // Expected access of each memory at each future edge
  typedef struct {
    bit          valid;
    bit          write;
    logic [8:0]  addr;
    logic [63:0] data;
    logic [63:0] mask;
    int          owner;
  } access_t;

  access_t     expected [MEMORIES][HORIZON];

  // Scan reads waiting for their data, per pair and for the defer bank
  logic [63:0] read_cov   [BANKS][$];
  logic [63:0] read_phase [BANKS][$];
  logic [63:0] read_defer [$];

  // Words completed by the lanes, in the order each merge must write them
  logic [8:0]  word_addr  [BANKS][$];
  logic [63:0] word_cov   [BANKS][$];
  int          flight_cycle [BANKS][$];
  logic [8:0]  flight_addr  [BANKS][$];
  logic [63:0] flight_cov   [BANKS][$];
  logic        assembly_valid  [BANKS];
  logic [63:0] assembly_cov    [BANKS];

  // Statistics
  int words_written;
  int starts;
  int defers;
  int rises_at_one;
  int forwards;
  int scan_reads_checked;
  int stalls;
  int drops;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int slot(input int edge_number);
    return edge_number % HORIZON;
  endfunction

  task automatic expect_access(input int m, input int edge_number, input bit write,
                               input logic [8:0] addr, input logic [63:0] data,
                               input logic [63:0] mask, input int owner);
    access_t entry;
    if (expected[m][slot(edge_number)].valid) begin
      fail($sformatf("memory %0d edge %0d wanted by %0d and %0d", m, edge_number,
                     expected[m][slot(edge_number)].owner, owner));
    end
    entry.valid = 1'b1;
    entry.write = write;
    entry.addr  = addr;
    entry.data  = data & mask;
    entry.mask  = mask;
    entry.owner = owner;
    expected[m][slot(edge_number)] = entry;
  endtask

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  typedef struct {
    span_t              span;
    logic [4*LANES-1:0] cov;
  } issue_t;

  issue_t      span_queue [$];
  issue_t      issued [LATENCY + 1];
  logic        issued_valid [LATENCY + 1];

  // Scan model: per pair, requests due at t+3
  typedef struct {
    int        due;
    scan_req_t req;
  } scan_item_t;

  scan_item_t  slice_items [BANKS][$];
  scan_item_t  defer_items [$];
  bit          scan_on;
  bit          scan_pattern;
  bit          scan_target;
  int          scan_rate;
  int          pattern_read;
  int          pattern_write;
  int          defer_read;
  int          defer_write;
  int          pattern_base;
  int          last_resv;
  int          addr_rows;
  int          cov_zero_percent;

  function automatic logic [63:0] nibble_mask();
    logic [15:0] pixels;
    logic [63:0] mask;
    pixels = 16'($urandom);
    for (int n = 0; n < 16; n++) begin
      mask[4*n +: 4] = {4{pixels[n]}};
    end
    return mask;
  endfunction

  // Phase values with 0, 1 and 2..15 all common
  function automatic logic [63:0] phase_word();
    logic [63:0] word;
    for (int n = 0; n < 16; n++) begin
      case ($urandom_range(0, 3))
        0:       word[4*n +: 4] = 4'd0;
        1:       word[4*n +: 4] = 4'd1;
        default: word[4*n +: 4] = 4'($urandom_range(2, 15));
      endcase
    end
    return word;
  endfunction

  function automatic logic [8:0] random_word_addr();
    return {7'($urandom_range(0, addr_rows - 1)), 2'($urandom)};
  endfunction

  // ==========================================================================
  // Monitor: values of cycle `cycle`, sampled at its closing edge
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      monitor_cycle();
      cycle++;
      if (cycle == WATCHDOG) begin
        $display("FAIL ink_merge (watchdog at cycle %0d)", cycle);
        $finish;
      end
    end
  end

  task automatic monitor_cycle();
    // Reservations of this cycle own edge cycle+5
    for (int b = 0; b < BANKS; b++) begin
      if (scan_resv[b]) begin
        scan_item_t item;
        item = slice_items[b][$];
        if (item.due != cycle + 3) begin
          fail("slice item out of step");
        end
        if (item.req.write) begin
          expect_access(BANKS + b, cycle + 5, 1, item.req.addr, item.req.din, item.req.bm, 10 + b);
        end else begin
          expect_access(b, cycle + 5, 0, item.req.addr, '0, '0, 10 + b);
          expect_access(BANKS + b, cycle + 5, 0, item.req.addr, '0, '0, 10 + b);
        end
      end
    end
    if (defer_resv) begin
      scan_item_t item;
      item = defer_items[$];
      expect_access(DEFER, cycle + 5, item.req.write, item.req.addr, item.req.din, item.req.bm, 20);
    end

    // Grants: FIFO order and the lane read at g+2
    for (int b = 0; b < BANKS; b++) begin
      if (rmw_gnt[b]) begin
        if (word_addr[b].size() == 0) begin
          fail($sformatf("grant to pair %0d with no word", b));
        end else begin
          if (rmw_addr[b] != word_addr[b][0]) begin
            fail($sformatf("pair %0d requests %0d, expected %0d", b, rmw_addr[b], word_addr[b][0]));
          end
          flight_cycle[b].push_back(cycle);
          flight_addr[b].push_back(word_addr[b].pop_front());
          flight_cov[b].push_back(word_cov[b].pop_front());
          expect_access(b, cycle + 2, 0, rmw_addr[b], '0, '0, b);
          expect_access(BANKS + b, cycle + 2, 0, rmw_addr[b], '0, '0, b);
        end
      end
    end

    // Merge decision in cycle g+3 against the memory after edge g+3
    for (int b = 0; b < BANKS; b++) begin
      if (flight_cycle[b].size() != 0 && flight_cycle[b][0] == cycle - 3) begin
        check_merge(b);
      end
    end

    // Clear writes land two edges after clear_active
    if (clear_active) begin
      for (int m = 0; m < MEMORIES; m++) begin
        expect_access(m, cycle + 2, 1, clear_addr, '0, '1, 30);
      end
      if (span.valid || scan_resv != '0 || defer_resv || rmw_gnt != '0) begin
        fail("traffic during clear");
      end
    end

    // Every memory at the closing edge
    for (int m = 0; m < MEMORIES; m++) begin
      check_pins(m);
    end

    // Scan read data
    for (int b = 0; b < BANKS; b++) begin
      if (slice_rdata[b].valid) begin
        if (read_cov[b].size() == 0) begin
          fail($sformatf("scan_rdata of pair %0d without a read", b));
        end else begin
          if (slice_rdata[b].cov !== read_cov[b][0] || slice_rdata[b].phase !== read_phase[b][0]) begin
            fail($sformatf("scan read of pair %0d differs", b));
          end
          void'(read_cov[b].pop_front());
          void'(read_phase[b].pop_front());
          scan_reads_checked++;
        end
      end
    end
    if (defer_rdata_valid) begin
      if (read_defer.size() == 0) begin
        fail("defer read without a request");
      end else begin
        if (defer_rdata !== read_defer[0]) begin
          fail("defer read differs");
        end
        void'(read_defer.pop_front());
        scan_reads_checked++;
      end
    end

    // Lane spans reach the merges now
    if (span.valid) begin
      assemble(span, lane_cov);
    end

    if (forward_seen != '0) begin
      forwards++;
    end
    if (clear_active && merge_idle != '1) begin
      fail("merge busy during clear");
    end
  endtask

  // Expected merge of the oldest word in flight
  task automatic check_merge(input int b);
    logic [8:0]  addr;
    logic [63:0] lane;
    logic [63:0] cov_now;
    logic [63:0] phase_now;
    logic [15:0] rise;
    logic [15:0] start;
    logic [15:0] defer_set;
    logic [63:0] rise_mask;
    logic [63:0] start_mask;
    logic [63:0] defer_data;
    logic [63:0] defer_mask;

    void'(flight_cycle[b].pop_front());
    addr      = flight_addr[b].pop_front();
    lane      = flight_cov[b].pop_front();
    cov_now   = model[b][addr];
    phase_now = model[BANKS + b][addr];
    for (int n = 0; n < 16; n++) begin
      rise[n]      = lane[4*n +: 4] > cov_now[4*n +: 4];
      start[n]     = rise[n] && phase_now[4*n +: 4] == 4'd0;
      defer_set[n] = rise[n] && phase_now[4*n +: 4] >= 4'd2;
      rise_mask[4*n +: 4]  = {4{rise[n]}};
      start_mask[4*n +: 4] = {4{start[n]}};
      if (rise[n] && phase_now[4*n +: 4] == 4'd1) begin
        rises_at_one++;
      end
    end
    defer_data = 64'(defer_set) << (16 * b);
    defer_mask = 64'(start | defer_set) << (16 * b);

    if (rise != '0) begin
      expect_access(b, cycle + 1, 1, addr, lane, rise_mask, b);
      words_written++;
    end
    if (start != '0) begin
      expect_access(BANKS + b, cycle + 1, 1, addr, PHASE_ONE, start_mask, b);
      starts += $countones(start);
    end
    if ((start | defer_set) != '0) begin
      expect_access(DEFER, cycle + 2, 1, addr, defer_data, defer_mask, b);
      defers += $countones(defer_set);
    end

    // Snoop outputs of this cycle
    if (!slice_wb[b].valid) begin
      fail($sformatf("wb of pair %0d not valid in its write cycle", b));
    end else begin
      if (slice_wb[b].addr != addr || slice_wb[b].cov_bm != rise_mask
          || (slice_wb[b].cov & rise_mask) != (lane & rise_mask)
          || slice_wb[b].phase_bm != start_mask
          || (slice_wb[b].phase & start_mask) != (PHASE_ONE & start_mask)) begin
        fail($sformatf("wb of pair %0d differs", b));
      end
    end
    if (merge_defer[b].valid != ((start | defer_set) != '0)) begin
      fail($sformatf("defer_wr valid of pair %0d differs", b));
    end else if (merge_defer[b].valid) begin
      if (merge_defer[b].addr != addr || merge_defer[b].bm != defer_mask
          || (merge_defer[b].data & defer_mask) != defer_data) begin
        fail($sformatf("defer_wr of pair %0d differs", b));
      end
    end
  endtask

  // SRAM pins of the cycle against the expected access of the closing edge
  task automatic check_pins(input int m);
    access_t entry;
    entry = expected[m][slot(cycle + 1)];
    expected[m][slot(cycle + 1)].valid = 1'b0;
    if (bank_req[m].men != entry.valid) begin
      fail($sformatf("memory %0d MEN %b, expected %b (owner %0d)", m, bank_req[m].men,
                     entry.valid, entry.owner));
      return;
    end
    if (!entry.valid) begin
      if (bank_req[m].wen || bank_req[m].ren) begin
        fail($sformatf("memory %0d WEN or REN without MEN", m));
      end
      return;
    end
    if (bank_req[m].addr != entry.addr || bank_req[m].wen != entry.write
        || bank_req[m].ren != !entry.write) begin
      fail($sformatf("memory %0d access addr %0d wen %b ren %b, expected addr %0d write %b owner %0d",
                     m, bank_req[m].addr, bank_req[m].wen, bank_req[m].ren, entry.addr,
                     entry.write, entry.owner));
      return;
    end
    if (entry.write) begin
      if (bank_req[m].bm != entry.mask || (bank_req[m].din & entry.mask) != entry.data) begin
        fail($sformatf("memory %0d write data or mask differs (owner %0d)", m, entry.owner));
      end
      model[m][entry.addr] = (model[m][entry.addr] & ~entry.mask) | entry.data;
    end else if (entry.owner >= 10 && entry.owner < 20) begin
      if (m < BANKS) begin
        read_cov[m].push_back(model[m][entry.addr]);
      end else begin
        read_phase[m - BANKS].push_back(model[m][entry.addr]);
      end
    end else if (entry.owner == 20) begin
      read_defer.push_back(model[m][entry.addr]);
    end
  endtask

  // Word assembly as the specification states it
  task automatic assemble(input span_t s, input logic [4*LANES-1:0] c);
    for (int l = 0; l < LANES; l++) begin
      if (l < s.count) begin
        int          x;
        int          b;
        logic [8:0]  addr;
        x    = s.x + l;
        b    = (x >> 4) & 3;
        addr = {s.y, 2'(x >> 6)};
        if (!assembly_valid[b]) begin
          assembly_valid[b] = 1'b1;
          assembly_cov[b]   = '0;
        end
        assembly_cov[b][4*(x % 16) +: 4] = c[4*l +: 4];
        if (c[4*l +: 4] > max_cov[x][s.y]) begin
          max_cov[x][s.y] = c[4*l +: 4];
        end
        if (x % 16 == 15 || (s.row_end && l == s.count - 1)) begin
          finish_word(b, addr);
        end
      end
    end

  endtask

  task automatic finish_word(input int b, input logic [8:0] addr);
    assembly_valid[b] = 1'b0;
    if (assembly_cov[b] != '0) begin
      word_addr[b].push_back(addr);
      word_cov[b].push_back(assembly_cov[b]);
    end else begin
      drops++;
    end
  endtask

  // ==========================================================================
  // Drivers, on the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    if (rst_n) begin
      drive_cycle();
    end
  end

  task automatic drive_cycle();
    // Span issue: issue at t when ready, the lanes deliver at t+LATENCY
    for (int k = LATENCY; k > 0; k--) begin
      issued[k]       = issued[k - 1];
      issued_valid[k] = issued_valid[k - 1];
    end
    issued_valid[0] = 1'b0;
    if (span_queue.size() != 0) begin
      if (&merge_ready) begin
        issued[0]       = span_queue.pop_front();
        issued_valid[0] = 1'b1;
      end else begin
        stalls++;
      end
    end
    span     = '0;
    span.x   = 8'($urandom);
    lane_cov = (4*LANES)'({$urandom, $urandom});
    if (issued_valid[LATENCY]) begin
      span     = issued[LATENCY].span;
      lane_cov = issued[LATENCY].cov;
    end

    // Slice reservations and their requests at t+3
    scan_resv  = '0;
    defer_resv = 1'b0;
    if (scan_on && !scan_suspend) begin
      for (int b = 0; b < BANKS; b++) begin
        bit reserve;
        bit write;
        if (scan_pattern) begin
          reserve = ((cycle - pattern_base - 8 * b - pattern_read) % 32 == 0)
                 || ((cycle - pattern_base - 8 * b - pattern_write) % 32 == 0);
          write   = ((cycle - pattern_base - 8 * b - pattern_write) % 32 == 0);
        end else begin
          reserve = ($urandom_range(0, 99) < scan_rate);
          write   = 1'($urandom);
        end
        if (reserve) begin
          scan_item_t item;
          item.due       = cycle + 3;
          item.req.valid = 1'b1;
          item.req.write = write;
          item.req.addr  = (scan_target && rmw_req[b]) ? rmw_addr[b] : random_word_addr();
          item.req.din   = phase_word();
          item.req.bm    = nibble_mask();
          slice_items[b].push_back(item);
          scan_resv[b] = 1'b1;
          last_resv    = cycle;
        end
      end
      begin
        bit reserve;
        bit write;
        if (scan_pattern) begin
          reserve = ((cycle - pattern_base - defer_read) % 32 == 0)
                 || ((cycle - pattern_base - defer_write) % 32 == 0);
          write   = ((cycle - pattern_base - defer_write) % 32 == 0);
        end else begin
          reserve = ($urandom_range(0, 99) < scan_rate);
          write   = 1'($urandom);
        end
        if (reserve) begin
          scan_item_t item;
          item.due       = cycle + 3;
          item.req.valid = 1'b1;
          item.req.write = write;
          item.req.addr  = random_word_addr();
          item.req.din   = {$urandom, $urandom};
          item.req.bm    = {$urandom, $urandom};
          defer_items.push_back(item);
          defer_resv = 1'b1;
          last_resv  = cycle;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      slice_req[b]      = '0;
      slice_req[b].addr = 9'($urandom);
      slice_req[b].din  = {$urandom, $urandom};
      slice_req[b].bm   = {$urandom, $urandom};
      if (slice_items[b].size() != 0 && slice_items[b][0].due == cycle) begin
        slice_req[b] = slice_items[b].pop_front().req;
      end
    end
    defer_scan_req      = '0;
    defer_scan_req.addr = 9'($urandom);
    if (defer_items.size() != 0 && defer_items[0].due == cycle) begin
      defer_scan_req = defer_items.pop_front().req;
    end
    scan_quiet = scan_suspend && (cycle > last_resv + 7);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // One box of spans LANES wide from its left edge, row by row
  task automatic add_box(input int x0, input int y0, input int width, input int height);
    for (int row = 0; row < height; row++) begin
      for (int x = x0; x < x0 + width; x += LANES) begin
        issue_t item;
        item.span.valid   = 1'b1;
        item.span.x       = 8'(x);
        item.span.y       = 7'((y0 + row) % 128);
        item.span.count   = 4'((x0 + width - x < LANES) ? x0 + width - x : LANES);
        item.span.row_end = (x + LANES >= x0 + width);
        for (int l = 0; l < LANES; l++) begin
          item.cov[4*l +: 4] = ($urandom_range(0, 99) < cov_zero_percent) ? 4'd0
                                                                           : 4'($urandom);
        end
        span_queue.push_back(item);
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    while (span_queue.size() != 0 || issued_valid.or() || merge_idle != '1 || !bank_idle) begin
      @(posedge clk);
    end
    wait_cycles(8);
  endtask

  task automatic run_clear();
    drain();
    @(negedge clk);
    clear_req = 1'b1;
    while (!clear_done) begin
      @(posedge clk);
    end
    @(negedge clk);
    clear_req = 1'b0;
    wait_cycles(2);
    for (int m = 0; m < MEMORIES; m++) begin
      for (int a = 0; a < 512; a++) begin
        if (memory_word(m, a) !== 64'h0) begin
          fail($sformatf("memory %0d word %0d not cleared", m, a));
          break;
        end
      end
    end
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 128; y++) begin
        max_cov[x][y] = 4'd0;
      end
    end
  endtask

  task automatic compare_memories(input string label);
    int differences;
    differences = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      for (int a = 0; a < 512; a++) begin
        if (memory_word(m, a) !== model[m][a]) begin
          differences++;
        end
      end
    end
    if (differences != 0) begin
      fail($sformatf("%s: %0d words differ from the model", label, differences));
    end
  endtask

  // Overlay equals the maximum of all coverage since the clear
  task automatic compare_overlay(input string label);
    int differences;
    differences = 0;
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 128; y++) begin
        logic [63:0] word;
        word = memory_word((x >> 4) & 3, {y[6:0], 2'(x >> 6)});
        if (word[4*(x % 16) +: 4] != max_cov[x][y]) begin
          differences++;
        end
      end
    end
    if (differences != 0) begin
      fail($sformatf("%s: %0d pixels differ from the maximum coverage", label, differences));
    end
  endtask

  // Scan pattern by edge offset within 32 cycles: slice b reads at
  // read_edge + 8b and writes at write_edge + 8b, the defer bank is read and
  // written once each. Edge 0 is the first issue cycle of the boxes.
  int throughput_stalls;
  int box_runs;

  task automatic run_box_stream(input int read_edge, input int write_edge, input int defer_read_edge,
                                input int defer_write_edge, input int left);
    scan_on = 1'b0;
    drain();
    @(posedge clk);
    pattern_base  = cycle;
    pattern_read  = (read_edge + 27) % 32;
    pattern_write = (write_edge + 27) % 32;
    defer_read    = (defer_read_edge + 27) % 32;
    defer_write   = (defer_write_edge + 27) % 32;
    scan_pattern  = 1'b1;
    scan_on       = 1'b1;
    wait_cycles(64);
    stalls = 0;
    for (int box = 0; box < 8; box++) begin
      add_box((left + 3 * box) % 200, (20 * box) % 100, 40, 28);
    end
    while (span_queue.size() != 0) begin
      @(posedge clk);
    end
    if (stalls != 0) begin
      $display("box stream: %0d stalls at left edge %0d, pair edges %0d and %0d, defer edges %0d and %0d",
               stalls, left, read_edge, write_edge, defer_read_edge, defer_write_edge);
    end
    throughput_stalls += stalls;
    box_runs++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int m = 0; m < MEMORIES; m++) begin
      for (int i = 0; i < HORIZON; i++) begin
        expected[m][i].valid = 1'b0;
      end
      for (int a = 0; a < 512; a++) begin
        model[m][a] = '0;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      assembly_valid[b] = 1'b0;
      slice_req[b] = '0;
    end
    for (int k = 0; k <= LATENCY; k++) begin
      issued_valid[k] = 1'b0;
    end
    span             = '0;
    lane_cov         = '0;
    scan_resv        = '0;
    defer_resv       = 1'b0;
    defer_scan_req   = '0;
    clear_req        = 1'b0;
    scan_quiet       = 1'b0;
    scan_on          = 1'b0;
    scan_pattern     = 1'b0;
    scan_target      = 1'b0;
    scan_rate        = 12;
    addr_rows        = 4;
    cov_zero_percent = 30;
    last_resv        = 0;

    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    run_clear();

    // Random boxes on a few rows against random scan accesses
    scan_on = 1'b1;
    for (int k = 0; k < 600; k++) begin
      int width;
      int height;
      width  = $urandom_range(1, 60);
      height = $urandom_range(1, 6);
      add_box($urandom_range(0, 255 - width), $urandom_range(0, 3), width, height);
      while (span_queue.size() > 40) begin
        @(posedge clk);
      end
    end
    drain();
    compare_memories("random traffic");
    compare_overlay("random traffic");

    // Scan writes aimed at the word each merge is about to read, so that
    // they land between merge reads and writes
    addr_rows   = 1;
    scan_rate   = 30;
    scan_target = 1'b1;
    for (int k = 0; k < 1500; k++) begin
      int width;
      width = $urandom_range(1, 60);
      add_box($urandom_range(0, 255 - width), 0, width, 1);
      while (span_queue.size() > 20) begin
        @(posedge clk);
      end
    end
    drain();
    compare_memories("scan collisions");
    scan_on     = 1'b0;
    scan_target = 1'b0;
    scan_rate   = 12;
    addr_rows   = 4;
    drain();

    // Clear in the middle of the run, then more traffic over the whole window
    run_clear();
    compare_memories("after clear");
    scan_on   = 1'b1;
    addr_rows = 128;
    for (int k = 0; k < 200; k++) begin
      int width;
      int height;
      width  = $urandom_range(1, 48);
      height = $urandom_range(1, 30);
      add_box($urandom_range(0, 255 - width), $urandom_range(0, 127), width, height);
      while (span_queue.size() > 40) begin
        @(posedge clk);
      end
    end
    drain();
    compare_memories("window traffic");
    compare_overlay("window traffic");

    // 40 x 28 boxes at an unaligned left edge with the scan pattern. The
    // first two patterns stall a queue of seven words.
    throughput_stalls = 0;
    cov_zero_percent  = 0;
    run_box_stream(0, 6, 20, 14, 38);
    run_box_stream(0, 26, 24, 18, 102);
    for (int k = 0; k < 62; k++) begin
      int left;
      int read_edge;
      int defer_edge;
      left       = $urandom_range(0, 200) | 1;
      read_edge  = $urandom_range(0, 31);
      defer_edge = $urandom_range(0, 31);
      run_box_stream(read_edge, (read_edge + $urandom_range(1, 31)) % 32, defer_edge,
                     (defer_edge + $urandom_range(1, 31)) % 32, left);
    end
    scan_on = 1'b0;
    drain();
    compare_memories("box stream");

    $display("words %0d, starts %0d, defers %0d, rises at p=1 %0d, forwards %0d, dropped words %0d, scan reads %0d",
             words_written, starts, defers, rises_at_one, forwards, drops, scan_reads_checked);
    $display("box stream: %0d stalls in %0d runs of eight 40 x 28 boxes", throughput_stalls, box_runs);
    if (throughput_stalls != 0) begin
      fail("ready fell during the box stream");
    end
    if (forwards < 200 || rises_at_one == 0 || defers == 0 || starts == 0) begin
      fail("a collision case was never exercised");
    end
    if (errors == 0) begin
      $display("PASS ink_merge");
    end else begin
      $display("FAIL ink_merge (%0d errors)", errors);
    end
    $finish;
  end

endmodule
