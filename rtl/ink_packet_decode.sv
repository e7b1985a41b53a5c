// ============================================================================
// ink_packet_decode.sv : pen packet split and stroke start marking
// ============================================================================

module ink_packet_decode (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        stroke_break,

  output logic        sample_valid,
  input  logic        sample_ready,
  output logic        sample_first,
  output logic [15:0] sample_x,
  output logic [15:0] sample_y,
  output logic [9:0]  sample_pressure,

  output logic        reg_valid,
  input  logic        reg_ready,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_data,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [3:0]  cmd_opcode,

  output logic        bad_kind
);

  // ==========================================================================
  // Packet fields
  // ==========================================================================

  localparam logic [1:0] KIND_SAMPLE   = 2'b00;
  localparam logic [1:0] KIND_REGISTER = 2'b01;
  localparam logic [1:0] KIND_COMMAND  = 2'b10;
  localparam logic [3:0] OP_CLEAR      = 4'h1;

  logic [1:0] kind;
  logic       contact;
  logic       take;
  logic       is_sample;
  logic       is_lift;
  logic       is_register;
  logic       is_command;
  logic       is_bad;

  assign kind    = in_data[63:62];
  assign contact = in_data[61];

  assign in_ready = ~(sample_valid | reg_valid | cmd_valid);
  assign take     = in_valid & in_ready;

  assign is_sample   = take & (kind == KIND_SAMPLE) & contact;
  assign is_lift     = take & (kind == KIND_SAMPLE) & ~contact;
  assign is_register = take & (kind == KIND_REGISTER);
  assign is_command  = take & (kind == KIND_COMMAND) & (in_data[3:0] == OP_CLEAR);
  assign is_bad      = take & ~is_sample & ~is_lift & ~is_register & ~is_command;

  // ==========================================================================
  // Held packet
  // ==========================================================================

  // Only one packet is held at a time, so a register write or command is
  // never presented before the sample ahead of it has been accepted. The
  // fields load only at the take, since the FIFO's read port is stable only
  // behind the synchronized write pointer.
  logic [31:0] word;
  logic [9:0]  pressure;
  logic [7:0]  address;

  always_ff @(posedge clk) begin
    if (take) begin
      word     <= in_data[31:0];
      pressure <= in_data[41:32];
      address  <= in_data[55:48];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      reg_valid    <= 1'b0;
      cmd_valid    <= 1'b0;
    end else begin
      sample_valid <= is_sample   | (sample_valid & ~sample_ready);
      reg_valid    <= is_register | (reg_valid & ~reg_ready);
      cmd_valid    <= is_command  | (cmd_valid & ~cmd_ready);
    end
  end

  assign sample_x        = word[15:0];
  assign sample_y        = word[31:16];
  assign sample_pressure = pressure;
  assign reg_addr        = address;
  assign reg_data        = word;
  assign cmd_opcode      = word[3:0];

  // ==========================================================================
  // Stroke tracking
  // ==========================================================================

  // A clear ends the stroke as a pen lift does
  logic in_stroke;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_stroke    <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      if (is_sample) begin
        in_stroke    <= 1'b1;
        sample_first <= ~in_stroke | stroke_break;
      end else if (is_lift | stroke_break) begin
        in_stroke <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Dropped packets
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_kind <= 1'b0;
    end else begin
      bad_kind <= is_bad;
    end
  end

endmodule
