// ============================================================================
// fse_checkpoint.sv : string slots, responses, interrupt and restart point
// ============================================================================

module fse_checkpoint
  import fse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Lines sent to the banks
  input  logic                    go,
  input  logic [SLOT_BITS-1:0]    line_string,
  input  logic                    line_final,
  input  logic                    line_opens,
  input  logic                    line_combined,
  input  logic [ID_BITS-1:0]      string_id,
  input  logic [LENGTH_BITS-1:0]  string_length,
  input  logic [ID_BITS-1:0]      next_id,
  input  logic [LENGTH_BITS-1:0]  next_length,

  // Lines that have left the write-out port
  input  logic                    written_valid,
  input  logic [SLOT_BITS-1:0]    written_string,
  input  logic                    written_combined,

  // String stopped by an interrupt
  input  logic                    stop,
  input  logic [SLOT_BITS-1:0]    stop_slot,
  input  logic [LENGTH_BITS-1:0]  stop_bytes,

  // Answers from the head of the splitter
  input  logic                    answer_valid,
  input  logic [1:0]              answer_status,
  input  logic [2:0]              answer_reason,
  input  logic [ID_BITS-1:0]      answer_id,

  // Slot state
  output logic [SLOT_BITS-1:0]    slot_free_index,
  output logic                    slots_full,
  output logic                    slots_empty,
  output logic [STRING_SLOTS-1:0] slot_live,
  output logic [STRING_SLOTS-1:0] slot_cut,
  output logic [SLOT_BITS-1:0]    slot_head,

  // Interrupt port
  input  logic                    intr_req,
  output logic                    intr_ack,
  output logic [LENGTH_BITS-1:0]  intr_bytes,
  output logic                    interrupt,
  input  logic                    engine_busy,

  // Response port
  output logic                    rsp_valid,
  output logic [ID_BITS-1:0]      rsp_id,
  output logic [1:0]              rsp_status,
  output logic [2:0]              rsp_reason,
  output logic [LENGTH_BITS-1:0]  rsp_bytes
);

  // ==========================================================================
  // String slots
  // ==========================================================================

  logic [STRING_SLOTS-1:0][6:0]             line_count;
  logic [STRING_SLOTS-1:0]                  cut_done;
  logic [STRING_SLOTS-1:0]                  finished;
  logic [STRING_SLOTS-1:0]                  stopped;
  logic [STRING_SLOTS-1:0][ID_BITS-1:0]     slot_id;
  logic [STRING_SLOTS-1:0][LENGTH_BITS-1:0] slot_bytes;
  logic [SLOT_BITS-1:0]                     head_index;
  logic [SLOT_BITS-1:0]                     tail_index;
  logic [SLOT_BITS:0]                       occupied;
  logic                                     opening;
  logic                                     head_ready;
  logic [STRING_SLOTS-1:0]                  sent_hit;
  logic [STRING_SLOTS-1:0]                  written_hit;
  logic [ID_BITS-1:0]                       open_id;
  logic [LENGTH_BITS-1:0]                   open_length;

  // A combined line is the last line of a started string and opens the
  // next string's slot, the slot after its own
  assign opening         = go & (line_opens | line_combined);
  assign head_ready      = ~slots_empty & finished[head_index];
  assign slot_free_index = tail_index;
  assign slots_full      = occupied == (SLOT_BITS+1)'(STRING_SLOTS);
  assign slots_empty     = occupied == '0;
  assign slot_cut        = cut_done;
  assign slot_head       = head_index;
  assign open_id         = line_combined ? next_id : string_id;
  assign open_length     = line_combined ? next_length : string_length;

  // A combined line counts in its own slot and the next one
  logic [STRING_SLOTS-1:0] string_onehot;
  logic [STRING_SLOTS-1:0] written_onehot;

  assign string_onehot  = STRING_SLOTS'(1) << line_string;
  assign written_onehot = STRING_SLOTS'(1) << written_string;

  always_comb begin
    for (int slot = 0; slot < STRING_SLOTS; slot++) begin
      sent_hit[slot]    = string_onehot[slot]
                       || (line_combined && string_onehot[(slot + STRING_SLOTS - 1) % STRING_SLOTS]);
      written_hit[slot] = written_onehot[slot]
                       || (written_combined && written_onehot[(slot + STRING_SLOTS - 1) % STRING_SLOTS]);
    end
  end

  for (genvar slot = 0; slot < STRING_SLOTS; slot++) begin : g_slot
    logic       sent;
    logic       written;
    logic       opened;
    logic       stopping;
    logic [6:0] count_up;
    logic [6:0] count_down;
    logic [6:0] count_next;
    logic       empty_next;
    logic       cut_next;

    assign sent     = go && sent_hit[slot];
    assign written  = written_valid && written_hit[slot];
    assign opened   = opening && tail_index == SLOT_BITS'(slot);
    assign stopping = stop && stop_slot == SLOT_BITS'(slot);

    // Lines sent and not yet written out. The outcomes are formed ahead of
    // the line sent, which arrives late.
    assign count_up   = line_count[slot] + 7'd1;
    assign count_down = line_count[slot] - 7'd1;

    always_comb begin
      if (sent && !written) begin
        count_next = count_up;
        empty_next = 1'b0;
      end else if (written && !sent) begin
        count_next = count_down;
        empty_next = line_count[slot] == 7'd1;
      end else begin
        count_next = line_count[slot];
        empty_next = line_count[slot] == 7'd0;
      end
    end

    // The slot that a combined line opens goes on past that line
    always_comb begin
      if (opened)
        cut_next = line_final && !line_combined;
      else if (stopping || (sent && line_final))
        cut_next = 1'b1;
      else
        cut_next = cut_done[slot];
    end

    // A slot is finished once cut and written out, which the response
    // logic reads from a register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_count[slot] <= 7'd0;
        cut_done[slot]   <= 1'b0;
        finished[slot]   <= 1'b0;
      end else begin
        line_count[slot] <= count_next;
        cut_done[slot]   <= cut_next;
        finished[slot]   <= cut_next && empty_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_live[slot] <= 1'b0;
      else if (opened)
        slot_live[slot] <= 1'b1;
      else if (head_ready && head_index == SLOT_BITS'(slot))
        slot_live[slot] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        stopped[slot] <= 1'b0;
      else if (opened)
        stopped[slot] <= 1'b0;
      else if (stopping)
        stopped[slot] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (opened)
        slot_id[slot] <= open_id;
    end

    always_ff @(posedge clk) begin
      if (opened)
        slot_bytes[slot] <= open_length;
      else if (stopping)
        slot_bytes[slot] <= stop_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
      tail_index <= '0;
      occupied   <= '0;
    end else begin
      head_index <= head_index + SLOT_BITS'(head_ready);
      tail_index <= tail_index + SLOT_BITS'(opening);
      occupied   <= occupied + (SLOT_BITS+1)'(opening) - (SLOT_BITS+1)'(head_ready);
    end
  end

  // ==========================================================================
  // Response port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= head_ready | answer_valid;
  end

  always_ff @(posedge clk) begin
    if (head_ready) begin
      rsp_id     <= slot_id[head_index];
      rsp_status <= stopped[head_index] ? RSP_STOPPED : RSP_DONE;
      rsp_reason <= FB_NONE;
      rsp_bytes  <= slot_bytes[head_index];
    end else begin
      rsp_id     <= answer_id;
      rsp_status <= answer_status;
      rsp_reason <= answer_reason;
      rsp_bytes  <= '0;
    end
  end

  // ==========================================================================
  // Interrupt port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interrupt <= 1'b0;
      intr_ack  <= 1'b0;
    end else begin
      interrupt <= intr_req;
      intr_ack  <= intr_req & interrupt & slots_empty & ~engine_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!interrupt)
      intr_bytes <= '0;
    else if (stop)
      intr_bytes <= stop_bytes;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  int reset_cycles = 0;

  // Registers start unknown or random, and so does the reset pipeline, so
  // the checks wait until this unit's reset has been held for eight cycles
  always @(posedge clk) begin
    if (rst_n !== 1'b0)
      reset_cycles <= 0;
    else if (reset_cycles < 8)
      reset_cycles <= reset_cycles + 1;
    if (reset_cycles >= 7 && rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  a_one_response : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(head_ready && answer_valid));

  a_slot_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    opening |-> !slots_full);

  // A combined line is sent in a live slot and opens the one after it, and
  // its beat leaves while both are live
  a_combined_open : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    go && line_combined |-> !line_opens && line_final && slot_live[line_string]
                            && line_string + SLOT_BITS'(1) == tail_index);

  a_combined_written : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    written_valid && written_combined |-> slot_live[written_string] && slot_live[written_string + SLOT_BITS'(1)]);

  // Counts never run below zero, and a beat leaves only from a slot that
  // counts it
  logic [STRING_SLOTS-1:0] underflow;

  always_comb begin
    for (int slot = 0; slot < STRING_SLOTS; slot++) begin
      underflow[slot] = written_valid && written_hit[slot] && line_count[slot] == 7'd0
                     && !(go && sent_hit[slot]);
    end
  end

  a_count_floor : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    underflow == '0);
`endif

endmodule
