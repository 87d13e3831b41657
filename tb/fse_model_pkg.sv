// ============================================================================
// fse_model_pkg.sv : reference model of strings, lines and memory
// ============================================================================

package fse_model_pkg;

  import fse_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [DATA_BITS-1:0] data_t;
  typedef logic [BYTES-1:0]     mask_t;

  // One packet as the core issues it
  typedef struct {
    logic [1:0]  kind;
    logic [27:0] page;
    int          offset;
    int          length;
    logic [2:0]  memtype;
    logic        fault;
    logic [63:0] pattern;
    logic [3:0]  pattern_len;
    int          src_start;
    int          src_key;
    logic [3:0]  cfg_addr;
    logic [31:0] cfg_data;
    bit          resend;
  } op_t;

  typedef struct {
    bit enable;
    bit partial;
    int short_len;
  } cfg_t;

  // One line of a string that the engine takes
  typedef struct {
    int    string_index;
    int    line_index;
    line_t line;
    mask_t mask;
    data_t data;
    bit    rfo;
    mask_t be;
    int    state;
    logic [TAG_BITS-1:0] tag;
    int    req_cycle;
    int    gnt_cycle;
    int    wr_cycle;
    data_t gnt_data;
    bit    marked;
    int    urgent_from;
    bit    closed_request;
    bit    copy;
    bit    deferred;
    logic [LINES_PER_BANK-1:0] passed_over;
    int    pair_next;
    int    pair_prev;
    int    pair_rule;
    int    pair_cut_floor;
    bit    pair_decided;
    bit    provisional;
    int    merged_into;
    int    merged_from;
    int    next_fallback;
    bit    younger;
    int    dispatched_by;
    int    credit_wait;
    bit    rfo_request;
  } record_t;

  localparam int REC_PENDING   = 0;
  localparam int REC_REQUESTED = 1;
  localparam int REC_GRANTED   = 2;
  localparam int REC_WRITTEN   = 3;
  localparam int REC_DROPPED   = 4;
  localparam int REC_MERGED    = 5;

  // Line shared by string k and string k + 1
  localparam int PAIR_EITHER   = 0;
  localparam int PAIR_MUST     = 1;
  localparam int PAIR_PARTIAL  = 2;
  localparam int PAIR_ENDS     = 3;
  localparam int PAIR_GAP      = 4;
  localparam int PAIR_BEATS    = 5;
  localparam int PAIR_ONE_LINE = 6;
  localparam int PAIR_RULES    = 7;

  // ==========================================================================
  // Data generation
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Initial content of a memory line before any store
  function automatic data_t initial_line(input line_t line);
    data_t result;
    logic [31:0] seed;
    seed = line[31:0] ^ {line[33:32], 30'd0} ^ 32'h51ed270b;
    for (int word = 0; word < 16; word++)
      result[32*word +: 32] = mix32(seed + word * 32'h9e3779b9);
    return result;
  endfunction

  // Source line number of a copy, relative to the source base
  function automatic data_t source_line(input int key, input int number);
    data_t result;
    logic [31:0] seed;
    seed = mix32(key * 32'h2545f491) ^ (number * 32'h61c88647);
    for (int word = 0; word < 16; word++)
      result[32*word +: 32] = mix32(seed + word * 32'h9e3779b9 + 32'h1234567);
    return result;
  endfunction

  function automatic logic [7:0] string_byte(input op_t op, input int index);
    int position;
    data_t source;
    if (op.kind == REQ_FILL) begin
      return op.pattern[8 * (index % op.pattern_len) +: 8];
    end
    position = op.src_start + index;
    source = source_line(op.src_key, position / BYTES);
    return source[8 * (position % BYTES) +: 8];
  endfunction

  // Beat k of a copy: source line (src_start / 64) + k
  function automatic data_t copy_beat(input op_t op, input int beat);
    return source_line(op.src_key, op.src_start / BYTES + beat);
  endfunction

  function automatic int beats_of(input op_t op);
    if (op.kind != REQ_COPY || op.length == 0)
      return 0;
    return (op.src_start % BYTES + op.length - 1) / BYTES + 1;
  endfunction

  // ==========================================================================
  // Strings and lines
  // ==========================================================================

  function automatic line_t first_line(input op_t op);
    return {op.page, 6'(op.offset / BYTES)};
  endfunction

  function automatic int lines_of(input op_t op);
    if (op.length <= 0)
      return 0;
    return (op.offset + op.length - 1) / BYTES - op.offset / BYTES + 1;
  endfunction

  // Lines sent for a committed byte count
  function automatic int lines_for_bytes(input op_t op, input int bytes);
    if (bytes <= 0)
      return 0;
    return (op.offset + bytes - 1) / BYTES - op.offset / BYTES + 1;
  endfunction

  // Line j of a string: address, mask and the string's bytes under the mask
  function automatic record_t make_record(input op_t op, input cfg_t cfg, input int string_index,
                                          input int j);
    record_t record;
    int line_start;
    int index;
    record = '{default: 0};
    record.string_index = string_index;
    record.line_index   = j;
    record.line         = first_line(op) + line_t'(j);
    record.urgent_from  = -1;
    record.pair_next    = -1;
    record.pair_prev    = -1;
    record.merged_into  = -1;
    record.merged_from  = -1;
    record.dispatched_by = -1;
    record.req_cycle    = -1;
    record.gnt_cycle    = -1;
    record.wr_cycle     = -1;
    line_start = (op.offset / BYTES + j) * BYTES;
    for (int b = 0; b < BYTES; b++) begin
      index = line_start + b - op.offset;
      if (index >= 0 && index < op.length) begin
        record.mask[b] = 1'b1;
        record.data[8*b +: 8] = string_byte(op, index);
      end
    end
    if (&record.mask) begin
      record.rfo = 1'b0;
      record.be  = '1;
    end else if (cfg.partial) begin
      record.rfo = 1'b0;
      record.be  = record.mask;
    end else begin
      record.rfo = 1'b1;
      record.be  = '1;
    end
    record.state = REC_PENDING;
    return record;
  endfunction

  // ==========================================================================
  // Shared boundary lines
  // ==========================================================================

  function automatic line_t last_line(input op_t op);
    return first_line(op) + line_t'(lines_of(op) - 1);
  endfunction

  // String k + 1 begins in the line in which string k ends, which may be on its byte 63
  function automatic bit shares_line(input op_t earlier, input op_t later);
    if (earlier.length <= 0 || later.length <= 0)
      return 1'b0;
    return first_line(later) == last_line(earlier);
  endfunction

  // Source beats that the string's bytes in its line j come from
  function automatic int beats_in_line(input op_t op, input int j);
    int first;
    int last;
    if (op.kind != REQ_COPY)
      return 0;
    first = (op.offset / BYTES + j) * BYTES - op.offset;
    last  = first + BYTES - 1;
    if (first < 0)
      first = 0;
    if (last > op.length - 1)
      last = op.length - 1;
    return (op.src_start + last) / BYTES - (op.src_start + first) / BYTES + 1;
  endfunction

  // Static rules for one combined line. Late requests, late store data, full slots and interrupts
  // are left to the caller.
  function automatic int pair_rule(input op_t earlier, input cfg_t earlier_cfg, input op_t later,
                                   input cfg_t later_cfg);
    if (earlier_cfg.partial != later_cfg.partial)
      return PAIR_PARTIAL;
    if (lines_of(later) == 1)
      return PAIR_ENDS;
    if (lines_of(earlier) == 1)
      return PAIR_ONE_LINE;
    if (later.offset % BYTES > (earlier.offset + earlier.length - 1) % BYTES + 1)
      return PAIR_GAP;
    if (beats_in_line(earlier, lines_of(earlier) - 1) + beats_in_line(later, 0) >= 4)
      return PAIR_BEATS;
    return PAIR_EITHER;
  endfunction

  // One line with both strings' bytes, the later string's where they overlap. It is requested
  // ownership only and written out with byte enables on the union. Under the rules of pair_rule the
  // earlier string's bytes start at byte 0 and the later string's run to byte 63, so the union is
  // always the whole line.
  function automatic record_t combine_lines(input record_t earlier, input record_t later);
    record_t result;
    result = later;
    result.mask = earlier.mask | later.mask;
    for (int b = 0; b < BYTES; b++)
      if (!later.mask[b])
        result.data[8*b +: 8] = earlier.data[8*b +: 8];
    result.rfo = 1'b0;
    result.be  = result.mask;
    return result;
  endfunction

  // Apply the first bytes of a string to a line image
  function automatic data_t store_bytes(input op_t op, input int bytes, input line_t line,
                                        input data_t image);
    data_t result;
    int index;
    result = image;
    for (int b = 0; b < BYTES; b++) begin
      index = ((line - first_line(op)) * BYTES) + b - op.offset % BYTES;
      if (index >= 0 && index < bytes && index < op.length)
        result[8*b +: 8] = string_byte(op, index);
    end
    return result;
  endfunction

  // The rest of a string after the committed bytes
  function automatic op_t advance(input op_t op, input int bytes);
    op_t result;
    result = op;
    result.offset    = op.offset + bytes;
    result.length    = op.length - bytes;
    result.src_start = op.src_start + bytes;
    if (op.kind == REQ_FILL && op.pattern_len != 0) begin
      for (int b = 0; b < 8; b++)
        result.pattern[8*b +: 8] = (b < op.pattern_len) ?
            op.pattern[8 * ((b + bytes) % op.pattern_len) +: 8] : 8'h00;
    end
    return result;
  endfunction

  // ==========================================================================
  // Fallback
  // ==========================================================================

  // Reasons 1 to 6, in the order of the fallback table
  function automatic int fallback_reason(input op_t op, input cfg_t cfg);
    if (!cfg.enable)
      return FB_DISABLED;
    if (op.kind == REQ_RESERVED)
      return FB_ILLEGAL;
    if (op.kind == REQ_FILL && (op.pattern_len == 0 || op.pattern_len > 8))
      return FB_ILLEGAL;
    if (op.memtype != MEMTYPE_WB)
      return FB_MEMTYPE;
    if (op.fault)
      return FB_FAULT;
    if (op.length < cfg.short_len || op.length == 0)
      return FB_SHORT;
    if (op.offset + op.length > 4096)
      return FB_PAGE;
    return FB_NONE;
  endfunction

  function automatic cfg_t reset_config();
    cfg_t cfg;
    cfg.enable    = 1'b1;
    cfg.partial   = 1'b0;
    cfg.short_len = int'(SHORT_LEN_RESET);
    return cfg;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic op_t fill_op(input logic [27:0] page, input int offset, input int length,
                                  input logic [63:0] pattern, input int pattern_len);
    op_t op;
    op = '{default: 0};
    op.kind        = REQ_FILL;
    op.page        = page;
    op.offset      = offset;
    op.length      = length;
    op.memtype     = MEMTYPE_WB;
    op.pattern     = pattern;
    op.pattern_len = 4'(pattern_len);
    return op;
  endfunction

  function automatic op_t copy_op(input logic [27:0] page, input int offset, input int length,
                                  input int src_offset, input int key);
    op_t op;
    op = '{default: 0};
    op.kind      = REQ_COPY;
    op.page      = page;
    op.offset    = offset;
    op.length    = length;
    op.memtype   = MEMTYPE_WB;
    op.src_start = src_offset;
    op.src_key   = key;
    return op;
  endfunction

  function automatic op_t config_op(input logic [3:0] address, input logic [31:0] value);
    op_t op;
    op = '{default: 0};
    op.kind     = REQ_CONFIG;
    op.cfg_addr = address;
    op.cfg_data = value;
    return op;
  endfunction

endpackage
