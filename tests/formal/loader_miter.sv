// ============================================================================
// loader_miter.sv
// Loader against its bank 3 read enable mutant
// ============================================================================

module loader_miter
  import vsa_pkg::*;
#(
  parameter int QUIET     = NUM_PES + 4,
  parameter bit BASE_RULE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Inputs of the next cycle
  input  logic        param_write_next,
  input  logic [2:0]  param_word_next,
  input  logic [8:0]  param_position_next,
  input  logic [31:0] param_data_next,
  input  logic [9:0]  model_len_next,
  input  logic        broadcast_start_next,
  input  logic [9:0]  broadcast_base_next,

  // Addressed word of each bank, the same in both copies
  input  logic [63:0] stored_word [4]
);

  localparam int NUM_SRAMS = 4;

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // The clock gates are modelled with their latches, so the synchronous
  // inputs change only after a rising clock edge, as they do in the design.
  // Reset and scan enable may change at any time.
  logic        param_write;
  logic [2:0]  param_word;
  logic [8:0]  param_position;
  logic [31:0] param_data;
  logic [9:0]  model_len;
  logic        broadcast_start;
  logic [9:0]  broadcast_base;

  always_ff @(posedge clk) begin
    param_write     <= param_write_next;
    param_word      <= param_word_next;
    param_position  <= param_position_next;
    param_data      <= param_data_next;
    model_len       <= model_len_next;
    broadcast_start <= broadcast_start_next;
    broadcast_base  <= broadcast_base_next;
  end

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  logic [PAR_BITS-1:0] gold_par_data;
  logic [INDEX_W-1:0]  gold_par_index;
  logic                gold_par_load;
  logic                gold_par_active;
  logic                gold_writing;
  logic [PAR_BITS-1:0] gate_par_data;
  logic [INDEX_W-1:0]  gate_par_index;
  logic                gate_par_load;
  logic                gate_par_active;
  logic                gate_writing;

  vsa_loader u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .param_write     (param_write),
    .param_word      (param_word),
    .param_position  (param_position),
    .param_data      (param_data),
    .writing         (gold_writing),
    .model_len       (model_len),
    .broadcast_start (broadcast_start),
    .broadcast_base  (broadcast_base),
    .par_data        (gold_par_data),
    .par_index       (gold_par_index),
    .par_load        (gold_par_load),
    .par_active      (gold_par_active)
  );

  vsa_loader_mutant u_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .param_write     (param_write),
    .param_word      (param_word),
    .param_position  (param_position),
    .param_data      (param_data),
    .writing         (gate_writing),
    .model_len       (model_len),
    .broadcast_start (broadcast_start),
    .broadcast_base  (broadcast_base),
    .par_data        (gate_par_data),
    .par_index       (gate_par_index),
    .par_load        (gate_par_load),
    .par_active      (gate_par_active)
  );

  // ==========================================================================
  // Memory words
  // ==========================================================================

  // Sharing the word is sound while both copies write the same words to the
  // same addresses, which the pin checks below prove cycle by cycle.
  for (genvar bank = 0; bank < NUM_SRAMS; bank++) begin : g_bank
    assign u_gold.g_bank[bank].u_sram.u_macro.stored_word = stored_word[bank];
    assign u_gate.g_bank[bank].u_sram.u_macro.stored_word = stored_word[bank];
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Cycles since the last broadcast start, held at QUIET. A broadcast reads
  // for NUM_PES cycles and its last word is captured three cycles later.
  logic [7:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 8'(QUIET);
    end else if (broadcast_start) begin
      since_start <= 8'd0;
    end else if (since_start != 8'(QUIET)) begin
      since_start <= since_start + 8'd1;
    end
  end

  // Broadcasts start apart from parameter writes and inside the model, and
  // no parameter is written while a broadcast reads. The feeder and the
  // register file keep these rules at the top.
  always_comb begin
    assume (!(broadcast_start && gold_writing));
    assume (!BASE_RULE || !broadcast_start || (broadcast_base < model_len));
    assume (!param_write || (since_start == 8'(QUIET)));
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar bank = 0; bank < NUM_SRAMS; bank++) begin : g_pins
    always_comb begin
      assert (u_gold.g_bank[bank].u_sram.u_macro.A_MEN  == u_gate.g_bank[bank].u_sram.u_macro.A_MEN);
      assert (u_gold.g_bank[bank].u_sram.u_macro.A_WEN  == u_gate.g_bank[bank].u_sram.u_macro.A_WEN);
      assert (u_gold.g_bank[bank].u_sram.u_macro.A_ADDR == u_gate.g_bank[bank].u_sram.u_macro.A_ADDR);
      assert (u_gold.g_bank[bank].u_sram.u_macro.A_DIN  == u_gate.g_bank[bank].u_sram.u_macro.A_DIN);
      assert (u_gold.g_bank[bank].u_sram.u_macro.A_BM   == u_gate.g_bank[bank].u_sram.u_macro.A_BM);
    end
  end

  always_comb begin
    assert (gold_writing    == gate_writing);
    assert (gold_par_load   == gate_par_load);
    assert (gold_par_index  == gate_par_index);
    assert (gold_par_active == gate_par_active);
    assert (!gold_par_load || (gold_par_data == gate_par_data));
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // The proof is not vacuous: the mutant's output register does differ, and
  // a later broadcast still loads an active position.
  logic differs;
  logic differed;

  assign differs = (u_gold.g_bank[3].u_sram.u_macro.A_DOUT != u_gate.g_bank[3].u_sram.u_macro.A_DOUT);

  always_ff @(posedge clk) begin
    if (differs) begin
      differed <= 1'b1;
    end
  end

  always_comb begin
    cover (differs);
    cover (differed && gold_par_load && gold_par_active);
  end

endmodule
