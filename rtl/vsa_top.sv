// ============================================================================
// vsa_top.sv
// Viterbi systolic array block top level
// ============================================================================

module vsa_top
  import vsa_pkg::*;
(
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Residue stream
  input  logic        res_valid,
  output logic        res_ready,
  input  logic        res_last,
  input  logic [63:0] res_data,

  // Hit stream
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [63:0] hit_data,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The flow stitches the chains.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;

  vsa_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (),
    .rst_n_out  (core_rst_n)
  );

  vsa_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n_in   (reg_rst_n),
    .rst_port_n (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (),
    .rst_n_out  (port_rst_n)
  );

  // Core reset as seen by the register port
  logic core_seen_n;

  vsa_reset_sync u_core_watch (
    .clk        (reg_clk),
    .rst_n_in   (rst_n),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (),
    .rst_n_out  (core_seen_n)
  );

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [9:0]          model_len;
  score_t              threshold;
  logic                stream_hold;
  logic                param_write;
  logic [2:0]          param_word;
  logic [8:0]          param_position;
  logic [31:0]         param_data;
  logic                loader_writing;
  logic [1:0]          credit_return;
  logic                feeder_busy;
  logic                batch_issued;
  logic                batch_scored;
  logic                overflow_set;
  logic [4:0]          occupancy;
  logic [31:0]         batch_total;
  logic [31:0]         hit_total;

  logic                slot_valid;
  logic                slot_start;
  logic [CODE_W-1:0]   slot_code;
  logic                slot_first_fold;
  logic                slot_bank;
  logic                slot_last;
  logic                slot_final;
  logic                fold_read;
  logic [9:0]          fold_read_addr;
  logic [RET_W-1:0]    fold_data [2];
  logic                broadcast_start;
  logic [9:0]          broadcast_base;
  logic [PAR_BITS-1:0] par_data;
  logic [INDEX_W-1:0]  par_index;
  logic                par_load;
  logic                par_active;
  logic                par_changed;
  logic                ret_last;
  logic                ret_final;

  vsa_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (port_rst_n),
    .core_seen_n    (core_seen_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .model_len      (model_len),
    .threshold      (threshold),
    .stream_hold    (stream_hold),
    .param_write    (param_write),
    .param_word     (param_word),
    .param_position (param_position),
    .param_data     (param_data),
    .feeder_busy    (feeder_busy),
    .batch_issued   (batch_issued),
    .batch_scored   (batch_scored),
    .overflow_set   (overflow_set),
    .occupancy      (occupancy),
    .batch_total    (batch_total),
    .hit_total      (hit_total)
  );

  vsa_feeder u_feeder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .model_len       (model_len),
    .stream_hold     (stream_hold),
    .loader_writing  (loader_writing),
    .credit_return   (credit_return),
    .slot_valid      (slot_valid),
    .slot_start      (slot_start),
    .slot_code       (slot_code),
    .slot_first_fold (slot_first_fold),
    .slot_bank       (slot_bank),
    .slot_last       (slot_last),
    .slot_final      (slot_final),
    .fold_read       (fold_read),
    .fold_read_addr  (fold_read_addr),
    .broadcast_start (broadcast_start),
    .broadcast_base  (broadcast_base),
    .busy            (feeder_busy),
    .batch_issued    (batch_issued),
    .overflow_set    (overflow_set)
  );

  vsa_loader u_loader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .param_write     (param_write),
    .param_word      (param_word),
    .param_position  (param_position),
    .param_data      (param_data),
    .writing         (loader_writing),
    .model_len       (model_len),
    .broadcast_start (broadcast_start),
    .broadcast_base  (broadcast_base),
    .par_data        (par_data),
    .par_index       (par_index),
    .par_load        (par_load),
    .par_active      (par_active),
    .par_changed     (par_changed)
  );

  logic             boundary_ret_valid;
  logic             boundary_ret_start;
  logic [RET_W-1:0] boundary_ret_data;

  vsa_fold u_fold (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_last  (slot_last),
    .slot_final (slot_final),
    .ret_valid  (boundary_ret_valid),
    .ret_data   (boundary_ret_data),
    .ret_last   (ret_last),
    .ret_final  (ret_final),
    .read       (fold_read),
    .read_addr  (fold_read_addr),
    .read_data  (fold_data)
  );

  vsa_score u_score (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ret_valid     (boundary_ret_valid),
    .ret_start     (boundary_ret_start),
    .ret_score     (score_t'(boundary_ret_data[RET_W-1 -: SCORE_W])),
    .ret_last      (ret_last),
    .ret_final     (ret_final),
    .threshold     (threshold),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .credit_return (credit_return),
    .batch_scored  (batch_scored),
    .occupancy     (occupancy),
    .batch_total   (batch_total),
    .hit_total     (hit_total)
  );

  // ==========================================================================
  // Tile row nets
  // ==========================================================================

  // Index t is the west input of tile t; index NUM_TILES is the east end.
  logic                rst_n_east      [NUM_TILES+1];
  logic                rst_port_n_east [NUM_TILES+1];
  logic                scan_en_east    [NUM_TILES+1];
  logic                test_mode_east  [NUM_TILES+1];
  logic                res_valid_east  [NUM_TILES+1];
  logic                res_start_east  [NUM_TILES+1];
  logic [CODE_W-1:0]   res_code_east   [NUM_TILES+1];
  score_t              m_east          [NUM_TILES+1];
  score_t              i_east          [NUM_TILES+1];
  score_t              d_east          [NUM_TILES+1];
  score_t              r_east          [NUM_TILES+1];
  logic                state_valid     [NUM_TILES];
  logic                state_start     [NUM_TILES];
  logic [PAR_BITS-1:0] par_data_east   [NUM_TILES+1];
  logic [INDEX_W-1:0]  par_index_east  [NUM_TILES+1];
  logic                par_load_east   [NUM_TILES+1];
  logic                par_active_east [NUM_TILES+1];
  logic [6:0]          scan_e_east     [NUM_TILES+1];

  // Index t is the west output of tile t; index NUM_TILES is the east turn.
  logic [RET_W-1:0]    ret_data_west   [NUM_TILES+1];
  logic                ret_valid_west  [NUM_TILES+1];
  logic                ret_start_west  [NUM_TILES+1];
  logic [6:0]          scan_w_west     [NUM_TILES+1];

  // ==========================================================================
  // Boundary stage beside the first tile
  // ==========================================================================

  // Element zero: the code register holds slot s in cycle s and the state
  // holds the fold buffer values of slot s from cycle s+1.
  logic                boundary_valid;
  logic                boundary_start;
  logic [CODE_W-1:0]   boundary_code;
  logic                boundary_first_fold;
  logic                boundary_bank;
  score_t              boundary_m;
  score_t              boundary_i;
  score_t              boundary_d;
  score_t              boundary_r;
  logic [PAR_BITS-1:0] boundary_par_data;
  logic [INDEX_W-1:0]  boundary_par_index;
  logic                boundary_par_load;
  logic                boundary_par_active;
  logic [RET_W-1:0]    fold_entry;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      boundary_valid     <= 1'b0;
      boundary_par_load  <= 1'b0;
      boundary_ret_valid <= 1'b0;
    end else begin
      boundary_valid     <= slot_valid;
      boundary_par_load  <= par_load;
      boundary_ret_valid <= ret_valid_west[0];
    end
  end

  always_ff @(posedge clk) begin
    boundary_start      <= slot_start;
    boundary_code       <= slot_code;
    boundary_first_fold <= slot_first_fold;
    boundary_bank       <= slot_bank;
    boundary_par_index  <= par_index;
    boundary_par_active <= par_active;
    boundary_ret_start  <= ret_start_west[0];
    boundary_ret_data   <= ret_data_west[0];
  end

  // Broadcast data, clocked only after the loader's capture has changed
  logic boundary_par_clk;

  vsa_clock_gate u_boundary_par_gate (
    .clk       (clk),
    .enable    (par_changed),
    .scan_en   (scan_en),
    .gated_clk (boundary_par_clk)
  );

  always_ff @(posedge boundary_par_clk) begin
    boundary_par_data <= par_data;
  end

  // Position zero is impossible in the first fold
  assign fold_entry = boundary_first_fold ? {4{NEG_INF}} : fold_data[boundary_bank];

  // A bubble leaves the state as it is, as in every element
  logic boundary_clk;

  vsa_clock_gate u_boundary_gate (
    .clk       (clk),
    .enable    (boundary_valid),
    .scan_en   (scan_en),
    .gated_clk (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    boundary_m <= fold_entry[0*SCORE_W +: SCORE_W];
    boundary_i <= fold_entry[1*SCORE_W +: SCORE_W];
    boundary_d <= fold_entry[2*SCORE_W +: SCORE_W];
    boundary_r <= fold_entry[3*SCORE_W +: SCORE_W];
  end

  // ==========================================================================
  // Tile row
  // ==========================================================================

  assign rst_n_east[0]      = core_rst_n;
  assign rst_port_n_east[0] = rst_n;
  assign scan_en_east[0]    = scan_en;
  assign test_mode_east[0]  = test_mode;
  assign res_valid_east[0]  = boundary_valid;
  assign res_start_east[0]  = boundary_start;
  assign res_code_east[0]   = boundary_code;
  assign m_east[0]          = boundary_m;
  assign i_east[0]          = boundary_i;
  assign d_east[0]          = boundary_d;
  assign r_east[0]          = boundary_r;
  assign par_data_east[0]   = boundary_par_data;
  assign par_index_east[0]  = boundary_par_index;
  assign par_load_east[0]   = boundary_par_load;
  assign par_active_east[0] = boundary_par_active;
  assign scan_e_east[0]     = scan_in[6:0];

  // East-end turn
  assign ret_data_west[NUM_TILES]  = {r_east[NUM_TILES], d_east[NUM_TILES], i_east[NUM_TILES], m_east[NUM_TILES]};
  assign ret_valid_west[NUM_TILES] = state_valid[NUM_TILES-1];
  assign ret_start_west[NUM_TILES] = state_start[NUM_TILES-1];
  assign scan_w_west[NUM_TILES]    = scan_e_east[NUM_TILES];

  vsa_tile u_tile_0 (
    .clk             (clk),
    .rst_n_in        (rst_n_east[0]),
    .rst_n_out       (rst_n_east[1]),
    .rst_port_n_in   (rst_port_n_east[0]),
    .rst_port_n_out  (rst_port_n_east[1]),
    .scan_en_in      (scan_en_east[0]),
    .scan_en_out     (scan_en_east[1]),
    .test_mode_in    (test_mode_east[0]),
    .test_mode_out   (test_mode_east[1]),
    .res_valid_in    (res_valid_east[0]),
    .res_start_in    (res_start_east[0]),
    .res_code_in     (res_code_east[0]),
    .res_valid_out   (res_valid_east[1]),
    .res_start_out   (res_start_east[1]),
    .res_code_out    (res_code_east[1]),
    .m_in            (m_east[0]),
    .i_in            (i_east[0]),
    .d_in            (d_east[0]),
    .r_in            (r_east[0]),
    .m_out           (m_east[1]),
    .i_out           (i_east[1]),
    .d_out           (d_east[1]),
    .r_out           (r_east[1]),
    .state_valid_out (state_valid[0]),
    .state_start_out (state_start[0]),
    .par_data_in     (par_data_east[0]),
    .par_index_in    (par_index_east[0]),
    .par_load_in     (par_load_east[0]),
    .par_active_in   (par_active_east[0]),
    .par_data_out    (par_data_east[1]),
    .par_index_out   (par_index_east[1]),
    .par_load_out    (par_load_east[1]),
    .par_active_out  (par_active_east[1]),
    .ret_data_in     (ret_data_west[1]),
    .ret_valid_in    (ret_valid_west[1]),
    .ret_start_in    (ret_start_west[1]),
    .ret_data_out    (ret_data_west[0]),
    .ret_valid_out   (ret_valid_west[0]),
    .ret_start_out   (ret_start_west[0]),
    .scan_e_in       (scan_e_east[0]),
    .scan_e_out      (scan_e_east[1]),
    .scan_w_in       (scan_w_west[1]),
    .scan_w_out      (scan_w_west[0])
  );

  vsa_tile u_tile_1 (
    .clk             (clk),
    .rst_n_in        (rst_n_east[1]),
    .rst_n_out       (rst_n_east[2]),
    .rst_port_n_in   (rst_port_n_east[1]),
    .rst_port_n_out  (rst_port_n_east[2]),
    .scan_en_in      (scan_en_east[1]),
    .scan_en_out     (scan_en_east[2]),
    .test_mode_in    (test_mode_east[1]),
    .test_mode_out   (test_mode_east[2]),
    .res_valid_in    (res_valid_east[1]),
    .res_start_in    (res_start_east[1]),
    .res_code_in     (res_code_east[1]),
    .res_valid_out   (res_valid_east[2]),
    .res_start_out   (res_start_east[2]),
    .res_code_out    (res_code_east[2]),
    .m_in            (m_east[1]),
    .i_in            (i_east[1]),
    .d_in            (d_east[1]),
    .r_in            (r_east[1]),
    .m_out           (m_east[2]),
    .i_out           (i_east[2]),
    .d_out           (d_east[2]),
    .r_out           (r_east[2]),
    .state_valid_out (state_valid[1]),
    .state_start_out (state_start[1]),
    .par_data_in     (par_data_east[1]),
    .par_index_in    (par_index_east[1]),
    .par_load_in     (par_load_east[1]),
    .par_active_in   (par_active_east[1]),
    .par_data_out    (par_data_east[2]),
    .par_index_out   (par_index_east[2]),
    .par_load_out    (par_load_east[2]),
    .par_active_out  (par_active_east[2]),
    .ret_data_in     (ret_data_west[2]),
    .ret_valid_in    (ret_valid_west[2]),
    .ret_start_in    (ret_start_west[2]),
    .ret_data_out    (ret_data_west[1]),
    .ret_valid_out   (ret_valid_west[1]),
    .ret_start_out   (ret_start_west[1]),
    .scan_e_in       (scan_e_east[1]),
    .scan_e_out      (scan_e_east[2]),
    .scan_w_in       (scan_w_west[2]),
    .scan_w_out      (scan_w_west[1])
  );

  vsa_tile u_tile_2 (
    .clk             (clk),
    .rst_n_in        (rst_n_east[2]),
    .rst_n_out       (rst_n_east[3]),
    .rst_port_n_in   (rst_port_n_east[2]),
    .rst_port_n_out  (rst_port_n_east[3]),
    .scan_en_in      (scan_en_east[2]),
    .scan_en_out     (scan_en_east[3]),
    .test_mode_in    (test_mode_east[2]),
    .test_mode_out   (test_mode_east[3]),
    .res_valid_in    (res_valid_east[2]),
    .res_start_in    (res_start_east[2]),
    .res_code_in     (res_code_east[2]),
    .res_valid_out   (res_valid_east[3]),
    .res_start_out   (res_start_east[3]),
    .res_code_out    (res_code_east[3]),
    .m_in            (m_east[2]),
    .i_in            (i_east[2]),
    .d_in            (d_east[2]),
    .r_in            (r_east[2]),
    .m_out           (m_east[3]),
    .i_out           (i_east[3]),
    .d_out           (d_east[3]),
    .r_out           (r_east[3]),
    .state_valid_out (state_valid[2]),
    .state_start_out (state_start[2]),
    .par_data_in     (par_data_east[2]),
    .par_index_in    (par_index_east[2]),
    .par_load_in     (par_load_east[2]),
    .par_active_in   (par_active_east[2]),
    .par_data_out    (par_data_east[3]),
    .par_index_out   (par_index_east[3]),
    .par_load_out    (par_load_east[3]),
    .par_active_out  (par_active_east[3]),
    .ret_data_in     (ret_data_west[3]),
    .ret_valid_in    (ret_valid_west[3]),
    .ret_start_in    (ret_start_west[3]),
    .ret_data_out    (ret_data_west[2]),
    .ret_valid_out   (ret_valid_west[2]),
    .ret_start_out   (ret_start_west[2]),
    .scan_e_in       (scan_e_east[2]),
    .scan_e_out      (scan_e_east[3]),
    .scan_w_in       (scan_w_west[3]),
    .scan_w_out      (scan_w_west[2])
  );

  vsa_tile u_tile_3 (
    .clk             (clk),
    .rst_n_in        (rst_n_east[3]),
    .rst_n_out       (rst_n_east[4]),
    .rst_port_n_in   (rst_port_n_east[3]),
    .rst_port_n_out  (rst_port_n_east[4]),
    .scan_en_in      (scan_en_east[3]),
    .scan_en_out     (scan_en_east[4]),
    .test_mode_in    (test_mode_east[3]),
    .test_mode_out   (test_mode_east[4]),
    .res_valid_in    (res_valid_east[3]),
    .res_start_in    (res_start_east[3]),
    .res_code_in     (res_code_east[3]),
    .res_valid_out   (res_valid_east[4]),
    .res_start_out   (res_start_east[4]),
    .res_code_out    (res_code_east[4]),
    .m_in            (m_east[3]),
    .i_in            (i_east[3]),
    .d_in            (d_east[3]),
    .r_in            (r_east[3]),
    .m_out           (m_east[4]),
    .i_out           (i_east[4]),
    .d_out           (d_east[4]),
    .r_out           (r_east[4]),
    .state_valid_out (state_valid[3]),
    .state_start_out (state_start[3]),
    .par_data_in     (par_data_east[3]),
    .par_index_in    (par_index_east[3]),
    .par_load_in     (par_load_east[3]),
    .par_active_in   (par_active_east[3]),
    .par_data_out    (par_data_east[4]),
    .par_index_out   (par_index_east[4]),
    .par_load_out    (par_load_east[4]),
    .par_active_out  (par_active_east[4]),
    .ret_data_in     (ret_data_west[4]),
    .ret_valid_in    (ret_valid_west[4]),
    .ret_start_in    (ret_start_west[4]),
    .ret_data_out    (ret_data_west[3]),
    .ret_valid_out   (ret_valid_west[3]),
    .ret_start_out   (ret_start_west[3]),
    .scan_e_in       (scan_e_east[3]),
    .scan_e_out      (scan_e_east[4]),
    .scan_w_in       (scan_w_west[4]),
    .scan_w_out      (scan_w_west[3])
  );

  vsa_tile u_tile_4 (
    .clk             (clk),
    .rst_n_in        (rst_n_east[4]),
    .rst_n_out       (rst_n_east[5]),
    .rst_port_n_in   (rst_port_n_east[4]),
    .rst_port_n_out  (rst_port_n_east[5]),
    .scan_en_in      (scan_en_east[4]),
    .scan_en_out     (scan_en_east[5]),
    .test_mode_in    (test_mode_east[4]),
    .test_mode_out   (test_mode_east[5]),
    .res_valid_in    (res_valid_east[4]),
    .res_start_in    (res_start_east[4]),
    .res_code_in     (res_code_east[4]),
    .res_valid_out   (res_valid_east[5]),
    .res_start_out   (res_start_east[5]),
    .res_code_out    (res_code_east[5]),
    .m_in            (m_east[4]),
    .i_in            (i_east[4]),
    .d_in            (d_east[4]),
    .r_in            (r_east[4]),
    .m_out           (m_east[5]),
    .i_out           (i_east[5]),
    .d_out           (d_east[5]),
    .r_out           (r_east[5]),
    .state_valid_out (state_valid[4]),
    .state_start_out (state_start[4]),
    .par_data_in     (par_data_east[4]),
    .par_index_in    (par_index_east[4]),
    .par_load_in     (par_load_east[4]),
    .par_active_in   (par_active_east[4]),
    .par_data_out    (par_data_east[5]),
    .par_index_out   (par_index_east[5]),
    .par_load_out    (par_load_east[5]),
    .par_active_out  (par_active_east[5]),
    .ret_data_in     (ret_data_west[5]),
    .ret_valid_in    (ret_valid_west[5]),
    .ret_start_in    (ret_start_west[5]),
    .ret_data_out    (ret_data_west[4]),
    .ret_valid_out   (ret_valid_west[4]),
    .ret_start_out   (ret_start_west[4]),
    .scan_e_in       (scan_e_east[4]),
    .scan_e_out      (scan_e_east[5]),
    .scan_w_in       (scan_w_west[5]),
    .scan_w_out      (scan_w_west[4])
  );

  vsa_tile u_tile_5 (
    .clk             (clk),
    .rst_n_in        (rst_n_east[5]),
    .rst_n_out       (rst_n_east[6]),
    .rst_port_n_in   (rst_port_n_east[5]),
    .rst_port_n_out  (rst_port_n_east[6]),
    .scan_en_in      (scan_en_east[5]),
    .scan_en_out     (scan_en_east[6]),
    .test_mode_in    (test_mode_east[5]),
    .test_mode_out   (test_mode_east[6]),
    .res_valid_in    (res_valid_east[5]),
    .res_start_in    (res_start_east[5]),
    .res_code_in     (res_code_east[5]),
    .res_valid_out   (res_valid_east[6]),
    .res_start_out   (res_start_east[6]),
    .res_code_out    (res_code_east[6]),
    .m_in            (m_east[5]),
    .i_in            (i_east[5]),
    .d_in            (d_east[5]),
    .r_in            (r_east[5]),
    .m_out           (m_east[6]),
    .i_out           (i_east[6]),
    .d_out           (d_east[6]),
    .r_out           (r_east[6]),
    .state_valid_out (state_valid[5]),
    .state_start_out (state_start[5]),
    .par_data_in     (par_data_east[5]),
    .par_index_in    (par_index_east[5]),
    .par_load_in     (par_load_east[5]),
    .par_active_in   (par_active_east[5]),
    .par_data_out    (par_data_east[6]),
    .par_index_out   (par_index_east[6]),
    .par_load_out    (par_load_east[6]),
    .par_active_out  (par_active_east[6]),
    .ret_data_in     (ret_data_west[6]),
    .ret_valid_in    (ret_valid_west[6]),
    .ret_start_in    (ret_start_west[6]),
    .ret_data_out    (ret_data_west[5]),
    .ret_valid_out   (ret_valid_west[5]),
    .ret_start_out   (ret_start_west[5]),
    .scan_e_in       (scan_e_east[5]),
    .scan_e_out      (scan_e_east[6]),
    .scan_w_in       (scan_w_west[6]),
    .scan_w_out      (scan_w_west[5])
  );

endmodule
