// ============================================================================
// ink_renderer_tb.sv : self-checking top-level testbench
// ============================================================================

module ink_renderer_tb;

  import ink_tb_pkg::*;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  real   core_period = 8.62;
  real   pen_period  = 20.0;
  real   tck_period  = 50.0;
  string test_name   = "";
  int    seed        = 1;

  logic core_clk = 1'b0;
  logic pen_clk  = 1'b0;
  logic tck      = 1'b0;

  // The pen clock and tck start at phases that depend on the seed, so that
  // every run sees the crossings at other offsets.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #(0.37);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(1.0 + (seed * 7.31 - $floor(seed * 7.31 / 20.0) * 20.0));
        forever #(pen_period / 2.0) pen_clk = ~pen_clk;
      end
      begin
        #(3.0 + (seed * 11.7 - $floor(seed * 11.7 / 50.0) * 50.0));
        forever #(tck_period / 2.0) tck = ~tck;
      end
    join_none
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_rst_n = 1'b0;
  logic        pen_rst_n  = 1'b0;
  logic        trst_n     = 1'b0;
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
  logic        tms        = 1'b1;
  logic        tdi        = 1'b0;
  logic        tdo;
  logic [7:0]  scan_out;

  ink_renderer dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pen_clk    (pen_clk),
    .pen_rst_n  (pen_rst_n),
    .pen_valid  (pen_valid),
    .pen_ready  (pen_ready),
    .pen_data   (pen_data),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_sol    (pix_sol),
    .pix_level  (pix_level),
    .pix_code   (pix_code),
    .drv_valid  (drv_valid),
    .drv_sof    (drv_sof),
    .drv_sol    (drv_sol),
    .drv_code   (drv_code),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Failures and end of run
  // ==========================================================================

  int     error_count;
  longint core_cycle;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("BENCH FAIL at %0.2f ns (core cycle %0d): %s", $realtime, core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.2f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (ink_tb_pkg::combined_count != 0)
      fail($sformatf("%0d SRAM accesses both wrote and read, the first in %s at %0.2f ns",
                     ink_tb_pkg::combined_count, ink_tb_pkg::combined_path, ink_tb_pkg::combined_time));
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d mismatches in test %s", error_count, test_name);
    end
    else begin
      $display("test %s: no mismatches, %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  real watchdog_ns = 20.0e6;

  initial begin
    #(1.0);
    while ($realtime < watchdog_ns)
      #(50000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Packet words carry a tag in [67:64]: 0 packet, 1 end of segment, F end.
  // Coverage words are {4'h1, y[11:0], x[11:0], c[3:0]} in panel pixels, and
  // {4'h2, 28'd segment} ends the changes of one segment.
  localparam int PACKET_WORDS   = 16384;
  localparam int COVERAGE_WORDS = 1 << 20;

  logic [67:0] case_packets  [PACKET_WORDS];
  logic [31:0] case_coverage [COVERAGE_WORDS];
  logic [31:0] case_params   [64];
  logic [31:0] table_a       [256];
  logic [31:0] table_b       [256];
  logic [31:0] table_e       [256];
  int          packet_index;
  int          coverage_index;
  int          segment_number;

  task automatic load_case(string name);
    for (int i = 0; i < PACKET_WORDS; i++)
      case_packets[i] = {4'hF, 64'd0};
    for (int i = 0; i < COVERAGE_WORDS; i++)
      case_coverage[i] = '0;
    for (int i = 0; i < 64; i++)
      case_params[i] = '0;
    $readmemh({"tests/cases/", name, ".pkt"}, case_packets);
    $readmemh({"tests/cases/", name, ".cov"}, case_coverage);
    $readmemh({"tests/cases/", name, ".par"}, case_params);
    $readmemh("tests/cases/table_a.hex", table_a);
    $readmemh("tests/cases/table_b.hex", table_b);
    $readmemh("tests/cases/table_e.hex", table_e);
    packet_index   = 0;
    coverage_index = 0;
    segment_number = 0;
    if (case_params[0] == 0)
      fail($sformatf("case %s has no parameters", name));
  endtask

  // ==========================================================================
  // Panel, display pipeline and ink records
  // ==========================================================================

  byte unsigned    base_level    [PANEL_PIXELS];
  byte unsigned    display_level [PANEL_PIXELS];
  byte unsigned    panel_level   [PANEL_PIXELS];
  byte unsigned    held_level    [PANEL_PIXELS];
  byte unsigned    coverage      [PANEL_PIXELS];
  byte unsigned    coverage_mark [PANEL_PIXELS];
  bit              ink_area      [PANEL_PIXELS];
  bit              tainted       [PANEL_PIXELS];
  bit              unsure        [PANEL_PIXELS];
  bit              level_free    [PANEL_PIXELS];
  byte unsigned    starts        [PANEL_PIXELS];
  longint unsigned history       [PANEL_PIXELS];
  byte unsigned    history_count [PANEL_PIXELS];
  int              record_frame  [PANEL_PIXELS];

  int panel_width  = 64;
  int panel_height = 8;
  int hblank       = 12;
  int vblank       = 0;
  int origin_x     = 0;
  int origin_y     = 0;
  int panel_size_w = 1872;
  int panel_size_h = 1404;
  int display_busy;
  int last_black_frame = -100;
  int last_ink_frame   = -100;

  localparam int WM_OFF    = 0;
  localparam int WM_ON     = 1;
  localparam int WM_UNSURE = 2;

  int window_mode = WM_OFF;

  // With a table whose phase 1 is a black reset or a darken, either code
  // starts a record.
  bit record_any;

  function automatic int pixel_index(int x, int y);
    return y * PANEL_MAX_W + x;
  endfunction

  function automatic void init_panel_level(int x, int y, int level);
    int p;
    p = pixel_index(x, y);
    base_level[p]    = 8'(level);
    display_level[p] = 8'(level);
    panel_level[p]   = 8'(level);
  endfunction

  // The display pipeline drives its own code toward a new base level, one
  // level a frame, as the pixel passes.
  function automatic void set_base(int x0, int y0, int x1, int y1, int level);
    int p;
    for (int y = y0; y < y1; y++) begin
      for (int x = x0; x < x1; x++) begin
        p = pixel_index(x, y);
        if (base_level[p] != display_level[p])
          display_busy--;
        base_level[p] = 8'(level);
        if (base_level[p] != display_level[p])
          display_busy++;
      end
    end
  endfunction

  function automatic logic [1:0] display_step(int p);
    if (base_level[p] > display_level[p]) begin
      display_level[p]++;
      if (base_level[p] == display_level[p])
        display_busy--;
      return CODE_DARKEN;
    end
    if (base_level[p] < display_level[p]) begin
      display_level[p]--;
      if (base_level[p] == display_level[p])
        display_busy--;
      return CODE_LIGHTEN;
    end
    return CODE_NONE;
  endfunction

  function automatic void forget_record(int p);
    starts[p]        = 0;
    history[p]       = 0;
    history_count[p] = 0;
  endfunction

  function automatic void clear_records();
    for (int p = 0; p < PANEL_PIXELS; p++)
      forget_record(p);
  endfunction

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  bit raster_on;
  int raster_line;
  int raster_pair;
  int raster_blank;
  int in_frame;
  int out_frame;
  real sof_time;
  int input_x;
  int input_y;

  task automatic start_raster();
    raster_line  = 0;
    raster_pair  = 0;
    raster_blank = 4;
    raster_on    = 1'b1;
  endtask

  function automatic void drive_pair();
    int p;
    logic [1:0] code0;
    logic [1:0] code1;
    if (!raster_on || raster_blank > 0) begin
      if (raster_blank > 0)
        raster_blank--;
      pix_valid = 1'b0;
      pix_sof   = 1'b0;
      pix_sol   = 1'b0;
      pix_level = 8'($urandom);
      pix_code  = 4'($urandom);
      return;
    end
    input_x   = 2 * raster_pair;
    input_y   = raster_line;
    p         = pixel_index(input_x, input_y);
    code0     = display_step(p);
    code1     = display_step(p + 1);
    pix_valid = 1'b1;
    pix_sof   = (raster_line == 0) && (raster_pair == 0);
    pix_sol   = (raster_pair == 0);
    pix_level = {base_level[p + 1][3:0], base_level[p][3:0]};
    pix_code  = {code1, code0};
    if (pix_sof) begin
      in_frame++;
      sof_time = $realtime;
    end
    raster_pair++;
    if (raster_pair == panel_width / 2) begin
      raster_pair  = 0;
      raster_blank = hblank;
      raster_line++;
      if (raster_line == panel_height) begin
        raster_line  = 0;
        raster_blank = hblank + vblank;
      end
    end
  endfunction

  // ==========================================================================
  // Reference of the seven-cycle pixel path and its reset
  // ==========================================================================

  logic [1:0] model_sync;
  logic       model_rst_n;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      model_sync <= 2'b00;
    else
      model_sync <= {model_sync[0], 1'b1};
  end

  assign model_rst_n = model_sync[1];

  logic       stage_live  [8];
  logic       stage_valid [8];
  logic       stage_sof   [8];
  logic       stage_sol   [8];
  logic [3:0] stage_code  [8];
  int         stage_x     [8];
  int         stage_y     [8];

  always @(posedge core_clk or negedge model_rst_n) begin
    if (!model_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        stage_live[i]  <= 1'b0;
        stage_valid[i] <= 1'b0;
        stage_sof[i]   <= 1'b0;
        stage_sol[i]   <= 1'b0;
      end
    end
    else begin
      stage_live[0]  <= 1'b1;
      stage_valid[0] <= pix_valid;
      stage_sof[0]   <= pix_sof;
      stage_sol[0]   <= pix_sol;
      stage_code[0]  <= pix_code;
      stage_x[0]     <= input_x;
      stage_y[0]     <= input_y;
      for (int i = 1; i < 8; i++) begin
        stage_live[i]  <= stage_live[i - 1];
        stage_valid[i] <= stage_valid[i - 1];
        stage_sof[i]   <= stage_sof[i - 1];
        stage_sol[i]   <= stage_sol[i - 1];
        stage_code[i]  <= stage_code[i - 1];
        stage_x[i]     <= stage_x[i - 1];
        stage_y[i]     <= stage_y[i - 1];
      end
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  function automatic void apply_panel(int p, logic [1:0] code);
    case (code)
      CODE_LIGHTEN: if (panel_level[p] > 0)  panel_level[p]--;
      CODE_DARKEN:  if (panel_level[p] < 15) panel_level[p]++;
      CODE_BLACK:   panel_level[p] = 15;
      default: ;
    endcase
  endfunction

  function automatic void check_pixel(int x, int y, logic [1:0] code, logic [1:0] display_code);
    int p;
    p = pixel_index(x, y);
    apply_panel(p, code);
    if (!ink_area[p] || window_mode == WM_OFF) begin
      if (code != display_code) begin
        fail($sformatf("pixel (%0d,%0d) frame %0d: drv_code %b, expected pass-through %b (window mode %0d, ink area %0b)",
                       x, y, out_frame, code, display_code, window_mode, ink_area[p]));
      end
      return;
    end
    if (code == CODE_BLACK || (record_any && code == CODE_DARKEN)) begin
      if (starts[p] != 255)
        starts[p]++;
      last_black_frame = out_frame;
    end
    if (history_count[p] != 0 || code == CODE_BLACK || (record_any && code == CODE_DARKEN)) begin
      if (history_count[p] == 0)
        record_frame[p] = out_frame;
      if (history_count[p] < 32)
        history[p] |= longint'(code) << (2 * history_count[p]);
      if (history_count[p] != 255)
        history_count[p]++;
    end
  endfunction

  function automatic void check_output();
    if (!model_rst_n || !stage_live[7]) begin
      if (drv_valid !== 1'b0 || drv_code !== 4'd0 || drv_sof !== 1'b0 || drv_sol !== 1'b0)
        fail($sformatf("core reset or no pair sampled since: drv_valid=%b drv_sof=%b drv_sol=%b drv_code=%h, expected all 0",
                       drv_valid, drv_sof, drv_sol, drv_code));
      return;
    end
    if (drv_valid !== stage_valid[7]) begin
      fail($sformatf("drv_valid=%b, expected %b (pix_valid seven cycles earlier)", drv_valid, stage_valid[7]));
      return;
    end
    if (!stage_valid[7])
      return;
    if (drv_sof !== stage_sof[7] || drv_sol !== stage_sol[7])
      fail($sformatf("drv_sof/drv_sol=%b/%b, expected %b/%b at line %0d pair x=%0d",
                     drv_sof, drv_sol, stage_sof[7], stage_sol[7], stage_y[7], stage_x[7]));
    if (stage_sof[7])
      out_frame++;
    check_pixel(stage_x[7], stage_y[7], drv_code[1:0], stage_code[7][1:0]);
    check_pixel(stage_x[7] + 1, stage_y[7], drv_code[3:2], stage_code[7][3:2]);
  endfunction

  always @(negedge core_clk) begin
    check_output();
    drive_pair();
    ink_tb_pkg::access_check = model_rst_n;
  end

  // ==========================================================================
  // Pen stream
  // ==========================================================================

  logic [63:0] pen_queue [$];
  bit          pen_mark  [$];
  real         mark_times [$];
  bit          mark_waited [$];
  int          pen_pending;
  bit          head_waited;
  real         last_accept_time;
  int          core_reset_pen_edges;
  int          pen_release_edges = 1000;
  realtime     last_pen_edge;
  int          pen_first_accepted = 1000;
  event        pen_accept_event;

  function automatic void pen_push(logic [63:0] packet, bit mark = 1'b0);
    pen_queue.push_back(packet);
    pen_mark.push_back(mark);
    pen_pending++;
  endfunction

  function automatic void pen_flush();
    pen_queue.delete();
    pen_mark.delete();
    pen_pending = 0;
    pen_valid   = 1'b0;
  endfunction

  // pen_ready falls within three edges of core_rst_n falling, and after a
  // pen reset the first packet can be taken at the fifth edge.
  always @(posedge pen_clk) begin
    last_pen_edge = $realtime;
    if (!pen_rst_n && pen_ready === 1'b1)
      fail("pen_ready is high while pen_rst_n is asserted");
    if (core_rst_n)
      core_reset_pen_edges = 0;
    else
      core_reset_pen_edges++;
    if (core_reset_pen_edges > 3 && pen_ready === 1'b1)
      fail($sformatf("pen_ready is high at the pen_clk edge %0d after core_rst_n fell", core_reset_pen_edges));
    if (pen_rst_n && pen_release_edges < 1000) begin
      pen_release_edges++;
      if (pen_release_edges <= 4 && pen_ready === 1'b1)
        fail($sformatf("pen_ready is high at edge %0d after pen_rst_n rose", pen_release_edges));
      if (pen_valid && pen_ready === 1'b1 && pen_first_accepted == 0)
        pen_first_accepted = pen_release_edges;
    end
    if (pen_valid && pen_ready && pen_pending > 0) begin
      if (pen_mark[0]) begin
        mark_times.push_back($realtime);
        mark_waited.push_back(head_waited);
      end
      void'(pen_queue.pop_front());
      void'(pen_mark.pop_front());
      pen_pending--;
      head_waited      = 1'b0;
      last_accept_time = $realtime;
      -> pen_accept_event;
    end
    else if (pen_valid) begin
      head_waited = 1'b1;
    end
  end

  always @(negedge pen_clk) begin
    if (pen_pending > 0) begin
      pen_valid = 1'b1;
      pen_data  = pen_queue[0];
    end
    else begin
      pen_valid = 1'b0;
    end
  end

  task automatic wait_pen_drained(real limit_ns = 2.0e6);
    real start;
    start = $realtime;
    while (pen_pending > 0) begin
      #(4 * pen_period);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("pen stream stalled: %0d packets still waiting after %0.0f ns", pen_pending, limit_ns));
        pen_flush();
      end
    end
  endtask

  // ==========================================================================
  // Segments from the case files
  // ==========================================================================

  int segment_packets;

  // Sends the next segment and applies its coverage changes. Every pixel that
  // the segment may draw joins the ink area at once.
  task automatic send_segment(bit mark_samples = 1'b0);
    logic [67:0] word;
    logic [31:0] change;
    int          p;
    segment_packets = 0;
    forever begin
      word = case_packets[packet_index];
      if (word[67:64] != 4'h0)
        break;
      packet_index++;
      pen_push(word[63:0], mark_samples && word[63:62] == 2'b00 && word[61]);
      segment_packets++;
    end
    if (word[67:64] == 4'h1)
      packet_index++;
    else
      fail($sformatf("case file ends before segment %0d", segment_number));
    forever begin
      change = case_coverage[coverage_index];
      coverage_index++;
      if (change[31:28] == 4'h2)
        break;
      if (change[31:28] != 4'h1) begin
        fail($sformatf("coverage file ends before segment %0d", segment_number));
        break;
      end
      p = pixel_index(int'(change[15:4]), int'(change[27:16]));
      coverage[p] = 8'(change[3:0]);
      if (change[3:0] != 0)
        ink_area[p] = 1'b1;
    end
    if (change[27:0] != 28'(segment_number))
      fail($sformatf("coverage file out of step at segment %0d", segment_number));
    segment_number++;
    last_ink_frame = out_frame;
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  // One process drives the TAP, and tests hand it operations. Verilator
  // inlines every task at every call, so the TAP sequences are kept out of
  // the callers to hold the generated code small.
  localparam int TAP_RESET = 0;
  localparam int TAP_TRST  = 1;
  localparam int TAP_IR    = 2;
  localparam int TAP_DR    = 3;
  localparam int TAP_SHIFT = 4;

  int          tap_kind;
  logic [3:0]  tap_ir_value;
  int          tap_length;
  logic [63:0] tap_data_in;
  logic [63:0] tap_data_out;
  logic [3:0]  tap_captured;
  bit          tap_busy;
  event        tap_start;
  realtime     update_dr_time;
  event        update_dr_event;

  // The rising edge that enters Update-DR is announced half a period ahead.
  // Inputs change on the falling edge of tck, and tdo is read there, one half
  // period after the rising edge that loaded it. tdo must be 0 outside
  // Shift-IR and Shift-DR.
  initial begin : tap_driver
    bit value;
    forever begin
      @(tap_start);
      case (tap_kind)
        TAP_RESET: begin
          for (int i = 0; i < 6; i++) begin
            @(negedge tck);
            if (i > 0 && tdo !== 1'b0)
              fail("tdo is not 0 outside Shift-IR and Shift-DR");
            tms = (i < 5);
          end
        end
        TAP_TRST: begin
          // The controller leaves Test-Logic-Reset no earlier than the third
          // edge after trst_n rises.
          for (int i = 0; i < 4; i++) begin
            @(negedge tck);
            tms = (i < 3);
          end
        end
        TAP_SHIFT: begin
          // Capture-DR and one shift, then stop in Shift-DR
          for (int i = 0; i < 4; i++) begin
            @(negedge tck);
            tms = (i == 0);
            tdi = 1'b1;
          end
        end
        TAP_IR: begin
          for (int step = 0; step < tap_length + 6; step++) begin
            @(negedge tck);
            value = tdo;
            if (step >= 4 && step < 4 + tap_length)
              tap_captured[step - 4] = value;
            else if (value !== 1'b0)
              fail("tdo is not 0 outside Shift-IR and Shift-DR");
            tms = (step < 2) || (step == 3 + tap_length) || (step == 4 + tap_length);
            tdi = (step >= 4 && step < 4 + tap_length) ? tap_ir_value[step - 4] : 1'b0;
          end
        end
        default: begin
          for (int step = 0; step < tap_length + 5; step++) begin
            @(negedge tck);
            value = tdo;
            if (step >= 3 && step < 3 + tap_length)
              tap_data_out[step - 3] = value;
            else if (value !== 1'b0)
              fail("tdo is not 0 outside Shift-IR and Shift-DR");
            tms = (step == 0) || (step == 2 + tap_length) || (step == 3 + tap_length);
            tdi = (step >= 3 && step < 3 + tap_length) ? tap_data_in[step - 3] : 1'b0;
            if (step == 3 + tap_length) begin
              update_dr_time = $realtime + tck_period / 2.0;
              -> update_dr_event;
            end
          end
        end
      endcase
      tap_busy = 1'b0;
    end
  end

  task automatic tap_call(int kind, logic [3:0] instruction, int length, logic [63:0] data);
    tap_kind     = kind;
    tap_ir_value = instruction;
    tap_length   = length;
    tap_data_in  = data;
    tap_data_out = '0;
    tap_captured = '0;
    tap_busy     = 1'b1;
    -> tap_start;
    while (tap_busy)
      @(negedge tck);
  endtask

  task automatic tap_reset();
    tap_call(TAP_RESET, 4'd0, 0, '0);
  endtask

  task automatic tap_after_trst();
    tap_call(TAP_TRST, 4'd0, 0, '0);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    tap_call(TAP_IR, instruction, 4, '0);
    captured = tap_captured;
  endtask

  task automatic tap_shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_call(TAP_DR, 4'd0, length, data_in);
    data_out = tap_data_out;
  endtask

  task automatic tap_read(input logic [3:0] instruction, input int length, output logic [63:0] value);
    tap_call(TAP_IR, instruction, 4, '0);
    if (tap_captured !== 4'b0001)
      fail($sformatf("IR capture %b, expected 0001", tap_captured));
    tap_call(TAP_DR, 4'd0, length, '0);
    value = tap_data_out;
  endtask

  task automatic read_ink_status(output logic [31:0] status);
    logic [63:0] value;
    tap_read(IR_INK_STATUS, 32, value);
    status = value[31:0];
  endtask

  task automatic read_mbist_status(output logic [31:0] status);
    logic [63:0] value;
    tap_read(IR_MBIST_STATUS, 32, value);
    status = value[31:0];
  endtask

  task automatic request_bist();
    tap_call(TAP_IR, IR_MBIST_CTRL, 4, '0);
    tap_call(TAP_DR, 4'd0, 8, 64'd1);
  endtask

  function automatic void expect_bits(string what, logic [31:0] value, logic [31:0] mask, logic [31:0] expected);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read %h, bits %h expected %h", what, value, mask, expected & mask));
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  // Long waits use delays rather than clock events, which Verilator resumes
  // at a high cost.
  task automatic wait_core(int cycles);
    if (cycles > 4)
      #((cycles - 1.5) * core_period);
    repeat ((cycles > 4) ? 1 : cycles) @(posedge core_clk);
  endtask

  task automatic wait_frames(int frames);
    int target;
    target = in_frame + frames;
    while (in_frame < target)
      #(64 * core_period);
  endtask

  task automatic wait_pen_below(int count);
    while (pen_pending >= count)
      #(pen_period);
  endtask

  // Returns at the edge that samples the first pair of the line.
  task automatic wait_line(int line);
    int previous;
    if (line < 0 || line >= panel_height) begin
      fail($sformatf("wait for raster line %0d of a %0d-line frame", line, panel_height));
      return;
    end
    previous = (line == 0) ? panel_height - 1 : line - 1;
    while (raster_line == line)
      #(32 * core_period);
    while (raster_line != previous)
      #(32 * core_period);
    while (!(raster_line == line && raster_pair >= 1))
      @(posedge core_clk);
  endtask

  task automatic wait_window_row(int row);
    wait_line(origin_y + row);
  endtask

  // Waits for the first line below the given window rows, or for the next
  // frame when they reach the end of the raster.
  task automatic wait_past_rows(int row_high);
    if (origin_y + row_high < panel_height)
      wait_line(origin_y + row_high);
    else
      wait_line(0);
  endtask

  // Every ink waveform begins with a black reset, so sixteen whole frames
  // without one in the ink area mean that every waveform has ended.
  task automatic wait_settled(int limit_frames);
    int start;
    start = in_frame;
    while (!(out_frame - last_black_frame >= 17 && out_frame >= last_ink_frame + 3 && display_busy == 0)) begin
      wait_core(512);
      if (in_frame - start > limit_frames) begin
        fail($sformatf("ink not settled after %0d frames (last black reset in frame %0d, display changes left %0d)",
                       limit_frames, last_black_frame, display_busy));
        break;
      end
    end
    note($sformatf("settled at frame %0d after %0d frames", out_frame, in_frame - start));
  endtask

  // ==========================================================================
  // Window clear bookkeeping
  // ==========================================================================

  // After a clear every old ink pixel passes its display code through, so
  // the panel keeps the level that the abandoned waveform left.
  function automatic void forget_ink();
    for (int p = 0; p < PANEL_PIXELS; p++) begin
      if (ink_area[p] && coverage_mark[p] == 0) begin
        tainted[p]    = 1'b1;
        held_level[p] = panel_level[p];
        forget_record(p);
      end
      ink_area[p] = coverage_mark[p] != 0;
    end
  endfunction

  // Coverage that segments after the clear have drawn stays in the ink area.
  function automatic void mark_new_coverage();
    for (int p = 0; p < PANEL_PIXELS; p++)
      coverage_mark[p] = coverage[p];
  endfunction

  task automatic wait_clear_done();
    logic [31:0] status;
    bit          seen_busy;
    int          reads;
    wait_pen_drained();
    wait_core(64);
    seen_busy = 1'b0;
    reads     = 0;
    forever begin
      read_ink_status(status);
      reads++;
      if (status[INK_CLEAR_BUSY])
        seen_busy = 1'b1;
      else if (status[INK_WINDOW_VALID] && status[INK_PIPE_IDLE] && (seen_busy || reads >= 3))
        break;
      if (reads > 200) begin
        fail($sformatf("window clear not finished after %0d status reads (INK_STATUS %h)", reads, status));
        break;
      end
    end
  endtask

  task automatic clear_window();
    window_mode = WM_UNSURE;
    wait_clear_done();
    mark_new_coverage();
    forget_ink();
    window_mode = WM_ON;
  endtask

  // ==========================================================================
  // Core and pen resets
  // ==========================================================================

  // A core reset or a BIST run leaves the window disabled, and the ink of
  // every pixel stays where its waveform stopped.
  function automatic void forget_memories();
    window_mode = WM_OFF;
    for (int p = 0; p < PANEL_PIXELS; p++) begin
      if (ink_area[p]) begin
        tainted[p]    = 1'b1;
        held_level[p] = panel_level[p];
        forget_record(p);
      end
      ink_area[p] = 1'b0;
      coverage[p] = 0;
      unsure[p]   = 1'b0;
    end
  endfunction

  localparam int CORE_RESET_CYCLES = 12;
  localparam int PEN_RESET_CYCLES  = 3;
  localparam int TRST_CYCLES       = 1;

  realtime core_release_time;
  realtime pen_release_time;
  realtime trst_release_time;

  // Reset edges are kept at least 0.5 ns from a clock edge of their own
  // domain, so that the release counts of the interface are exact.
  task automatic core_phase();
    @(posedge core_clk);
    #(0.5 + (core_period - 1.0) * ($urandom_range(1000, 0) / 1000.0));
  endtask

  task automatic pen_phase();
    @(posedge pen_clk);
    #(0.5 + (pen_period - 1.0) * ($urandom_range(1000, 0) / 1000.0));
  endtask

  task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES, logic [63:0] first_packet = '0,
                                  bit send_first = 1'b0);
    core_rst_n = 1'b0;
    forget_memories();
    pen_flush();
    #(0.2);
    if (drv_valid !== 1'b0 || drv_code !== 4'd0 || drv_sof !== 1'b0 || drv_sol !== 1'b0)
      fail($sformatf("drv_valid=%b drv_sof=%b drv_sol=%b drv_code=%h just after core_rst_n fell",
                     drv_valid, drv_sof, drv_sol, drv_code));
    #(cycles * core_period - 0.2);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    if (send_first) begin
      pen_push(first_packet);
      pen_valid = 1'b1;
      pen_data  = first_packet;
    end
  endtask

  task automatic pulse_pen_reset(int cycles = PEN_RESET_CYCLES, logic [63:0] first_packet = '0,
                                 bit send_first = 1'b0);
    real phase;
    phase = $realtime - last_pen_edge;
    if (phase < 0.5 || phase > pen_period - 0.5)
      #(1.0);
    pen_rst_n = 1'b0;
    pen_flush();
    #(0.2);
    if (pen_ready !== 1'b0)
      fail("pen_ready still high just after pen_rst_n fell");
    #(cycles * pen_period - 0.2);
    pen_rst_n = 1'b1;
    pen_release_time   = $realtime;
    pen_release_edges  = 0;
    pen_first_accepted = 0;
    if (send_first) begin
      pen_push(first_packet);
      pen_valid = 1'b1;
      pen_data  = first_packet;
    end
  endtask

  task automatic pulse_trst(int cycles = TRST_CYCLES);
    trst_n = 1'b0;
    #(cycles * tck_period);
    trst_n = 1'b1;
    trst_release_time = $realtime;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    pen_rst_n  = 1'b0;
    trst_n     = 1'b0;
    tms        = 1'b1;
    #(3 * tck_period);
    pen_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    trst_n     = 1'b1;
    tap_after_trst();
    wait_core(16);
  endtask

  // ==========================================================================
  // Checks on the panel and on ink records
  // ==========================================================================

  function automatic int max_level(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void check_panel(string what);
    int p;
    int expected;
    int wrong;
    int checked;
    wrong   = 0;
    checked = 0;
    for (int y = 0; y < panel_height; y++) begin
      for (int x = 0; x < panel_width; x++) begin
        p = pixel_index(x, y);
        if (unsure[p] || level_free[p])
          continue;
        else if (coverage[p] != 0)
          expected = max_level(base_level[p], coverage[p]);
        else if (tainted[p])
          expected = held_level[p];
        else
          expected = base_level[p];
        checked++;
        if (panel_level[p] != expected) begin
          wrong++;
          if (wrong <= 12)
            fail($sformatf("%s: panel pixel (%0d,%0d) at level %0d, expected %0d (base %0d, coverage %0d, black resets %0d, codes %h)",
                           what, x, y, panel_level[p], expected, base_level[p], coverage[p], starts[p], history[p]));
        end
      end
    end
    if (wrong > 12)
      fail($sformatf("%s: %0d panel pixels wrong in all", what, wrong));
    note($sformatf("%s: %0d panel pixels checked, %0d wrong", what, checked, wrong));
  endfunction

  function automatic logic [1:0] table_entry(logic [31:0] word, int phase);
    return word[2 * phase +: 2];
  endfunction

  // Checks the codes recorded from the first black reset on against one
  // waveform of the given table, followed by no drive.
  function automatic bit sequence_matches(int p, bit use_b, int from_index, bit prefix_only);
    logic [31:0] word;
    int          target;
    int          phase;
    logic [1:0]  code;
    target = max_level(base_level[p], coverage[p]);
    word   = use_b ? table_b[{base_level[p][3:0], target[3:0]}] : table_a[{base_level[p][3:0], target[3:0]}];
    for (int i = from_index; i < 32 && i < history_count[p]; i++) begin
      phase = i - from_index + 1;
      code  = 2'(history[p] >> (2 * i));
      if (phase <= 15) begin
        if (code != table_entry(word, phase))
          return 1'b0;
      end
      else if (!prefix_only && code != CODE_NONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  task automatic configure_window();
    logic [31:0] status;
    send_segment();
    clear_window();
    send_segment();
    wait_pen_drained();
    wait_core(32);
    read_ink_status(status);
    expect_bits("INK_STATUS after window enable", status, 32'h0000_01C7, 32'h0000_0007);
    window_mode = WM_ON;
  endtask

  task automatic write_table_a();
    pen_push(reg_packet(REG_WAVE_ADDR, 32'd0));
    for (int i = 0; i < 256; i++)
      pen_push(reg_packet(REG_WAVE_DATA, table_a[i]));
  endtask

  task automatic set_params();
    panel_width  = int'(case_params[0]);
    panel_height = int'(case_params[1]);
    hblank       = int'(case_params[2]);
    vblank       = int'(case_params[3]);
    origin_x     = int'(case_params[4]);
    origin_y     = int'(case_params[5]);
    panel_size_w = int'(case_params[6]);
    panel_size_h = int'(case_params[7]);
  endtask

  function automatic void fill_base(int band_top, int band_bottom);
    for (int y = 0; y < panel_height; y++)
      for (int x = 0; x < panel_width; x++)
        init_panel_level(x, y, (y >= band_top && y < band_bottom) ? int'($urandom_range(15, 0)) : 0);
  endfunction

  task automatic begin_case(string name, real limit_ns);
    watchdog_ns = limit_ns;
    load_case(name);
    set_params();
    for (int p = 0; p < PANEL_PIXELS; p++) begin
      held_level[p]    = 0;
      coverage_mark[p] = 0;
    end
    power_on();
  endtask

  `include "ink_tb_tests.svh"

  // ==========================================================================
  // Test selection
  // ==========================================================================

  // Each test runs in its own process, so that the generated code of one
  // test stays in one function of moderate size.
  initial begin
    #(1.0);
    note($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));
    if (!(test_name inside {"workload", "strokes", "collisions", "base", "clear", "table", "core_reset",
                             "pen_reset", "resets", "tap", "bist", "protocol"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
  end

  initial begin #(1.0); if (test_name == "workload")   begin test_workload();   finish_run(); end end
  initial begin #(1.0); if (test_name == "strokes")    begin test_strokes();    finish_run(); end end
  initial begin #(1.0); if (test_name == "collisions") begin test_collisions(); finish_run(); end end
  initial begin #(1.0); if (test_name == "base")       begin test_base();       finish_run(); end end
  initial begin #(1.0); if (test_name == "clear")      begin test_clear();      finish_run(); end end
  initial begin #(1.0); if (test_name == "table")      begin test_table();      finish_run(); end end
  initial begin #(1.0); if (test_name == "core_reset") begin test_core_reset(); finish_run(); end end
  initial begin #(1.0); if (test_name == "pen_reset")  begin test_pen_reset();  finish_run(); end end
  initial begin #(1.0); if (test_name == "resets")     begin test_resets();     finish_run(); end end
  initial begin #(1.0); if (test_name == "tap")        begin test_tap();        finish_run(); end end
  initial begin #(1.0); if (test_name == "bist")       begin test_bist();       finish_run(); end end
  initial begin #(1.0); if (test_name == "protocol")   begin test_protocol();   finish_run(); end end

endmodule
