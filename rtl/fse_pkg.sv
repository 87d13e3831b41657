// ============================================================================
// fse_pkg.sv : shared constants and encodings
// ============================================================================

package fse_pkg;

  // Sizing
  localparam int LINES_PER_BANK   = 32;
  localparam int BANKS            = 8;
  localparam int COLUMNS          = 4;
  localparam int ENTRY_BITS       = 5;
  localparam int STRING_SLOTS     = 32;
  localparam int SLOT_BITS        = 5;
  localparam int BANK_BITS        = 3;
  localparam int TAG_BITS         = SLOT_BITS + BANK_BITS + ENTRY_BITS;
  localparam int RFO_BUFFERS      = 4;

  // Credits
  localparam int REQ_CREDITS      = 16;
  localparam int WR_CREDITS       = 16;
  localparam int GNT_CREDITS      = 4;

  // Scan
  localparam int SCAN_CHAINS_BANK = 4;
  localparam int SCAN_CHAINS_TOP  = 4;
  localparam int SCAN_CHAINS      = BANKS * SCAN_CHAINS_BANK + SCAN_CHAINS_TOP;

  // Widths
  localparam int ADDR_BITS        = 40;
  localparam int LINE_BITS        = 34;
  localparam int PAGE_BITS        = 28;
  localparam int DATA_BITS        = 512;
  localparam int BYTES            = 64;
  localparam int LENGTH_BITS      = 13;
  localparam int ID_BITS          = 4;

  // Snoop response latency, cycles from snp_valid to snp_rsp_valid
  localparam int SNOOP_LATENCY    = 4;

  // Request types
  localparam logic [1:0] REQ_FILL     = 2'd0;
  localparam logic [1:0] REQ_COPY     = 2'd1;
  localparam logic [1:0] REQ_CONFIG   = 2'd2;
  localparam logic [1:0] REQ_RESERVED = 2'd3;

  // Response status
  localparam logic [1:0] RSP_DONE     = 2'd0;
  localparam logic [1:0] RSP_FALLBACK = 2'd1;
  localparam logic [1:0] RSP_STOPPED  = 2'd2;

  // Fallback reasons
  localparam logic [2:0] FB_NONE      = 3'd0;
  localparam logic [2:0] FB_DISABLED  = 3'd1;
  localparam logic [2:0] FB_ILLEGAL   = 3'd2;
  localparam logic [2:0] FB_MEMTYPE   = 3'd3;
  localparam logic [2:0] FB_FAULT     = 3'd4;
  localparam logic [2:0] FB_SHORT     = 3'd5;
  localparam logic [2:0] FB_PAGE      = 3'd6;
  localparam logic [2:0] FB_ORDER     = 3'd7;

  // Memory type
  localparam logic [2:0] MEMTYPE_WB   = 3'd6;

  // Request kinds
  localparam logic KIND_OWN = 1'b0;
  localparam logic KIND_RFO = 1'b1;

  // Configuration registers
  localparam logic [3:0] CFG_CTRL      = 4'd0;
  localparam logic [3:0] CFG_SHORT_LEN = 4'd1;
  localparam logic [12:0] SHORT_LEN_RESET = 13'd128;

  // Bank of a line: bits [2:0] with bit 2 inverted on odd page parity
  function automatic logic [2:0] bank_of(input logic [LINE_BITS-1:0] line);
    logic parity;
    parity = ^line[LINE_BITS-1:6];
    return {line[2] ^ parity, line[1:0]};
  endfunction

  // Top-level fields
  localparam int OFFSET_BITS      = 12;
  localparam int INDEX_BITS       = 6;
  localparam int PATTERN_BITS     = 64;
  localparam int PAGE_BYTES       = 4096;
  localparam int BEAT_SLOTS       = 3;

  // Fill pattern rotated within its length. Byte k of the result is byte
  // (k + amount) mod (last + 1) of the pattern, for k up to last.
  function automatic logic [PATTERN_BITS-1:0] rotate_pattern(input logic [PATTERN_BITS-1:0] pattern,
                                                             input logic [2:0]              amount,
                                                             input logic [2:0]              last);
    logic [PATTERN_BITS-1:0] result;
    logic [3:0]              index;
    for (int k = 0; k < 8; k++) begin
      index = 4'(k) + {1'b0, amount};
      if (index > {1'b0, last})
        index = index - {1'b0, last} - 4'd1;
      result[k*8 +: 8] = pattern[index[2:0]*8 +: 8];
    end
    return result;
  endfunction

endpackage
