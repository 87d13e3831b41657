// ============================================================================
// fse_aligner.sv : destination-aligned line from copy beats or fill, and the
//                  next string's first line beside it for a combined line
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

  // String loaded from the queue head, at its first or its second line
  input  logic                                 string_load,
  input  logic                                 string_second,
  input  logic [3:0][2:0]                      load_rotation,
  input  logic [PATTERN_BITS-1:0]              load_pattern,
  input  logic [2:0]                           load_pattern_last,
  input  logic [2:0]                           load_phase,
  input  logic                                 pattern_advance,
  input  logic [2:0]                           pattern_last,

  // First line of the string at the queue head, for a combined line
  input  logic                                 combine,
  input  logic                                 next_copy,
  input  logic [5:0]                           next_first,
  input  logic [1:0]                           next_skip,
  input  logic                                 next_low_absent,

  output logic [DATA_BITS-1:0]                 line_data
);

  // Both lines are built in a rotation each. A copy rotates its two-beat
  // window. A fill leaves its rotation free, so its pattern is tiled from
  // phase 0 and rotated by the line's phase, or for the next string's first
  // line shifted up to its first byte.

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Rotation in four stages of three-way selects, in steps of 27, 9, 3 and
  // 1 bytes. The selects are the base-3 digits of the rotation, and each
  // stage is only as wide as the stages after it read. A line's own window
  // ends a byte short, since it rotates by 63 at most.
  localparam int WINDOW_BYTES = 2*BYTES;
  localparam int OWN_BYTES    = 2*BYTES - 1;
  localparam int STAGE_27     = BYTES + 26;
  localparam int STAGE_9      = BYTES + 8;
  localparam int STAGE_3      = BYTES + 2;

  // Byte of a stage input, zero past its end
  function automatic logic [7:0] byte_at(input logic [WINDOW_BYTES*8-1:0] bytes, input int index, input int size);
    if (index < size)
      return bytes[index*8 +: 8];
    else
      return 8'd0;
  endfunction

  function automatic logic [DATA_BITS-1:0] rotate(input logic [WINDOW_BYTES*8-1:0] window,
                                                  input int                        size,
                                                  input logic [3:0][2:0]           select);
    logic [STAGE_27*8-1:0] shift_27;
    logic [STAGE_9*8-1:0]  shift_9;
    logic [STAGE_3*8-1:0]  shift_3;
    logic [DATA_BITS-1:0]  shift_1;
    for (int index = 0; index < STAGE_27; index++) begin
      shift_27[index*8 +: 8] = ({8{select[3][0]}} & byte_at(window, index, size))
                             | ({8{select[3][1]}} & byte_at(window, index + 27, size))
                             | ({8{select[3][2]}} & byte_at(window, index + 54, size));
    end
    for (int index = 0; index < STAGE_9; index++) begin
      shift_9[index*8 +: 8] = ({8{select[2][0]}} & shift_27[index*8 +: 8])
                            | ({8{select[2][1]}} & shift_27[(index + 9)*8 +: 8])
                            | ({8{select[2][2]}} & shift_27[(index + 18)*8 +: 8]);
    end
    for (int index = 0; index < STAGE_3; index++) begin
      shift_3[index*8 +: 8] = ({8{select[1][0]}} & shift_9[index*8 +: 8])
                            | ({8{select[1][1]}} & shift_9[(index + 3)*8 +: 8])
                            | ({8{select[1][2]}} & shift_9[(index + 6)*8 +: 8]);
    end
    for (int index = 0; index < BYTES; index++) begin
      shift_1[index*8 +: 8] = ({8{select[0][0]}} & shift_3[index*8 +: 8])
                            | ({8{select[0][1]}} & shift_3[(index + 1)*8 +: 8])
                            | ({8{select[0][2]}} & shift_3[(index + 2)*8 +: 8]);
    end
    return shift_1;
  endfunction

  // Beat from the beat slot selected
  function automatic logic [DATA_BITS-1:0] beat_of(input logic [BEAT_SLOTS-1:0][DATA_BITS-1:0] beats,
                                                   input logic [BEAT_SLOTS-1:0]                select);
    logic [DATA_BITS-1:0] beat;
    beat = '0;
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      beat = beat | ({DATA_BITS{select[slot]}} & beats[slot]);
    end
    return beat;
  endfunction

  // ==========================================================================
  // Fill
  // ==========================================================================

  // Phase step from one line to the next: 64 mod length
  function automatic logic [2:0] step_of(input logic [2:0] last);
    case (last)
      3'd2:    return 3'd1;
      3'd4:    return 3'd4;
      3'd5:    return 3'd4;
      3'd6:    return 3'd1;
      default: return 3'd0;
    endcase
  endfunction

  // Phase of the next line
  function automatic logic [2:0] phase_after(input logic [2:0] phase, input logic [2:0] last);
    logic [3:0] sum;
    sum = {1'b0, phase} + {1'b0, step_of(last)};
    if (sum > {1'b0, last})
      sum = sum - {1'b0, last} - 4'd1;
    return sum[2:0];
  endfunction

  // Rotation selects of a phase, below 9
  function automatic logic [3:0][2:0] phase_selects(input logic [2:0] phase);
    logic [3:0][2:0] selects;
    selects[3] = 3'b001;
    selects[2] = 3'b001;
    selects[1] = 3'b001 << (phase / 3'd3);
    selects[0] = 3'b001 << (phase % 3'd3);
    return selects;
  endfunction

  // Pattern tiled over a line from phase 0
  function automatic logic [DATA_BITS-1:0] tile(input logic [PATTERN_BITS-1:0] pattern,
                                                input logic [2:0]              last);
    logic [DATA_BITS-1:0] result;
    result = '0;
    for (int position = 0; position < BYTES; position++) begin
      for (int length = 1; length <= 8; length++) begin
        result[position*8 +: 8] = result[position*8 +: 8]
                                | ({8{last == 3'(length - 1)}} & pattern[(position % length)*8 +: 8]);
      end
    end
    return result;
  endfunction

  // The tiling continued past the line, as far as a phase of 7 reads
  function automatic logic [7*8-1:0] wrap_tile(input logic [PATTERN_BITS-1:0] pattern,
                                               input logic [2:0]              last);
    logic [7*8-1:0] result;
    result = '0;
    for (int position = 0; position < 7; position++) begin
      for (int length = 1; length <= 8; length++) begin
        result[position*8 +: 8] = result[position*8 +: 8]
                                | ({8{last == 3'(length - 1)}} & pattern[((BYTES + position) % length)*8 +: 8]);
      end
    end
    return result;
  endfunction

  logic                    pattern_clk;
  logic                    phase_clk;
  logic [PATTERN_BITS-1:0] pattern;
  logic [2:0]              phase;
  logic [2:0]              phase_next;

  fse_clock_gate u_pattern_gate (
    .clk_in      (clk),
    .enable      (string_load),
    .test_enable (scan_en),
    .clk_out     (pattern_clk)
  );

  fse_clock_gate u_phase_gate (
    .clk_in      (clk),
    .enable      (string_load | pattern_advance),
    .test_enable (scan_en),
    .clk_out     (phase_clk)
  );

  always_ff @(posedge pattern_clk) begin
    pattern <= load_pattern;
  end

  // A string loaded at its second line starts one step on
  always_comb begin
    if (string_second)
      phase_next = phase_after(load_phase, load_pattern_last);
    else if (string_load)
      phase_next = load_phase;
    else
      phase_next = phase_after(phase, pattern_last);
  end

  always_ff @(posedge phase_clk) begin
    phase <= phase_next;
  end

  // ==========================================================================
  // The line's own string
  // ==========================================================================

  logic                  rotation_clk;
  logic [3:0][2:0]       rotation_select;
  logic [BEAT_SLOTS-1:0] high_select;
  logic [DATA_BITS-1:0]  own_low;
  logic [DATA_BITS-1:0]  own_high;
  logic [DATA_BITS-1:0]  own_line;

  fse_clock_gate u_rotation_gate (
    .clk_in      (clk),
    .enable      (string_load | pattern_advance),
    .test_enable (scan_en),
    .clk_out     (rotation_clk)
  );

  // A copy keeps its rotation, and a fill takes each line's phase
  always_ff @(posedge rotation_clk) begin
    if (string_load && next_copy)
      rotation_select <= load_rotation;
    else
      rotation_select <= phase_selects(phase_next);
  end

  // The head line of a copy whose source starts below its destination
  // offset reads only the oldest beat, so that beat stands as the high half.
  assign high_select = low_absent ? beat_oldest : beat_second;
  assign own_low     = copy ? beat_of(beat_data, beat_oldest) : tile(pattern, pattern_last);
  assign own_high    = copy ? beat_of(beat_data, high_select) : DATA_BITS'(wrap_tile(pattern, pattern_last));
  assign own_line    = rotate({own_high, own_low}, OWN_BYTES, rotation_select);

  // ==========================================================================
  // The next string's first line
  // ==========================================================================

  // For a copy, its beats follow the beats that the line's own string reads.
  // When its source starts below its destination offset it reads one beat,
  // as the high half. For a fill, the high half is its pattern tiled from
  // phase 0, and its rotation shifts that up to the string's first byte.
  logic [BEAT_SLOTS-1:0] beat_third;
  logic [BEAT_SLOTS-1:0] next_low_select;
  logic [BEAT_SLOTS-1:0] next_high_select;
  logic [DATA_BITS-1:0]  next_high;
  logic [DATA_BITS-1:0]  next_line;

  assign beat_third = {beat_second[BEAT_SLOTS-2:0], beat_second[BEAT_SLOTS-1]};

  always_comb begin
    case (next_skip)
      2'd0:    next_low_select = beat_oldest;
      2'd1:    next_low_select = beat_second;
      default: next_low_select = beat_third;
    endcase
  end

  // A pair that would read a fourth beat is not combined
  always_comb begin
    case ({next_low_absent, next_skip})
      3'b000:  next_high_select = beat_second;
      3'b100:  next_high_select = beat_oldest;
      3'b101:  next_high_select = beat_second;
      default: next_high_select = beat_third;
    endcase
  end

  assign next_high = next_copy ? beat_of(beat_data, next_high_select) : tile(load_pattern, load_pattern_last);
  assign next_line = rotate({next_high, beat_of(beat_data, next_low_select)}, WINDOW_BYTES, load_rotation);

  // ==========================================================================
  // Output
  // ==========================================================================

  // A combined line takes the next string's bytes from its first byte on
  logic [BYTES-1:0] next_byte;

  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      next_byte[index] = combine && 6'(index) >= next_first;
    end
  end

  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      line_data[index*8 +: 8] = next_byte[index] ? next_line[index*8 +: 8] : own_line[index*8 +: 8];
    end
  end

endmodule
