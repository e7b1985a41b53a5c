// ============================================================================
// ink_bank_ctrl_tb.sv : unit testbench for the bank controller
// ============================================================================

module ink_bank_ctrl_tb;
  import ink_pkg::*;

  localparam int CYCLES  = 40000;
  localparam int HORIZON = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.31 clk = ~clk;

  // ==========================================================================
  // Device under test and defer bank
  // ==========================================================================

  logic [BANKS-1:0] rmw_req;
  logic [8:0]       rmw_addr [BANKS];
  logic [BANKS-1:0] rmw_gnt;
  logic [BANKS-1:0] scan_resv;
  logic             defer_resv;
  defer_wr_t        merge_defer [BANKS];
  logic [BANKS-1:0] merge_write;
  scan_req_t        scan_defer_req;
  logic             defer_rdata_valid;
  logic [63:0]      defer_rdata;
  defer_wr_t        defer_wb;
  logic             clear_req;
  logic             clear_done;
  logic             clear_active;
  logic [8:0]       clear_addr;
  logic             scan_suspend;
  logic             scan_quiet;
  bank_req_t        defer_req;
  logic [63:0]      defer_dout;
  logic             idle;
  logic             bist_fail;

  ink_bank_ctrl u_dut (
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
    .scan_defer_req    (scan_defer_req),
    .defer_rdata_valid (defer_rdata_valid),
    .defer_rdata       (defer_rdata),
    .defer_wb          (defer_wb),
    .clear_req         (clear_req),
    .clear_done        (clear_done),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr),
    .scan_suspend      (scan_suspend),
    .scan_quiet        (scan_quiet),
    .defer_req         (defer_req),
    .defer_dout        (defer_dout),
    .idle              (idle)
  );

  ink_sram_512x64 u_defer (
    .clk         (clk),
    .test_mode   (1'b0),
    .bist_active (1'b0),
    .req         (defer_req),
    .dout        (defer_dout),
    .bist_en     (1'b0),
    .bist_bus    ('0),
    .bist_fail   (bist_fail)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int errors = 0;
  int cycle  = 0;

  // Owner of each future edge, -1 when free, indexed modulo HORIZON
  int          pair_owner  [BANKS][HORIZON];
  int          defer_owner [HORIZON];

  // Expected defer write of each future edge
  logic        expect_valid [HORIZON];
  logic [8:0]  expect_addr  [HORIZON];
  logic [63:0] expect_data  [HORIZON];
  logic [63:0] expect_mask  [HORIZON];

  logic [63:0] defer_model [512];

  // Merge models
  logic [8:0]  queue         [BANKS][$];
  int          granted_cycle [BANKS][$];
  logic [8:0]  granted_addr  [BANKS][$];
  int          last_bank;
  logic [8:0]  last_addr;
  int          rr_expect;
  int          grants [BANKS];
  int          grant_cycles;
  int          eligible_cycles;

  // Scan engine model
  int          scan_due   [$];
  scan_req_t   scan_queue [$];
  logic [63:0] read_expect [$];
  int          reads_checked;
  int          last_resv;
  int          quiet_delay;
  logic        traffic_on;
  logic        scan_on;

  logic        lane_seen = 1'b0;

  // Clear bookkeeping
  int          clear_count;
  int          clears_done;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int slot(input int edge_number);
    return edge_number % HORIZON;
  endfunction

  task automatic take_pair(input int b, input int edge_number, input int owner);
    if (pair_owner[b][slot(edge_number)] >= 0) begin
      fail($sformatf("pair %0d edge %0d owned by %0d and %0d", b, edge_number,
                     pair_owner[b][slot(edge_number)], owner));
    end
    pair_owner[b][slot(edge_number)] = owner;
  endtask

  task automatic take_defer(input int edge_number, input int owner);
    if (defer_owner[slot(edge_number)] >= 0) begin
      fail($sformatf("defer edge %0d owned by %0d and %0d", edge_number,
                     defer_owner[slot(edge_number)], owner));
    end
    defer_owner[slot(edge_number)] = owner;
  endtask

  task automatic expect_write(input int edge_number, input logic [8:0] addr,
                              input logic [63:0] data, input logic [63:0] mask);
    if (expect_valid[slot(edge_number)]) begin
      fail($sformatf("two defer writes at edge %0d", edge_number));
    end
    expect_valid[slot(edge_number)] = 1'b1;
    expect_addr[slot(edge_number)]  = addr;
    expect_data[slot(edge_number)]  = data & mask;
    expect_mask[slot(edge_number)]  = mask;
  endtask

  function automatic logic [8:0] random_addr();
    return 9'(($urandom_range(0, 99) < 40) ? $urandom_range(0, 3) : $urandom_range(0, 511));
  endfunction

  // ==========================================================================
  // Monitor: values of cycle `cycle`, sampled at its closing edge
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      logic [BANKS-1:0] eligible;
      int               expected;

      // Grant rules against the bench's own edge map
      eligible = '0;
      expected = -1;
      for (int b = 0; b < BANKS; b++) begin
        eligible[b] = rmw_req[b]
                    && pair_owner[b][slot(cycle + 2)] < 0
                    && pair_owner[b][slot(cycle + 4)] < 0
                    && !defer_resv
                    && !(last_bank == b && last_addr == rmw_addr[b])
                    && !scan_suspend
                    && !clear_done;
      end
      for (int step = 0; step < BANKS; step++) begin
        if (expected < 0 && eligible[(rr_expect + step) % BANKS]) begin
          expected = (rr_expect + step) % BANKS;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (rmw_gnt[b] != (b == expected)) begin
          fail($sformatf("grant %b, expected pair %0d of eligible %b", rmw_gnt, expected,
                         eligible));
          break;
        end
      end
      if (eligible != '0) begin
        eligible_cycles++;
      end

      // Reservations own edge t+5
      for (int b = 0; b < BANKS; b++) begin
        if (scan_resv[b]) begin
          take_pair(b, cycle + 5, 10 + b);
        end
      end
      if (defer_resv) begin
        take_defer(cycle + 5, 20);
      end

      // A grant owns edges g+2 and g+4 of its pair and g+5 of the defer bank
      last_bank = -1;
      for (int b = 0; b < BANKS; b++) begin
        if (rmw_gnt[b]) begin
          take_pair(b, cycle + 2, b);
          take_pair(b, cycle + 4, b);
          take_defer(cycle + 5, b);
          last_bank = b;
          last_addr = rmw_addr[b];
          rr_expect = (b + 1) % BANKS;
          grants[b]++;
          grant_cycles++;
          granted_cycle[b].push_back(cycle);
          granted_addr[b].push_back(rmw_addr[b]);
          void'(queue[b].pop_front());
        end
      end

      // Writes presented in this cycle land on edge cycle+2. A merge owns
      // only its field, the rest of its word is noise.
      for (int b = 0; b < BANKS; b++) begin
        if (merge_defer[b].valid) begin
          expect_write(cycle + 2, merge_defer[b].addr, merge_defer[b].data,
                       merge_defer[b].bm & (64'hFFFF << (16 * b)));
        end
      end
      if (scan_defer_req.valid && scan_defer_req.write) begin
        expect_write(cycle + 2, scan_defer_req.addr, scan_defer_req.din, scan_defer_req.bm);
      end
      if (clear_active) begin
        expect_write(cycle + 2, clear_addr, '0, '1);
        if (clear_addr != 9'(clear_count)) begin
          fail($sformatf("clear address %0d, expected %0d", clear_addr, clear_count));
        end
        clear_count++;
        if (rmw_gnt != '0 || scan_resv != '0 || defer_resv) begin
          fail("access reserved during clear");
        end
      end

      // The snoop shows the write of the closing edge
      if (defer_wb.valid != expect_valid[slot(cycle + 1)]) begin
        fail($sformatf("defer_wb valid %b, expected %b", defer_wb.valid,
                       expect_valid[slot(cycle + 1)]));
      end else if (defer_wb.valid) begin
        if (defer_wb.addr != expect_addr[slot(cycle + 1)]
            || defer_wb.bm != expect_mask[slot(cycle + 1)]
            || (defer_wb.data & defer_wb.bm) != expect_data[slot(cycle + 1)]) begin
          fail($sformatf("defer_wb addr %0d bm %h data %h", defer_wb.addr, defer_wb.bm,
                         defer_wb.data));
        end
        defer_model[expect_addr[slot(cycle + 1)]] =
          (defer_model[expect_addr[slot(cycle + 1)]] & ~expect_mask[slot(cycle + 1)])
          | expect_data[slot(cycle + 1)];
      end
      expect_valid[slot(cycle + 1)] = 1'b0;

      // A read presented now acts at edge cycle+2, after the write just applied
      if (scan_defer_req.valid && !scan_defer_req.write) begin
        read_expect.push_back(defer_model[scan_defer_req.addr]);
      end
      if (defer_rdata_valid) begin
        if (read_expect.size() == 0) begin
          fail("defer_rdata_valid without a read");
        end else begin
          if (defer_rdata !== read_expect[0]) begin
            fail($sformatf("defer read %h, expected %h", defer_rdata, read_expect[0]));
          end
          void'(read_expect.pop_front());
          reads_checked++;
        end
      end

      if (idle && (scan_suspend || clear_active || clear_done)) begin
        fail("idle during clear");
      end
      if (idle && lane_seen) begin
        fail("idle with a lane defer write pending");
      end
      lane_seen = (merge_defer[0].valid || merge_defer[1].valid || merge_defer[2].valid
                   || merge_defer[3].valid);
      if (clear_done) begin
        if (clear_count != 512) begin
          fail($sformatf("clear wrote %0d addresses", clear_count));
        end
        if (scan_suspend) begin
          fail("scan_suspend still high at clear_done");
        end
        for (int a = 0; a < 512; a++) begin
          if (u_defer.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'h0) begin
            fail($sformatf("defer word %0d not cleared", a));
            break;
          end
        end
        clear_count = 0;
        clears_done++;
      end

      // Release the edge that has just passed
      for (int b = 0; b < BANKS; b++) begin
        pair_owner[b][slot(cycle + 1)] = -1;
      end
      defer_owner[slot(cycle + 1)] = -1;

      cycle++;
    end
  end

  // ==========================================================================
  // Drivers, on the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    if (rst_n) begin
      // Merge models
      for (int b = 0; b < BANKS; b++) begin
        if (traffic_on && queue[b].size() < 6 && $urandom_range(0, 99) < 25) begin
          queue[b].push_back(random_addr());
        end
        rmw_req[b]  = (queue[b].size() != 0);
        rmw_addr[b] = rmw_req[b] ? queue[b][0] : 9'($urandom);

        merge_defer[b].valid = 1'b0;
        merge_defer[b].addr  = 9'($urandom);
        merge_defer[b].data  = {$urandom, $urandom};
        merge_defer[b].bm    = {$urandom, $urandom};
        if (granted_cycle[b].size() != 0 && granted_cycle[b][0] == cycle - 3) begin
          void'(granted_cycle[b].pop_front());
          merge_defer[b].valid = ($urandom_range(0, 99) < 80);
          merge_defer[b].addr  = granted_addr[b].pop_front();
        end
        // The write cycle of the merge, with or without a defer write
        merge_write[b] = merge_defer[b].valid | ($urandom_range(0, 99) < 10);
      end

      // Scan engine model, silent from the first cycle it sees suspend
      scan_resv  = '0;
      defer_resv = 1'b0;
      if (scan_on && !scan_suspend) begin
        for (int b = 0; b < BANKS; b++) begin
          scan_resv[b] = ($urandom_range(0, 99) < 10);
        end
        defer_resv = ($urandom_range(0, 99) < 10);
        if (defer_resv) begin
          scan_req_t request;
          request.valid = 1'b1;
          request.write = 1'($urandom);
          request.addr  = random_addr();
          request.din   = {$urandom, $urandom};
          request.bm    = {$urandom, $urandom};
          scan_due.push_back(cycle + 3);
          scan_queue.push_back(request);
        end
        if (scan_resv != '0 || defer_resv) begin
          last_resv = cycle;
        end
      end
      scan_defer_req       = '0;
      scan_defer_req.addr  = 9'($urandom);
      scan_defer_req.din   = {$urandom, $urandom};
      scan_defer_req.bm    = {$urandom, $urandom};
      if (scan_due.size() != 0 && scan_due[0] == cycle) begin
        void'(scan_due.pop_front());
        scan_defer_req = scan_queue.pop_front();
      end
      scan_quiet = scan_suspend && (cycle > last_resv + 6 + quiet_delay);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain_lanes();
    traffic_on = 1'b0;
    while (queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(8);
  endtask

  // Clear with clear_req held as a level until clear_done, or as a pulse
  task automatic run_clear(input logic as_pulse);
    drain_lanes();
    if (!idle) begin
      fail("bank control not idle before clear");
    end
    quiet_delay = $urandom_range(0, 20);
    @(negedge clk);
    clear_req = 1'b1;
    if (as_pulse) begin
      @(negedge clk);
      clear_req = 1'b0;
    end
    while (!clear_done) begin
      @(posedge clk);
    end
    @(negedge clk);
    clear_req = 1'b0;
    wait_cycles(4);
    if (scan_suspend || !idle) begin
      fail("clear did not return to idle");
    end
    traffic_on = 1'b1;
  endtask

  initial begin
    for (int i = 0; i < HORIZON; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        pair_owner[b][i] = -1;
      end
      defer_owner[i]  = -1;
      expect_valid[i] = 1'b0;
    end
    for (int a = 0; a < 512; a++) begin
      defer_model[a] = 'x;
    end
    last_bank      = -1;
    last_addr      = '0;
    rr_expect      = 0;
    last_resv      = 0;
    quiet_delay    = 0;
    traffic_on     = 1'b1;
    scan_on        = 1'b1;
    clear_req      = 1'b0;
    scan_quiet     = 1'b0;
    rmw_req        = '0;
    scan_resv      = '0;
    defer_resv     = 1'b0;
    scan_defer_req = '0;
    for (int b = 0; b < BANKS; b++) begin
      rmw_addr[b]    = '0;
      merge_defer[b] = '0;
    end

    // The defer bank starts unknown, so the first clear sets it up
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    traffic_on = 1'b0;
    run_clear(1'b0);

    wait_cycles(CYCLES / 2);
    run_clear(1'b1);
    wait_cycles(CYCLES / 2);
    drain_lanes();
    wait_cycles(10);

    for (int a = 0; a < 512; a++) begin
      if (u_defer.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== defer_model[a]) begin
        fail($sformatf("defer word %0d differs from the model", a));
      end
    end

    $display("grants %0d %0d %0d %0d in %0d cycles with a pair eligible, %0d reads checked, %0d clears",
             grants[0], grants[1], grants[2], grants[3], eligible_cycles, reads_checked,
             clears_done);
    if (grant_cycles != eligible_cycles) begin
      fail($sformatf("%0d grants for %0d cycles with an eligible pair", grant_cycles,
                     eligible_cycles));
    end
    if (errors == 0 && clears_done == 2 && reads_checked > 1000) begin
      $display("PASS ink_bank_ctrl");
    end else begin
      $display("FAIL ink_bank_ctrl (%0d errors)", errors);
    end
    $finish;
  end

endmodule
