// ============================================================================
// ink_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Ink record checks
  // ==========================================================================

  localparam int INK_STARTED  = 0;
  localparam int INK_PREFIX_A = 1;
  localparam int INK_SINGLE_A = 2;
  localparam int INK_SINGLE_B = 3;
  localparam int INK_EITHER   = 4;

  // Each code must come from one of the two tables at its phase, for a pixel
  // whose waveform ran while the table was rewritten.
  function automatic bit sequence_either(int p);
    int          target;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [1:0]  code;
    target = max_level(base_level[p], coverage[p]);
    word_a = table_a[{base_level[p][3:0], target[3:0]}];
    word_b = table_b[{base_level[p][3:0], target[3:0]}];
    for (int i = 0; i < 32 && i < history_count[p]; i++) begin
      code = 2'(history[p] >> (2 * i));
      if (i < 15) begin
        if (code != table_entry(word_a, i + 1) && code != table_entry(word_b, i + 1))
          return 1'b0;
      end
      else if (code != CODE_NONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_ink(string what, int row_low, int row_high, int mode);
    int p;
    int wrong;
    int checked;
    bit good;
    wrong   = 0;
    checked = 0;
    for (int y = origin_y + row_low; y < origin_y + row_high && y < panel_height; y++) begin
      for (int x = 0; x < panel_width; x++) begin
        p = pixel_index(x, y);
        if (coverage[p] == 0 || unsure[p] || !ink_area[p])
          continue;
        checked++;
        case (mode)
          INK_STARTED:  good = starts[p] >= 1;
          INK_PREFIX_A: good = starts[p] >= 1 && sequence_matches(p, 1'b0, 0, 1'b1);
          INK_SINGLE_A: good = starts[p] == 1 && history_count[p] >= 15 && sequence_matches(p, 1'b0, 0, 1'b0);
          INK_SINGLE_B: good = starts[p] == 1 && history_count[p] >= 15 && sequence_matches(p, 1'b1, 0, 1'b0);
          default:      good = starts[p] != 1 || sequence_either(p);
        endcase
        if (!good) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s: pixel (%0d,%0d) base %0d coverage %0d: %0d black resets, %0d codes recorded %h",
                           what, x, y, base_level[p], coverage[p], starts[p], history_count[p], history[p]));
        end
      end
    end
    if (wrong > 8)
      fail($sformatf("%s: %0d ink pixels wrong in all", what, wrong));
    if (checked == 0)
      fail($sformatf("%s: no ink pixels to check", what));
    note($sformatf("%s: %0d ink pixels checked, %0d wrong", what, checked, wrong));
  endfunction

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  function automatic void drive_head_now();
    if (pen_pending > 0) begin
      pen_valid = 1'b1;
      pen_data  = pen_queue[0];
    end
  endfunction

  task automatic wait_pipe_idle();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_ink_status(status);
      if (status[INK_PIPE_IDLE] && !status[INK_CLEAR_BUSY])
        return;
    end
    fail($sformatf("ink pipeline not idle (INK_STATUS %h)", status));
  endtask

  task automatic send_packet(logic [63:0] packet);
    pen_push(packet);
    wait_pen_drained();
    wait_core(64);
  endtask

  task automatic expect_ink_status(string what, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] status;
    read_ink_status(status);
    expect_bits({"INK_STATUS ", what}, status, mask, expected);
  endtask

  task automatic expect_mbist_status(string what, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] status;
    read_mbist_status(status);
    expect_bits({"MBIST_STATUS ", what}, status, mask, expected);
  endtask

  task automatic read_pending(output bit pending);
    logic [63:0] value;
    tap_read(IR_MBIST_CTRL, 8, value);
    if (value[7:1] !== 7'd0)
      fail($sformatf("MBIST_CTRL capture %h, expected {7'b0, pending}", value[7:0]));
    pending = value[0];
  endtask

  task automatic read_idcode(string what);
    logic [63:0] value;
    tap_shift_dr('0, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, value[31:0], IDCODE_VALUE));
  endtask

  // INK_STATUS after a core reset: only pipe_idle, and the flag of a refused
  // enable when the first packet was one.
  localparam logic [31:0] STATUS_MASK = 32'h0000_01FF;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0010;

  // The first packet after a core reset is a WAVE_DATA write. The table is
  // valid after exactly 256 of them, so a lost or repeated packet shows.
  task automatic reset_with_table_count(string what);
    realtime latest;
    logic [31:0] status;
    core_phase();
    pulse_core_reset(CORE_RESET_CYCLES, reg_packet(REG_WAVE_DATA, table_a[0]), 1'b1);
    latest = core_release_time + 2 * core_period + 4 * pen_period + 1.0;
    @(pen_accept_event);
    if (last_accept_time > latest)
      fail($sformatf("%s: first packet after core reset taken at %0.2f ns, later than %0.2f ns",
                     what, last_accept_time, latest));
    for (int i = 1; i < 255; i++)
      pen_push(reg_packet(REG_WAVE_DATA, table_a[i]));
    wait_pen_drained();
    wait_core(200);
    read_ink_status(status);
    expect_bits({what, ": INK_STATUS after 255 table writes"}, status, STATUS_MASK, STATUS_RESET);
    send_packet(reg_packet(REG_WAVE_DATA, table_a[255]));
    read_ink_status(status);
    expect_bits({what, ": INK_STATUS after 256 table writes"}, status, STATUS_MASK, 32'h0000_0012);
    read_mbist_status(status);
    expect_bits({what, ": MBIST_STATUS after core reset"}, status, 32'h0000_001F, 32'h0000_0008);
  endtask

  // ==========================================================================
  // Sustained fast-ink burst
  // ==========================================================================

  task automatic test_workload();
    int  count;
    int  skip;
    int  waited;
    real mean_index;
    real mean_time;
    real numerator;
    real denominator;
    real cycles;
    int  figure;
    begin_case("workload", 1.5e6);
    fill_base(0, 0);
    start_raster();
    configure_window();

    wait_window_row(0);
    $display("FIGURE burst_from_ns %0d", int'($realtime));
    send_segment();
    mark_times.delete();
    mark_waited.delete();
    send_segment(1'b1);
    wait_pen_drained();
    wait_pipe_idle();
    $display("FIGURE burst_to_ns %0d", int'($realtime));

    // Steady state begins once the FIFO and the pipeline are full. The rate
    // is the least-squares slope of the acceptance times, which averages out
    // the 20 ns steps of pen_clk. It is rounded to 0.01 cycle, the precision
    // of the fit, and then up to a whole cycle.
    count = mark_times.size();
    skip  = 16;
    if (count != int'(case_params[8]) || count < skip + 9) begin
      fail($sformatf("measured stroke: %0d samples taken, expected %0d", count, case_params[8]));
    end
    else begin
      waited = 0;
      mean_index = 0.0;
      mean_time  = 0.0;
      for (int i = skip; i < count; i++) begin
        waited     += int'(mark_waited[i]);
        mean_index += i;
        mean_time  += mark_times[i];
      end
      mean_index = mean_index / (count - skip);
      mean_time  = mean_time / (count - skip);
      numerator   = 0.0;
      denominator = 0.0;
      for (int i = skip; i < count; i++) begin
        numerator   += (i - mean_index) * (mark_times[i] - mean_time);
        denominator += (i - mean_index) * (i - mean_index);
      end
      cycles = numerator / denominator / core_period;
      figure = int'($ceil($floor(cycles * 100.0 + 0.5) / 100.0 - 1.0e-9));
      note($sformatf("capsule rate over %0d capsules: %0.3f core_clk cycles each (end points %0.3f), %0d of %0d samples waited for pen_ready",
                     count - 1 - skip, cycles, (mark_times[count - 1] - mark_times[skip]) / (count - 1 - skip) / core_period,
                     waited, count - skip));
      $display("FIGURE capsule_cycles %0d", figure);
    end

    wait_frames(2);
    check_ink("workload, every window pixel started", 0, 128, INK_STARTED);
  endtask

  // ==========================================================================
  // Strokes, pen lifts and clipping
  // ==========================================================================

  task automatic test_strokes();
    begin_case("strokes", 2.5e6);
    fill_base(origin_y + 96, origin_y + 128);
    start_raster();
    configure_window();
    wait_core($urandom_range(19000, 0));
    send_segment();
    wait_settled(45);
    check_panel("strokes");
    check_ink("strokes", 0, 128, INK_STARTED);
  endtask

  // ==========================================================================
  // Collisions and defers
  // ==========================================================================

  byte unsigned coverage_first [PANEL_PIXELS];

  // A prefetch dot is sent this many cycles before the first pair of word 3
  // of its row, and the dot of row k k cycles later, so that the merge of
  // word 4 passes the slice 0 read of that word. On the present RTL rows 3
  // and 4 are granted three cycles after the fetch command (write shown in
  // the read data cycle) and rows 5 and 6 five cycles after it (word held,
  // pair not yet visited). A change of latency moves these rows.
  localparam int PREFETCH_LEAD = 104;

  task automatic test_collisions();
    int  first_low;
    int  first_high;
    int  defer_low;
    int  defer_high;
    int  timed_low;
    int  timed_high;
    int  dots;
    int  prefetch_low;
    int  prefetch_high;
    int  p;
    int  wrong;
    int  checked;
    int  expected;
    real frame_start;
    begin_case("collisions", 3.0e6);
    first_low     = int'(case_params[8]);
    first_high    = int'(case_params[9]);
    defer_low     = int'(case_params[10]);
    defer_high    = int'(case_params[11]);
    timed_low     = int'(case_params[12]);
    timed_high    = int'(case_params[13]);
    dots          = int'(case_params[14]);
    prefetch_low  = int'(case_params[15]);
    prefetch_high = int'(case_params[16]);
    fill_base(origin_y + first_low, origin_y + first_high);
    start_raster();
    configure_window();

    // Each segment lands before the raster returns to its rows.
    wait_past_rows(first_high);
    send_segment();
    wait_past_rows(defer_high);
    send_segment();
    for (int i = 0; i < PANEL_PIXELS; i++)
      coverage_first[i] = coverage[i];

    // The second pass meets pixels at phase 4 or 5.
    wait_frames(4);
    wait_past_rows(defer_high);
    send_segment();

    // Dots that land while the scan engine reads and writes their rows
    for (int i = 0; i < dots; i++) begin
      wait_window_row(timed_low + $urandom_range(timed_high - timed_low - 1, 0));
      wait_core($urandom_range(143, 0));
      send_segment();
    end

    // Dots on pixels 66 and 67 swept over the prefetch of word 4
    send_segment();
    wait_pen_drained();
    wait_line(0);
    frame_start = sof_time;
    for (int row = prefetch_low; row < prefetch_high; row++)
      send_at(pair_time(frame_start, 48, row) - (PREFETCH_LEAD - (row - prefetch_low)) * core_period);

    wait_settled(60);
    check_panel("collisions");
    check_ink("two capsules before the first visit", first_low, first_high, INK_SINGLE_A);
    check_ink("dots timed against scan accesses", timed_low, timed_high, INK_STARTED);

    // A rise at phase 2 or later restarts the pixel once, with a whole
    // waveform of the final target.
    wrong   = 0;
    checked = 0;
    for (int y = origin_y + defer_low; y < origin_y + defer_high; y++) begin
      for (int x = 0; x < panel_width; x++) begin
        p = pixel_index(x, y);
        if (coverage[p] == 0)
          continue;
        checked++;
        expected = (coverage_first[p] != 0 && coverage[p] > coverage_first[p]) ? 2 : 1;
        if (starts[p] != expected || !sequence_matches(p, 1'b0, (expected == 2) ? 15 : 0, 1'b0)) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("defer: pixel (%0d,%0d) coverage %0d then %0d: %0d black resets (expected %0d), codes %h",
                           x, y, coverage_first[p], coverage[p], starts[p], expected, history[p]));
        end
      end
    end
    note($sformatf("defer: %0d ink pixels checked, %0d wrong", checked, wrong));

    // One merge write raises both pixels of the pair, and a visit reads the
    // pair from one buffered word, so both run one waveform from one frame.
    wrong = 0;
    for (int y = origin_y + prefetch_low; y < origin_y + prefetch_high; y++) begin
      p = pixel_index(origin_x + 66, y);
      if (starts[p] != 1 || starts[p + 1] != 1 || record_frame[p] != record_frame[p + 1]) begin
        wrong++;
        fail($sformatf("prefetch: pixels (%0d,%0d) and (%0d,%0d): %0d and %0d black resets, first codes in frames %0d and %0d",
                       origin_x + 66, y, origin_x + 67, y, starts[p], starts[p + 1], record_frame[p], record_frame[p + 1]));
      end
    end
    note($sformatf("prefetch: %0d pixel pairs checked, %0d wrong", prefetch_high - prefetch_low, wrong));
  endtask

  // ==========================================================================
  // Base levels under an enabled window
  // ==========================================================================

  task automatic test_base();
    int shift_low;
    int shift_high;
    int rise_low;
    int rise_high;
    int display_low;
    int display_high;
    int running_low;
    int running_high;
    begin_case("base", 3.5e6);
    shift_low    = origin_y + int'(case_params[8]);
    shift_high   = origin_y + int'(case_params[9]);
    rise_low     = origin_y + int'(case_params[10]);
    rise_high    = origin_y + int'(case_params[11]);
    display_low  = origin_y + int'(case_params[12]);
    display_high = origin_y + int'(case_params[13]);
    running_low  = origin_y + int'(case_params[14]);
    running_high = origin_y + int'(case_params[15]);
    fill_base(rise_low, rise_high);
    for (int y = shift_low; y < shift_high; y++)
      for (int x = 0; x < panel_width; x++)
        init_panel_level(x, y, 8);
    for (int y = running_low; y < running_high; y++)
      for (int x = 0; x < panel_width; x++)
        init_panel_level(x, y, 3);
    start_raster();
    configure_window();

    send_segment();
    wait_settled(25);
    check_panel("base, first ink");
    clear_records();

    // The page changes under finished ink, idle window pixels are redrawn,
    // and a second pass raises coverage from whatever level the ink reached.
    set_base(0, shift_low, panel_width, shift_high, 0);
    set_base(0, display_low, panel_width / 2, display_high, 12);
    set_base(panel_width / 2, display_low, panel_width, display_high, 5);
    send_segment();
    wait_frames(3);
    set_base(0, running_low, panel_width, running_high, 10);

    wait_settled(60);
    check_panel("base changes");
    check_ink("finished ink restarted by a base change", shift_low - origin_y, shift_high - origin_y, INK_STARTED);
  endtask

  // ==========================================================================
  // Window clear and origin
  // ==========================================================================

  task automatic test_clear();
    int sweep;
    int offset;
    int new_x;
    int new_y;
    int last_pair;
    begin_case("clear", 4.0e6);
    sweep = int'(case_params[8]);
    new_x = int'(case_params[9]);
    new_y = int'(case_params[10]);
    fill_base(origin_y + 9, origin_y + 15);
    start_raster();
    configure_window();

    // Clear between strokes and during their waveforms. The clear comes
    // after S3 and before S4, while S1, S3 and vertical lines through every
    // word of every visible row run. No phase may survive the clear, so the
    // old pixels must pass pix_code through from then on.
    send_segment();
    wait_frames(3);
    send_segment();
    clear_window();
    wait_settled(30);
    check_panel("clear between strokes and during a waveform");

    // A dot in word 0 of a row that has not been visited yet, then a clear
    // placed around the prefetch of that row at the end of the row above.
    // A stale buffered phase would drive the dot after the clear.
    last_pair = origin_x / 2 + 127;
    for (int k = 0; k < sweep; k++) begin
      case (k)
        0:       offset = -20;
        1:       offset = 0;
        2:       offset = 8;
        3:       offset = 16;
        4:       offset = 40;
        default: offset = 100;
      endcase
      wait_window_row(3 + 3 * k + 3);
      send_segment();
      wait_window_row(3 + 3 * k - 1);
      wait_core(last_pair + offset);
      send_segment();
      clear_window();
    end

    // Origin written mid-frame waits for the next clear
    wait_window_row(20);
    send_segment();
    wait_frames(3);
    check_ink("stroke drawn at the old origin", 12, 21, INK_STARTED);
    for (int k = 0; k < 3; k++) begin
      send_segment();
      wait_pen_drained();
      wait_core(64);
      expect_ink_status("after a refused origin", 32'h0000_0020, 32'h0000_0020);
      send_segment();
      wait_pen_drained();
      wait_core(64);
      expect_ink_status("after STATUS_CLEAR", 32'h0000_0020, 32'h0000_0000);
    end
    send_segment();
    clear_window();
    origin_x = new_x;
    origin_y = new_y;
    wait_window_row(19);
    send_segment();
    wait_frames(3);
    check_ink("stroke at the new origin", 12, 21, INK_PREFIX_A);

    // After a core reset the window can be enabled only once the whole table
    // has been written and a clear has finished.
    core_phase();
    pulse_core_reset();
    wait_core(64);
    expect_ink_status("after core reset", STATUS_MASK, STATUS_RESET);
    send_packet(reg_packet(REG_CTRL, 32'd1));
    expect_ink_status("enable right after reset", STATUS_MASK, 32'h0000_0050);
    send_packet(reg_packet(REG_STATUS_CLEAR, 32'h40));
    pen_push(reg_packet(REG_PANEL_SIZE, (panel_size_h << 16) | panel_size_w));
    pen_push(reg_packet(REG_WIN_ORIGIN, 32'h0002_0004));
    pen_push(command_packet(4'h1));
    wait_clear_done();
    expect_ink_status("cleared, no table", STATUS_MASK, 32'h0000_0014);
    send_packet(reg_packet(REG_CTRL, 32'd1));
    expect_ink_status("enable without a table", STATUS_MASK, 32'h0000_0054);
    send_packet(reg_packet(REG_STATUS_CLEAR, 32'h40));
    pen_push(reg_packet(REG_WAVE_ADDR, 32'd5));
    for (int i = 0; i < 256; i++)
      pen_push(reg_packet(REG_WAVE_DATA, table_a[(i + 5) % 256]));
    send_packet(reg_packet(REG_CTRL, 32'd1));
    expect_ink_status("table written from address 5", STATUS_MASK, 32'h0000_0054);
    send_packet(reg_packet(REG_STATUS_CLEAR, 32'h40));
    write_table_a();
    wait_pen_drained();
    send_packet(reg_packet(REG_CTRL, 32'd1));
    expect_ink_status("table and clear done", STATUS_MASK, 32'h0000_0017);
  endtask

  // ==========================================================================
  // Waveform table writes during the raster
  // ==========================================================================

  task automatic test_table();
    int before_low;
    int before_high;
    int after_low;
    int after_high;
    begin_case("table", 2.5e6);
    before_low  = int'(case_params[8]);
    before_high = int'(case_params[9]);
    after_low   = int'(case_params[10]);
    after_high  = int'(case_params[11]);
    fill_base(origin_y, origin_y + 128);
    start_raster();
    configure_window();

    // Waveforms that run across the rewrite mix the two tables, so their
    // level is free and only their codes are checked.
    wait_past_rows(before_high);
    send_segment();
    for (int p = 0; p < PANEL_PIXELS; p++)
      if (coverage[p] != 0)
        level_free[p] = 1'b1;
    wait_frames(2);
    wait_window_row(12);
    send_segment();
    wait_pen_drained();
    wait_frames(1);
    expect_ink_status("after the table rewrite", 32'h0000_0007, 32'h0000_0007);

    wait_past_rows(after_high);
    send_segment();
    wait_settled(40);
    check_panel("table rewrite");
    check_ink("waveforms across the rewrite", before_low, before_high, INK_EITHER);
    check_ink("waveforms after the rewrite", after_low, after_high, INK_SINGLE_B);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic test_core_reset();
    int first_low;
    int first_high;
    int second_low;
    int second_high;
    begin_case("core_reset", 2.5e6);
    first_low   = int'(case_params[8]);
    first_high  = int'(case_params[9]);
    second_low  = int'(case_params[10]);
    second_high = int'(case_params[11]);
    start_raster();
    configure_window();

    // Reset while a stroke streams in and earlier ink runs
    send_segment();
    wait_frames(1);
    send_segment();
    wait_core($urandom_range(400, 40));
    reset_with_table_count("reset during a stroke");
    send_segment();
    clear_window();
    send_segment();
    wait_pen_drained();
    expect_ink_status("enabled again", 32'h0000_0007, 32'h0000_0007);
    wait_past_rows(first_high);
    send_segment();
    wait_frames(3);
    check_ink("ink after the first reset", first_low, first_high, INK_PREFIX_A);

    // Reset during a window clear, then during table writes
    send_segment();
    wait_pen_drained();
    wait_core($urandom_range(300, 0));
    reset_with_table_count("reset during a clear");
    core_phase();
    pulse_core_reset();
    for (int i = 0; i < 120; i++)
      pen_push(reg_packet(REG_WAVE_DATA, table_a[i]));
    wait_pen_below(60);
    reset_with_table_count("reset during table writes");
    send_segment();
    clear_window();
    send_segment();
    wait_pen_drained();
    expect_ink_status("enabled after the third reset", 32'h0000_0007, 32'h0000_0007);
    wait_past_rows(second_high);
    send_segment();
    wait_frames(3);
    check_ink("ink after the third reset", second_low, second_high, INK_PREFIX_A);
  endtask

  // ==========================================================================
  // Pen reset alone
  // ==========================================================================

  task automatic test_pen_reset();
    int          after_low;
    int          after_high;
    int          points;
    int          taken;
    int          lost;
    real         offset;
    realtime     accepted;
    logic [31:0] status;
    begin_case("pen_reset", 2.5e6);
    after_low  = int'(case_params[8]);
    after_high = int'(case_params[9]);
    start_raster();
    configure_window();

    // Reset in the middle of a straight stroke. Lost samples shorten it, so
    // its pixels are not checked, and the next stroke begins with a lift.
    send_segment();
    for (int p = 0; p < PANEL_PIXELS; p++)
      if (coverage[p] != 0)
        unsure[p] = 1'b1;
    wait_core($urandom_range(400, 40));
    pen_phase();
    pulse_pen_reset();
    send_segment();
    drive_head_now();
    wait_pen_drained();
    if (pen_first_accepted != 5)
      fail($sformatf("first packet after pen reset taken at release edge %0d, expected 5", pen_first_accepted));
    expect_ink_status("core after pen reset", 32'h0000_0007, 32'h0000_0007);
    wait_frames(3);
    check_ink("stroke after pen reset", after_low, after_high, INK_PREFIX_A);

    // Pen reset swept over the transfer of packet P. Eight stale entries
    // sit in the FIFO (seven reserved packets and a STATUS_CLEAR), so a
    // replay shows as bad_packet, and P shows in the table-write count.
    points = 26;
    taken  = 0;
    lost   = 0;
    for (int j = 0; j < points; j++) begin
      core_phase();
      pulse_core_reset();
      wait_core(30);
      for (int i = 0; i < j % 8; i++)
        pen_push(reg_packet(REG_STATUS_CLEAR, 32'd0));
      pen_push(reg_packet(REG_WAVE_ADDR, 32'd0));
      for (int i = 0; i < 254; i++)
        pen_push(reg_packet(REG_WAVE_DATA, table_a[i]));
      wait_pen_drained();
      wait_core(150);
      for (int i = 0; i < 7; i++)
        pen_push({2'b11, 62'd0});
      pen_push(reg_packet(REG_STATUS_CLEAR, 32'h80));
      wait_pen_drained();
      wait_core(150);

      pen_push(reg_packet(REG_WAVE_DATA, table_a[254]));
      @(pen_accept_event);
      accepted = last_accept_time;
      if (j < 23)
        offset = j * 6.13 + 0.2 + $urandom_range(100, 0) / 100.0;
      else
        offset = 300.0 * (j - 22);
      #(accepted + offset - $realtime);
      pulse_pen_reset(PEN_RESET_CYCLES, reg_packet(REG_CTRL, 32'd1), 1'b1);
      wait_pen_drained();
      if (pen_first_accepted != 5)
        fail($sformatf("sweep %0d: first packet after pen reset taken at edge %0d, expected 5", j, pen_first_accepted));
      wait_core(200);
      read_ink_status(status);
      expect_bits($sformatf("sweep %0d (reset %0.1f ns after P): INK_STATUS", j, offset), status,
                  32'h0000_00C2, 32'h0000_0040);
      send_packet(reg_packet(REG_WAVE_DATA, table_a[255]));
      read_ink_status(status);
      if (status[INK_TABLE_VALID]) begin
        taken++;
      end
      else begin
        lost++;
        send_packet(reg_packet(REG_WAVE_DATA, table_a[255]));
        expect_ink_status($sformatf("sweep %0d, P lost", j), 32'h0000_0002, 32'h0000_0002);
      end
    end
    note($sformatf("pen reset sweep: P performed in %0d points, lost in %0d", taken, lost));
  endtask

  // ==========================================================================
  // Resets together and around the TAP handshake
  // ==========================================================================

  task automatic resets_together(int iteration);
    int          trst_length;
    bit          abort_rule;
    bit          abort_free;
    logic [31:0] status;
    trst_length = (iteration == 1) ? 6 : (iteration == 0 ? TRST_CYCLES : 2 + $urandom_range(2, 0));
    core_phase();
    fork
      pulse_core_reset();
      begin
        #($urandom_range(1500, 0) / 100.0);
        pulse_pen_reset();
      end
      begin
        #($urandom_range(1500, 0) / 100.0);
        pulse_trst(trst_length);
      end
    join
    pen_push(reg_packet(REG_CTRL, 32'd1));
    drive_head_now();
    abort_rule = core_release_time >= trst_release_time + 3 * tck_period;
    abort_free = !abort_rule && core_release_time > trst_release_time + tck_period;
    tap_after_trst();
    read_idcode($sformatf("resets together %0d", iteration));
    wait_pen_drained();
    wait_core(100);
    expect_ink_status($sformatf("resets together %0d", iteration), STATUS_MASK, 32'h0000_0050);
    read_mbist_status(status);
    expect_bits($sformatf("MBIST_STATUS after resets together %0d", iteration), status, 32'h0003_FFF7, 32'h0);
    if (!abort_free && status[BIST_ABORT] !== abort_rule)
      fail($sformatf("resets together %0d: MBIST_STATUS %h, abort %b, expected %b (trst_n rose %0.1f ns after core_rst_n)",
                     iteration, status, status[BIST_ABORT], abort_rule, trst_release_time - core_release_time));
  endtask

  task automatic test_resets();
    int          count;
    bit          pending;
    int          started;
    real         offset;
    logic [31:0] status;
    begin_case("resets", 1.5e6);
    start_raster();
    configure_window();

    // Random start states: a stroke running, packets queued, the TAP left
    // in Shift-DR.
    for (int iteration = 0; iteration < 3; iteration++) begin
      if (iteration == 0) begin
        send_segment();
      end
      else begin
        count = 40 + $urandom_range(60, 0);
        for (int i = 0; i < count; i++)
          pen_push(reg_packet(($urandom_range(1, 0) != 0) ? REG_WAVE_DATA : 8'(REG_CURVE + $urandom_range(15, 0)),
                              $urandom));
      end
      wait_core($urandom_range(2000, 20));
      tap_call(TAP_SHIFT, 4'd0, 0, '0);
      resets_together(iteration);
    end

    // core_rst_n in each cycle of an MBIST_CTRL handshake. BIST is allowed,
    // so a request that gets through starts a run, which the reset stops.
    for (int j = 0; j < 40; j++) begin
      offset = j * 9.31 + $urandom_range(90, 0) / 100.0;
      fork
        request_bist();
        begin
          @(update_dr_event);
          #(update_dr_time + offset - $realtime);
          pulse_core_reset();
        end
      join
      wait_core(40);
      read_mbist_status(status);
      expect_bits($sformatf("core reset %0.1f ns after Update-DR", offset), status, 32'h0003_FFFF, 32'h0000_0008);
      read_pending(pending);
      if (pending)
        fail($sformatf("core reset %0.1f ns after Update-DR: request still pending", offset));
      #(2000.0);
      expect_mbist_status($sformatf("2 us after core reset at %0.1f ns", offset), 32'h0000_0007, 32'h0);
    end

    // trst_n in each cycle of the handshake. A request that reached the core
    // may start a run, which is stopped with a core reset.
    started = 0;
    for (int j = 0; j < 18; j++) begin
      offset = j * 23.3 + $urandom_range(90, 0) / 100.0;
      fork
        request_bist();
        begin
          @(update_dr_event);
          #(update_dr_time + offset - $realtime);
          pulse_trst();
        end
      join
      tap_after_trst();
      read_idcode($sformatf("trst_n %0.1f ns after Update-DR", offset));
      wait_core(40);
      read_mbist_status(status);
      expect_bits($sformatf("trst_n %0.1f ns after Update-DR", offset), status, 32'h0000_0018, 32'h0);
      read_pending(pending);
      if (pending)
        fail($sformatf("trst_n %0.1f ns after Update-DR: request still pending", offset));
      if (status[BIST_BUSY]) begin
        started++;
        core_phase();
        pulse_core_reset();
        wait_core(40);
        expect_mbist_status("run stopped by core reset", 32'h0000_000F, 32'h0000_0008);
      end
      else begin
        #(2000.0);
        expect_mbist_status($sformatf("2 us after trst_n at %0.1f ns", offset), 32'h0000_0001, 32'h0);
      end
    end
    note($sformatf("trst_n sweep: %0d of 18 requests started a run", started));
  endtask

  // ==========================================================================
  // Rises around the visits of the protocol model's counterexamples
  // ==========================================================================

  // Table E drives only phase 1, as a black reset below target 8 and as a
  // darken from 8 up. The case generator raises a pixel at most once after
  // frame 0, and a rise of an inked pixel always crosses target 8, so the
  // code of a phase-1 visit tells which of its two coverages the lookup used.
  function automatic logic [1:0] phase_one(int p, int level);
    int target;
    target = max_level(base_level[p], level);
    return table_entry(table_e[{base_level[p][3:0], target[3:0]}], 1);
  endfunction

  task automatic send_at(real when);
    if (when > $realtime)
      #(when - $realtime);
    send_segment();
  endtask

  real line_time;

  function automatic real pair_time(real frame_start, int x, int y);
    return frame_start + ((origin_y + y) * (panel_width / 2 + hblank) + (origin_x + x) / 2) * core_period;
  endfunction

  // A line is sent this many cycles before the raster reaches its row. On
  // the present RTL the rise then passes the visits near columns 250, 250,
  // 180, 100 and 20 of the five rows of a sweep, and a change of latency
  // moves these columns (the run prints them).
  function automatic int lead_cycles(int index);
    return 15 + 30 * (index % 5);
  endfunction

  task automatic test_protocol();
    int          row;
    int          first_frame;
    int          p;
    int          wrong;
    int          checked;
    int          expected;
    int          second;
    int          restarts;
    int          singles;
    int          restart_first;
    int          restart_last;
    bit          display_restart;
    bit          known_lookup;
    logic [1:0]  code;
    logic [1:0]  first_code;
    logic [1:0]  early_code;
    logic [1:0]  final_code;
    real         frame_start;
    // Rows of the second sweep start at base 1, and the display pipeline
    // lightens them at phase 15.
    begin_case("protocol", 2.5e6);
    fill_base(0, 0);
    for (int i = 5; i < 10; i++)
      for (int x = 0; x < panel_width; x++)
        init_panel_level(x, origin_y + int'(case_params[8 + i]), 1);
    start_raster();
    configure_window();
    record_any = 1'b1;

    // Frame 0: the first capsules land one line after the raster passed them.
    wait_line(0);
    frame_start = sof_time;
    first_frame = in_frame;
    for (int i = 0; i < 10; i++)
      send_at(pair_time(frame_start, 0, int'(case_params[8 + i]) + 1));
    for (int i = 0; i < PANEL_PIXELS; i++)
      coverage_first[i] = coverage[i];

    // Frame 1: rises around the visits that drive phase 1
    wait_line(0);
    frame_start = sof_time;
    for (int i = 0; i < 5; i++)
      send_at(pair_time(frame_start, 0, int'(case_params[8 + i])) - lead_cycles(i) * core_period);

    // Frame 15: a display code at phase 15 and rises around that visit
    while (in_frame < first_frame + 14)
      #(64 * core_period);
    wait_line(0);
    frame_start = sof_time;
    for (int i = 5; i < 10; i++)
      set_base(0, origin_y + int'(case_params[8 + i]), panel_width, origin_y + int'(case_params[8 + i]) + 1, 0);
    for (int i = 5; i < 10; i++)
      send_at(pair_time(frame_start, 0, int'(case_params[8 + i])) - lead_cycles(i) * core_period);

    wait_settled(40);
    wrong   = 0;
    checked = 0;
    for (int y = origin_y; y < panel_height; y++) begin
      restarts      = 0;
      singles       = 0;
      restart_first = -1;
      restart_last  = -1;
      for (int x = origin_x; x < origin_x + 256; x++) begin
        p = pixel_index(x, y);
        if (coverage[p] == 0)
          continue;
        checked++;

        // Coverage used by the first lookup
        first_code      = 2'(history[p]);
        final_code      = phase_one(p, coverage[p]);
        early_code      = phase_one(p, coverage_first[p]);
        display_restart = coverage_first[p] != 0 && y - origin_y > int'(case_params[12]);
        if (display_restart) begin
          expected     = 2;
          known_lookup = first_code == early_code;
        end
        else if (first_code == final_code) begin
          expected     = 1;
          known_lookup = 1'b1;
        end
        else begin
          expected     = 2;
          known_lookup = coverage_first[p] != 0 && first_code == early_code;
        end
        if (expected == 2) begin
          restarts++;
          if (restart_first < 0)
            restart_first = x - origin_x;
          restart_last = x - origin_x;
        end
        else begin
          singles++;
        end
        second = 0;
        for (int i = 1; i < 32 && i < history_count[p]; i++) begin
          code = 2'(history[p] >> (2 * i));
          if (code != CODE_NONE && !(i == 15 && expected == 2 && code == final_code))
            second = 1;
        end
        if (history_count[p] == 0 || starts[p] != expected || second != 0 || !known_lookup) begin
          wrong++;
          if (wrong <= 10)
            fail($sformatf("protocol: pixel (%0d,%0d) coverage %0d then %0d base %0d: %0d phase-1 codes (expected %0d), codes %h from frame %0d of the test",
                           x, y, coverage_first[p], coverage[p], base_level[p], starts[p], expected, history[p],
                           record_frame[p] - first_frame));
        end
      end
      if (restarts != 0)
        note($sformatf("protocol: window row %0d: %0d pixels restarted (columns %0d to %0d), %0d looked up with their final coverage",
                       y - origin_y, restarts, restart_first, restart_last, singles));
      else if (singles != 0)
        note($sformatf("protocol: window row %0d: %0d pixels looked up with their final coverage", y - origin_y, singles));
    end
    note($sformatf("protocol: %0d ink pixels checked, %0d wrong", checked, wrong));

    test_protocol_sweep();
  endtask

  // ==========================================================================
  // A rise swept across the visits at phase 15
  // ==========================================================================

  // Once the protocol case has settled, the sweep case writes table F,
  // clears the window and draws first lines (coverage 7) one line after the
  // raster passed their rows, so every pixel of a line drives phase 1 in the
  // next frame and phase 15 fourteen frames later. In that frame second lines
  // (coverage 15) overtake the raster as in the protocol case. Display codes
  // stay 00. A rise at p = 15 sets d and the visit restarts the pixel, and a
  // rise after the visit starts it from p = 0, so in either order the next
  // visit drives phase 1 of the final target.
  //
  // Table F is table E with entry 15 a lighten from target 8 up, so the code
  // of a phase-15 visit tells whether its lookup saw the rise. A line's
  // words reach the merge two cycles apart and their visits come eight
  // cycles apart, so against the visit of pair j of word w the rise lands
  // 6w + j cycles earlier than against the visit of pair 0 of word 0. Each
  // row's offsets are fitted to the column where the visits begin to see the
  // rise. An offset counts cycles from the visit to the landing, negative
  // where the visit saw the rise, and is nominal to the few cycles that a
  // grant can wait for a scan access.
  localparam int SWEEP_REACH  = 40;
  localparam int SWEEP_OFFSET = 128;

  logic [31:0] table_f    [256];
  int          sweep_hits [2 * SWEEP_OFFSET];

  // A line is sent this many cycles before the raster reaches its row. On
  // the present RTL a lead of 96 cycles makes the rise pass the phase-15
  // visits near column 125, and a change of latency moves the columns (the
  // run prints them and fails when an offset of the reach is missed).
  function automatic int sweep_lead(int index);
    return 83 + 3 * index;
  endfunction

  function automatic logic [31:0] table_f_word(int p, int level);
    int target;
    target = max_level(base_level[p], level);
    return table_f[{base_level[p][3:0], target[3:0]}];
  endfunction

  // Nominal cycles from pair 0 of word 0 to the pair of window column x
  function automatic int sweep_step(int x);
    return (x >> 1) - 2 * (x >> 4);
  endfunction

  // Phases 1 to 14 of the first target, phase 15 of either target, then one
  // waveform of the final target from the sixteenth code on and no drive
  // after it. seen tells which target phase 15 was looked up with.
  function automatic bit sweep_codes_match(int p, output bit seen);
    logic [31:0] first_word;
    logic [31:0] final_word;
    logic [1:0]  code;
    first_word = table_f_word(p, coverage_first[p]);
    final_word = table_f_word(p, coverage[p]);
    seen       = 1'b0;
    if (history_count[p] < 32)
      return 1'b0;
    for (int i = 0; i < 32; i++) begin
      code = 2'(history[p] >> (2 * i));
      if (i < 14) begin
        if (code != table_entry(first_word, i + 1))
          return 1'b0;
      end
      else if (i == 14) begin
        seen = code != table_entry(first_word, 15);
        if (seen && code != table_entry(final_word, 15))
          return 1'b0;
      end
      else if (i < 30) begin
        if (code != table_entry(final_word, i - 14))
          return 1'b0;
      end
      else if (code != CODE_NONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // One waveform of the final target from the first code on
  function automatic bit single_codes_match(int p);
    logic [31:0] word;
    logic [1:0]  code;
    word = table_f_word(p, coverage[p]);
    for (int i = 0; i < 32 && i < history_count[p]; i++) begin
      code = 2'(history[p] >> (2 * i));
      if (code != ((i < 15) ? table_entry(word, i + 1) : CODE_NONE))
        return 1'b0;
    end
    return history_count[p] >= 15;
  endfunction

  task automatic test_protocol_sweep();
    int          rows;
    int          row;
    int          sweep_frame;
    int          p;
    int          x;
    int          fit;
    int          fit_first;
    int          fit_last;
    int          best;
    int          misses;
    int          offset;
    int          seen_from;
    int          checked;
    int          wrong;
    int          wrong_low;
    int          wrong_high;
    int          reach_low;
    int          reach_high;
    int          fewest;
    int          row_wrong;
    int          second_at;
    int          singles;
    int          single_wrong;
    bit          row_seen   [256];
    bit          row_good   [256];
    bit          sweep_pixel;
    bit          seen;
    logic [1:0]  code;
    logic [1:0]  expected_code;
    real         frame_start;
    load_case("protocol_sweep");
    $readmemh("tests/cases/table_f.hex", table_f);
    watchdog_ns = $realtime + 1.5e6;
    rows = int'(case_params[8]);

    // Table F and the clear
    send_segment();
    clear_window();

    // Frame 0 of the sweep: first lines after the raster passed their rows
    wait_line(0);
    frame_start = sof_time;
    sweep_frame = in_frame;
    for (int i = 0; i < rows; i++)
      send_at(pair_time(frame_start, 0, int'(case_params[9 + i]) + 1));
    for (int i = 0; i < PANEL_PIXELS; i++)
      coverage_first[i] = coverage[i];

    // Frame 15: second lines around the visits at phase 15
    while (in_frame < sweep_frame + 14)
      #(64 * core_period);
    wait_line(0);
    frame_start = sof_time;
    for (int i = 0; i < rows; i++)
      send_at(pair_time(frame_start, 0, int'(case_params[9 + i])) - sweep_lead(i) * core_period);

    wait_settled(40);
    for (int i = 0; i < 2 * SWEEP_OFFSET; i++)
      sweep_hits[i] = 0;
    checked    = 0;
    wrong      = 0;
    wrong_low  = SWEEP_OFFSET;
    wrong_high = -SWEEP_OFFSET;
    reach_low  = SWEEP_OFFSET;
    reach_high = -SWEEP_OFFSET;
    for (int i = 0; i < rows; i++) begin
      row = int'(case_params[9 + i]);
      for (x = 0; x < 256; x++) begin
        p           = pixel_index(origin_x + x, origin_y + row);
        row_good[x] = coverage_first[p] == 7 && coverage[p] == 15 && ink_area[p];
        row_seen[x] = 1'b0;
        if (row_good[x])
          void'(sweep_codes_match(p, row_seen[x]));
      end

      // Offset 0 is the first step at which the visits no longer see the
      // rise, where that splits the row's pairs best.
      best      = 1 << 30;
      fit_first = 0;
      fit_last  = 0;
      for (fit = -8; fit <= 104; fit++) begin
        misses = 0;
        for (x = 0; x < 256; x++)
          if (row_good[x] && row_seen[x] != (sweep_step(x) > fit))
            misses++;
        if (misses < best) begin
          best      = misses;
          fit_first = fit;
        end
        if (misses == best)
          fit_last = fit;
      end
      fit = (fit_first + fit_last) / 2;
      seen_from = -1;
      for (x = 0; x < 256; x++)
        if (row_good[x] && row_seen[x] && seen_from < 0)
          seen_from = x;
      if (fit_first == -8 || fit_last == 104)
        fail($sformatf("protocol sweep: window row %0d: the rise passed no visit at phase 15 (lead %0d cycles)",
                       row, sweep_lead(i)));

      row_wrong = 0;
      for (x = 0; x < 256; x++) begin
        if (!row_good[x])
          continue;
        p      = pixel_index(origin_x + x, origin_y + row);
        offset = fit - sweep_step(x);
        checked++;
        sweep_hits[offset + SWEEP_OFFSET]++;
        reach_low  = (offset < reach_low) ? offset : reach_low;
        reach_high = (offset > reach_high) ? offset : reach_high;
        code          = 2'(history[p] >> 30);
        expected_code = table_entry(table_f_word(p, coverage[p]), 1);
        if (starts[p] != 2 || record_frame[p] != sweep_frame + 1 || !sweep_codes_match(p, seen)) begin
          wrong++;
          row_wrong++;
          wrong_low  = (offset < wrong_low) ? offset : wrong_low;
          wrong_high = (offset > wrong_high) ? offset : wrong_high;
          second_at  = 0;
          for (int j = 31; j >= 1; j--)
            if (j < history_count[p] && 2'(history[p] >> (2 * j)) inside {CODE_BLACK, CODE_DARKEN})
              second_at = j + 1;
          if (wrong <= 10)
            fail($sformatf("protocol sweep: pixel (%0d,%0d) at offset %0d: 16th code %b, expected %b (phase 1 of target %0d); second phase 1 at code %0d, %0d phase-1 codes (expected 2), codes %h from frame %0d of the sweep (expected 1)",
                           origin_x + x, origin_y + row, offset, code, expected_code,
                           max_level(base_level[p], coverage[p]), second_at, starts[p], history[p],
                           record_frame[p] - sweep_frame));
        end
      end
      note($sformatf("protocol sweep: window row %0d: lead %0d cycles, phase 15 looked up with the rise from column %0d, offsets %0d to %0d, %0d pixels off the fitted split, %0d wrong",
                     row, sweep_lead(i), seen_from, fit - sweep_step(250), fit, best, row_wrong));
    end
    if (wrong > 10)
      fail($sformatf("protocol sweep: %0d pixels wrong in all", wrong));
    if (wrong > 0)
      note($sformatf("protocol sweep: wrong pixels at offsets %0d to %0d", wrong_low, wrong_high));

    // Every offset of the reach must have been met
    fewest = 1 << 30;
    for (offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++) begin
      if (sweep_hits[offset + SWEEP_OFFSET] == 0)
        fail($sformatf("protocol sweep: no pixel at offset %0d (reached %0d to %0d)", offset, reach_low, reach_high));
      fewest = (sweep_hits[offset + SWEEP_OFFSET] < fewest) ? sweep_hits[offset + SWEEP_OFFSET] : fewest;
    end
    note($sformatf("protocol sweep: offsets %0d to %0d reached, each of %0d to %0d by %0d pixels or more",
                   reach_low, reach_high, -SWEEP_REACH, SWEEP_REACH, fewest));

    // Every other ink pixel rose once and runs one waveform
    singles      = 0;
    single_wrong = 0;
    for (int y = origin_y; y < panel_height; y++) begin
      for (x = 0; x < 256; x++) begin
        p = pixel_index(origin_x + x, y);
        if (coverage[p] == 0 || !ink_area[p])
          continue;
        sweep_pixel = 1'b0;
        for (int i = 0; i < rows; i++)
          if (y - origin_y == int'(case_params[9 + i]) && coverage_first[p] == 7 && coverage[p] == 15)
            sweep_pixel = 1'b1;
        if (sweep_pixel)
          continue;
        singles++;
        if (coverage_first[p] != 0 || starts[p] != 1 || !single_codes_match(p)) begin
          single_wrong++;
          if (single_wrong <= 8)
            fail($sformatf("protocol sweep: pixel (%0d,%0d) coverage %0d then %0d: %0d phase-1 codes (expected 1), codes %h",
                           origin_x + x, y, coverage_first[p], coverage[p], starts[p], history[p]));
        end
      end
    end
    note($sformatf("protocol sweep: %0d pixels swept, %0d wrong; %0d pixels with one rise, %0d wrong",
                   checked, wrong, singles, single_wrong));
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  task automatic test_tap();
    logic [63:0] pattern;
    logic [63:0] value;
    logic [3:0]  captured;
    logic [3:0]  unknown [11];
    begin_case("tap", 0.5e6);
    fill_base(0, panel_height);
    start_raster();

    // IDCODE is selected after power-on and after TMS reset
    read_idcode("after power-on");
    tap_read(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE instruction: %h", value[31:0]));

    // BYPASS and every unknown instruction: one bit that captures 0
    unknown = '{4'b0000, 4'b0010, 4'b0011, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
                4'b1100, 4'b1101, 4'b1110};
    for (int i = 0; i < 12; i++) begin
      pattern = {$urandom, $urandom};
      tap_shift_ir((i == 11) ? IR_BYPASS : unknown[i], captured);
      if (captured !== 4'b0001)
        fail($sformatf("IR capture %b, expected 0001", captured));
      tap_shift_dr(pattern, 40, value);
      if (value[39:0] !== {pattern[38:0], 1'b0})
        fail($sformatf("instruction %b: shifted %h out of %h, expected a one-bit bypass",
                       (i == 11) ? IR_BYPASS : unknown[i], value[39:0], pattern[39:0]));
    end

    tap_reset();
    read_idcode("after TMS reset");
    tap_shift_ir(IR_BYPASS, captured);
    pulse_trst();
    tap_after_trst();
    read_idcode("after trst_n");

    // Status registers after reset, and MBIST_CTRL without a start
    expect_mbist_status("after reset", 32'h0003_FFFF, 32'h0);
    read_pending(captured[0]);
    tap_shift_ir(IR_MBIST_CTRL, captured);
    tap_shift_dr(64'd0, 8, value);
    wait_core(200);
    expect_mbist_status("after MBIST_CTRL with bit 0 low", 32'h0003_FFFF, 32'h0);
    expect_ink_status("after reset", 32'hFFFF_FFFF, STATUS_RESET);

    // INK_STATUS follows configuration packets
    send_packet({2'b11, 62'd0});
    expect_ink_status("after a reserved packet", 32'hFFFF_FFFF, 32'h0000_0090);
    send_packet(command_packet(4'h7));
    send_packet(reg_packet(8'h0A, 32'd0));
    send_packet(reg_packet(REG_STATUS_CLEAR, 32'h80));
    expect_ink_status("after STATUS_CLEAR", 32'hFFFF_FFFF, STATUS_RESET);
    send_packet(reg_packet(8'h0A, 32'd0));
    expect_ink_status("after a write to an unused address", 32'hFFFF_FFFF, 32'h0000_0090);
    send_packet(reg_packet(REG_STATUS_CLEAR, 32'h80));
    send_packet(command_packet(4'h7));
    expect_ink_status("after an unknown command", 32'hFFFF_FFFF, 32'h0000_0090);
    send_packet(reg_packet(REG_STATUS_CLEAR, 32'hE0));
    send_packet(reg_packet(REG_WIN_ORIGIN, 32'h0000_0003));
    expect_ink_status("after an odd origin", 32'hFFFF_FFFF, 32'h0000_0030);
    write_table_a();
    wait_pen_drained();
    wait_core(100);
    expect_ink_status("after the table", 32'hFFFF_FFFF, 32'h0000_0032);
    pen_push(reg_packet(REG_PANEL_SIZE, 32'h0080_0100));
    pen_push(reg_packet(REG_WIN_ORIGIN, 32'd0));
    pen_push(command_packet(4'h1));
    wait_clear_done();
    send_packet(reg_packet(REG_CTRL, 32'd1));
    expect_ink_status("after enable", 32'hFFFF_FFFF, 32'h0000_0037);
    window_mode = WM_ON;
  endtask

  // ==========================================================================
  // Memory BIST through the TAP
  // ==========================================================================

  task automatic run_bist(string what, output logic [31:0] status);
    bit          seen_busy;
    logic [31:0] ink;
    request_bist();
    seen_busy = 1'b0;
    for (int i = 0; i < 200; i++) begin
      #(5000.0);
      read_mbist_status(status);
      if (status[BIST_BUSY]) begin
        if (!seen_busy) begin
          read_ink_status(ink);
          expect_bits({what, ": INK_STATUS during BIST"}, ink, STATUS_MASK, 32'h0000_0110);
        end
        seen_busy = 1'b1;
      end
      else if (status[BIST_DONE]) begin
        break;
      end
    end
    if (!seen_busy)
      fail({what, ": BIST never seen busy"});
    if (!status[BIST_DONE] || status[BIST_BUSY])
      fail($sformatf("%s: BIST not done (MBIST_STATUS %h)", what, status));
    note($sformatf("%s: MBIST_STATUS %h", what, status));
  endtask

  task automatic run_fault(string path_part, logic [8:0] address, int bit_index, bit value, logic [3:0] macro);
    logic [31:0] status;
    string       what;
    what           = $sformatf("stuck-at-%0d in %s, address %h, bit %0d", value, path_part, address, bit_index);
    fault_instance = path_part;
    fault_address  = address;
    fault_bit      = bit_index;
    fault_value    = value;
    fault_armed    = 1'b1;
    run_bist(what, status);
    expect_bits({"MBIST_STATUS ", what}, status, 32'h0003_FFFF, {14'd0, address, macro, 5'b00110});
  endtask

  task automatic test_bist();
    logic [31:0] status;
    begin_case("bist", 2.5e6);
    start_raster();
    configure_window();
    send_segment();
    wait_frames(1);

    // Refused with the window enabled, and the ink goes on
    request_bist();
    wait_core(200);
    expect_mbist_status("start with the window enabled", 32'h0000_001F, 32'h0000_0010);
    expect_ink_status("window still enabled", 32'h0000_0107, 32'h0000_0007);
    #(3000.0);
    expect_mbist_status("no late start", 32'h0000_0003, 32'h0);

    // Refused while a stroke is drawn with the window disabled
    window_mode = WM_UNSURE;
    send_packet(reg_packet(REG_CTRL, 32'd0));
    expect_ink_status("window disabled", 32'h0000_0001, 32'h0);
    wait_frames(1);
    window_mode = WM_OFF;
    send_segment();
    wait_pen_below(segment_packets - 12);
    request_bist();
    wait_core(100);
    expect_mbist_status("start during a stroke", 32'h0000_0013, 32'h0000_0010);
    expect_ink_status("no BIST during a stroke", 32'h0000_0100, 32'h0);
    wait_pen_drained();
    wait_pipe_idle();

    // Accepted when idle: a clean run, and the memories are invalid after it
    forget_memories();
    run_bist("good memories", status);
    expect_bits("MBIST_STATUS good memories", status, 32'h0003_FFFF, 32'h0000_0002);
    expect_ink_status("after BIST", STATUS_MASK, STATUS_RESET);
    send_packet(reg_packet(REG_CTRL, 32'd1));
    expect_ink_status("enable after BIST", STATUS_MASK, 32'h0000_0050);
    write_table_a();
    wait_pen_drained();
    send_packet(reg_packet(REG_CTRL, 32'd1));
    expect_ink_status("enable with the table only", STATUS_MASK, 32'h0000_0052);
    send_packet(reg_packet(REG_STATUS_CLEAR, 32'h40));
    pen_push(command_packet(4'h1));
    wait_clear_done();
    send_packet(reg_packet(REG_CTRL, 32'd1));
    expect_ink_status("enable with table and clear", STATUS_MASK, 32'h0000_0017);
    window_mode = WM_ON;
    wait_frames(1);

    // One stuck-at cell per run. "u_table" hits both table copies at the
    // same address, so they fail in the same cycle and copy 0 must be named.
    window_mode = WM_UNSURE;
    send_packet(reg_packet(REG_CTRL, 32'd0));
    wait_frames(1);
    window_mode = WM_OFF;
    wait_pipe_idle();
    run_fault("g_bank[2].u_phase", 9'h0A5, 13, 1'b1, 4'd6);
    run_fault("g_wave[1].u_table", 9'h03C, 30, 1'b0, 4'd10);
    run_fault("u_table", 9'h0C3, 26, 1'b1, 4'd9);
    run_fault("g_bank[1].u_overlay", 9'h1E2, 62, 1'b0, 4'd1);
    run_fault("u_defer", 9'h13B, 0, 1'b1, 4'd8);
    fault_armed = 1'b0;
    expect_ink_status("after a failing BIST", STATUS_MASK, STATUS_RESET);
  endtask
