// ============================================================================
// vsa_fold.sv
// Fold buffer between the last element and element zero
// ============================================================================

module vsa_fold
  import vsa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Slot tags from the feeder, aligned with the slot at its output
  input  logic             slot_valid,
  input  logic             slot_last,
  input  logic             slot_final,

  // Fold return from the array boundary
  input  logic             ret_valid,
  input  logic [RET_W-1:0] ret_data,

  // Tags aligned with the fold return
  output logic             ret_last,
  output logic             ret_final,

  // Read request from the feeder
  input  logic             read,
  input  logic [9:0]       read_addr,

  // Read data at the macro pins, two banks of {R, D, I, M}
  output logic [RET_W-1:0] read_data [2]
);

  // Slot at the feeder output to the fold return at the array boundary:
  // boundary stage, PES, the last element's delayed tag, one return register
  // per tile and the boundary return register.
  localparam int TAG_DELAY = NUM_PES + NUM_TILES + 3;

  // ==========================================================================
  // Tag delay line
  // ==========================================================================

  logic [TAG_DELAY-1:0] last_line;
  logic [TAG_DELAY-1:0] final_line;

  always_ff @(posedge clk) begin
    last_line  <= {last_line[TAG_DELAY-2:0], slot_valid && slot_last};
    final_line <= {final_line[TAG_DELAY-2:0], slot_final};
  end

  assign ret_last  = last_line[TAG_DELAY-1];
  assign ret_final = final_line[TAG_DELAY-1];

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Returns keep residue order, so the count of valid returns since the fold
  // began is the residue's offset in the batch.
  logic [9:0]       write_count;
  logic [1:0]       write_enable;
  logic [8:0]       write_addr;
  logic [RET_W-1:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count  <= 10'd0;
      write_enable <= 2'b00;
    end else begin
      if (ret_valid) begin
        write_count <= ret_last ? 10'd0 : write_count + 10'd1;
      end
      write_enable[0] <= ret_valid && !ret_final && !write_count[9];
      write_enable[1] <= ret_valid && !ret_final && write_count[9];
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= write_count[8:0];
    write_data <= ret_data;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [1:0] read_enable;
  logic [8:0] read_pins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
    end else begin
      read_enable[0] <= read && !read_addr[9];
      read_enable[1] <= read && read_addr[9];
    end
  end

  always_ff @(posedge clk) begin
    read_pins <= read_addr[8:0];
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [31:0] sram_rdata [2][2];

  // A bank's read data changes only after a read, so its capture register is
  // clocked only in the cycle after one. No reset, so that a read just before
  // a core reset is still captured.
  logic [1:0] read_done;

  always_ff @(posedge clk) begin
    read_done <= read_enable;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      vsa_sram_dp512x32 u_sram (
        .clk        (clk),
        .write      (write_enable[bank]),
        .write_addr (write_addr),
        .write_data (write_data[32*half +: 32]),
        .read       (read_enable[bank]),
        .read_addr  (read_pins),
        .read_data  (sram_rdata[bank][half])
      );
    end

    // Capture at the macro pins
    logic capture_clk;

    vsa_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_done[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      read_data[bank] <= {sram_rdata[bank][1], sram_rdata[bank][0]};
    end
  end

endmodule
