// ============================================================================
// vsa_feeder.sv
// Residue batch buffers and fold sequencing
// ============================================================================

module vsa_feeder
  import vsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Residue stream
  input  logic                res_valid,
  output logic                res_ready,
  input  logic                res_last,
  input  logic [63:0]         res_data,

  // Settings and interlocks
  input  logic [9:0]          model_len,
  input  logic                stream_hold,
  input  logic                loader_writing,
  input  logic [1:0]          credit_return,

  // Slot towards the array boundary
  output logic                slot_valid,
  output logic                slot_start,
  output logic [CODE_W-1:0]   slot_code,
  output logic                slot_first_fold,
  output logic                slot_bank,
  output logic                slot_last,
  output logic                slot_final,

  // Fold buffer read request
  output logic                fold_read,
  output logic [9:0]          fold_read_addr,

  // Broadcast request
  output logic                broadcast_start,
  output logic [9:0]          broadcast_base,

  // Status
  output logic                busy,
  output logic                batch_issued,
  output logic                overflow_set
);

  // Every fold, the gap included, spans at least 48 slots with six tiles.
  // A residue's fold buffer read then comes after the write of its previous
  // fold, and one broadcast ends before the next begins.
  localparam int BATCH_LIMIT = 1024;
  localparam int GAP         = NUM_TILES;
  localparam int FOLD_MIN    = NUM_PES + NUM_TILES;
  localparam int CREDITS     = 16;
  localparam int QUEUE_DEPTH = 5;

  // ==========================================================================
  // Stream input
  // ==========================================================================

  logic        in_valid_q;
  logic        in_last_q;
  logic [63:0] in_data_q;
  logic        ready_q;
  logic        accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      in_valid_q <= res_valid;
      ready_q    <= res_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_last_q <= res_last;
    in_data_q <= res_data;
  end

  assign accepted = in_valid_q && ready_q;

  // Present bits of the incoming word
  logic [7:0] in_mask;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      in_mask[slot] = in_data_q[8*slot+7];
    end
  end

  // ==========================================================================
  // Word holding registers
  // ==========================================================================

  // The head word drains up to two residues per cycle; the second register
  // takes a word that arrives while the head is still draining.
  logic        head_valid;
  logic        head_last;
  logic [7:0]  head_mask;
  logic [63:0] head_data;
  logic        next_valid;
  logic        next_last;
  logic [7:0]  next_mask;
  logic [63:0] next_data;

  // Fill state
  logic        fill_buffer;
  logic [10:0] fill_count;
  logic        odd_valid;
  logic [5:0]  odd_residue;
  logic [1:0]  buffer_full;
  logic [10:0] buffer_count [2];
  logic        batch_open;

  // ==========================================================================
  // Compaction
  // ==========================================================================

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (mask[slot]) begin
        index = 3'(slot);
      end
    end
    return index;
  endfunction

  // Start flag and code; the present and reserved bits stay behind
  function automatic logic [5:0] residue_of(input logic [63:0] data, input logic [2:0] slot);
    return {data[{slot, 3'b110}], data[{slot, 3'b000} +: 5]};
  endfunction

  logic [2:0]  first_slot;
  logic [7:0]  after_first;
  logic [2:0]  second_slot;
  logic        have_first;
  logic        have_second;
  logic [5:0]  first_residue;
  logic [5:0]  second_residue;

  assign first_slot     = lowest(head_mask);
  assign after_first    = head_mask & ~(8'd1 << first_slot);
  assign second_slot    = lowest(after_first);
  assign have_first     = |head_mask;
  assign have_second    = |after_first;
  assign first_residue  = residue_of(head_data, first_slot);
  assign second_residue = residue_of(head_data, second_slot);

  // Drain step
  logic        drain;
  logic        write_pair;
  logic [5:0]  write_low;
  logic [5:0]  write_high;
  logic [1:0]  write_count;
  logic [7:0]  head_mask_next;
  logic        odd_valid_next;
  logic        drop;
  logic        head_done;
  logic        batch_end;

  assign drain = head_valid && !buffer_full[fill_buffer];

  always_comb begin
    write_pair     = 1'b0;
    write_low      = odd_residue;
    write_high     = 6'd0;
    write_count    = 2'd0;
    head_mask_next = head_mask;
    odd_valid_next = odd_valid;
    drop           = 1'b0;
    if (drain) begin
      if (fill_count == 11'(BATCH_LIMIT)) begin
        drop           = have_first;
        head_mask_next = 8'd0;
      end else if (odd_valid && have_first) begin
        write_pair     = 1'b1;
        write_high     = first_residue;
        write_count    = 2'd2;
        head_mask_next = after_first;
        odd_valid_next = 1'b0;
      end else if (have_second) begin
        write_pair     = 1'b1;
        write_low      = first_residue;
        write_high     = second_residue;
        write_count    = 2'd2;
        head_mask_next = after_first & ~(8'd1 << second_slot);
      end else if (have_first && head_last) begin
        write_pair     = 1'b1;
        write_low      = first_residue;
        write_count    = 2'd1;
        head_mask_next = 8'd0;
      end else if (have_first) begin
        head_mask_next = 8'd0;
        odd_valid_next = 1'b1;
      end else if (odd_valid && head_last) begin
        write_pair     = 1'b1;
        write_count    = 2'd1;
        odd_valid_next = 1'b0;
      end
    end
  end

  assign head_done = drain && (head_mask_next == 8'd0);
  assign batch_end = head_done && head_last;

  // ==========================================================================
  // Word registers and fill state
  // ==========================================================================

  logic head_free;

  assign head_free = !head_valid || head_done;

  logic       head_valid_next;
  logic [7:0] head_mask_load;
  logic       next_valid_next;

  always_comb begin
    head_valid_next = head_valid;
    head_mask_load  = head_mask_next;
    next_valid_next = next_valid;
    if (head_free) begin
      if (next_valid) begin
        head_valid_next = 1'b1;
        head_mask_load  = next_mask;
        next_valid_next = accepted;
      end else begin
        head_valid_next = accepted;
        head_mask_load  = in_mask;
      end
    end else if (accepted) begin
      next_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_mask  <= 8'd0;
      next_valid <= 1'b0;
      next_mask  <= 8'd0;
    end else begin
      head_valid <= head_valid_next;
      head_mask  <= head_mask_load;
      next_valid <= next_valid_next;
      if (accepted) begin
        next_mask <= in_mask;
      end
    end
  end

  logic head_clk;
  logic next_clk;

  vsa_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  vsa_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_last <= next_valid ? next_last : in_last_q;
    head_data <= next_valid ? next_data : in_data_q;
  end

  // A word that is not accepted leaves this register unused.
  always_ff @(posedge next_clk) begin
    next_last <= in_last_q;
    next_data <= in_data_q;
  end

  always_ff @(posedge clk) begin
    if (drain && !odd_valid && have_first && !have_second && !head_last) begin
      odd_residue <= first_residue;
    end
  end

  // Batch open from its first word until its last word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
    end else if (accepted) begin
      batch_open <= !in_last_q;
    end
  end

  // ==========================================================================
  // Issue sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_GAP,
    ISSUE_RUN
  } issue_state_t;

  issue_state_t issue_state;
  logic         issue_buffer;
  logic [10:0]  batch_count;
  logic [9:0]   fold_base;
  logic [10:0]  residue;
  logic [5:0]   slot_count;
  logic [2:0]   gap_count;
  logic [4:0]   credits;
  logic [1:0]   closes;
  logic         final_fold;
  logic         first_fold;

  logic         fold_done;
  logic         credit_ok;
  logic [2:0]   queue_count;
  logic         head_start;
  logic [4:0]   head_code;
  logic         issue_now;
  logic         start_batch;
  logic         next_batch_ready;
  logic         batch_done;
  logic         next_fold;
  logic [9:0]   next_base;

  assign final_fold       = (11'(fold_base) + 11'(NUM_PES)) >= 11'(model_len);
  assign first_fold       = (fold_base == 10'd0);
  assign closes           = 2'(head_start && (residue != 11'd0)) + 2'(residue + 11'd1 == batch_count);
  assign credit_ok        = !final_fold || (credits >= 5'(closes));
  assign fold_done        = (residue == batch_count) && (slot_count >= 6'(FOLD_MIN));
  assign issue_now        = (issue_state == ISSUE_RUN) && !fold_done && (residue != batch_count) && (queue_count != 3'd0) && credit_ok;
  assign batch_done       = (issue_state == ISSUE_RUN) && fold_done && final_fold;
  assign next_fold        = (issue_state == ISSUE_RUN) && fold_done && !final_fold;
  assign next_batch_ready = buffer_full[!issue_buffer] && !loader_writing;
  assign start_batch      = ((issue_state == ISSUE_IDLE) && buffer_full[issue_buffer] && !loader_writing)
                         || (batch_done && next_batch_ready);
  assign next_base        = next_fold ? fold_base + 10'(NUM_PES) : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state  <= ISSUE_IDLE;
      issue_buffer <= 1'b0;
      batch_count  <= 11'd0;
      fold_base    <= 10'd0;
      residue      <= 11'd0;
      slot_count   <= 6'd0;
      gap_count    <= 3'd0;
    end else begin
      if (start_batch || next_fold) begin
        issue_state <= ISSUE_GAP;
        fold_base   <= next_base;
        gap_count   <= 3'd1;
      end else if (batch_done) begin
        issue_state <= ISSUE_IDLE;
      end else if (issue_state == ISSUE_GAP) begin
        gap_count <= gap_count + 3'd1;
        if (gap_count == 3'(GAP - 1)) begin
          issue_state <= ISSUE_RUN;
          residue     <= 11'd0;
          slot_count  <= 6'd0;
        end
      end else if (issue_state == ISSUE_RUN) begin
        if (issue_now) begin
          residue <= residue + 11'd1;
        end
        if (slot_count != 6'(FOLD_MIN)) begin
          slot_count <= slot_count + 6'd1;
        end
      end
      if (batch_done) begin
        issue_buffer <= !issue_buffer;
      end
      if (start_batch) begin
        batch_count <= batch_done ? buffer_count[!issue_buffer] : buffer_count[issue_buffer];
      end
    end
  end

  // ==========================================================================
  // Buffers state
  // ==========================================================================

  logic commit;

  assign commit = batch_end && (fill_count + 11'(write_count) != 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer  <= 1'b0;
      fill_count   <= 11'd0;
      odd_valid    <= 1'b0;
      buffer_full  <= 2'b00;
      batch_issued <= 1'b0;
      overflow_set <= 1'b0;
    end else begin
      odd_valid    <= odd_valid_next;
      batch_issued <= batch_done;
      overflow_set <= drop;
      if (batch_end) begin
        fill_count <= 11'd0;
      end else begin
        fill_count <= fill_count + 11'(write_count);
      end
      if (commit) begin
        fill_buffer <= !fill_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (commit && (fill_buffer == buffer[0])) begin
          buffer_full[buffer] <= 1'b1;
        end else if (batch_done && (issue_buffer == buffer[0])) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  logic count_clk;

  vsa_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    buffer_count[fill_buffer] <= fill_count + 11'(write_count);
  end

  // ==========================================================================
  // Slot register
  // ==========================================================================

  logic        issued_valid;
  logic [9:0]  issued_residue;
  logic        issued_first_fold;
  logic        issued_last;
  logic        issued_final;
  logic        issued_start;
  logic [4:0]  issued_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid    <= 1'b0;
      broadcast_start <= 1'b0;
    end else begin
      issued_valid    <= issue_now;
      broadcast_start <= start_batch || next_fold;
    end
  end

  always_ff @(posedge clk) begin
    issued_residue    <= residue[9:0];
    issued_first_fold <= first_fold;
    issued_last       <= (residue + 11'd1 == batch_count);
    issued_final      <= final_fold;
    issued_start      <= head_start || (residue == 11'd0);
    issued_code       <= head_code;
    broadcast_base    <= next_base;
  end

  // ==========================================================================
  // Residue fetch
  // ==========================================================================

  // Residues are read ahead of issue into a short queue, so the issue gate
  // sees the start flag of the residue it issues and takes exactly the
  // credits that the residue needs. The queue is empty and no read is in
  // flight when a fold ends, because the fetch stops at the batch count.
  logic [10:0] fetch_residue;
  logic        fetch_now;
  logic        access_valid;
  logic        access_half;
  logic        access_buffer;
  logic        output_valid;
  logic        output_half;
  logic        output_buffer;
  logic        held_valid;
  logic        held_half;
  logic        held_buffer;
  logic [2:0]  fetch_pending;
  logic [5:0]  held_residue;
  logic [5:0]  queue [QUEUE_DEPTH];

  assign fetch_pending = queue_count + 3'(access_valid) + 3'(output_valid) + 3'(held_valid);
  assign fetch_now     = (issue_state != ISSUE_IDLE) && !start_batch && !next_fold
                      && (fetch_residue != batch_count) && (fetch_pending < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_residue <= 11'd0;
      access_valid  <= 1'b0;
      output_valid  <= 1'b0;
      held_valid    <= 1'b0;
      queue_count   <= 3'd0;
    end else begin
      if (start_batch || next_fold) begin
        fetch_residue <= 11'd0;
      end else if (fetch_now) begin
        fetch_residue <= fetch_residue + 11'd1;
      end
      access_valid <= fetch_now;
      output_valid <= access_valid;
      held_valid   <= output_valid;
      queue_count  <= queue_count + 3'(held_valid) - 3'(issue_now);
    end
  end

  always_ff @(posedge clk) begin
    access_half   <= fetch_residue[0];
    access_buffer <= issue_buffer;
    output_half   <= access_half;
    output_buffer <= access_buffer;
    held_half     <= output_half;
    held_buffer   <= output_buffer;
  end

  // Shift queue, head in entry 0
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (held_valid && (entry == int'(queue_count) - int'(issue_now))) begin
        queue[entry] <= held_residue;
      end else if (issue_now && (entry + 1 < QUEUE_DEPTH)) begin
        queue[entry] <= queue[(entry + 1) % QUEUE_DEPTH];
      end
    end
  end

  assign head_start = queue[0][5];
  assign head_code  = queue[0][4:0];

  // ==========================================================================
  // Batch buffers
  // ==========================================================================

  // Fill writes and fetch reads never meet on one buffer: the fill side
  // takes only the buffer that is not full, the fetch side only a full one.
  logic        sram_enable [2];
  logic        sram_write  [2];
  logic [8:0]  sram_addr   [2];
  logic [15:0] sram_wdata  [2];
  logic [15:0] sram_rdata  [2];
  logic [15:0] capture     [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        sram_enable[buffer] <= 1'b0;
        sram_write[buffer]  <= 1'b0;
      end
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        sram_enable[buffer] <= (write_pair && (fill_buffer == buffer[0])) || (fetch_now && (issue_buffer == buffer[0]));
        sram_write[buffer]  <= write_pair && (fill_buffer == buffer[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (write_pair && (fill_buffer == buffer[0])) begin
        sram_addr[buffer] <= fill_count[9:1];
      end else if (fetch_now && (issue_buffer == buffer[0])) begin
        sram_addr[buffer] <= fetch_residue[9:1];
      end
    end
  end

  // Write data of both buffers; each keeps its own write condition
  logic wdata_clk;

  vsa_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_pair),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (fill_buffer == buffer[0]) begin
        sram_wdata[buffer] <= {1'b0, write_high[5], 1'b0, write_high[4:0], 1'b0, write_low[5], 1'b0, write_low[4:0]};
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    vsa_sram_sp512x16 u_sram (
      .clk        (clk),
      .enable     (sram_enable[buffer]),
      .write      (sram_write[buffer]),
      .addr       (sram_addr[buffer]),
      .write_data (sram_wdata[buffer]),
      .read_data  (sram_rdata[buffer])
    );
  end

  // Capture at the macro pins
  always_ff @(posedge clk) begin
    capture[0] <= sram_rdata[0];
    capture[1] <= sram_rdata[1];
  end

  logic [15:0] held_word;

  assign held_word    = capture[held_buffer];
  assign held_residue = held_half ? {held_word[14], held_word[12:8]} : {held_word[6], held_word[4:0]};

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  // Issued residues wait four cycles beside the fold buffer read, which
  // starts in the pins stage.

  logic       pins_valid;
  logic [9:0] pins_residue;
  logic       pins_first_fold;
  logic       pins_last;
  logic       pins_final;
  logic       pins_start;
  logic [4:0] pins_code;
  logic       macro_valid;
  logic [9:0] macro_residue;
  logic       macro_first_fold;
  logic       macro_last;
  logic       macro_final;
  logic       macro_start;
  logic [4:0] macro_code;
  logic       captured_valid;
  logic       captured_start;
  logic [4:0] captured_code;
  logic       captured_bank;
  logic       captured_first_fold;
  logic       captured_last;
  logic       captured_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_valid     <= 1'b0;
      macro_valid    <= 1'b0;
      captured_valid <= 1'b0;
      fold_read      <= 1'b0;
    end else begin
      pins_valid     <= issued_valid;
      macro_valid    <= pins_valid;
      captured_valid <= macro_valid;
      fold_read      <= pins_valid && !pins_first_fold;
    end
  end

  always_ff @(posedge clk) begin
    pins_residue        <= issued_residue;
    pins_start          <= issued_start;
    pins_code           <= issued_code;
    pins_first_fold     <= issued_first_fold;
    pins_last           <= issued_last;
    pins_final          <= issued_final;
    macro_residue       <= pins_residue;
    macro_start         <= pins_start;
    macro_code          <= pins_code;
    macro_first_fold    <= pins_first_fold;
    macro_last          <= pins_last;
    macro_final         <= pins_final;
    fold_read_addr      <= pins_residue;
    captured_start      <= macro_start;
    captured_code       <= macro_code;
    captured_bank       <= macro_residue[9];
    captured_first_fold <= macro_first_fold;
    captured_last       <= macro_last;
    captured_final      <= macro_final;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= captured_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_start      <= captured_start;
    slot_code       <= captured_code;
    slot_first_fold <= captured_first_fold;
    slot_bank       <= captured_bank;
    slot_last       <= captured_last;
    slot_final      <= captured_final;
  end

  // ==========================================================================
  // Hit credits
  // ==========================================================================

  // A final-fold residue takes a credit at issue for each sequence that it
  // closes, the one before its start flag and, at the end of a batch, its
  // own. Taking credits at the close rather than at the start lets all 16
  // FIFO entries fill while hit_ready is low.
  logic [1:0] consume;

  assign consume = (issue_now && final_fold) ? closes : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
    end else begin
      credits <= credits + 5'(credit_return) - 5'(consume);
    end
  end

  // ==========================================================================
  // Ready and busy
  // ==========================================================================

  // The array counts as released a fixed time after the top leaves reset,
  // which covers the release stages of every tile.
  logic [3:0] release_count;
  logic       released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 4'd0;
    end else if (!released) begin
      release_count <= release_count + 4'd1;
    end
  end

  assign released = (release_count == 4'(NUM_TILES + 2));

  // Ready only when the word registers can take every word still in flight
  logic [1:0] words_held;

  assign words_held = 2'(head_valid_next) + 2'(next_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= released && (model_len != 10'd0) && !stream_hold && (words_held + 2'(res_ready) <= 2'd1);
    end
  end

  assign busy = accepted || batch_open || head_valid || next_valid || odd_valid
             || (buffer_full != 2'b00) || (issue_state != ISSUE_IDLE) || batch_issued;

endmodule
