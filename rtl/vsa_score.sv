// ============================================================================
// vsa_score.sv
// Sequence scores, threshold and hit stream
// ============================================================================

module vsa_score
  import vsa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fold return with its tags
  input  logic         ret_valid,
  input  logic         ret_start,
  input  score_t       ret_score,
  input  logic         ret_last,
  input  logic         ret_final,

  // Settings
  input  score_t       threshold,

  // Hit stream
  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [63:0]  hit_data,

  // Credits and counters
  output logic [1:0]   credit_return,
  output logic         batch_scored,
  output logic [4:0]   occupancy,
  output logic [31:0]  batch_total,
  output logic [31:0]  hit_total
);

  localparam int DEPTH = 16;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic   in_valid;
  logic   in_start;
  logic   in_last;
  score_t in_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ret_valid && ret_final;
    end
  end

  always_ff @(posedge clk) begin
    in_start <= ret_start;
    in_last  <= ret_last;
    in_score <= ret_score;
  end

  // ==========================================================================
  // Open sequence
  // ==========================================================================

  logic        open;
  logic        end_pending;
  logic [9:0]  offset;
  logic [9:0]  sequence_index;
  score_t      best;
  logic [9:0]  first;
  logic [10:0] length;
  logic [9:0]  peak;
  logic [6:0]  batch_number;
  logic        close_previous;

  // A start closes the sequence before it. The last residue of a batch
  // closes its own sequence one cycle later, once it has been added.
  assign close_previous = in_valid && in_start && open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= in_valid && in_last;
    end
  end

  // Sequence registers, clocked by valid returns of the last fold. The gate
  // also opens in reset (see vsa_regs), so the registers without a reset
  // keep their own load condition.
  logic sequence_clk;

  vsa_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (in_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      open           <= 1'b0;
      offset         <= 10'd0;
      sequence_index <= 10'd0;
    end else begin
      open   <= !in_last;
      offset <= in_last ? 10'd0 : offset + 10'd1;
      if (in_start) begin
        sequence_index <= open ? sequence_index + 10'd1 : 10'd0;
      end
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (in_valid) begin
      if (in_start) begin
        best   <= in_score;
        first  <= offset;
        length <= 11'd1;
        peak   <= offset;
      end else begin
        length <= length + 11'd1;
        if (in_score > best) begin
          best <= in_score;
          peak <= offset;
        end
      end
    end
  end

  // ==========================================================================
  // Closed sequence
  // ==========================================================================

  logic        closed_valid;
  logic        closed_end;
  logic [63:0] closed_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
      closed_end   <= 1'b0;
      batch_number <= 7'd0;
    end else begin
      closed_valid <= close_previous || end_pending;
      closed_end   <= end_pending;
      if (end_pending) begin
        batch_number <= batch_number + 7'd1;
      end
    end
  end

  // The record's sources change only at a valid return or a batch end, and
  // a reset clears some of them, so the flag is cleared by reset.
  logic record_current;
  logic record_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_current <= 1'b0;
    end else begin
      record_current <= !(in_valid || end_pending);
    end
  end

  vsa_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (!record_current),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    closed_record <= {batch_number, peak, length, first, sequence_index, best};
  end

  logic is_hit;

  assign is_hit = closed_valid && (score_t'(closed_record[15:0]) >= threshold);

  // ==========================================================================
  // Hit FIFO
  // ==========================================================================

  logic [63:0] fifo [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fifo_count;
  logic        transfer;

  // One gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    vsa_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (is_hit && (write_pointer == 4'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [63:0] record;

    always_ff @(posedge entry_clk) begin
      record <= closed_record;
    end

    assign fifo[entry] = record;
  end

  // Output register
  // hit_ready drives the output register directly, because a registered
  // ready would repeat a record or break the hold rule. It is read only in
  // clocked blocks, because Verilator does not re-evaluate a continuous
  // assignment after a write from a class method of a testbench.
  // The gate opens while the FIFO holds a record; the load condition stays.
  logic output_clk;

  vsa_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (fifo_count != 5'd0),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if ((!hit_valid || hit_ready) && (fifo_count != 5'd0)) begin
      hit_data <= fifo[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fifo_count    <= 5'd0;
      hit_valid     <= 1'b0;
      transfer      <= 1'b0;
    end else begin
      if (is_hit) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if ((!hit_valid || hit_ready) && (fifo_count != 5'd0)) begin
        read_pointer <= read_pointer + 4'd1;
        fifo_count   <= fifo_count + 5'(is_hit) - 5'd1;
      end else begin
        fifo_count <= fifo_count + 5'(is_hit);
      end
      if (!hit_valid || hit_ready) begin
        hit_valid <= (fifo_count != 5'd0);
      end
      transfer <= hit_valid && hit_ready;
    end
  end

  // ==========================================================================
  // Credits and counters
  // ==========================================================================

  assign occupancy = fifo_count + 5'(hit_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 2'd0;
      batch_scored  <= 1'b0;
    end else begin
      credit_return <= 2'(closed_valid && !is_hit) + 2'(transfer);
      batch_scored  <= closed_valid && closed_end;
    end
  end

  // Totals
  logic batch_total_clk;
  logic hit_total_clk;

  vsa_clock_gate u_batch_total_gate (
    .clk       (clk),
    .enable    ((closed_valid && closed_end) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (batch_total_clk)
  );

  vsa_clock_gate u_hit_total_gate (
    .clk       (clk),
    .enable    (transfer || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (hit_total_clk)
  );

  always_ff @(posedge batch_total_clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_total <= 32'd0;
    end else begin
      batch_total <= batch_total + 32'd1;
    end
  end

  always_ff @(posedge hit_total_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_total <= 32'd0;
    end else begin
      hit_total <= hit_total + 32'd1;
    end
  end

endmodule
