// ============================================================================
// vsa_regs.sv
// Register port, clock crossing and register file
// ============================================================================

module vsa_regs
  import vsa_pkg::*;
(
  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_seen_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Core
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Settings
  output logic [9:0]  model_len,
  output score_t      threshold,
  output logic        stream_hold,

  // Parameter writes
  output logic        param_write,
  output logic [2:0]  param_word,
  output logic [8:0]  param_position,
  output logic [31:0] param_data,

  // Status sources
  input  logic        feeder_busy,
  input  logic        batch_issued,
  input  logic        batch_scored,
  input  logic        overflow_set,
  input  logic [4:0]  occupancy,
  input  logic [31:0] batch_total,
  input  logic [31:0] hit_total
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_MODEL_LEN   = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h03;
  localparam logic [7:0] ADDR_PARAM_ADDR  = 8'h04;
  localparam logic [7:0] ADDR_PARAM_DATA  = 8'h05;
  localparam logic [7:0] ADDR_BATCH_COUNT = 8'h06;
  localparam logic [7:0] ADDR_HIT_COUNT   = 8'h07;

  localparam logic [31:0] ID_VALUE = {16'h5653, 8'h01, 8'(NUM_PES)};

  // ==========================================================================
  // Port side
  // ==========================================================================

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Holding registers, loaded only when a transfer starts
  logic        req_level;
  logic        ack_sync;
  logic [1:0]  settle;
  logic        transfer_start;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] rdata_hold;

  // After a port reset the acknowledge synchronizer shows 0 until it has
  // sampled the core again, so no transfer starts before that. While the core
  // is seen in reset the request level is held low, and a request that was not
  // acknowledged starts again once the core has left reset.
  assign transfer_start = req_q && !reg_ack && !req_level && !ack_sync && settle[1] && core_seen_n;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settle    <= 2'b00;
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (!core_seen_n) begin
        req_level <= 1'b0;
      end else if (transfer_start) begin
        req_level <= 1'b1;
      end else if (ack_sync) begin
        req_level <= 1'b0;
      end
      if (req_level && ack_sync) begin
        reg_ack <= 1'b1;
      end else if (!req_q && !req_level && !ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  logic hold_clk;
  logic rdata_clk;

  vsa_clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (transfer_start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  vsa_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (req_level && ack_sync),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= write_q;
    hold_addr  <= addr_q;
    hold_wdata <= wdata_q;
  end

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= rdata_hold;
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic req_sync;
  logic ack_level;

  vsa_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  vsa_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The stream is held off for the access cycle and the one after it, so a
  // batch never starts in the same cycle as a write and never sees a length
  // of zero.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_HOLD,
    ACCESS_PERFORM,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic          perform;

  assign perform     = (access_state == ACCESS_PERFORM);
  assign stream_hold = (access_state == ACCESS_HOLD) || perform;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ack_level    <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (req_sync) begin
            access_state <= ACCESS_HOLD;
          end
        end
        ACCESS_HOLD: begin
          access_state <= ACCESS_PERFORM;
        end
        ACCESS_PERFORM: begin
          access_state <= ACCESS_DONE;
          ack_level    <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            access_state <= ACCESS_IDLE;
            ack_level    <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [1:0]  outstanding;
  logic        busy;
  logic        refused;
  logic        overflow;
  logic [11:0] param_addr;
  logic        write_model_len;
  logic        write_threshold;
  logic        write_param;
  logic        write_status;
  logic        refuse;
  logic        length_illegal;
  logic        word_illegal;

  // Batches issued and not yet scored keep the block busy after the feeder
  // has let go of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(batch_issued) - 2'(batch_scored);
    end
  end

  assign busy = feeder_busy || (outstanding != 2'd0);

  assign length_illegal = (hold_wdata[31:10] != 22'd0) || (hold_wdata[9:0] > 10'd512);
  assign word_illegal   = (param_addr[2:0] == 3'd7);

  always_comb begin
    write_model_len = 1'b0;
    write_threshold = 1'b0;
    write_param     = 1'b0;
    write_status    = 1'b0;
    refuse          = 1'b0;
    if (perform && hold_write) begin
      case (hold_addr)
        ADDR_STATUS: begin
          write_status = 1'b1;
        end
        ADDR_MODEL_LEN: begin
          refuse          = busy || length_illegal;
          write_model_len = !refuse;
        end
        ADDR_THRESHOLD: begin
          refuse          = busy;
          write_threshold = !refuse;
        end
        ADDR_PARAM_DATA: begin
          refuse      = busy || word_illegal;
          write_param = !refuse;
        end
        default: begin
        end
      endcase
    end
  end

  // Registers that load only in the access cycle. The gate opens on perform
  // alone and each register keeps its own condition, so that no holding
  // register of the port side reaches a clock gate. It also opens in reset,
  // as every gate in front of registers with an asynchronous reset does: a
  // simulation that starts inside reset applies the reset only at a clock
  // edge. A read in flight over a core reset must return the value from
  // before it, so the read data keeps perform in its own condition.
  logic access_clk;

  vsa_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (perform || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      model_len  <= 10'd0;
      threshold  <= score_t'(16'd0);
      param_addr <= 12'd0;
      refused    <= 1'b0;
    end else begin
      if (write_model_len) begin
        model_len <= hold_wdata[9:0];
      end
      if (write_threshold) begin
        threshold <= score_t'(hold_wdata[15:0]);
      end
      if (perform && hold_write && (hold_addr == ADDR_PARAM_ADDR)) begin
        param_addr <= hold_wdata[11:0];
      end else if (write_param) begin
        if (param_addr[2:0] == 3'd6) begin
          param_addr <= {param_addr[11:3] + 9'd1, 3'd0};
        end else begin
          param_addr <= param_addr + 12'd1;
        end
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (write_status && hold_wdata[1]) begin
        refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow    <= 1'b0;
      param_write <= 1'b0;
    end else begin
      param_write <= write_param;
      if (overflow_set) begin
        overflow <= 1'b1;
      end else if (write_status && hold_wdata[2]) begin
        overflow <= 1'b0;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (write_param) begin
      param_word     <= param_addr[2:0];
      param_position <= param_addr[11:3];
      param_data     <= hold_wdata;
    end
  end

  // Read data, held until the next read
  logic [31:0] read_value;

  always_comb begin
    case (hold_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {23'd0, occupancy, 1'b0, overflow, refused, busy};
      ADDR_MODEL_LEN:   read_value = {22'd0, model_len};
      ADDR_THRESHOLD:   read_value = {16'd0, threshold};
      ADDR_PARAM_ADDR:  read_value = {20'd0, param_addr};
      ADDR_BATCH_COUNT: read_value = batch_total;
      ADDR_HIT_COUNT:   read_value = hit_total;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (perform && !hold_write) begin
      rdata_hold <= read_value;
    end
  end

endmodule
