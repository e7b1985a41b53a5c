// ============================================================================
// ink_scan_engine.sv : raster, defer map and drive code lookup
// ============================================================================

module ink_scan_engine
  import ink_pkg::*;
  import ink_scan_pkg::*;
(
  input  logic        clk,
  // Assertions use rst_n as their disable
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic [7:0]  pix_level,
  input  logic [3:0]  pix_code,

  output logic        drv_valid,
  output logic        drv_sof,
  output logic        drv_sol,
  output logic [3:0]  drv_code,

  input  logic        window_enable,
  input  logic [11:0] origin_x,
  input  logic [11:0] origin_y,

  input  logic        wave_wr_valid,
  output logic        wave_wr_ready,
  input  logic [7:0]  wave_wr_addr,
  input  logic [31:0] wave_wr_data,

  input  logic        scan_suspend,
  output logic        scan_quiet,

  output slice_cmd_t  slice_cmd [BANKS],
  input  slice_rsp_t  slice_rsp [BANKS],

  output logic        defer_resv,
  output scan_req_t   defer_req,
  input  logic        defer_rdata_valid,
  input  logic [63:0] defer_rdata,
  input  defer_wr_t   defer_wb,

  output wave_req_t   wave_req  [2],
  input  logic [31:0] wave_dout [2]
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic       in_valid;
  logic       in_sof;
  logic       in_sol;
  logic [3:0] in_code;
  logic [7:0] in_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      in_sol   <= 1'b0;
      in_code  <= '0;
    end else begin
      in_valid <= pix_valid;
      in_sof   <= pix_sof;
      in_sol   <= pix_sol;
      in_code  <= pix_code;
    end
  end

  always_ff @(posedge clk) begin
    in_level <= pix_level;
  end

  // ==========================================================================
  // Raster
  // ==========================================================================

  // Window-relative pair column of the next pair and row of this line. The
  // origin is taken at the frame start, so a new origin waits for a frame.
  logic [11:0] column;
  logic [12:0] row;
  logic [10:0] origin_pairs;
  logic        frame_start;
  logic        line_start;
  logic [11:0] pair_column;
  logic [12:0] pair_row;
  logic        in_rows;
  logic        hit;
  logic [3:0]  word;
  logic [3:0]  next_word;
  logic        word_first;
  logic        word_last;
  logic        first_window;
  logic        last_window;

  assign frame_start = in_valid & in_sof;
  assign line_start  = in_valid & (in_sof | in_sol);

  always_comb begin
    if (frame_start) begin
      pair_column = -{1'b0, origin_x[11:1]};
      pair_row    = -{1'b0, origin_y};
    end else if (line_start) begin
      pair_column = -{1'b0, origin_pairs};
      pair_row    = row + 13'd1;
    end else begin
      pair_column = column;
      pair_row    = row;
    end
  end

  assign in_rows      = pair_row[12:7] == '0;
  assign hit          = in_valid & in_rows & (pair_column[11:7] == '0);
  assign word         = pair_column[6:3];
  assign next_word    = word + 4'd1;
  assign word_first   = hit & (pair_column[2:0] == 3'd0);
  assign word_last    = hit & (pair_column[2:0] == 3'd7);
  assign first_window = word_first & (word == 4'd0);
  assign last_window  = word_last & (word == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column       <= '0;
      row          <= '0;
      origin_pairs <= '0;
    end else begin
      if (in_valid) begin
        column <= pair_column + 12'd1;
        row    <= pair_row;
      end
      if (frame_start) begin
        origin_pairs <= origin_x[11:1];
      end
    end
  end

  // ==========================================================================
  // Row and word schedule
  // ==========================================================================

  logic       armed;
  logic       armed_now;
  logic       live;
  logic       live_now;
  logic       visit;
  logic       cut;
  logic       cut_write;
  logic       cut_group;
  logic       drop_now;
  logic       fetch_word;
  logic       fetch_group;
  logic       write_word;
  logic       write_group;
  logic       row_fetched;
  logic [6:0] row_next;
  logic [2:0] fetch_age;
  logic       row_ready;
  logic       row_end;
  logic [6:0] row_target;
  logic       line_request;
  logic       pend;
  logic [6:0] pend_row;
  logic       pend_issue;
  logic       row_issue;
  logic [6:0] row_number;
  logic       open_word;
  logic [1:0] open_bank;
  logic       open_group;
  logic       open_buffer;
  logic [2:0] quiet_count;
  logic [2:0] schedule;
  logic [2:0] schedule_buffer;

  // Armed from a frame start with the window enabled and no clear
  assign armed_now = window_enable & ~scan_suspend & (armed | frame_start);

  // A row is live only if its first word and defer word were fetched at
  // least 8 cycles before its first window pair, otherwise it passes through.
  assign row_ready = row_fetched & (row_next == pair_row[6:0]) & (fetch_age == 3'd7);
  assign cut       = live & (line_start | ~armed_now);
  assign drop_now  = ~armed_now | cut;
  assign live_now  = first_window ? (armed_now & row_ready) : (live & ~cut);
  assign visit     = live_now & hit;

  // Word fetch one word ahead, write-back after the last pair
  assign fetch_word  = visit & word_first & (word != 4'd15);
  assign fetch_group = fetch_word & (next_word[1:0] == 2'd0);
  assign write_word  = visit & word_last;
  assign write_group = write_word & (word[1:0] == 2'd3);
  assign cut_write   = cut & open_word & ~scan_suspend;
  assign cut_group   = cut & open_group & ~scan_suspend;

  // Row fetch at the end of the previous row, or at a line start
  assign row_end      = armed_now & last_window;
  assign row_target   = in_rows ? pair_row[6:0] : 7'd0;
  assign line_request = armed_now & line_start & ~first_window
                      & ~(row_fetched & (row_next == row_target));
  assign pend_issue   = (line_request | pend) & armed_now & ~live_now & ~cut
                      & ~first_window & ~row_end & (quiet_count >= 3'd3)
                      & (schedule == 3'd0);
  assign row_issue    = row_end | pend_issue;

  always_comb begin
    if (row_end) begin
      row_number = pair_row[6:0] + 7'd1;
    end else if (line_request) begin
      row_number = row_target;
    end else begin
      row_number = pend_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      live        <= 1'b0;
      row_fetched <= 1'b0;
      row_next    <= '0;
      fetch_age   <= '0;
      pend        <= 1'b0;
      pend_row    <= '0;
      open_word   <= 1'b0;
      open_bank   <= '0;
      open_group  <= 1'b0;
      open_buffer <= 1'b0;
    end else begin
      armed <= armed_now;
      live  <= live_now & ~last_window;

      if (~armed_now) begin
        row_fetched <= 1'b0;
      end else if (row_issue) begin
        row_fetched <= 1'b1;
        row_next    <= row_number;
      end else if (first_window) begin
        row_fetched <= 1'b0;
      end

      if (row_issue) begin
        fetch_age <= '0;
      end else if (fetch_age != 3'd7) begin
        fetch_age <= fetch_age + 3'd1;
      end

      if (~armed_now | first_window | pend_issue) begin
        pend <= 1'b0;
      end else if (line_request) begin
        pend     <= 1'b1;
        pend_row <= row_target;
      end

      if (visit) begin
        open_word   <= ~word_last;
        open_bank   <= pair_column[4:3];
        open_group  <= ~write_group;
        open_buffer <= pair_column[5];
      end else if (cut) begin
        open_word  <= 1'b0;
        open_group <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slice commands
  // ==========================================================================

  slice_cmd_t command;
  logic [1:0] seen_defer;
  logic [8:0] fetch_address;

  assign fetch_address = row_issue ? {row_number, 2'd0} : {pair_row[6:0], next_word[3:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command.drop           <= drop_now;
      command.visit          <= visit;
      command.visit_bank     <= pair_column[4:3];
      command.pair           <= pair_column[2:0];
      command.defer          <= seen_defer;
      command.coded          <= {|in_code[3:2], |in_code[1:0]};
      command.fetch          <= fetch_word | row_issue;
      command.fetch_bank     <= row_issue ? 2'd0 : next_word[1:0];
      command.fetch_addr     <= fetch_address;
      command.writeback      <= write_word | cut_write;
      command.writeback_bank <= cut_write ? open_bank : pair_column[4:3];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_command
    assign slice_cmd[bank] = command;
  end

  // ==========================================================================
  // Defer bank access sequence
  // ==========================================================================

  // Defer write-back of a group 3 cycles after its last word's command, so
  // that the word's defer sets, reported up to the cycle of its phase write
  // request, are in the buffer when the defer write request goes out.
  logic       defer_fetch;
  logic       defer_fetch_buffer;
  logic       resv_write;
  logic       resv_buffer;
  logic [3:1] stage_valid;
  logic [3:1] stage_write;
  logic [3:1] stage_buffer;
  logic [6:1] read_stage;
  logic [6:4] load_buffer;

  assign defer_fetch        = fetch_group | row_issue;
  assign defer_fetch_buffer = row_issue ? 1'b0 : next_word[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule        <= '0;
      schedule_buffer <= '0;
      defer_resv      <= 1'b0;
      resv_write      <= 1'b0;
      resv_buffer     <= 1'b0;
      stage_valid     <= '0;
      stage_write     <= '0;
      stage_buffer    <= '0;
      read_stage      <= '0;
      load_buffer     <= '0;
    end else begin
      schedule[0]        <= (write_group | cut_group) & ~scan_suspend;
      schedule[2:1]      <= schedule[1:0] & {2{~scan_suspend}};
      schedule_buffer[0] <= write_group ? pair_column[5] : open_buffer;
      schedule_buffer[2:1] <= schedule_buffer[1:0];

      defer_resv  <= defer_fetch | (schedule[2] & ~scan_suspend);
      resv_write  <= ~defer_fetch;
      resv_buffer <= defer_fetch ? defer_fetch_buffer : schedule_buffer[2];

      stage_valid  <= {stage_valid[2:1], defer_resv};
      stage_write  <= {stage_write[2:1], resv_write};
      stage_buffer <= {stage_buffer[2:1], resv_buffer};

      read_stage[1]   <= defer_resv & ~resv_write & ~drop_now;
      read_stage[6:2] <= read_stage[5:1] & {5{~drop_now}};
      load_buffer     <= {load_buffer[5:4], stage_buffer[3]};
    end
  end

  // ==========================================================================
  // Defer buffers
  // ==========================================================================

  logic [63:0] defer_word     [2];
  logic [63:0] defer_changed  [2];
  logic [8:0]  defer_address  [2];
  logic [1:0]  defer_held;
  logic [63:0] defer_override;
  logic [63:0] defer_view     [2];
  logic [63:0] defer_replace  [2];
  logic [63:0] visit_mask;
  logic [63:0] visit_value;
  logic [63:0] report        [2];
  logic [63:0] report_clear  [2];
  logic [1:0]  preload;
  logic [1:0]  load;
  logic [1:0]  writing;

  // Defer change of the visited pair, from stage 2
  logic       s2_visit;
  logic [5:0] s2_position;
  logic [1:0] s2_seen;
  logic [1:0] s2_coded;
  logic [3:0] s2_phase [2];
  logic [1:0] new_defer;
  logic [1:0] defer_flip;

  for (genvar k = 0; k < 2; k++) begin : g_defer_pixel
    assign new_defer[k]  = (s2_phase[k] >= 4'd2) & (s2_phase[k] <= 4'd14)
                         & (s2_seen[k] | s2_coded[k]);
    assign defer_flip[k] = s2_visit & (new_defer[k] != s2_seen[k]);
  end

  for (genvar j = 0; j < 32; j++) begin : g_visit_mask
    assign visit_mask[2*j +: 2]  = (s2_position[4:0] == 5'(j)) ? defer_flip : 2'b00;
    assign visit_value[2*j +: 2] = new_defer;
  end

  logic [BANKS-1:0] defer_request_any;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_set_any
    assign defer_request_any[bank] = |{slice_rsp[bank].defer_set, slice_rsp[bank].defer_clear};
  end

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic        fetch_here;
    logic        snoop;
    logic        present_write;
    logic [63:0] visit_here;
    logic [63:0] keep;

    assign fetch_here    = defer_fetch & (defer_fetch_buffer == 1'(k));
    assign preload[k]    = read_stage[5] & (load_buffer[5] == 1'(k)) & ~drop_now;
    assign load[k]       = read_stage[6] & (load_buffer[6] == 1'(k)) & ~drop_now;
    assign present_write = stage_valid[3] & stage_write[3] & (stage_buffer[3] == 1'(k));

    // Write-back scheduled or in flight
    logic [2:0] scheduled;
    logic [3:1] in_flight;

    for (genvar i = 0; i < 3; i++) begin : g_scheduled
      assign scheduled[i]   = schedule[i] & (schedule_buffer[i] == 1'(k));
      assign in_flight[i+1] = stage_valid[i+1] & stage_write[i+1] & (stage_buffer[i+1] == 1'(k));
    end

    assign writing[k] = (|scheduled) | (|in_flight)
                      | ((write_group | cut_group) & ~scan_suspend
                         & ((write_group ? pair_column[5] : open_buffer) == 1'(k)))
                      | (defer_resv & resv_write & (resv_buffer == 1'(k)));

    // Snooped defer writes replace bits with no pending change of our own
    assign snoop = defer_wb.valid & (defer_wb.addr == defer_address[k])
                 & (defer_held[k] | preload[k] | load[k]);
    assign defer_replace[k] = snoop ? (defer_wb.bm & ~defer_changed[k]) : '0;
    assign defer_view[k]    = (defer_word[k] & ~defer_replace[k])
                            | (defer_wb.data & defer_replace[k]);

    logic [BANKS-1:0] report_any;
    logic             visit_this;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_report
      logic report_this;

      assign report_this                    = defer_held[k] & (slice_rsp[bank].group == 1'(k));
      assign report_any[bank]               = report_this & defer_request_any[bank];
      assign report[k][16*bank +: 16]       = report_this ? slice_rsp[bank].defer_set : '0;
      assign report_clear[k][16*bank +: 16] = report_this ? slice_rsp[bank].defer_clear : '0;
    end

    assign visit_this = defer_held[k] & (s2_position[5] == 1'(k));
    assign visit_here = visit_this ? visit_mask : '0;
    assign keep       = defer_override | defer_replace[k];

    // Gated storage of the address and the word
    logic        word_load;
    logic        address_clk;
    logic        word_clk;
    logic [8:0]  address_stored;
    logic [63:0] word_stored;

    // The visit mask selects exactly one pair, so a flip of that pair is
    // enough to tell that the word changes.
    assign word_load = load[k] | snoop | (visit_this & (|defer_flip)) | (|report_any);

    ink_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (fetch_here),
      .test_enable (scan_en),
      .gclk        (address_clk)
    );

    ink_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge address_clk) begin
      address_stored <= fetch_address;
    end

    always_ff @(posedge word_clk) begin
      if (load[k]) begin
        word_stored <= (defer_view[k] & keep) | (defer_rdata & ~keep);
      end else begin
        word_stored <= ((defer_view[k] & ~visit_here) | (visit_value & visit_here) | report[k])
                     & ~report_clear[k];
      end
    end

    assign defer_address[k] = address_stored;
    assign defer_word[k]    = word_stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        defer_changed[k] <= '0;
        defer_held[k]    <= 1'b0;
      end else begin
        if (fetch_here | load[k]) begin
          defer_changed[k] <= '0;
        end else begin
          defer_changed[k] <= defer_changed[k] | visit_here | report[k] | report_clear[k];
        end

        if (fetch_here) begin
          defer_held[k] <= 1'b0;
        end else if (drop_now & ~writing[k]) begin
          defer_held[k] <= 1'b0;
        end else if (present_write) begin
          defer_held[k] <= 1'b0;
        end else if (load[k]) begin
          defer_held[k] <= 1'b1;
        end
      end
    end
  end

  // Bits written by the merge one edge after the read, kept at the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defer_override <= '0;
    end else begin
      defer_override <= (preload[0] ? defer_replace[0] : '0) | (preload[1] ? defer_replace[1] : '0);
    end
  end

  // d of the pair as the buffer holds it after this cycle's snoop
  logic [63:0] seen_view;

  assign seen_view  = pair_column[5] ? defer_view[1] : defer_view[0];
  assign seen_defer = seen_view[{pair_column[4:0], 1'b0} +: 2];

  assign defer_req.valid = stage_valid[3];
  assign defer_req.write = stage_write[3];
  assign defer_req.addr  = defer_address[stage_buffer[3]];
  assign defer_req.din   = defer_word[stage_buffer[3]];
  assign defer_req.bm    = defer_changed[stage_buffer[3]];

  // ==========================================================================
  // Pipeline stages 1 and 2
  // ==========================================================================

  logic       s1_valid;
  logic       s1_sof;
  logic       s1_sol;
  logic [3:0] s1_code;
  logic [7:0] s1_level;
  logic       s1_visit;
  logic [5:0] s1_position;
  logic [1:0] s1_seen;
  logic [1:0] s1_coded;
  logic       s2_valid;
  logic       s2_sof;
  logic       s2_sol;
  logic [3:0] s2_code;
  logic [7:0] s2_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof   <= 1'b0;
      s1_sol   <= 1'b0;
      s1_code  <= '0;
      s1_visit <= 1'b0;
      s2_valid <= 1'b0;
      s2_sof   <= 1'b0;
      s2_sol   <= 1'b0;
      s2_code  <= '0;
      s2_visit <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_sof   <= in_sof;
      s1_sol   <= in_sol;
      s1_code  <= in_code;
      s1_visit <= visit;
      s2_valid <= s1_valid;
      s2_sof   <= s1_sof;
      s2_sol   <= s1_sol;
      s2_code  <= s1_code;
      s2_visit <= s1_visit;
    end
  end

  always_ff @(posedge clk) begin
    s1_level    <= in_level;
    s1_position <= pair_column[5:0];
    s1_seen     <= seen_defer;
    s1_coded    <= {|in_code[3:2], |in_code[1:0]};
    s2_level    <= s1_level;
    s2_position <= s1_position;
    s2_seen     <= s1_seen;
    s2_coded    <= s1_coded;
  end

  // ==========================================================================
  // Waveform lookup, cycle 2
  // ==========================================================================

  logic [7:0] selected_cov;
  logic [7:0] selected_phase;
  logic [1:0] lookup;
  logic [1:0] blocked;
  logic       table_write;

  assign selected_cov   = slice_rsp[s2_position[4:3]].cov;
  assign selected_phase = slice_rsp[s2_position[4:3]].phase;

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    logic [3:0] base;
    logic [3:0] cov;
    logic [3:0] target;

    assign base        = s2_level[4*k +: 4];
    assign cov         = selected_cov[4*k +: 4];
    assign s2_phase[k] = selected_phase[4*k +: 4];
    assign target      = (cov > base) ? cov : base;
    assign lookup[k]   = s2_visit & (s2_phase[k] != 4'd0);
    assign blocked[k]  = s2_visit & (s2_phase[k] == 4'd0) & (cov != 4'd0);

    assign wave_req[k].men  = lookup[k] | table_write;
    assign wave_req[k].wen  = table_write;
    assign wave_req[k].ren  = lookup[k];
    assign wave_req[k].addr = table_write ? wave_wr_addr : {base, target};
    assign wave_req[k].din  = wave_wr_data;
    assign wave_req[k].bm   = '1;
  end

  // Table writes take a cycle in which neither copy looks up
  assign table_write = wave_wr_valid & ~wave_wr_ready & (lookup == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_wr_ready <= 1'b0;
    end else begin
      wave_wr_ready <= table_write;
    end
  end

  // ==========================================================================
  // Drive code, stages 3 to 7
  // ==========================================================================

  logic        s3_valid;
  logic        s3_sof;
  logic        s3_sol;
  logic [3:0]  s3_code;
  logic [1:0]  s3_lookup;
  logic [1:0]  s3_blocked;
  logic [7:0]  s3_phase;
  logic        s4_valid;
  logic        s4_sof;
  logic        s4_sol;
  logic [3:0]  s4_code;
  logic [1:0]  s4_lookup;
  logic [1:0]  s4_blocked;
  logic [7:0]  s4_phase;
  logic [31:0] table_dout [2];
  logic [3:0]  drive;
  logic        s5_valid;
  logic        s5_sof;
  logic        s5_sol;
  logic [3:0]  s5_code;
  logic        s6_valid;
  logic        s6_sof;
  logic        s6_sol;
  logic [3:0]  s6_code;

  for (genvar k = 0; k < 2; k++) begin : g_drive
    logic [1:0] entry;

    assign entry = table_dout[k][{s4_phase[4*k +: 4], 1'b0} +: 2];

    always_comb begin
      if (s4_lookup[k]) begin
        drive[2*k +: 2] = entry;
      end else if (s4_blocked[k]) begin
        drive[2*k +: 2] = 2'b00;
      end else begin
        drive[2*k +: 2] = s4_code[2*k +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_phase <= selected_phase;
    s4_phase <= s3_phase;
  end

  // DOUT of a copy is registered only after its own lookup
  for (genvar k = 0; k < 2; k++) begin : g_dout
    logic        dout_clk;
    logic [31:0] dout_stored;

    ink_clock_gate u_dout_gate (
      .clk         (clk),
      .enable      (s3_lookup[k]),
      .test_enable (scan_en),
      .gclk        (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      dout_stored <= wave_dout[k];
    end

    assign table_dout[k] = dout_stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid   <= 1'b0;
      s3_sof     <= 1'b0;
      s3_sol     <= 1'b0;
      s3_code    <= '0;
      s3_lookup  <= '0;
      s3_blocked <= '0;
      s4_valid   <= 1'b0;
      s4_sof     <= 1'b0;
      s4_sol     <= 1'b0;
      s4_code    <= '0;
      s4_lookup  <= '0;
      s4_blocked <= '0;
      s5_valid   <= 1'b0;
      s5_sof     <= 1'b0;
      s5_sol     <= 1'b0;
      s5_code    <= '0;
      s6_valid   <= 1'b0;
      s6_sof     <= 1'b0;
      s6_sol     <= 1'b0;
      s6_code    <= '0;
      drv_valid  <= 1'b0;
      drv_sof    <= 1'b0;
      drv_sol    <= 1'b0;
      drv_code   <= '0;
    end else begin
      s3_valid   <= s2_valid;
      s3_sof     <= s2_sof;
      s3_sol     <= s2_sol;
      s3_code    <= s2_code;
      s3_lookup  <= lookup;
      s3_blocked <= blocked;
      s4_valid   <= s3_valid;
      s4_sof     <= s3_sof;
      s4_sol     <= s3_sol;
      s4_code    <= s3_code;
      s4_lookup  <= s3_lookup;
      s4_blocked <= s3_blocked;
      s5_valid   <= s4_valid;
      s5_sof     <= s4_sof;
      s5_sol     <= s4_sol;
      s5_code    <= drive;
      s6_valid   <= s5_valid;
      s6_sof     <= s5_sof;
      s6_sol     <= s5_sol;
      s6_code    <= s5_code;
      drv_valid  <= s6_valid;
      drv_sof    <= s6_sof;
      drv_sol    <= s6_sol;
      drv_code   <= s6_code;
    end
  end

  // ==========================================================================
  // Quiet for a window clear
  // ==========================================================================

  // An access acts at most 7 cycles after its command, so 6 idle cycles
  // after the last one no scan access is left in the banks.
  logic activity;

  assign activity = command.fetch | command.writeback | defer_resv | (|schedule);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 3'd7;
      scan_quiet  <= 1'b0;
    end else begin
      if (activity) begin
        quiet_count <= '0;
      end else if (quiet_count != 3'd7) begin
        quiet_count <= quiet_count + 3'd1;
      end
      scan_quiet <= scan_suspend & ~activity & (quiet_count >= 3'd6);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_even_origin : assert property (@(posedge clk) disable iff (!rst_n)
    ~frame_start | ~origin_x[0]);

  a_defer_slot : assert property (@(posedge clk) disable iff (!rst_n)
    ~(defer_fetch & schedule[2]));

  a_defer_reuse : assert property (@(posedge clk) disable iff (!rst_n)
    ~defer_fetch | ~writing[defer_fetch_buffer]);

  a_cut_visit : assert property (@(posedge clk) disable iff (!rst_n)
    ~(cut & visit));

  a_defer_data : assert property (@(posedge clk) disable iff (!rst_n)
    ~read_stage[6] | defer_rdata_valid);

  a_visit_held : assert property (@(posedge clk) disable iff (!rst_n)
    ~visit | defer_held[pair_column[5]]);

endmodule
