// ============================================================================
// fse_aligner.sv : destination-aligned line from copy beats or fill
// ============================================================================

module fse_aligner
  import fse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  // Copy source beats
  input  logic [BEAT_SLOTS-1:0][DATA_BITS-1:0] beat_data,
  input  logic [BEAT_SLOTS-1:0]                beat_oldest,
  input  logic [BEAT_SLOTS-1:0]                beat_second,
  input  logic                                 low_absent,
  input  logic                                 copy,

  // String loaded from the queue head
  input  logic                                 string_load,
  input  logic [3:0][1:0]                      load_rotation,
  input  logic [PATTERN_BITS-1:0]              load_pattern,
  input  logic [2:0]                           load_pattern_last,
  input  logic [2:0]                           load_phase,
  input  logic                                 pattern_advance,
  input  logic [2:0]                           pattern_last,

  output logic [DATA_BITS-1:0]                 line_data
);

  // ==========================================================================
  // Copy: two-beat window and rotation
  // ==========================================================================

  logic [BEAT_SLOTS-1:0]   high_select;
  logic [DATA_BITS-1:0]    window_low;
  logic [DATA_BITS-9:0]    window_high;
  logic [2*DATA_BITS-9:0]  window;

  // The head line of a copy whose source starts below its destination
  // offset reads only the oldest beat, so that beat stands as the high half.
  assign high_select = low_absent ? beat_oldest : beat_second;

  // The last byte of the high beat is never read, since byte 63 of a line
  // is at most 126 bytes into the window
  always_comb begin
    window_low  = '0;
    window_high = '0;
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      window_low  = window_low | ({DATA_BITS{beat_oldest[slot]}} & beat_data[slot]);
      window_high = window_high | ({(DATA_BITS-8){high_select[slot]}} & beat_data[slot][DATA_BITS-9:0]);
    end
  end

  assign window = {window_high, window_low};

  // Rotation in four stages of three-way selects, in steps of 27, 9, 3 and
  // 1 bytes. The selects are the base-3 digits of the rotation, and each
  // stage is only as wide as the stages after it read.
  localparam int WINDOW_BYTES = 2*BYTES - 1;
  localparam int STAGE_27     = BYTES + 26;
  localparam int STAGE_9      = BYTES + 8;
  localparam int STAGE_3      = BYTES + 2;

  logic                  rotation_clk;
  logic [3:0][2:0]       rotation_select;
  logic [STAGE_27*8-1:0] shift_27;
  logic [STAGE_9*8-1:0]  shift_9;
  logic [STAGE_3*8-1:0]  shift_3;
  logic [DATA_BITS-1:0]  shift_1;

  // Byte of a stage input, zero past its end
  function automatic logic [7:0] byte_at(input logic [WINDOW_BYTES*8-1:0] bytes, input int index, input int size);
    if (index < size)
      return bytes[index*8 +: 8];
    else
      return 8'd0;
  endfunction

  fse_clock_gate u_rotation_gate (
    .clk_in      (clk),
    .enable      (string_load),
    .test_enable (scan_en),
    .clk_out     (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    for (int stage = 0; stage < 4; stage++) begin
      rotation_select[stage] <= 3'b001 << load_rotation[stage];
    end
  end

  always_comb begin
    for (int index = 0; index < STAGE_27; index++) begin
      shift_27[index*8 +: 8] = ({8{rotation_select[3][0]}} & byte_at(window, index, WINDOW_BYTES))
                             | ({8{rotation_select[3][1]}} & byte_at(window, index + 27, WINDOW_BYTES))
                             | ({8{rotation_select[3][2]}} & byte_at(window, index + 54, WINDOW_BYTES));
    end
    for (int index = 0; index < STAGE_9; index++) begin
      shift_9[index*8 +: 8] = ({8{rotation_select[2][0]}} & shift_27[index*8 +: 8])
                            | ({8{rotation_select[2][1]}} & shift_27[(index + 9)*8 +: 8])
                            | ({8{rotation_select[2][2]}} & shift_27[(index + 18)*8 +: 8]);
    end
    for (int index = 0; index < STAGE_3; index++) begin
      shift_3[index*8 +: 8] = ({8{rotation_select[1][0]}} & shift_9[index*8 +: 8])
                            | ({8{rotation_select[1][1]}} & shift_9[(index + 3)*8 +: 8])
                            | ({8{rotation_select[1][2]}} & shift_9[(index + 6)*8 +: 8]);
    end
    for (int index = 0; index < BYTES; index++) begin
      shift_1[index*8 +: 8] = ({8{rotation_select[0][0]}} & shift_3[index*8 +: 8])
                            | ({8{rotation_select[0][1]}} & shift_3[(index + 1)*8 +: 8])
                            | ({8{rotation_select[0][2]}} & shift_3[(index + 2)*8 +: 8]);
    end
  end

  // ==========================================================================
  // Fill: pattern rotated to the line's phase, then tiled
  // ==========================================================================

  logic                    pattern_clk;
  logic [2:0]              step;
  logic [PATTERN_BITS-1:0] phase_pattern;
  logic [DATA_BITS-1:0]    fill_line;

  // Phase step from one line to the next: 64 mod length
  always_comb begin
    case (pattern_last)
      3'd2:    step = 3'd1;
      3'd4:    step = 3'd4;
      3'd5:    step = 3'd4;
      3'd6:    step = 3'd1;
      default: step = 3'd0;
    endcase
  end

  fse_clock_gate u_pattern_gate (
    .clk_in      (clk),
    .enable      (string_load | pattern_advance),
    .test_enable (scan_en),
    .clk_out     (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    if (string_load)
      phase_pattern <= rotate_pattern(load_pattern, load_phase, load_pattern_last);
    else
      phase_pattern <= rotate_pattern(phase_pattern, step, pattern_last);
  end

  always_comb begin
    fill_line = '0;
    for (int position = 0; position < BYTES; position++) begin
      for (int length = 1; length <= 8; length++) begin
        if (pattern_last == 3'(length - 1))
          fill_line[position*8 +: 8] = phase_pattern[(position % length)*8 +: 8];
      end
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  assign line_data = copy ? shift_1 : fill_line;

endmodule
