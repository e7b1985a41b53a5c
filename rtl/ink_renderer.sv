// ============================================================================
// ink_renderer.sv : pen ink renderer, top level
// ============================================================================

module ink_renderer
  import ink_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        pen_clk,
  input  logic        pen_rst_n,
  input  logic        pen_valid,
  output logic        pen_ready,
  input  logic [63:0] pen_data,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic [7:0]  pix_level,
  input  logic [3:0]  pix_code,

  output logic        drv_valid,
  output logic        drv_sof,
  output logic        drv_sol,
  output logic [3:0]  drv_code,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic pen_reset_n;
  logic tck_reset_n;

  ink_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  ink_reset_sync u_pen_reset (
    .clk       (pen_clk),
    .arst_n    (pen_rst_n),
    .test_mode (test_mode),
    .rst_n     (pen_reset_n)
  );

  ink_reset_sync u_tck_reset (
    .clk       (tck),
    .arst_n    (trst_n),
    .test_mode (test_mode),
    .rst_n     (tck_reset_n)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Pen stream and packet decode
  // ==========================================================================

  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;

  ink_pen_fifo u_pen_fifo (
    .scan_en      (scan_en),
    .pen_clk      (pen_clk),
    .pen_reset_n  (pen_reset_n),
    .pen_valid    (pen_valid),
    .pen_ready    (pen_ready),
    .pen_data     (pen_data),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .pop_valid    (fifo_valid),
    .pop_ready    (fifo_ready),
    .pop_data     (fifo_data)
  );

  logic        sample_valid;
  logic        sample_ready;
  logic        sample_first;
  logic [15:0] sample_x;
  logic [15:0] sample_y;
  logic [9:0]  sample_pressure;
  logic        reg_valid;
  logic        reg_ready;
  logic [7:0]  reg_addr;
  logic [31:0] reg_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [3:0]  cmd_opcode;
  logic        bad_kind;
  logic        stroke_break;

  ink_packet_decode u_decode (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .in_valid        (fifo_valid),
    .in_ready        (fifo_ready),
    .in_data         (fifo_data),
    .stroke_break    (stroke_break),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready),
    .sample_first    (sample_first),
    .sample_x        (sample_x),
    .sample_y        (sample_y),
    .sample_pressure (sample_pressure),
    .reg_valid       (reg_valid),
    .reg_ready       (reg_ready),
    .reg_addr        (reg_addr),
    .reg_data        (reg_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_opcode      (cmd_opcode),
    .bad_kind        (bad_kind)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [2:0]    filter_shift;
  logic [127:0]  curve_points;
  logic          window_enable;
  logic [11:0]   origin_x;
  logic [11:0]   origin_y;
  logic          pipe_idle;
  logic          clear_req;
  logic          clear_done;
  logic          wave_wr_valid;
  logic          wave_wr_ready;
  logic [7:0]    wave_wr_addr;
  logic [31:0]   wave_wr_data;
  logic          bist_allowed;
  logic          bist_start;
  logic          bist_busy;
  logic [31:0]   ink_status;

  ink_config u_config (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .reg_valid     (reg_valid),
    .reg_ready     (reg_ready),
    .reg_addr      (reg_addr),
    .reg_data      (reg_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_opcode    (cmd_opcode),
    .bad_kind      (bad_kind),
    .filter_shift  (filter_shift),
    .curve_points  (curve_points),
    .window_enable (window_enable),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .pipe_idle     (pipe_idle),
    .clear_req     (clear_req),
    .clear_done    (clear_done),
    .stroke_break  (stroke_break),
    .wave_wr_valid (wave_wr_valid),
    .wave_wr_ready (wave_wr_ready),
    .wave_wr_addr  (wave_wr_addr),
    .wave_wr_data  (wave_wr_data),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_allowed  (bist_allowed),
    .ink_status    (ink_status)
  );

  // ==========================================================================
  // Filter and capsule setup
  // ==========================================================================

  logic        filtered_valid;
  logic        filtered_ready;
  logic        filtered_first;
  logic [15:0] filtered_x;
  logic [15:0] filtered_y;
  logic [7:0]  filtered_radius;
  logic        filter_idle;

  ink_filter u_filter (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (sample_valid),
    .in_ready     (sample_ready),
    .in_first     (sample_first),
    .in_x         (sample_x),
    .in_y         (sample_y),
    .in_pressure  (sample_pressure),
    .filter_shift (filter_shift),
    .curve_points (curve_points),
    .out_valid    (filtered_valid),
    .out_ready    (filtered_ready),
    .out_first    (filtered_first),
    .out_x        (filtered_x),
    .out_y        (filtered_y),
    .out_radius   (filtered_radius),
    .idle         (filter_idle)
  );

  ink_geom_pkg::capsule_t capsule;
  logic                   capsule_valid;
  logic                   capsule_ready;
  logic                   setup_idle;

  ink_capsule_setup u_setup (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (filtered_valid),
    .in_ready  (filtered_ready),
    .in_first  (filtered_first),
    .in_x      (filtered_x),
    .in_y      (filtered_y),
    .in_radius (filtered_radius),
    .origin_x  (origin_x),
    .origin_y  (origin_y),
    .out_valid (capsule_valid),
    .out_ready (capsule_ready),
    .out       (capsule),
    .idle      (setup_idle)
  );

  // ==========================================================================
  // Span issue and coverage lanes
  // ==========================================================================

  ink_geom_pkg::lane_cmd_t    lane_cmd;
  ink_geom_pkg::lane_consts_t lane_consts;
  span_t                      span;
  logic                       span_ready;
  logic                       span_idle;
  logic [4*LANES-1:0]         lane_cov;

  ink_span_issue u_span_issue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (capsule_valid),
    .in_ready    (capsule_ready),
    .in          (capsule),
    .span_ready  (span_ready),
    .lane_cmd    (lane_cmd),
    .lane_consts (lane_consts),
    .span        (span),
    .idle        (span_idle)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ink_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk     (core_clk),
      .rst_n   (core_reset_n),
      .scan_en (scan_en),
      .cmd     (lane_cmd),
      .consts  (lane_consts),
      .cov     (lane_cov[4*lane +: 4])
    );
  end

  // ==========================================================================
  // Bank pairs: merge units and scan slices
  // ==========================================================================

  logic [BANKS-1:0]       merge_ready;
  logic [BANKS-1:0]       merge_idle;
  logic [BANKS-1:0]       rmw_req;
  logic [8:0]             rmw_addr  [BANKS];
  logic [BANKS-1:0]       rmw_gnt;
  defer_wr_t              merge_defer [BANKS];
  logic [BANKS-1:0]       merge_write;
  logic                   clear_active;
  logic [8:0]             clear_addr;
  logic [BANKS-1:0]       scan_resv;
  scan_req_t              slice_req   [BANKS];
  scan_rdata_t            slice_rdata [BANKS];
  word_wb_t               slice_wb    [BANKS];
  bank_req_t              overlay_req [BANKS];
  bank_req_t              phase_req   [BANKS];
  logic [63:0]            overlay_dout [BANKS];
  logic [63:0]            phase_dout   [BANKS];
  ink_scan_pkg::slice_cmd_t slice_cmd [BANKS];
  ink_scan_pkg::slice_rsp_t slice_rsp [BANKS];

  assign span_ready = &merge_ready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pair
    ink_merge #(
      .BANK (bank)
    ) u_merge (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .span         (span),
      .cov          (lane_cov),
      .ready        (merge_ready[bank]),
      .rmw_req      (rmw_req[bank]),
      .rmw_addr     (rmw_addr[bank]),
      .rmw_gnt      (rmw_gnt[bank]),
      .defer_wr     (merge_defer[bank]),
      .write_slot   (merge_write[bank]),
      .clear_active (clear_active),
      .clear_addr   (clear_addr),
      .scan_req     (slice_req[bank]),
      .scan_rdata   (slice_rdata[bank]),
      .wb           (slice_wb[bank]),
      .overlay_req  (overlay_req[bank]),
      .overlay_dout (overlay_dout[bank]),
      .phase_req    (phase_req[bank]),
      .phase_dout   (phase_dout[bank]),
      .idle         (merge_idle[bank])
    );

    ink_scan_slice #(
      .BANK (bank)
    ) u_slice (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .cmd        (slice_cmd[bank]),
      .rsp        (slice_rsp[bank]),
      .resv       (scan_resv[bank]),
      .req        (slice_req[bank]),
      .rdata      (slice_rdata[bank]),
      .wb         (slice_wb[bank])
    );
  end

  // ==========================================================================
  // Bank control: lane grants, defer bank, window clear
  // ==========================================================================

  logic        defer_resv;
  scan_req_t   defer_scan_req;
  logic        defer_rdata_valid;
  logic [63:0] defer_rdata;
  defer_wr_t   defer_wb;
  logic        scan_suspend;
  logic        scan_quiet;
  logic        bank_idle;
  bank_req_t   defer_req;
  logic [63:0] defer_dout;

  ink_bank_ctrl u_bank_ctrl (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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
    .defer_req         (defer_req),
    .defer_dout        (defer_dout),
    .idle              (bank_idle)
  );

  assign pipe_idle = filter_idle & setup_idle & span_idle & (&merge_idle) & bank_idle;

  // ==========================================================================
  // Scan engine
  // ==========================================================================

  wave_req_t   wave_req  [2];
  logic [31:0] wave_dout [2];

  ink_scan_engine u_scan (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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
    .defer_req         (defer_scan_req),
    .defer_rdata_valid (defer_rdata_valid),
    .defer_rdata       (defer_rdata),
    .defer_wb          (defer_wb),
    .wave_req          (wave_req),
    .wave_dout         (wave_dout)
  );

  // ==========================================================================
  // Memory BIST and TAP
  // ==========================================================================

  bist_bus_t               bist_bus;
  logic [SRAM_COUNT-1:0]   bist_en;
  logic [SRAM_COUNT-1:0]   bist_fail;
  logic                    bist_active;
  logic [31:0]             mbist_status;

  ink_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .allowed     (bist_allowed),
    .busy        (bist_busy),
    .active      (bist_active),
    .status      (mbist_status),
    .bus         (bist_bus),
    .sram_en     (bist_en),
    .sram_fail   (bist_fail)
  );

  ink_tap u_tap (
    .tck          (tck),
    .tck_reset_n  (tck_reset_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .bist_start   (bist_start),
    .mbist_status (mbist_status),
    .ink_status   (ink_status)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ink_sram_512x64 u_overlay (
      .clk         (core_clk),
      .test_mode   (test_mode),
      .bist_active (bist_active),
      .req         (overlay_req[bank]),
      .dout        (overlay_dout[bank]),
      .bist_en     (bist_en[bank]),
      .bist_bus    (bist_bus),
      .bist_fail   (bist_fail[bank])
    );

    ink_sram_512x64 u_phase (
      .clk         (core_clk),
      .test_mode   (test_mode),
      .bist_active (bist_active),
      .req         (phase_req[bank]),
      .dout        (phase_dout[bank]),
      .bist_en     (bist_en[BANKS + bank]),
      .bist_bus    (bist_bus),
      .bist_fail   (bist_fail[BANKS + bank])
    );
  end

  ink_sram_512x64 u_defer (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .req         (defer_req),
    .dout        (defer_dout),
    .bist_en     (bist_en[8]),
    .bist_bus    (bist_bus),
    .bist_fail   (bist_fail[8])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_wave
    ink_sram_256x32 u_table (
      .clk         (core_clk),
      .test_mode   (test_mode),
      .bist_active (bist_active),
      .req         (wave_req[copy]),
      .dout        (wave_dout[copy]),
      .bist_en     (bist_en[9 + copy]),
      .bist_bus    (bist_bus),
      .bist_fail   (bist_fail[9 + copy])
    );
  end

endmodule
