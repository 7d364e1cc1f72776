// ============================================================================
// vsa_loader.sv
// Parameter memory and broadcast source
// ============================================================================

module vsa_loader
  import vsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Register writes
  input  logic                param_write,
  input  logic [2:0]          param_word,
  input  logic [8:0]          param_position,
  input  logic [31:0]         param_data,
  output logic                writing,

  // Broadcast request
  input  logic [9:0]          model_len,
  input  logic                broadcast_start,
  input  logic [9:0]          broadcast_base,

  // Broadcast towards the array boundary
  output logic [PAR_BITS-1:0] par_data,
  output logic [INDEX_W-1:0]  par_index,
  output logic                par_load,
  output logic                par_active,
  output logic                par_changed
);

  localparam int NUM_SRAMS = 4;

  // ==========================================================================
  // Staging and commit
  // ==========================================================================

  logic [PAR_BITS-1:0] staging;
  logic [8:0]          commit_position;
  logic                commit_active;
  logic [1:0]          commit_count;

  // One gated clock per register word
  for (genvar word = 0; word < PAR_BITS / 32; word++) begin : g_word
    logic word_clk;

    vsa_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (param_write && (param_word == 3'(word))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [31:0] value;

    always_ff @(posedge word_clk) begin
      value <= param_data;
    end

    assign staging[32*word +: 32] = value;
  end

  always_ff @(posedge clk) begin
    if (param_write && (param_word == 3'd6)) begin
      commit_position <= param_position;
    end
  end

  // The seventh word completes a position, which then goes to the four
  // memories one at a time over the shared address and data nets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_active <= 1'b0;
      commit_count  <= 2'd0;
    end else if (param_write && (param_word == 3'd6)) begin
      commit_active <= 1'b1;
      commit_count  <= 2'd0;
    end else if (commit_active) begin
      commit_count <= commit_count + 2'd1;
      if (commit_count == 2'(NUM_SRAMS - 1)) begin
        commit_active <= 1'b0;
      end
    end
  end

  assign writing = commit_active || param_write;

  // ==========================================================================
  // Broadcast sequencing
  // ==========================================================================

  logic               read_active;
  logic [INDEX_W-1:0] read_index;
  logic [9:0]         read_position;
  logic               read_now;
  logic [INDEX_W-1:0] index_now;
  logic [9:0]         position_now;
  logic               position_active;

  assign read_now        = broadcast_start || read_active;
  assign index_now       = broadcast_start ? '0 : read_index;
  assign position_now    = broadcast_start ? broadcast_base : read_position;
  assign position_active = (position_now < model_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index  <= '0;
    end else if (read_now) begin
      read_active <= (index_now != INDEX_W'(NUM_PES - 1));
      read_index  <= index_now + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_position <= position_now + 10'd1;
    end
  end

  // ==========================================================================
  // Memory pins
  // ==========================================================================

  logic [NUM_SRAMS-1:0] sram_enable;
  logic                 sram_write;
  logic [8:0]           sram_addr;
  logic [63:0]          sram_wdata;
  logic [63:0]          sram_rdata [NUM_SRAMS];
  logic [63:0]          capture    [NUM_SRAMS];
  logic [255:0]         commit_word;

  assign commit_word = {{(256 - PAR_BITS){1'b0}}, staging};

  // Reads stop at the model's last position, so addresses past L-1 are
  // never presented.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= 1'b0;
    end else begin
      if (commit_active) begin
        sram_enable <= NUM_SRAMS'(1) << commit_count;
      end else begin
        sram_enable <= {NUM_SRAMS{read_now && position_active}};
      end
      sram_write <= commit_active;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_active) begin
      sram_addr <= commit_position;
    end else if (read_now && position_active) begin
      sram_addr <= position_now[8:0];
    end
  end

  // Write data
  logic wdata_clk;

  vsa_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (commit_active),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= commit_word[{commit_count, 6'b000000} +: 64];
  end

  // The read data changes only after a read, so the capture registers are
  // clocked only in the cycle after one. These flags have no reset, so that
  // a read just before a core reset is still captured.
  logic read_done;

  always_ff @(posedge clk) begin
    read_done   <= (sram_enable != '0) && !sram_write;
    par_changed <= read_done;
  end

  for (genvar bank = 0; bank < NUM_SRAMS; bank++) begin : g_bank
    vsa_sram_sp512x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[bank]),
      .write      (sram_write),
      .addr       (sram_addr),
      .write_data (sram_wdata),
      .read_data  (sram_rdata[bank])
    );

    // Capture at the macro pins
    logic capture_clk;

    vsa_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_done),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk) begin
      captured <= sram_rdata[bank];
    end

    assign capture[bank] = captured;
  end

  // ==========================================================================
  // Broadcast pipeline
  // ==========================================================================

  logic               pins_load;
  logic               pins_active;
  logic [INDEX_W-1:0] pins_index;
  logic               macro_load;
  logic               macro_active;
  logic [INDEX_W-1:0] macro_index;
  logic               capture_load;
  logic               capture_active;
  logic [INDEX_W-1:0] capture_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_load    <= 1'b0;
      macro_load   <= 1'b0;
      capture_load <= 1'b0;
    end else begin
      pins_load    <= read_now;
      macro_load   <= pins_load;
      capture_load <= macro_load;
    end
  end

  always_ff @(posedge clk) begin
    pins_active    <= position_active;
    pins_index     <= index_now;
    macro_active   <= pins_active;
    macro_index    <= pins_index;
    capture_active <= macro_active;
    capture_index  <= macro_index;
  end

  assign par_data   = {capture[3][PAR_BITS-193:0], capture[2], capture[1], capture[0]};
  assign par_index  = capture_index;
  assign par_load   = capture_load;
  assign par_active = capture_active;

endmodule
