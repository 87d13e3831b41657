// ============================================================================
// fse_bank_drain.sv : grant buffers, line read, merge and write-out
// ============================================================================

module fse_bank_drain
  import fse_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  // Grant buffers
  input  logic                                         reserve,
  input  logic                                         reserve_closed,
  output logic [$clog2(RFO_BUFFERS)-1:0]               free_buffer,
  output logic                                         closed_room,
  input  logic                                         gnt_valid,
  input  logic [ENTRY_BITS-1:0]                        gnt_entry,
  input  logic [DATA_BITS-1:0]                         gnt_data,

  // Entry contents
  input  logic [LINES_PER_BANK-1:0][LINE_BITS-1:0]     entry_line,
  input  logic [LINES_PER_BANK-1:0][$clog2(BYTES)-1:0] entry_first,
  input  logic [LINES_PER_BANK-1:0][$clog2(BYTES)-1:0] entry_last,
  input  logic [LINES_PER_BANK-1:0]                    entry_kind,
  input  logic [LINES_PER_BANK-1:0][SLOT_BITS-1:0]     entry_string,
  input  logic [LINES_PER_BANK-1:0]                    entry_combined,
  input  logic [LINES_PER_BANK-1:0][$clog2(RFO_BUFFERS)-1:0] entry_buffer,

  // Slot and SRAM read
  input  logic                                         slot_grant,
  input  logic [ENTRY_BITS-1:0]                        slot_entry,
  input  logic [STRING_SLOTS-1:0]                      wo_open,
  output logic                                         read_enable,
  output logic [ENTRY_BITS:0]                          read_address,
  input  logic [DATA_BITS/2-1:0]                       sram_read_data,

  // Write-out register
  output logic                                         wo_valid,
  output logic [ENTRY_BITS-1:0]                        wo_entry,
  output logic                                         wo_rfo,
  output logic [SLOT_BITS-1:0]                         wo_string,
  output logic                                         wo_combined,
  output logic [LINE_BITS-1:0]                         wo_line,
  output logic [DATA_BITS-1:0]                         wo_data,
  output logic [BYTES-1:0]                             wo_be
);

  localparam int BUFFER_BITS = $clog2(RFO_BUFFERS);
  localparam int WORD_BITS   = DATA_BITS / 2;
  localparam int WORD_BYTES  = BYTES / 2;

  logic [RFO_BUFFERS-1:0]                  buffer_free_q;
  logic [RFO_BUFFERS-1:0]                  buffer_closed_q;
  logic [RFO_BUFFERS-1:0]                  buffer_release;
  logic [RFO_BUFFERS-1:0]                  buffer_load;
  logic [RFO_BUFFERS-1:0][DATA_BITS-1:0]   buffer_data;

  logic                                    read_high_q;
  logic                                    merge_high_q;
  logic [ENTRY_BITS-1:0]                   drain_entry_q;

  logic                                    drain_rfo;
  logic                                    drain_combined;
  logic [BUFFER_BITS-1:0]                  drain_buffer;
  logic [BYTES-1:0]                        mask;
  logic [DATA_BITS-1:0]                    buffer_line;
  logic [DATA_BITS-1:0]                    fill;
  logic [WORD_BITS-1:0]                    low_merged;
  logic [WORD_BITS-1:0]                    high_merged;
  logic [WORD_BITS-1:0]                    low_q;

  logic                                    low_clk;
  logic                                    out_clk;

  // --------------------------------------------------------------------------
  // Grant buffers
  // --------------------------------------------------------------------------

  always_comb begin
    free_buffer = '0;
    for (int b = RFO_BUFFERS - 1; b >= 0; b--) begin
      if (buffer_free_q[b]) begin
        free_buffer = BUFFER_BITS'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < RFO_BUFFERS; b++) begin
      buffer_release[b] = merge_high_q && drain_rfo && drain_buffer == BUFFER_BITS'(b);
    end
  end

  // Reserved with the request, freed once the merge has read it
  always_ff @(posedge clk) begin
    for (int b = 0; b < RFO_BUFFERS; b++) begin
      if (reset) begin
        buffer_free_q[b] <= 1'b1;
      end else if (reserve && free_buffer == BUFFER_BITS'(b)) begin
        buffer_free_q[b] <= 1'b0;
      end else if (buffer_release[b]) begin
        buffer_free_q[b] <= 1'b1;
      end
    end
  end

  // Buffers held by lines whose strings were not open at the request. One
  // buffer is kept free of them, so that an older string's ragged line can
  // always be requested.
  always_ff @(posedge clk) begin
    for (int b = 0; b < RFO_BUFFERS; b++) begin
      if (reset) begin
        buffer_closed_q[b] <= 1'b0;
      end else if (reserve && free_buffer == BUFFER_BITS'(b)) begin
        buffer_closed_q[b] <= reserve_closed;
      end else if (buffer_release[b]) begin
        buffer_closed_q[b] <= 1'b0;
      end
    end
  end

  assign closed_room = $countones(buffer_closed_q) < RFO_BUFFERS - 1;

  always_comb begin
    for (int b = 0; b < RFO_BUFFERS; b++) begin
      buffer_load[b] = gnt_valid
                     && entry_kind[gnt_entry] == KIND_RFO
                     && entry_buffer[gnt_entry] == BUFFER_BITS'(b);
    end
  end

  for (genvar b = 0; b < RFO_BUFFERS; b++) begin : g_buffer

    logic                  buffer_clk;
    logic [DATA_BITS-1:0]  buffer_q;

    fse_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (buffer_load[b]),
      .test_enable (scan_en),
      .clk_out     (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q <= gnt_data;
    end

    assign buffer_data[b] = buffer_q;

  end

  // --------------------------------------------------------------------------
  // Line read
  // --------------------------------------------------------------------------

  // Word 2e in the slot cycle, word 2e+1 in the next
  always_ff @(posedge clk) begin
    if (reset) begin
      read_high_q  <= 1'b0;
      merge_high_q <= 1'b0;
    end else begin
      read_high_q  <= slot_grant;
      merge_high_q <= read_high_q;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_grant) begin
      drain_entry_q <= slot_entry;
    end
  end

  assign read_enable  = slot_grant || read_high_q;
  assign read_address = read_high_q ? {drain_entry_q, 1'b1} : {slot_entry, 1'b0};

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  // The entry stays unchanged until its release, which comes after the beat.
  // A combined line's entry keeps the slot after its own.
  assign drain_rfo      = entry_kind[drain_entry_q] == KIND_RFO;
  assign drain_combined = entry_combined[drain_entry_q];
  assign drain_buffer   = entry_buffer[drain_entry_q];

  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      mask[i] = i >= int'(entry_first[drain_entry_q]) && i <= int'(entry_last[drain_entry_q]);
    end
  end

  // Bytes outside the string come from the grant, or are zero. The buffer
  // is selected by compare, so that the unused fourth code reads zero.
  always_comb begin
    buffer_line = '0;
    for (int b = 0; b < RFO_BUFFERS; b++) begin
      if (drain_buffer == BUFFER_BITS'(b)) begin
        buffer_line = buffer_data[b];
      end
    end
  end

  assign fill = drain_rfo ? buffer_line : '0;

  always_comb begin
    for (int i = 0; i < WORD_BYTES; i++) begin
      low_merged[8*i +: 8]  = mask[i] ? sram_read_data[8*i +: 8] : fill[8*i +: 8];
      high_merged[8*i +: 8] = mask[WORD_BYTES + i] ? sram_read_data[8*i +: 8]
                                                   : fill[WORD_BITS + 8*i +: 8];
    end
  end

  fse_clock_gate u_low_gate (
    .clk_in      (clk),
    .enable      (read_high_q),
    .test_enable (scan_en),
    .clk_out     (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= low_merged;
  end

  // --------------------------------------------------------------------------
  // Write-out register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      wo_valid <= 1'b0;
    end else begin
      wo_valid <= merge_high_q;
    end
  end

  // Loaded with the beat, then with zero. The reset term clears the
  // register once, so the OR chain sees zero before the first beat.
  fse_clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (merge_high_q || wo_valid || reset),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (merge_high_q) begin
      wo_entry    <= drain_entry_q;
      wo_rfo      <= drain_rfo;
      wo_string   <= entry_string[drain_entry_q] - SLOT_BITS'(drain_combined);
      wo_combined <= drain_combined;
      wo_line     <= entry_line[drain_entry_q];
      wo_data     <= {high_merged, low_q};
      wo_be       <= drain_rfo ? '1 : mask;
    end else begin
      wo_entry    <= '0;
      wo_rfo      <= 1'b0;
      wo_string   <= '0;
      wo_combined <= 1'b0;
      wo_line     <= '0;
      wo_data     <= '0;
      wo_be       <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Tracker rules
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  int reset_cycles = 0;

  // Registers start unknown or random, and so does the reset pipeline, so
  // the checks wait until this unit's reset has been held for eight cycles
  always @(posedge clk) begin
    if (reset !== 1'b1)
      reset_cycles <= 0;
    else if (reset_cycles < 8)
      reset_cycles <= reset_cycles + 1;
    if (reset_cycles >= 7 && reset === 1'b1)
      reset_seen <= 1'b1;
  end

  a_buffer_free: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    reserve |-> |buffer_free_q);

  a_closed_room: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    reserve && reserve_closed |-> closed_room);

  a_closed_limit: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    $countones(buffer_closed_q) <= RFO_BUFFERS - 1);

  a_slot_spacing: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    slot_grant |-> !read_high_q);

  // The input register of wo_open is read here by the checks alone. A beat
  // is checked against the register as it stood at its slot grant, three
  // cycles before, because a reset clears the tracker's wo_open before it
  // reaches the far banks, under beats already granted.
  a_beat_open: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    wo_valid |-> $past(wo_open, 3)[wo_string + SLOT_BITS'(wo_combined)]);

  // A combined line holds no grant buffer
  a_combined_own: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    wo_valid && wo_combined |-> !wo_rfo);
`endif

endmodule
