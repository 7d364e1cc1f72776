// ============================================================================
// tile_par_miter.sv
// Tile fed broadcast data that differs outside loads
// ============================================================================

module tile_par_miter
  import vsa_pkg::*;
#(
  parameter bit SCAN_EN = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_port_n,

  // Inputs of the next cycle
  input  logic                test_mode_next,
  input  logic                res_valid_next,
  input  logic                res_start_next,
  input  logic [CODE_W-1:0]   res_code_next,
  input  score_t              m_next,
  input  score_t              i_next,
  input  score_t              d_next,
  input  score_t              r_next,
  input  logic [PAR_BITS-1:0] par_data_next,
  input  logic [PAR_BITS-1:0] par_other_next,
  input  logic [INDEX_W-1:0]  par_index_next,
  input  logic                par_load_next,
  input  logic                par_active_next,
  input  logic [RET_W-1:0]    ret_data_next,
  input  logic                ret_valid_next,
  input  logic                ret_start_next,
  input  logic [6:0]          scan_e_next,
  input  logic [6:0]          scan_w_next
);

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // The synchronous inputs are registered so that they change only after a
  // rising clock edge. The resets may change at any time.
  logic                test_mode;
  logic                res_valid;
  logic                res_start;
  logic [CODE_W-1:0]   res_code;
  score_t              m_in;
  score_t              i_in;
  score_t              d_in;
  score_t              r_in;
  logic [PAR_BITS-1:0] par_data;
  logic [PAR_BITS-1:0] par_other;
  logic [INDEX_W-1:0]  par_index;
  logic                par_load;
  logic                par_active;
  logic [RET_W-1:0]    ret_data;
  logic                ret_valid;
  logic                ret_start;
  logic [6:0]          scan_e;
  logic [6:0]          scan_w;

  always_ff @(posedge clk) begin
    test_mode  <= test_mode_next;
    res_valid  <= res_valid_next;
    res_start  <= res_start_next;
    res_code   <= res_code_next;
    m_in       <= m_next;
    i_in       <= i_next;
    d_in       <= d_next;
    r_in       <= r_next;
    par_data   <= par_data_next;
    par_other  <= par_other_next;
    par_index  <= par_index_next;
    par_load   <= par_load_next;
    par_active <= par_active_next;
    ret_data   <= ret_data_next;
    ret_valid  <= ret_valid_next;
    ret_start  <= ret_start_next;
    scan_e     <= scan_e_next;
    scan_w     <= scan_w_next;
  end

  // The second copy sees other data whenever no load is presented. Scan
  // enable stays low, as the sign-off holds it outside the netlist.
  logic [PAR_BITS-1:0] gate_par_data;

  assign gate_par_data = par_load ? par_data : par_other;

  // ==========================================================================
  // Two copies
  // ==========================================================================

  typedef struct packed {
    logic                rst_n;
    logic                rst_port_n;
    logic                scan_en;
    logic                test_mode;
    logic                res_valid;
    logic                res_start;
    logic [CODE_W-1:0]   res_code;
    score_t              m;
    score_t              i;
    score_t              d;
    score_t              r;
    logic                state_valid;
    logic                state_start;
    logic [PAR_BITS-1:0] par_data;
    logic [INDEX_W-1:0]  par_index;
    logic                par_load;
    logic                par_active;
    logic [RET_W-1:0]    ret_data;
    logic                ret_valid;
    logic                ret_start;
    logic [6:0]          scan_e;
    logic [6:0]          scan_w;
  } tile_out_t;

  tile_out_t gold_out;
  tile_out_t gate_out;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    tile_out_t out;

    vsa_tile u_tile (
      .clk             (clk),
      .rst_n_in        (rst_n),
      .rst_n_out       (out.rst_n),
      .rst_port_n_in   (rst_port_n),
      .rst_port_n_out  (out.rst_port_n),
      .scan_en_in      (SCAN_EN),
      .scan_en_out     (out.scan_en),
      .test_mode_in    (test_mode),
      .test_mode_out   (out.test_mode),
      .res_valid_in    (res_valid),
      .res_start_in    (res_start),
      .res_code_in     (res_code),
      .res_valid_out   (out.res_valid),
      .res_start_out   (out.res_start),
      .res_code_out    (out.res_code),
      .m_in            (m_in),
      .i_in            (i_in),
      .d_in            (d_in),
      .r_in            (r_in),
      .m_out           (out.m),
      .i_out           (out.i),
      .d_out           (out.d),
      .r_out           (out.r),
      .state_valid_out (out.state_valid),
      .state_start_out (out.state_start),
      .par_data_in     ((copy == 0) ? par_data : gate_par_data),
      .par_index_in    (par_index),
      .par_load_in     (par_load),
      .par_active_in   (par_active),
      .par_data_out    (out.par_data),
      .par_index_out   (out.par_index),
      .par_load_out    (out.par_load),
      .par_active_out  (out.par_active),
      .ret_data_in     (ret_data),
      .ret_valid_in    (ret_valid),
      .ret_start_in    (ret_start),
      .ret_data_out    (out.ret_data),
      .ret_valid_out   (out.ret_valid),
      .ret_start_out   (out.ret_start),
      .scan_e_in       (scan_e),
      .scan_e_out      (out.scan_e),
      .scan_w_in       (scan_w),
      .scan_w_out      (out.scan_w)
    );
  end

  assign gold_out = g_copy[0].out;
  assign gate_out = g_copy[1].out;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_comb begin
    assert (gold_out == gate_out);
  end

endmodule
