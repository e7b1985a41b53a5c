// ============================================================================
// ink_tb_pkg.sv : testbench types and memory fault control
// ============================================================================

package ink_tb_pkg;

  // ==========================================================================
  // Memory fault
  // ==========================================================================

  // The SRAM models read these. fault_instance is a part of the macro's
  // instance path, for example "g_bank[2].u_phase".
  bit          fault_armed    = 1'b0;
  string       fault_instance = "";
  int unsigned fault_address  = 0;
  int unsigned fault_bit      = 0;
  bit          fault_value    = 1'b0;

  // Netlists may escape hierarchical names, so backslashes and spaces are
  // dropped before the match.
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        result = {result, string'(path[i])};
    end
    return result;
  endfunction

  // ==========================================================================
  // Access monitor
  // ==========================================================================

  // Every access of a model passes through fault_hits, once for a read or a
  // write and twice for an access that both writes and reads. No functional
  // request sets WEN and REN together, so a second call from the same macro
  // at the same time is counted as a fault. The bench enables the count only
  // after core reset has acted.
  bit          access_check   = 1'b0;
  int unsigned combined_count = 0;
  string       combined_path  = "";
  realtime     combined_time  = 0.0;
  string       access_path    = "";
  realtime     access_time    = -1.0;

  function automatic void note_access(string path);
    if (access_check && $realtime == access_time && path == access_path) begin
      if (combined_count == 0) begin
        combined_path = path;
        combined_time = $realtime;
      end
      combined_count++;
    end
    access_path = path;
    access_time = $realtime;
  endfunction

  function automatic bit fault_hits(string path, int unsigned address);
    string plain;
    int    span;
    note_access(path);
    if (!fault_armed || address != fault_address)
      return 1'b0;
    plain = plain_path(path);
    span  = fault_instance.len();
    for (int i = 0; i + span <= plain.len(); i++) begin
      if (plain.substr(i, i + span - 1) == fault_instance)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Drive codes
  // ==========================================================================

  localparam logic [1:0] CODE_NONE    = 2'b00;
  localparam logic [1:0] CODE_LIGHTEN = 2'b01;
  localparam logic [1:0] CODE_DARKEN  = 2'b10;
  localparam logic [1:0] CODE_BLACK   = 2'b11;

  // ==========================================================================
  // Window and panel sizes
  // ==========================================================================

  localparam int WINDOW_WIDTH  = 256;
  localparam int WINDOW_HEIGHT = 128;
  localparam int WINDOW_PIXELS = WINDOW_WIDTH * WINDOW_HEIGHT;
  localparam int PANEL_MAX_W   = 288;
  localparam int PANEL_MAX_H   = 144;
  localparam int PANEL_PIXELS  = PANEL_MAX_W * PANEL_MAX_H;

  // ==========================================================================
  // Pen packets
  // ==========================================================================

  localparam logic [7:0] REG_CTRL         = 8'h00;
  localparam logic [7:0] REG_WIN_ORIGIN   = 8'h01;
  localparam logic [7:0] REG_PANEL_SIZE   = 8'h02;
  localparam logic [7:0] REG_WAVE_ADDR    = 8'h03;
  localparam logic [7:0] REG_WAVE_DATA    = 8'h04;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h05;
  localparam logic [7:0] REG_CURVE        = 8'h10;

  function automatic logic [63:0] reg_packet(logic [7:0] address, logic [31:0] data);
    return {2'b01, 6'd0, address, 16'd0, data};
  endfunction

  function automatic logic [63:0] command_packet(logic [3:0] opcode);
    return {2'b10, 58'd0, opcode};
  endfunction

  function automatic logic [63:0] sample_packet(int x16, int y16, int pressure, bit contact);
    logic [63:0] packet;
    packet        = '0;
    packet[15:0]  = x16[15:0];
    packet[31:16] = y16[15:0];
    packet[41:32] = pressure[9:0];
    packet[61]    = contact;
    return packet;
  endfunction

  // ==========================================================================
  // INK_STATUS and MBIST_STATUS fields
  // ==========================================================================

  localparam int INK_WINDOW_ENABLE  = 0;
  localparam int INK_TABLE_VALID    = 1;
  localparam int INK_WINDOW_VALID   = 2;
  localparam int INK_CLEAR_BUSY     = 3;
  localparam int INK_PIPE_IDLE      = 4;
  localparam int INK_ORIGIN_REFUSED = 5;
  localparam int INK_ENABLE_REFUSED = 6;
  localparam int INK_BAD_PACKET     = 7;
  localparam int INK_BIST_BUSY      = 8;

  localparam int BIST_BUSY    = 0;
  localparam int BIST_DONE    = 1;
  localparam int BIST_FAIL    = 2;
  localparam int BIST_ABORT   = 3;
  localparam int BIST_REFUSED = 4;

  // ==========================================================================
  // TAP instructions
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_INK_STATUS   = 4'b0110;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam logic [31:0] IDCODE_VALUE = 32'h1C8A_0001;

endpackage
