// ==========================================================================
// vsa_tb.sv   Self-checking top-level testbench
// ==========================================================================

`timescale 1ns / 1ps

module vsa_tb;

  // ------------------------------------------------------------------------
  // Sizes and register map
  // ------------------------------------------------------------------------

  localparam int      MAX_LENGTH  = 512;
  localparam int      BATCH_LIMIT = 1024;
  localparam int      FIFO_DEPTH  = 16;
  localparam int      NUM_CODES   = 20;
  localparam int      NUM_TILES   = 6;
  localparam shortint NEG_INF     = -16'sd32768;
  localparam real     REG_PERIOD  = 20.0;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h01;
  localparam logic [7:0] REG_MODEL_LEN   = 8'h02;
  localparam logic [7:0] REG_THRESHOLD   = 8'h03;
  localparam logic [7:0] REG_PARAM_ADDR  = 8'h04;
  localparam logic [7:0] REG_PARAM_DATA  = 8'h05;
  localparam logic [7:0] REG_BATCH_COUNT = 8'h06;
  localparam logic [7:0] REG_HIT_COUNT   = 8'h07;

  localparam logic [31:0] STATUS_BUSY     = 32'h0000_0001;
  localparam logic [31:0] STATUS_REFUSED  = 32'h0000_0002;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h0000_0004;

  localparam int ACK_LIMIT = 400;

  // ------------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [63:0] res_data;
  logic        hit_valid;
  logic        hit_ready;
  logic [63:0] hit_data;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  vsa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_last  (res_last),
    .res_data  (res_data),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit_data  (hit_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ------------------------------------------------------------------------
  // Input drivers
  // ------------------------------------------------------------------------

  // The bench writes the drive_ copies and these processes pass them to the
  // ports. A port written from a class method directly does not wake the
  // design's combinational logic in this simulator.
  logic        drive_rst_n;
  logic        drive_reg_rst_n;
  logic        drive_res_valid;
  logic        drive_res_last;
  logic [63:0] drive_res_data;
  logic        drive_hit_ready;
  logic        drive_reg_req;
  logic        drive_reg_write;
  logic [7:0]  drive_reg_addr;
  logic [31:0] drive_reg_wdata;
  logic        drive_scan_en;
  logic        drive_test_mode;
  logic [7:0]  drive_scan_in;

  initial forever begin rst_n = drive_rst_n; @(drive_rst_n); end
  initial forever begin reg_rst_n = drive_reg_rst_n; @(drive_reg_rst_n); end
  initial forever begin res_valid = drive_res_valid; @(drive_res_valid); end
  initial forever begin res_last = drive_res_last; @(drive_res_last); end
  initial forever begin res_data = drive_res_data; @(drive_res_data); end
  initial forever begin hit_ready = drive_hit_ready; @(drive_hit_ready); end
  initial forever begin reg_req = drive_reg_req; @(drive_reg_req); end
  initial forever begin reg_write = drive_reg_write; @(drive_reg_write); end
  initial forever begin reg_addr = drive_reg_addr; @(drive_reg_addr); end
  initial forever begin reg_wdata = drive_reg_wdata; @(drive_reg_wdata); end
  initial forever begin scan_en = drive_scan_en; @(drive_scan_en); end
  initial forever begin test_mode = drive_test_mode; @(drive_test_mode); end
  initial forever begin scan_in = drive_scan_in; @(drive_scan_in); end

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // The clocks run from module-level processes. Driven from a class method,
  // they do not wake the latch of the cell clock gate in this simulator.
  real    clk_period;
  real    reg_phase;
  longint cycle;

  initial begin
    string period_text;
    int    seed_value;
    clk = 1'b0;
    reg_clk = 1'b0;
    cycle = 0;
    clk_period = 8.51;
    if ($value$plusargs("period_ns=%s", period_text))
      clk_period = period_text.atoreal();
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    reg_phase = 3.0 + real'(seed_value % 13) * 1.13;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_phase);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------------
  // Bench
  // ------------------------------------------------------------------------

  // Methods of a class are compiled once rather than copied into every caller,
  // which keeps the simulator build short.
  class Bench;

    // ------------------------------------------------------------------------
    // Run settings and bookkeeping
    // ------------------------------------------------------------------------

    string   test_name;
    int      seed;
    int      errors;
    int      checks;
    int      num_pes;
    int      pes_per_tile;
    bit      monitors_on;
    real     watchdog_ns;

    // Every check goes through here
    function void fail(input string message);
      errors++;
      $display("BENCH FAIL [%s] at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
      $error("%s", message);
    endfunction

    function void check(input bit condition, input string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    function void note(input string message);
      $display("[%s] %0.1f ns: %s", test_name, $realtime, message);
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // Separate generators keep the stimulus of one process independent of
    // the timing of the others.
    longint unsigned rng_test;
    longint unsigned rng_source;
    longint unsigned rng_sink;
    longint unsigned rng_host;

    function int unsigned next_random(inout longint unsigned state);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int rnd_range(int low, int high);
      return low + int'(next_random(rng_test) % (high - low + 1));
    endfunction

    function bit rnd_pct(int pct);
      return int'(next_random(rng_test) % 100) < pct;
    endfunction

    // ------------------------------------------------------------------------
    // Saturating arithmetic of the specification
    // ------------------------------------------------------------------------

    function shortint sat_add(shortint score, byte parameter_value);
      int sum;
      if (score == NEG_INF)
        return NEG_INF;
      sum = int'(score) + int'(parameter_value);
      if (sum > 32767)
        return 16'sd32767;
      if (sum < -32767)
        return -16'sd32767;
      return shortint'(sum);
    endfunction

    function shortint smax(shortint a, shortint b);
      return (a > b) ? a : b;
    endfunction

    // ------------------------------------------------------------------------
    // Register shadow
    // ------------------------------------------------------------------------

    logic [223:0] sh_params [MAX_LENGTH];
    bit           sh_param_known [MAX_LENGTH];
    int           sh_length;
    logic [15:0]  sh_threshold;
    logic [11:0]  sh_param_addr;
    logic [31:0]  sh_stage [7];
    bit           sh_stage_known [7];
    bit           sh_refused;
    bit           sh_overflow;

    // Parameters that the next load writes
    logic [223:0] new_params [MAX_LENGTH];

    function byte param_byte(logic [223:0] position, int place);
      return byte'(position[8*place +: 8]);
    endfunction

    function logic [223:0] make_position(byte emission [NUM_CODES], byte transition [8]);
      logic [223:0] value;
      for (int code = 0; code < NUM_CODES; code++)
        value[8*code +: 8] = emission[code];
      for (int place = 0; place < 8; place++)
        value[160 + 8*place +: 8] = transition[place];
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Reference scoring
    // ------------------------------------------------------------------------

    byte         ref_emission [MAX_LENGTH + 1][NUM_CODES];
    byte         ref_tmm [MAX_LENGTH + 1];
    byte         ref_tim [MAX_LENGTH + 1];
    byte         ref_tdm [MAX_LENGTH + 1];
    byte         ref_tbm [MAX_LENGTH + 1];
    byte         ref_tmi [MAX_LENGTH + 1];
    byte         ref_tii [MAX_LENGTH + 1];
    byte         ref_tmd [MAX_LENGTH + 1];
    byte         ref_tdd [MAX_LENGTH + 1];
    shortint     row_m [MAX_LENGTH + 1];
    shortint     row_i [MAX_LENGTH + 1];
    shortint     row_d [MAX_LENGTH + 1];
    shortint     next_m [MAX_LENGTH + 1];
    shortint     next_i [MAX_LENGTH + 1];
    shortint     next_d [MAX_LENGTH + 1];

    // Decoded batch
    logic [4:0]  batch_code [BATCH_LIMIT];
    bit          batch_start [BATCH_LIMIT];
    int          batch_count;
    bit          batch_overflow;

    // Results of the last scored batch
    logic [63:0] ref_records [$];
    logic [63:0] ref_hits [$];

    function void decode_batch(input logic [63:0] words [$]);
      batch_count = 0;
      batch_overflow = 0;
      foreach (words[w]) begin
        for (int slot = 0; slot < 8; slot++) begin
          logic [7:0] value;
          value = words[w][8*slot +: 8];
          if (value[7]) begin
            if (batch_count == BATCH_LIMIT) begin
              batch_overflow = 1;
            end else begin
              batch_start[batch_count] = value[6] || (batch_count == 0);
              batch_code[batch_count] = value[4:0];
              batch_count++;
            end
          end
        end
      end
    endfunction

    function logic [63:0] pack_hit(shortint score, int sequence_index, int first,
                                   int length, int peak, int batch_number);
      logic [63:0] record;
      record[15:0]  = score;
      record[25:16] = sequence_index[9:0];
      record[35:26] = first[9:0];
      record[46:36] = length[10:0];
      record[56:47] = peak[9:0];
      record[63:57] = batch_number[6:0];
      return record;
    endfunction

    function string hit_text(logic [63:0] record);
      return $sformatf("score=%0d seq=%0d first=%0d len=%0d peak=%0d batch=%0d",
                       $signed(record[15:0]), record[25:16], record[35:26], record[46:36],
                       record[56:47], record[63:57]);
    endfunction

    // Copies the shadow parameters of positions 1..length into the tables
    function void ref_prepare(int length);
      for (int k = 1; k <= length; k++) begin
        logic [223:0] position;
        position = sh_params[k - 1];
        for (int code = 0; code < NUM_CODES; code++)
          ref_emission[k][code] = param_byte(position, code);
        ref_tmm[k] = param_byte(position, 20);
        ref_tim[k] = param_byte(position, 21);
        ref_tdm[k] = param_byte(position, 22);
        ref_tbm[k] = param_byte(position, 23);
        ref_tmi[k] = param_byte(position, 24);
        ref_tii[k] = param_byte(position, 25);
        ref_tmd[k] = param_byte(position, 26);
        ref_tdd[k] = param_byte(position, 27);
      end
    endfunction

    // Scores the decoded batch against the shadow model
    function void ref_score(int length, logic [15:0] threshold, int batch_number);
      shortint score;
      shortint peak;
      int      first;
      int      peak_at;
      int      sequence_index;
      ref_records.delete();
      ref_hits.delete();
      ref_prepare(length);
      score = NEG_INF;
      first = 0;
      peak_at = 0;
      sequence_index = 0;
      for (int i = 0; i < batch_count; i++) begin
        int code;
        if (batch_start[i]) begin
          if (i != 0) begin
            ref_records.push_back(pack_hit(score, sequence_index, first, i - first, peak_at,
                                           batch_number));
            sequence_index++;
          end
          first = i;
          score = NEG_INF;
          peak_at = i;
          for (int k = 0; k <= length; k++) begin
            row_m[k] = NEG_INF;
            row_i[k] = NEG_INF;
            row_d[k] = NEG_INF;
          end
        end

        // One residue across positions 1..L
        code = int'(batch_code[i]);
        next_m[0] = NEG_INF;
        next_i[0] = NEG_INF;
        next_d[0] = NEG_INF;
        peak = NEG_INF;
        for (int k = 1; k <= length; k++) begin
          shortint best;
          byte     emission;
          best = smax(smax(sat_add(row_m[k - 1], ref_tmm[k]), sat_add(row_i[k - 1], ref_tim[k])),
                      smax(sat_add(row_d[k - 1], ref_tdm[k]), shortint'(ref_tbm[k])));
          emission = (code < NUM_CODES) ? ref_emission[k][code] : 8'sd0;
          next_m[k] = sat_add(best, emission);
          next_i[k] = smax(sat_add(row_m[k], ref_tmi[k]), sat_add(row_i[k], ref_tii[k]));
          next_d[k] = smax(sat_add(next_m[k - 1], ref_tmd[k]), sat_add(next_d[k - 1], ref_tdd[k]));
          peak = smax(peak, next_m[k]);
        end
        for (int k = 0; k <= length; k++) begin
          row_m[k] = next_m[k];
          row_i[k] = next_i[k];
          row_d[k] = next_d[k];
        end
        if (peak > score) begin
          score = peak;
          peak_at = i;
        end
      end
      if (batch_count > 0)
        ref_records.push_back(pack_hit(score, sequence_index, first, batch_count - first, peak_at,
                                       batch_number));
      foreach (ref_records[r])
        if ($signed(ref_records[r][15:0]) >= $signed(threshold))
          ref_hits.push_back(ref_records[r]);
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    typedef struct packed {
      logic [63:0] data;
      logic [31:0] ordinal;
      logic        last;
    } expected_hit_t;

    expected_hit_t exp_q [$];
    logic [63:0]   mon_words [$];
    int            batch_number;
    int            batches_total;
    int            batches_since_reset;
    int            hits_expected;
    int            hits_received;
    int            hits_since_reset;
    int            hits_discarded;
    int            words_accepted;
    longint        batch_end_cycle [int];
    bit            expect_no_acceptance;

    // Accepted word at the residue port
    function void monitor_word(logic [63:0] word, logic last);
      words_accepted++;
      if (expect_no_acceptance)
        fail($sformatf("residue word accepted while res_ready must stay low: %h", word));
      mon_words.push_back(word);
      if (last) begin
        decode_batch(mon_words);
        mon_words.delete();
        if (batch_overflow)
          sh_overflow = 1;
        if (batch_count > 0) begin
          if (sh_length == 0)
            fail("batch accepted with MODEL_LEN 0");
          ref_score(sh_length, sh_threshold, batch_number);
          foreach (ref_hits[h]) begin
            expected_hit_t entry;
            entry.data = ref_hits[h];
            entry.ordinal = batches_total;
            entry.last = (h == ref_hits.size() - 1);
            exp_q.push_back(entry);
            hits_expected++;
          end
          batch_number++;
          batches_total++;
          batches_since_reset++;
        end
      end
    endfunction

    function void monitor_hit(logic [63:0] record);
      expected_hit_t entry;
      hits_received++;
      hits_since_reset++;
      if (exp_q.size() == 0) begin
        fail($sformatf("unexpected hit %s (%h)", hit_text(record), record));
        return;
      end
      entry = exp_q.pop_front();
      checks++;
      if (record !== entry.data)
        fail($sformatf("hit mismatch: expected %s, seen %s", hit_text(entry.data), hit_text(record)));
      if (entry.last)
        batch_end_cycle[int'(entry.ordinal)] = cycle;
    endfunction

    // Core reset: all core state and pending results are gone
    function void scoreboard_core_reset();
      hits_discarded += exp_q.size();
      hits_expected -= exp_q.size();
      exp_q.delete();
      mon_words.delete();
      batch_number = 0;
      batches_since_reset = 0;
      hits_since_reset = 0;
      sh_length = 0;
      sh_threshold = 0;
      sh_param_addr = 0;
      sh_refused = 0;
      sh_overflow = 0;
      for (int w = 0; w < 7; w++)
        sh_stage_known[w] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Residue source
    // ------------------------------------------------------------------------

    typedef struct packed {
      logic        last;
      logic [63:0] data;
    } stream_word_t;

    stream_word_t src_q [$];
    int           src_gap_pct;
    bit           src_hold;
    bit           src_random;

    // Ports are sampled in the low half of the clock cycle, where every
    // value is settled, and driven after the rising edge.
    task source_process();
      forever begin
        bit          taken;
        bit          valid_now;
        logic [63:0] word;
        logic        last;
        @(negedge clk);
        taken = drive_res_valid && res_ready && monitors_on;
        valid_now = drive_res_valid;
        word = drive_res_data;
        last = drive_res_last;
        @(posedge clk);
        if (taken && drive_rst_n) begin
          monitor_word(word, last);
          if (src_q.size() > 0)
            void'(src_q.pop_front());
          valid_now = 0;
        end
        if (src_random) begin
          drive_res_valid <= next_random(rng_source) % 2 == 1;
          drive_res_data <= {next_random(rng_source), next_random(rng_source)};
          drive_res_last <= next_random(rng_source) % 2 == 1;
        end else if (!valid_now) begin
          if (src_q.size() > 0 && !src_hold &&
              int'(next_random(rng_source) % 100) >= src_gap_pct) begin
            drive_res_valid <= 1'b1;
            drive_res_data <= src_q[0].data;
            drive_res_last <= src_q[0].last;
          end else begin
            drive_res_valid <= 1'b0;
            drive_res_data <= {next_random(rng_source), next_random(rng_source)};
            drive_res_last <= next_random(rng_source) % 2 == 1;
          end
        end
      end
    endtask

    // Drops queued words; the word on the port goes too (only in a core reset)
    task source_flush();
      src_q.delete();
      drive_res_valid <= 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Batch construction
    // ------------------------------------------------------------------------

    logic [7:0] build_slots [$];

    function logic [4:0] random_code();
      if (rnd_pct(8))
        return 5'(rnd_range(20, 31));
      return 5'(rnd_range(0, 19));
    endfunction

    function logic [7:0] present_slot(logic [4:0] code, bit start, bit reserved);
      return {1'b1, start, reserved, code};
    endfunction

    function void add_sequence(int length, bit reserved_noise);
      for (int place = 0; place < length; place++)
        build_slots.push_back(present_slot(random_code(), place == 0,
                                           reserved_noise && rnd_pct(30)));
    endfunction

    function void add_codes(logic [4:0] codes [$]);
      foreach (codes[place])
        build_slots.push_back(present_slot(codes[place], place == 0, 1'b0));
    endfunction

    // Random sequences of total present residues with lengths low..high
    function void add_sequences(int total, int low, int high, bit reserved_noise);
      while (total > 0) begin
        int length;
        length = rnd_range(low, high);
        if (length > total)
          length = total;
        add_sequence(length, reserved_noise);
        total -= length;
      end
    endfunction

    // Packs the built slots into words, absent slots mixed in, and queues them
    task push_batch(input int absent_pct, input bit last_flag = 1);
      logic [63:0] word;
      int          slot;
      int          place;
      word = 0;
      slot = 0;
      place = 0;
      while (place < build_slots.size()) begin
        if (absent_pct > 0 && rnd_pct(absent_pct)) begin
          word[8*slot +: 8] = {1'b0, 7'(rnd_range(0, 127))};
        end else begin
          word[8*slot +: 8] = build_slots[place];
          place++;
        end
        slot++;
        if (slot == 8 || place == build_slots.size()) begin
          while (slot < 8) begin
            word[8*slot +: 8] = {1'b0, 7'(rnd_range(0, 127))};
            slot++;
          end
          src_q.push_back({last_flag && place == build_slots.size(), word});
          word = 0;
          slot = 0;
        end
      end
      build_slots.delete();
    endtask

    task push_word(input logic [63:0] word, input bit last);
      src_q.push_back({last, word});
    endtask

    function logic [63:0] absent_word();
      logic [63:0] word;
      for (int slot = 0; slot < 8; slot++)
        word[8*slot +: 8] = {1'b0, 7'(rnd_range(0, 127))};
      return word;
    endfunction

    // ------------------------------------------------------------------------
    // Hit sink
    // ------------------------------------------------------------------------

    localparam int SINK_READY  = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_HOLD   = 2;

    int          sink_mode;
    int          sink_ready_pct;
    bit          hold_pending;
    logic [63:0] hold_data;

    task sink_process();
      forever begin
        bit          taken;
        bit          valid;
        bit          ready;
        logic [63:0] data;
        @(negedge clk);
        valid = hit_valid;
        ready = drive_hit_ready;
        data = hit_data;
        if (!drive_rst_n)
          hold_pending = 0;
        if (monitors_on && drive_rst_n && hold_pending) begin
          if (!valid)
            fail("hit_valid fell while drive_hit_ready was low");
          else if (data !== hold_data)
            fail($sformatf("hit_data changed while stalled: %h -> %h", hold_data, data));
        end
        taken = valid && ready && drive_rst_n && monitors_on;
        hold_pending = valid && !ready && drive_rst_n;
        hold_data = data;
        @(posedge clk);
        if (taken && drive_rst_n)
          monitor_hit(data);
        case (sink_mode)
          SINK_READY:  drive_hit_ready <= 1'b1;
          SINK_RANDOM: drive_hit_ready <= int'(next_random(rng_sink) % 100) < sink_ready_pct;
          default:     drive_hit_ready <= 1'b0;
        endcase
      end
    endtask

    // ------------------------------------------------------------------------
    // Port behaviour in reset
    // ------------------------------------------------------------------------

    task core_reset_monitor();
      forever begin
        @(posedge clk or negedge drive_rst_n);
        if (monitors_on && !drive_rst_n) begin
          #0.05;
          if (!drive_rst_n && res_ready)
            fail("res_ready high during the core reset");
          if (!drive_rst_n && hit_valid)
            fail("hit_valid high during the core reset");
        end
      end
    endtask

    bit ack_sample;
    bit req_sample;
    bit reg_reset_recent;

    task register_reset_monitor();
      forever begin
        @(posedge reg_clk or negedge drive_reg_rst_n);
        if (monitors_on && !drive_reg_rst_n) begin
          #0.05;
          if (!drive_reg_rst_n && reg_ack)
            fail("reg_ack high during the register reset");
        end
      end
    endtask

    // Four-phase rules seen from the host
    task handshake_monitor();
      forever begin
        @(posedge reg_clk);
        if (monitors_on && drive_reg_rst_n && !reg_reset_recent) begin
          if (reg_ack && !ack_sample && !req_sample)
            fail("reg_ack rose without a request");
          if (!reg_ack && ack_sample && req_sample)
            fail("reg_ack fell while drive_reg_req was high");
        end
        reg_reset_recent = !drive_reg_rst_n;
        ack_sample = reg_ack;
        req_sample = drive_reg_req;
      end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    real core_reset_ns;
    real register_reset_ns;

    task core_reset_pulse(input real length_ns);
      drive_rst_n = 1'b0;
      scoreboard_core_reset();
      #(length_ns);
      drive_rst_n = 1'b1;
    endtask

    task register_reset_pulse(input real length_ns);
      drive_reg_rst_n = 1'b0;
      #(length_ns);
      drive_reg_rst_n = 1'b1;
    endtask

    // Minimum lengths: drive_rst_n 4 clk and 3 reg_clk cycles, drive_reg_rst_n 4 reg_clk
    // and 3 clk cycles
    task core_reset_min();
      core_reset_pulse(core_reset_ns);
    endtask

    task register_reset_min();
      register_reset_pulse(register_reset_ns);
    endtask

    task both_resets_min();
      fork
        core_reset_pulse(core_reset_ns);
        register_reset_pulse(register_reset_ns);
      join
    endtask

    // ------------------------------------------------------------------------
    // Register host
    // ------------------------------------------------------------------------

    int  transfers;
    int  transfers_aborted;
    real transfer_ns;
    real ack_ns;

    // One four-phase transfer; done is 0 when a register reset cut it short
    task host_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit done);
      int  cycles;
      real started;
      done = 0;
      rdata = 32'hxxxx_xxxx;
      @(negedge reg_clk);
      while (!drive_reg_rst_n)
        @(negedge reg_clk);
      if (reg_ack)
        fail("reg_ack high before a request");
      @(posedge reg_clk);
      drive_reg_addr <= addr;
      drive_reg_write <= write;
      drive_reg_wdata <= wdata;
      drive_reg_req <= 1'b1;
      started = $realtime;
      cycles = 0;
      forever begin
        @(negedge reg_clk);
        cycles++;
        if (!drive_reg_rst_n) begin
          drive_reg_req <= 1'b0;
          transfers_aborted++;
          while (!drive_reg_rst_n)
            @(negedge reg_clk);
          return;
        end
        if (reg_ack)
          break;
        if (cycles > ACK_LIMIT) begin
          fail($sformatf("no reg_ack within %0d reg_clk cycles (addr %h write %0d)",
                         ACK_LIMIT, addr, write));
          drive_reg_req <= 1'b0;
          return;
        end
      end
      rdata = reg_rdata;
      done = 1;
      ack_ns = $realtime - started;
      @(posedge reg_clk);
      drive_reg_req <= 1'b0;
      forever begin
        @(negedge reg_clk);
        cycles++;
        if (!drive_reg_rst_n || !reg_ack)
          break;
        if (!write && reg_rdata !== rdata)
          fail("reg_rdata changed while reg_ack was high");
        if (cycles > 2 * ACK_LIMIT) begin
          fail("reg_ack stays high after drive_reg_req fell");
          break;
        end
      end
      transfers++;
      transfer_ns = $realtime - started;
      drive_reg_addr <= 8'(next_random(rng_host));
      drive_reg_wdata <= next_random(rng_host);
      drive_reg_write <= next_random(rng_host) % 2 == 1;
    endtask

    task host_read(input logic [7:0] addr, output logic [31:0] data);
      bit done;
      host_transfer(1'b0, addr, next_random(rng_host), data, done);
      if (!done)
        fail($sformatf("read of %h cut short", addr));
    endtask

    // Write, and the effect the specification gives it on an idle block
    task host_write(input logic [7:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit          done;
      host_transfer(1'b1, addr, data, unused, done);
      if (!done)
        fail($sformatf("write of %h cut short", addr));
      shadow_write(addr, data);
    endtask

    // Effect of an accepted write on the shadow registers
    function void shadow_write(input logic [7:0] addr, input logic [31:0] data);
      case (addr)
        REG_STATUS: begin
          if (data[1])
            sh_refused = 0;
          if (data[2])
            sh_overflow = 0;
        end
        REG_MODEL_LEN: begin
          if (data > 512)
            sh_refused = 1;
          else
            sh_length = int'(data[9:0]);
        end
        REG_THRESHOLD:  sh_threshold = data[15:0];
        REG_PARAM_ADDR: sh_param_addr = data[11:0];
        REG_PARAM_DATA: begin
          if (sh_param_addr[2:0] == 3'd7) begin
            sh_refused = 1;
          end else begin
            sh_stage[sh_param_addr[2:0]] = data;
            sh_stage_known[sh_param_addr[2:0]] = 1;
            if (sh_param_addr[2:0] == 3'd6) begin
              logic [223:0] value;
              bit           known;
              known = 1;
              for (int w = 0; w < 7; w++) begin
                value[32*w +: 32] = sh_stage[w];
                known &= sh_stage_known[w];
              end
              sh_params[sh_param_addr[11:3]] = value;
              sh_param_known[sh_param_addr[11:3]] = known;
              sh_param_addr = {sh_param_addr[11:3] + 9'd1, 3'd0};
            end else begin
              sh_param_addr = sh_param_addr + 12'd1;
            end
          end
        end
        default: ;
      endcase
    endfunction

    task host_expect(input logic [7:0] addr, input logic [31:0] expected,
                     input logic [31:0] mask, input string what);
      logic [31:0] data;
      host_read(addr, data);
      checks++;
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data,
                       expected, mask));
    endtask

    // Shadow view of STATUS bits 2:1
    task expect_flags(input string what);
      host_expect(REG_STATUS, {29'd0, sh_overflow, sh_refused, 1'b0}, 32'h6, what);
    endtask

    // Loads positions first..first+count-1 from new_params
    task load_positions(input int first, input int count);
      host_write(REG_PARAM_ADDR, first * 8);
      for (int p = first; p < first + count; p++)
        for (int w = 0; w < 7; w++)
          host_write(REG_PARAM_DATA, new_params[p][32*w +: 32]);
    endtask

    task set_model(input int length, input logic [15:0] threshold);
      // THRESHOLD first: a held word may be taken as soon as MODEL_LEN is set
      host_write(REG_THRESHOLD, {16'd0, threshold});
      host_write(REG_MODEL_LEN, length);
      for (int p = 0; p < length; p++)
        if (!sh_param_known[p])
          fail($sformatf("bench error: position %0d used before it was loaded", p + 1));
    endtask

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------

    int idle_limit;

    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    // Condition flags polled by bounded waits
    task wait_words_in_batch(input int count, input int limit);
      for (int c = 0; c < limit && mon_words.size() <= count; c++)
        @(posedge clk);
    endtask

    // All queued words accepted and every expected hit seen
    task wait_results(input string what);
      int cycles;
      cycles = 0;
      while (src_q.size() != 0 || drive_res_valid || mon_words.size() != 0 || exp_q.size() != 0) begin
        @(posedge clk);
        cycles++;
        if (cycles > idle_limit) begin
          logic [31:0] status;
          logic [31:0] batches;
          logic [31:0] hits;
          host_read(REG_STATUS, status);
          host_read(REG_BATCH_COUNT, batches);
          host_read(REG_HIT_COUNT, hits);
          fail({$sformatf("%s: timed out, %0d words queued, %0d hits due (next %s), ", what,
                          src_q.size(), exp_q.size(), exp_q.size() ? hit_text(exp_q[0].data) : "none"),
                $sformatf("STATUS %h, BATCH_COUNT %0d, HIT_COUNT %0d", status, batches, hits)});
          return;
        end
      end
    endtask

    // Results seen and STATUS.busy low
    task wait_idle(input string what);
      logic [31:0] status;
      wait_results(what);
      for (int tries = 0; tries < 100; tries++) begin
        host_read(REG_STATUS, status);
        if (!status[0])
          return;
      end
      fail($sformatf("%s: STATUS.busy stays high after the last result", what));
    endtask

    // Counters against the scoreboard
    task check_counters(input string what);
      host_expect(REG_BATCH_COUNT, batches_since_reset, 32'hFFFF_FFFF, {what, ": BATCH_COUNT"});
      host_expect(REG_HIT_COUNT, hits_since_reset, 32'hFFFF_FFFF, {what, ": HIT_COUNT"});
    endtask

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------

    task read_id();
      logic [31:0] id;
      host_read(REG_ID, id);
      check(id[31:8] == 24'h5653_01, $sformatf("ID reads %h, expected 565301xx", id));
      num_pes = int'(id[7:0]);
      check(num_pes == 24 || num_pes == 30 || num_pes == 36 || num_pes == 48,
            $sformatf("ID gives %0d processing elements, not six tiles of 4, 5, 6 or 8", num_pes));
      if (num_pes == 0)
        num_pes = 36;
      pes_per_tile = num_pes / NUM_TILES;
      note($sformatf("ID %h: %0d processing elements, %0d per tile", id, num_pes, pes_per_tile));
    endtask

    task start_up();
      #0.5;
      drive_rst_n = 1'b0;
      drive_reg_rst_n = 1'b0;
      scoreboard_core_reset();
      repeat (8) @(posedge reg_clk);
      #0.3;
      drive_rst_n = 1'b1;
      drive_reg_rst_n = 1'b1;
      wait_cycles(24);
      monitors_on = 1;
      read_id();
    endtask

    // ------------------------------------------------------------------------
    // Cases written by the reference model
    // ------------------------------------------------------------------------

    logic [31:0]  case_config [8];
    logic [223:0] case_params [MAX_LENGTH];
    logic [64:0]  case_words [4096];
    logic [63:0]  case_hits [4096];

    task read_case(input string name);
      string path;
      int    handle;
      path = {"tests/cases/", name};
      handle = $fopen({path, "_config.hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s_config.hex is missing", path));
        $finish;
      end
      $fclose(handle);
      for (int i = 0; i < 8; i++)
        case_config[i] = 0;
      $readmemh({path, "_config.hex"}, case_config);
      $readmemh({path, "_params.hex"}, case_params, 0, int'(case_config[2]) - 1);
      $readmemh({path, "_words.hex"}, case_words, 0, int'(case_config[3]) - 1);
      if (case_config[4] != 0)
        $readmemh({path, "_hits.hex"}, case_hits, 0, int'(case_config[4]) - 1);
      note($sformatf("case %s: L=%0d threshold=%0d words=%0d hits=%0d batches=%0d", name,
                     case_config[0], $signed(case_config[1][15:0]), case_config[3], case_config[4],
                     case_config[5]));
    endtask

    // Scores the case with this bench's reference and compares with the
    // model's hit records, then loads the model and queues the words.
    task run_case(input string name);
      logic [63:0] words [$];
      int          hit_place;
      int          batches;
      read_case(name);
      for (int p = 0; p < int'(case_config[2]); p++) begin
        sh_params[p] = case_params[p];
        sh_param_known[p] = 1;
      end
      hit_place = 0;
      batches = 0;
      for (int w = 0; w < int'(case_config[3]); w++) begin
        words.push_back(case_words[w][63:0]);
        if (case_words[w][64]) begin
          decode_batch(words);
          words.delete();
          if (batch_count > 0) begin
            ref_score(int'(case_config[0]), case_config[1][15:0], batches);
            batches++;
            foreach (ref_hits[h]) begin
              checks++;
              if (hit_place >= int'(case_config[4]))
                fail($sformatf("case %s: bench reference gives an extra hit %s", name,
                               hit_text(ref_hits[h])));
              else if (ref_hits[h] !== case_hits[hit_place])
                fail($sformatf("case %s: bench reference %s, model %s", name, hit_text(ref_hits[h]),
                               hit_text(case_hits[hit_place])));
              hit_place++;
            end
          end
        end
      end
      check(hit_place == int'(case_config[4]) && batches == int'(case_config[5]),
            $sformatf("case %s: bench reference gives %0d hits in %0d batches, model %0d in %0d",
                      name, hit_place, batches, case_config[4], case_config[5]));
      note($sformatf("case %s: bench reference agrees with the model on %0d hits", name, hit_place));

      // Load and stream
      for (int p = 0; p < int'(case_config[2]); p++)
        new_params[p] = case_params[p];
      load_positions(0, int'(case_config[2]));
      set_model(int'(case_config[0]), case_config[1][15:0]);
      note($sformatf("case %s loaded, %0d register transfers so far", name, transfers));
      stream_case();
    endtask

    task stream_case();
      for (int w = 0; w < int'(case_config[3]); w++)
        push_word(case_words[w][63:0], case_words[w][64]);
    endtask

    // ------------------------------------------------------------------------
    // Parameter sets
    // ------------------------------------------------------------------------

    function byte nonzero_byte(int low, int high);
      int value;
      value = rnd_range(low, high);
      if (value == 0)
        value = (high > 0) ? 1 : -1;
      return byte'(value);
    endfunction

    // Random position; ranges keep the scores moderate
    function logic [223:0] random_position(int spread);
      byte emission [NUM_CODES];
      byte transition [8];
      for (int code = 0; code < NUM_CODES; code++)
        emission[code] = nonzero_byte(-4 * spread, 3 * spread);
      transition[0] = nonzero_byte(-spread, spread / 2);
      transition[1] = nonzero_byte(-3 * spread, -1);
      transition[2] = nonzero_byte(-3 * spread, -1);
      transition[3] = nonzero_byte(-6 * spread, -1);
      transition[4] = nonzero_byte(-4 * spread, -1);
      transition[5] = nonzero_byte(-2 * spread, spread / 4);
      transition[6] = nonzero_byte(-4 * spread, -1);
      transition[7] = nonzero_byte(-2 * spread, spread / 4);
      return make_position(emission, transition);
    endfunction

    // Any 8-bit values, the extremes included
    function logic [223:0] wild_position();
      logic [223:0] value;
      for (int place = 0; place < 28; place++) begin
        case (rnd_range(0, 5))
          0:       value[8*place +: 8] = 8'h80;
          1:       value[8*place +: 8] = 8'h7F;
          default: value[8*place +: 8] = 8'(rnd_range(-128, 127));
        endcase
      end
      return value;
    endfunction

    // Position that scores 120 + code for one code on a residue that begins a sequence
    function logic [223:0] peak_position(logic [223:0] base, int code);
      logic [223:0] value;
      value = base;
      for (int c = 0; c < NUM_CODES; c++)
        value[8*c +: 8] = (c == code) ? 8'(20 + code) : 8'h80;
      value[184 +: 8] = 8'd100;
      return value;
    endfunction

    // Position that scores at least 254 on any residue
    function logic [223:0] hot_position();
      logic [223:0] value;
      value = '1;
      for (int place = 0; place < 28; place++)
        value[8*place +: 8] = 8'h7F;
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------------

    task test_workload();
      int  first_ordinal;
      real period;
      real percent;
      src_gap_pct = 0;
      sink_mode = SINK_READY;
      first_ordinal = batches_total;
      run_case("workload");
      wait_idle("workload");
      check(hits_received == int'(case_config[4]),
            $sformatf("workload: %0d hits seen, model gives %0d", hits_received, case_config[4]));
      check(batch_end_cycle.exists(first_ordinal + 1) && batch_end_cycle.exists(first_ordinal + 3),
            "workload: last hit of the second or fourth batch not seen");
      if (batch_end_cycle.exists(first_ordinal + 1) && batch_end_cycle.exists(first_ordinal + 3)) begin
        period = real'(batch_end_cycle[first_ordinal + 3] - batch_end_cycle[first_ordinal + 1]) / 2.0;
        percent = 100.0 * 180.0 * 1024.0 / (real'(num_pes) * period);
        note($sformatf("batch period %0.1f cycles with %0d processing elements", period, num_pes));
        $display("FIGURE sustained_pct %0.2f", percent);
      end
      check_counters("workload");
    endtask

    // ------------------------------------------------------------------------
    // Test: folds
    // ------------------------------------------------------------------------

    int peak_code_position [NUM_CODES];

    function int folds_of(int length);
      return (length + num_pes - 1) / num_pes;
    endfunction

    // Position (0-based) for processing element pe in fold fold, kept within length
    function int fold_position(int fold, int pe, int length);
      int place;
      place = fold * num_pes + pe;
      while (place >= length)
        place -= num_pes;
      return place;
    endfunction

    // Peak set: code c lands on processing element pes[c] of a fold that cycles
    task designate_peaks(input int first_pe, input int fold_shift, input int length);
      for (int code = 0; code < NUM_CODES; code++) begin
        int pe;
        int place;
        pe = (first_pe + code) % num_pes;
        place = fold_position((code + fold_shift) % folds_of(length), pe, length);
        peak_code_position[code] = place;
        new_params[place] = peak_position(new_params[place], code);
      end
    endtask

    // One batch whose first and last residues are single-residue sequences
    task peak_batch(input int first_code, input int last_code, input int filler);
      logic [4:0] codes [$];
      codes.push_back(5'(first_code));
      add_codes(codes);
      if (filler > 0)
        add_sequences(filler, 1, 9, 1'b0);
      codes.delete();
      codes.push_back(5'(last_code));
      add_codes(codes);
      push_batch(0);
    endtask

    // Sequence starts on the tile, array and fold edges of a full batch
    task boundary_batch(input int total);
      int edges [$];
      int place;
      edges = '{1, 2, pes_per_tile - 1, pes_per_tile, pes_per_tile + 1, 2 * pes_per_tile,
                num_pes - 1, num_pes, num_pes + 1, 2 * num_pes - 1, 2 * num_pes,
                3 * num_pes + pes_per_tile, total - num_pes, total - 2, total - 1};
      edges.sort();
      place = 0;
      foreach (edges[e]) begin
        if (edges[e] > place && edges[e] < total) begin
          add_sequence(edges[e] - place, 1'b0);
          place = edges[e];
        end
      end
      add_sequences(total - place, 1, 300, 1'b0);
      push_batch(0);
    endtask

    task test_folds();
      int length;
      int lengths [$];
      src_gap_pct = 3;
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 85;

      // Every position loaded with nonzero values, peak set A inside 1..180
      for (int p = 0; p < MAX_LENGTH; p++)
        new_params[p] = random_position(8);
      designate_peaks(0, 0, 180);
      load_positions(0, MAX_LENGTH);

      // Longest model: fifteen folds, addresses past 511 never used
      set_model(512, 16'h8000);
      boundary_batch(BATCH_LIMIT);
      for (int b = 0; b < 3; b++)
        peak_batch(b * 7 % NUM_CODES, (b * 7 + 3) % NUM_CODES, rnd_range(0, 40));
      wait_idle("folds L=512");

      // Five folds, back to back, first and last residue checked per element
      set_model(180, 16'h8000);
      boundary_batch(BATCH_LIMIT);
      for (int code = 0; code < NUM_CODES; code++)
        peak_batch(code, (code + 11) % NUM_CODES, rnd_range(0, 30));
      wait_idle("folds L=180 set A");

      // Peak set B on the other elements
      for (int code = 0; code < NUM_CODES; code++)
        new_params[peak_code_position[code]] = random_position(8);
      for (int code = 0; code < NUM_CODES; code++) begin
        host_write(REG_PARAM_ADDR, peak_code_position[code] * 8);
        for (int w = 0; w < 7; w++)
          host_write(REG_PARAM_DATA, new_params[peak_code_position[code]][32*w +: 32]);
      end
      designate_peaks(num_pes - NUM_CODES, 2, 180);
      for (int code = 0; code < NUM_CODES; code++) begin
        host_write(REG_PARAM_ADDR, peak_code_position[code] * 8);
        for (int w = 0; w < 7; w++)
          host_write(REG_PARAM_DATA, new_params[peak_code_position[code]][32*w +: 32]);
      end
      set_model(180, 16'h8000);
      for (int code = 0; code < NUM_CODES; code++)
        peak_batch(code, (code + 5) % NUM_CODES, rnd_range(0, 30));
      wait_idle("folds L=180 set B");

      // Shorter models with stale nonzero positions past L, the nearest made hot
      lengths = '{100, 37, 36, 35, 1};
      foreach (lengths[l]) begin
        int last_position;
        int hot [$];
        length = lengths[l];
        last_position = folds_of(length) * num_pes;
        if (last_position > length) begin
          hot.push_back(length);
          if (length + pes_per_tile < last_position)
            hot.push_back(length + pes_per_tile);
          hot.push_back(last_position - 1);
        end
        foreach (hot[h]) begin
          new_params[hot[h]] = hot_position();
          host_write(REG_PARAM_ADDR, hot[h] * 8);
          for (int w = 0; w < 7; w++)
            host_write(REG_PARAM_DATA, new_params[hot[h]][32*w +: 32]);
        end
        set_model(length, 16'h8000);
        boundary_batch(BATCH_LIMIT);
        if (length == 100) begin
          // Every batch length from 1 to 60 on a three-fold model
          for (int total = 1; total <= 60; total++) begin
            add_sequences(total, 1, 12, 1'b1);
            push_batch(10);
          end
        end else begin
          for (int b = 0; b < 4; b++) begin
            add_sequences(rnd_range(1, 80), 1, 20, 1'b1);
            push_batch(10);
          end
        end
        wait_idle($sformatf("folds L=%0d", length));
      end
      check_counters("folds");
    endtask

    // ------------------------------------------------------------------------
    // Test: stream
    // ------------------------------------------------------------------------

    task test_stream();
      int          present;
      int          batches_before;
      logic [63:0] word;
      for (int p = 0; p < 40; p++)
        new_params[p] = random_position(6);
      load_positions(0, 40);
      set_model(40, 16'hFFF0);
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 70;
      src_gap_pct = 30;

      // 1,024 residues over many words, every slot position absent in turn
      add_sequences(BATCH_LIMIT, 1, 90, 1'b1);
      present = 0;
      for (int w = 0; present < BATCH_LIMIT; w++) begin
        word = absent_word();
        for (int slot = 0; slot < 8; slot++) begin
          if (slot != w % 8 && !(w % 11 == 5 && slot > 3) && present < BATCH_LIMIT) begin
            word[8*slot +: 8] = build_slots[present];
            present++;
          end
        end
        push_word(word, present == BATCH_LIMIT);
        if (w % 17 == 3 && present < BATCH_LIMIT)
          push_word(absent_word(), 1'b0);
      end
      build_slots.delete();
      wait_results("stream absent slots");

      // No start flag on the first residue, first word all absent
      push_word(absent_word(), 1'b0);
      add_sequences(200, 5, 60, 1'b0);
      build_slots[0][6] = 1'b0;
      push_batch(20);
      wait_results("stream missing start");

      // Overflow: 1,030 residues, a sequence start among the dropped ones
      add_sequences(1020, 1, 200, 1'b0);
      add_sequence(10, 1'b0);
      push_batch(5);
      wait_idle("stream overflow");
      check(sh_overflow, "bench error: overflow batch not seen as overflow");
      expect_flags("overflow flag after 1,030 residues");
      host_write(REG_STATUS, STATUS_OVERFLOW);
      expect_flags("overflow flag cleared");

      // Exactly 1,024 with the last one mid-word, then 1,028 with the
      // 1,024th in slot 3 of the last word and four more behind it
      add_sequences(BATCH_LIMIT, 100, 400, 1'b0);
      push_batch(3);
      wait_idle("stream exact limit");
      expect_flags("no overflow at exactly 1,024");
      add_sequences(BATCH_LIMIT + 4, 1, 3, 1'b0);
      for (int w = 0; w < 129; w++) begin
        word = absent_word();
        for (int slot = 0; slot < 8; slot++)
          if (w * 8 + slot >= 4)
            word[8*slot +: 8] = build_slots[w * 8 + slot - 4];
        push_word(word, w == 128);
      end
      build_slots.delete();
      wait_idle("stream past the limit in the last word");
      expect_flags("overflow inside the last word");
      host_write(REG_STATUS, STATUS_OVERFLOW);

      // Empty batches: one word, then several; the batch number must not move
      batches_before = batches_since_reset;
      push_word(absent_word(), 1'b1);
      push_word(absent_word(), 1'b0);
      push_word(absent_word(), 1'b0);
      push_word(absent_word(), 1'b1);
      wait_cycles(200);
      check(batches_since_reset == batches_before, "bench error: empty batch counted");
      check_counters("stream after empty batches");

      // Single residue in slot 7, a batch ending on a word with no present slot
      word = absent_word();
      word[63:56] = present_slot(5'd3, 1'b1, 1'b0);
      push_word(word, 1'b1);
      for (int total = 30; total <= 31; total++) begin
        add_sequences(total, 1, 10, 1'b1);
        push_batch(0, 1'b0);
        push_word(absent_word(), 1'b1);
      end

      // Long valid gaps and a burst of back-to-back batches
      src_gap_pct = 80;
      for (int b = 0; b < 3; b++) begin
        add_sequences(rnd_range(1, 120), 1, 40, 1'b1);
        push_batch(25);
      end
      wait_results("stream gaps");
      src_gap_pct = 0;
      for (int b = 0; b < 4; b++) begin
        add_sequences(rnd_range(1, 300), 1, 60, 1'b1);
        push_batch(0);
      end
      wait_idle("stream bursts");
      expect_flags("stream end");
      check_counters("stream");
    endtask

    // ------------------------------------------------------------------------
    // Test: credits
    // ------------------------------------------------------------------------

    task test_credits();
      logic [31:0] status;
      int          hits_before;
      int          first_ordinal;
      longint      period;
      for (int p = 0; p < 6; p++)
        new_params[p] = random_position(10);
      load_positions(0, 6);
      set_model(6, 16'h8000);
      src_gap_pct = 0;

      // One-residue sequences with drive_hit_ready held low
      sink_mode = SINK_HOLD;
      for (int b = 0; b < 2; b++) begin
        add_sequences(BATCH_LIMIT, 1, 1, 1'b0);
        push_batch(0);
      end
      wait_cycles(3000);
      check(hit_valid === 1'b1, "credits: no hit offered while drive_hit_ready is low");
      host_read(REG_STATUS, status);
      check(status[8:4] == FIFO_DEPTH,
            $sformatf("credits: hit FIFO holds %0d with drive_hit_ready low, expected %0d",
                      status[8:4], FIFO_DEPTH));
      check(status[0], "credits: STATUS.busy low with hits waiting");
      check(hits_received == 0, "credits: hit taken while drive_hit_ready was low");
      host_expect(REG_HIT_COUNT, 0, 32'hFFFF_FFFF, "credits: HIT_COUNT while held");

      // Release; every hit must come, in order
      sink_mode = SINK_READY;
      wait_results("credits release");
      check(hits_received == 2 * BATCH_LIMIT,
            $sformatf("credits: %0d hits seen, expected %0d", hits_received, 2 * BATCH_LIMIT));

      // Random drive_hit_ready, then held low again part way
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 30;
      add_sequences(BATCH_LIMIT, 1, 1, 1'b0);
      push_batch(0);
      add_sequences(600, 1, 3, 1'b0);
      push_batch(0);
      wait_cycles(1500);
      sink_mode = SINK_HOLD;
      wait_cycles(800);
      hits_before = hits_received;
      host_read(REG_STATUS, status);
      check(status[8:4] <= FIFO_DEPTH, $sformatf("credits: occupancy %0d", status[8:4]));
      wait_cycles(400);
      check(hits_received == hits_before, "credits: hit taken while drive_hit_ready was low");
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 60;
      wait_idle("credits random");
      host_expect(REG_STATUS, 0, 32'h1F0, "credits: hit FIFO empty at the end");

      // Sequences of four residues run at full rate with hit_ready high:
      // one fold of 1,024 slots and the gap of six per batch
      sink_mode = SINK_READY;
      first_ordinal = batches_total;
      for (int b = 0; b < 3; b++) begin
        add_sequences(BATCH_LIMIT, 4, 4, 1'b0);
        push_batch(0);
      end
      wait_idle("credits four-residue sequences");
      period = batch_end_cycle[first_ordinal + 2] - batch_end_cycle[first_ordinal + 1];
      note($sformatf("four-residue sequences: batch period %0d cycles", period));
      check(period <= BATCH_LIMIT + NUM_TILES,
            $sformatf("credits: batch period %0d cycles with four-residue sequences, expected %0d",
                      period, BATCH_LIMIT + NUM_TILES));
      check_counters("credits");
    endtask

    // ------------------------------------------------------------------------
    // Test: resets
    // ------------------------------------------------------------------------

    localparam logic [15:0] OLD_THRESHOLD = 16'h5A3C;
    localparam logic [15:0] NEW_THRESHOLD = 16'hA5C3;
    localparam int          RESET_LENGTH  = 37;

    // Core reset values and the parameters kept
    task expect_core_reset_values(input string what);
      host_expect(REG_STATUS, 0, 32'h1F7, {what, ": STATUS"});
      host_expect(REG_MODEL_LEN, 0, 32'hFFFF_FFFF, {what, ": MODEL_LEN"});
      host_expect(REG_THRESHOLD, 0, 32'hFFFF_FFFF, {what, ": THRESHOLD"});
      host_expect(REG_PARAM_ADDR, 0, 32'hFFFF_FFFF, {what, ": PARAM_ADDR"});
      host_expect(REG_BATCH_COUNT, 0, 32'hFFFF_FFFF, {what, ": BATCH_COUNT"});
      host_expect(REG_HIT_COUNT, 0, 32'hFFFF_FFFF, {what, ": HIT_COUNT"});
    endtask

    // A reset at a given time into a register transfer. Kinds: 0 core,
    // 1 register, 2 both. The host repeats a transfer that got no acknowledge.
    task reset_in_transfer(input int kind, input bit write, input real offset_ns,
                           input real ack_at_ns);
      logic [31:0] rdata;
      logic [31:0] value;
      logic [31:0] expected_model_len;
      bit          done;
      bit          early;
      bit          late;
      string       where;
      where = $sformatf("%s reset %0.1f ns into a %s (acknowledge at %0.1f ns)",
                        kind == 0 ? "core" : kind == 1 ? "register" : "both", offset_ns,
                        write ? "write" : "read", ack_at_ns);
      fork
        host_transfer(write, REG_THRESHOLD, {16'hFFFF, NEW_THRESHOLD}, rdata, done);
        begin
          wait (drive_reg_req === 1'b1);
          #(offset_ns);
          case (kind)
            0:       core_reset_min();
            1:       register_reset_min();
            default: both_resets_min();
          endcase
        end
      join

      // First access after the reset: the whole-or-nothing view
      host_read(REG_THRESHOLD, value);
      early = offset_ns < ack_at_ns - 5.0 * REG_PERIOD;
      late = offset_ns > ack_at_ns;
      if (kind == 0) begin
        check(done, {where, ": transfer not completed"});
        if (write) begin
          check(value == 0 || value == {16'd0, NEW_THRESHOLD},
                $sformatf("%s: THRESHOLD %h, expected 0 or %h", where, value, NEW_THRESHOLD));
          if (early)
            check(value == {16'd0, NEW_THRESHOLD},
                  $sformatf("%s: write not performed after the reset, THRESHOLD %h", where, value));
          if (late)
            check(value == 0, $sformatf("%s: completed write repeated, THRESHOLD %h", where, value));
        end else begin
          check(rdata == {16'd0, OLD_THRESHOLD} || rdata == 0,
                $sformatf("%s: data %h, expected %h or 0", where, rdata, OLD_THRESHOLD));
          if (early)
            check(rdata == 0,
                  $sformatf("%s: data %h, expected the value after the reset", where, rdata));
          if (late)
            check(rdata == {16'd0, OLD_THRESHOLD},
                  $sformatf("%s: data %h, expected the value before the reset", where, rdata));
          check(value == 0, $sformatf("%s: THRESHOLD %h after it", where, value));
        end
      end else begin
        if (done && write && kind == 1)
          check(value == {16'd0, NEW_THRESHOLD},
                $sformatf("%s: acknowledged write not in effect, THRESHOLD %h", where, value));
        if (done && !write)
          check(rdata == {16'd0, OLD_THRESHOLD},
                $sformatf("%s: data %h, expected %h", where, rdata, OLD_THRESHOLD));
        if (kind == 1)
          check(value == {16'd0, OLD_THRESHOLD} || (write && value == {16'd0, NEW_THRESHOLD}),
                $sformatf("%s: THRESHOLD %h, not the value before or after the write", where, value));
        else
          check(value == 0, $sformatf("%s: THRESHOLD %h, expected the reset value", where, value));
        if (!done) begin
          host_transfer(write, REG_THRESHOLD, {16'hFFFF, NEW_THRESHOLD}, rdata, done);
          check(done, {where, ": repeated transfer not completed"});
          host_read(REG_THRESHOLD, value);
          if (write)
            check(value == {16'd0, NEW_THRESHOLD},
                  $sformatf("%s: repeated write gives THRESHOLD %h", where, value));
          else
            check(rdata == (kind == 1 ? {16'd0, OLD_THRESHOLD} : 32'd0),
                  $sformatf("%s: repeated read gives %h", where, rdata));
        end
      end
      expected_model_len = (kind == 1) ? RESET_LENGTH : 0;
      host_expect(REG_MODEL_LEN, expected_model_len, 32'hFFFF_FFFF, {where, ": MODEL_LEN"});
      host_expect(REG_STATUS, 0, STATUS_REFUSED, {where, ": refused flag"});

      // Back to the starting values
      if (kind != 1)
        host_write(REG_MODEL_LEN, RESET_LENGTH);
      host_write(REG_THRESHOLD, {16'd0, OLD_THRESHOLD});
    endtask

    // Traffic with hits waiting and residues on the port
    task start_traffic(input int batches);
      for (int b = 0; b < batches; b++) begin
        add_sequences(rnd_range(200, 700), 1, 80, 1'b1);
        push_batch(10);
      end
    endtask

    task test_resets();
      logic [31:0] value;
      int          accepted;
      int          steps;
      real         span;
      real         acknowledge;

      // Random activity with no reset, then both resets together
      drive_rst_n = 1'b1;
      drive_reg_rst_n = 1'b1;
      src_random = 1;
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 50;
      wait_cycles(40 + seed % 17);
      #(rnd_range(1, 7) * 0.77);
      fork
        both_resets_min();
        begin
          wait_cycles(2);
          src_random = 0;
          source_flush();
        end
      join
      wait_cycles(20);
      monitors_on = 1;
      read_id();
      expect_core_reset_values("both resets from a random state");

      // Model kept in the parameter SRAMs through every reset below
      for (int p = 0; p < RESET_LENGTH; p++)
        new_params[p] = random_position(6);
      load_positions(0, RESET_LENGTH);
      set_model(RESET_LENGTH, 16'hFF80);
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 60;
      src_gap_pct = 10;

      // Core reset alone in mid-traffic, hits held, a batch cut in two
      start_traffic(2);
      add_sequences(900, 20, 200, 1'b0);
      push_batch(0);
      for (int c = 0; c < idle_limit && hits_received == 0; c++)
        @(posedge clk);
      sink_mode = SINK_HOLD;
      for (int c = 0; c < 5000 && hit_valid !== 1'b1; c++)
        @(posedge clk);
      wait_words_in_batch(10, 5000);
      check(hit_valid === 1'b1, "resets: no hit waiting before the core reset");
      check(mon_words.size() > 0, "resets: no batch in progress before the core reset");
      #(clk_period * 0.37);
      accepted = words_accepted;
      core_reset_min();
      sink_mode = SINK_READY;
      expect_no_acceptance = 1;
      @(posedge reg_clk);
      host_expect(REG_MODEL_LEN, 0, 32'hFFFF_FFFF,
                  "access in the first reg_clk cycle after a core reset");
      expect_core_reset_values("core reset alone");
      wait_cycles(40);
      check(hits_received == hits_expected, "resets: hit after a core reset from before it");
      expect_no_acceptance = 0;

      // Source resumes mid-batch: no leading start flag
      set_model(RESET_LENGTH, 16'hFF80);
      wait_idle("resets after core reset");
      check(words_accepted > accepted, "resets: source did not resume after the core reset");
      check_counters("resets after core reset");

      // Register reset alone in mid-traffic: the stream goes on
      sink_mode = SINK_RANDOM;
      start_traffic(3);
      wait_words_in_batch(20, 5000);
      #(reg_phase * 0.31);
      register_reset_min();
      @(posedge reg_clk);
      host_expect(REG_MODEL_LEN, RESET_LENGTH, 32'hFFFF_FFFF,
                 "access in the first reg_clk cycle after a register reset");
      host_expect(REG_THRESHOLD, 32'hFF80, 32'hFFFF_FFFF, "THRESHOLD kept by a register reset");
      wait_idle("resets after register reset");
      check_counters("resets after register reset");

      // Both together in mid-traffic
      start_traffic(2);
      wait_words_in_batch(10, 5000);
      #(clk_period * 0.61);
      both_resets_min();
      source_flush();
      @(posedge reg_clk);
      expect_core_reset_values("both resets in mid-traffic");
      set_model(RESET_LENGTH, 16'h0);
      start_traffic(1);
      wait_idle("resets after both");
      check_counters("resets after both");

      // A request raised during a core reset waits for its end
      fork
        core_reset_min();
        begin
          #(core_reset_ns / 4.0);
          host_expect(REG_MODEL_LEN, 0, 32'hFFFF_FFFF, "read raised during a core reset");
        end
      join
      host_write(REG_MODEL_LEN, RESET_LENGTH);

      // Each reset in each cycle of a read and a write
      host_write(REG_THRESHOLD, {16'd0, OLD_THRESHOLD});
      host_read(REG_ID, value);
      span = transfer_ns;
      acknowledge = ack_ns;
      steps = int'(span / clk_period) + 3;
      note($sformatf("transfer %0.1f ns, acknowledge seen at %0.1f ns, %0d reset positions per case",
                     span, acknowledge, steps));
      for (int kind = 0; kind < 6; kind++) begin
        for (int step = 0; step < steps; step++) begin
          real offset;
          offset = (real'(step) - 1.0 + real'(rnd_range(0, 99)) / 100.0) * clk_period;
          if (offset < 0.0)
            offset = 0.0;
          reset_in_transfer(kind / 2, kind % 2 == 1, offset, acknowledge);
        end
      end
      note($sformatf("%0d transfers cut short by a register reset", transfers_aborted));
      check(transfers_aborted > 0, "resets: no register reset met a transfer in flight");

      // Test mode takes both resets straight from the ports
      drive_test_mode = 1'b1;
      wait_cycles(4);
      both_resets_min();
      @(posedge reg_clk);
      expect_core_reset_values("both resets in test mode");
      drive_test_mode = 1'b0;
      wait_cycles(4);
      host_expect(REG_ID, 32'h5653_0100 | num_pes, 32'hFFFF_FFFF, "ID after leaving test mode");

      // Traffic after all of it
      set_model(RESET_LENGTH, 16'h8000);
      start_traffic(2);
      wait_idle("resets end");
      check_counters("resets end");
    endtask

    // ------------------------------------------------------------------------
    // Test: regs
    // ------------------------------------------------------------------------

    task test_regs();
      logic [31:0] value;
      logic [31:0] id;
      int          accepted;
      int          accepts;
      int          refusals;
      logic [15:0] threshold_before;

      // Reset values
      host_read(REG_ID, id);
      expect_core_reset_values("reset values");
      host_expect(REG_PARAM_DATA, 0, 32'hFFFF_FFFF, "PARAM_DATA reads 0");

      // MODEL_LEN 0 keeps res_ready low
      accepted = words_accepted;
      expect_no_acceptance = 1;
      add_sequences(20, 1, 5, 1'b0);
      push_batch(0);
      wait_cycles(150);
      check(words_accepted == accepted, "regs: residue accepted with MODEL_LEN 0");
      check(res_ready === 1'b0, "regs: res_ready high with MODEL_LEN 0");
      source_flush();
      wait_cycles(2);
      expect_no_acceptance = 0;

      // Read-only registers
      host_write(REG_ID, 32'hFFFF_FFFF);
      host_expect(REG_ID, id, 32'hFFFF_FFFF, "ID after a write");
      host_write(REG_BATCH_COUNT, 32'h1234_5678);
      host_write(REG_HIT_COUNT, 32'h8765_4321);
      check_counters("counters after writes");
      host_write(REG_STATUS, 32'hFFFF_FFF9);
      host_expect(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS after writing ones outside the flags");

      // MODEL_LEN limits and the refused flag
      host_write(REG_MODEL_LEN, 512);
      host_expect(REG_MODEL_LEN, 512, 32'hFFFF_FFFF, "MODEL_LEN 512");
      expect_flags("MODEL_LEN 512 accepted");
      host_write(REG_MODEL_LEN, 513);
      host_expect(REG_MODEL_LEN, 512, 32'hFFFF_FFFF, "MODEL_LEN after 513");
      expect_flags("MODEL_LEN 513 refused");
      host_write(REG_STATUS, 0);
      expect_flags("refused flag kept by writing 0");
      host_write(REG_STATUS, STATUS_REFUSED);
      expect_flags("refused flag cleared");
      host_write(REG_MODEL_LEN, 1023);
      host_expect(REG_MODEL_LEN, 512, 32'hFFFF_FFFF, "MODEL_LEN after 1023");
      expect_flags("MODEL_LEN 1023 refused");
      host_write(REG_STATUS, STATUS_REFUSED);
      host_write(REG_MODEL_LEN, 32'h0000_1005);
      host_expect(REG_MODEL_LEN, 512, 32'hFFFF_FFFF, "MODEL_LEN after 0x1005");
      expect_flags("MODEL_LEN 0x1005 refused");
      host_write(REG_STATUS, STATUS_REFUSED | STATUS_OVERFLOW);
      host_write(REG_MODEL_LEN, 1);
      host_expect(REG_MODEL_LEN, 1, 32'hFFFF_FFFF, "MODEL_LEN 1");
      host_write(REG_MODEL_LEN, 0);
      host_expect(REG_MODEL_LEN, 0, 32'hFFFF_FFFF, "MODEL_LEN 0");
      expect_flags("MODEL_LEN 1 and 0 accepted");

      // THRESHOLD keeps 16 bits
      host_write(REG_THRESHOLD, 32'hFFFF_8001);
      host_expect(REG_THRESHOLD, 32'h0000_8001, 32'hFFFF_FFFF, "THRESHOLD upper bits");
      host_write(REG_THRESHOLD, 32'h0000_7FFF);
      host_expect(REG_THRESHOLD, 32'h0000_7FFF, 32'hFFFF_FFFF, "THRESHOLD 7FFF");

      // PARAM_ADDR and auto-increment
      host_write(REG_PARAM_ADDR, 32'h0000_0FFF);
      host_expect(REG_PARAM_ADDR, 32'h0000_0FFF, 32'hFFFF_FFFF, "PARAM_ADDR FFF");
      host_write(REG_PARAM_ADDR, 32'hFFFF_F123);
      host_expect(REG_PARAM_ADDR, 32'h0000_0123, 32'hFFFF_FFFF, "PARAM_ADDR upper bits");
      for (int p = 0; p < 8; p++)
        new_params[p] = random_position(5);
      new_params[511] = random_position(5);
      host_write(REG_PARAM_ADDR, 5 * 8);
      for (int w = 0; w < 7; w++) begin
        host_write(REG_PARAM_DATA, new_params[5][32*w +: 32]);
        host_expect(REG_PARAM_ADDR, (w == 6) ? 6 * 8 : 5 * 8 + w + 1, 32'hFFFF_FFFF,
                   $sformatf("PARAM_ADDR after word %0d", w));
      end
      host_write(REG_PARAM_ADDR, 511 * 8);
      for (int w = 0; w < 7; w++)
        host_write(REG_PARAM_DATA, new_params[511][32*w +: 32]);
      host_expect(REG_PARAM_ADDR, 0, 32'hFFFF_FFFF, "PARAM_ADDR wraps after position 511");

      // Word 7
      host_write(REG_PARAM_ADDR, 3 * 8 + 7);
      host_expect(REG_PARAM_ADDR, 3 * 8 + 7, 32'hFFFF_FFFF, "PARAM_ADDR word 7 stored");
      host_write(REG_PARAM_DATA, 32'hDEAD_BEEF);
      host_expect(REG_PARAM_ADDR, 3 * 8 + 7, 32'hFFFF_FFFF, "PARAM_ADDR after a refused word 7");
      expect_flags("PARAM_DATA at word 7 refused");
      host_write(REG_STATUS, STATUS_REFUSED);

      // Positions 1..8; position 1 staged again without a commit
      load_positions(0, 5);
      load_positions(6, 2);
      host_write(REG_PARAM_ADDR, 0);
      for (int w = 0; w < 6; w++)
        host_write(REG_PARAM_DATA, 32'h7F7F_7F7F);
      host_write(REG_PARAM_ADDR, 0);
      set_model(8, 16'h8000);
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 80;
      add_sequences(300, 1, 40, 1'b1);
      push_batch(5);
      wait_idle("regs parameters");

      // Unmapped addresses
      for (int a = 8; a < 256; a++)
        host_expect(8'(a), 0, 32'hFFFF_FFFF, "unmapped address reads 0");
      for (int a = 8; a < 256; a++)
        host_write(8'(a), 32'hFFFF_FFFF);
      host_expect(REG_MODEL_LEN, 8, 32'hFFFF_FFFF, "MODEL_LEN after unmapped writes");
      host_expect(REG_THRESHOLD, 32'h8000, 32'hFFFF_FFFF, "THRESHOLD after unmapped writes");
      host_expect(REG_PARAM_ADDR, 0, 32'hFFFF_FFFF, "PARAM_ADDR after unmapped writes");
      expect_flags("flags after unmapped writes");

      // Writes while busy are refused and flagged
      for (int p = 8; p < 40; p++)
        new_params[p] = random_position(5);
      load_positions(8, 32);
      set_model(40, 16'hFFC0);
      host_write(REG_PARAM_ADDR, 2 * 8);
      add_sequences(BATCH_LIMIT, 1, 200, 1'b0);
      push_batch(0);
      wait_words_in_batch(0, 5000);
      host_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS.busy after the first word");
      begin
        logic [31:0] unused;
        bit          done;
        host_transfer(1'b1, REG_MODEL_LEN, 3, unused, done);
        host_expect(REG_STATUS, STATUS_REFUSED | STATUS_BUSY, STATUS_REFUSED | STATUS_BUSY,
                   "MODEL_LEN write while busy");
        host_write(REG_STATUS, STATUS_REFUSED);
        host_expect(REG_STATUS, STATUS_BUSY, STATUS_REFUSED | STATUS_BUSY,
                    "refused flag cleared while busy");
        host_transfer(1'b1, REG_THRESHOLD, 0, unused, done);
        host_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED, "THRESHOLD write while busy");
        host_write(REG_STATUS, STATUS_REFUSED);
        host_transfer(1'b1, REG_PARAM_DATA, 32'h7F7F_7F7F, unused, done);
        host_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED, "PARAM_DATA write while busy");
        host_expect(REG_PARAM_ADDR, 2 * 8, 32'hFFFF_FFFF, "PARAM_ADDR after a refused PARAM_DATA");
        for (int w = 1; w < 7; w++)
          host_transfer(1'b1, REG_PARAM_DATA, 32'h7F7F_7F7F, unused, done);
        host_write(REG_PARAM_ADDR, 9 * 8 + 2);
        host_expect(REG_PARAM_ADDR, 9 * 8 + 2, 32'hFFFF_FFFF, "PARAM_ADDR written while busy");
        host_expect(REG_MODEL_LEN, 40, 32'hFFFF_FFFF, "MODEL_LEN after refused writes");
        host_expect(REG_THRESHOLD, 32'hFFC0, 32'hFFFF_FFFF, "THRESHOLD after refused writes");
        host_expect(REG_STATUS, STATUS_BUSY | STATUS_REFUSED, STATUS_BUSY | STATUS_REFUSED,
                   "still busy after the refused writes");
        sh_refused = 1;
      end
      wait_idle("regs busy");
      expect_flags("refused flag after the busy batch");
      host_write(REG_STATUS, STATUS_REFUSED);
      expect_flags("refused flag cleared after the busy batch");

      // A batch of absent slots only is busy until its last word, then dropped
      push_word(absent_word(), 1'b0);
      wait_words_in_batch(0, 5000);
      wait_cycles(4);
      host_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS.busy with an open empty batch");
      begin
        logic [31:0] unused;
        bit          done;
        host_transfer(1'b1, REG_THRESHOLD, 0, unused, done);
      end
      host_expect(REG_STATUS, STATUS_REFUSED, STATUS_REFUSED, "THRESHOLD write during an open empty batch");
      sh_refused = 1;
      push_word(absent_word(), 1'b1);
      wait_idle("regs empty batch");
      expect_flags("refused flag after the empty batch");
      host_write(REG_STATUS, STATUS_REFUSED);
      host_expect(REG_THRESHOLD, 32'hFFC0, 32'hFFFF_FFFF, "THRESHOLD after the empty batch");

      // Same parameters after the refused writes
      add_sequences(400, 1, 60, 1'b0);
      push_batch(0);
      wait_idle("regs after refusals");

      // A write around the first word of a batch: either in effect for that
      // batch and kept, or refused and flagged. Odd offsets commit position 1.
      set_model(8, 16'h8000);
      accepts = 0;
      refusals = 0;
      for (int offset = 0; offset < 40; offset++) begin
        logic [31:0]  unused;
        logic [31:0]  status;
        logic [7:0]   addr;
        logic [31:0]  data;
        logic [223:0] saved;
        bit           done;
        stream_word_t held_last;
        threshold_before = sh_threshold;
        saved = sh_params[0];
        if (offset % 2 == 1) begin
          new_params[0] = hot_position();
          host_write(REG_PARAM_ADDR, 0);
          for (int w = 0; w < 6; w++)
            host_write(REG_PARAM_DATA, new_params[0][32*w +: 32]);
          addr = REG_PARAM_DATA;
          data = new_params[0][32*6 +: 32];
        end else begin
          addr = REG_THRESHOLD;
          data = 32'h7FFF;
        end
        src_hold = 1;
        add_sequences(64, 1, 6, 1'b0);
        push_batch(0);
        held_last = src_q.pop_back();
        fork
          host_transfer(1'b1, addr, data, unused, done);
          begin
            wait (drive_reg_req === 1'b1);
            wait_cycles(offset / 2 * 2);
            src_hold = 0;
          end
        join
        host_read(REG_STATUS, status);
        if (status[1]) begin
          refusals++;
          host_expect(REG_THRESHOLD, {16'd0, threshold_before}, 32'hFFFF_FFFF,
                      $sformatf("THRESHOLD after a refused write at offset %0d", offset));
          host_expect(REG_PARAM_ADDR, (addr == REG_PARAM_DATA) ? 6 : 32'(sh_param_addr), 32'hFFFF_FFFF,
                      $sformatf("PARAM_ADDR after a refused write at offset %0d", offset));
        end else begin
          accepts++;
          shadow_write(addr, data);
          host_expect(REG_THRESHOLD, {16'd0, sh_threshold}, 32'hFFFF_FFFF,
                      $sformatf("THRESHOLD after an accepted write at offset %0d", offset));
          host_expect(REG_PARAM_ADDR, 32'(sh_param_addr), 32'hFFFF_FFFF,
                      $sformatf("PARAM_ADDR after an accepted write at offset %0d", offset));
        end
        src_q.push_back(held_last);
        wait_idle($sformatf("regs write at the first word, offset %0d", offset));
        if (status[1])
          host_write(REG_STATUS, STATUS_REFUSED);
        host_write(REG_THRESHOLD, 32'h8000);
        if (sh_params[0] != saved) begin
          new_params[0] = saved;
          load_positions(0, 1);
        end
      end
      note($sformatf("writes against the first word: %0d in effect, %0d refused", accepts, refusals));
      check(accepts > 0 && refusals > 0, "regs: the write never met the first word from both sides");
      check_counters("regs");
    endtask

    // ------------------------------------------------------------------------
    // Test: scoring
    // ------------------------------------------------------------------------

    task threshold_edges(input int picks);
      logic [63:0] words [$];
      logic [63:0] records [$];
      shortint     scores [$];
      int          placed;
      add_sequences(600, 1, 30, 1'b0);
      foreach (build_slots[s])
        if (s % 8 == 0)
          words.push_back(0);
      placed = 0;
      foreach (build_slots[s])
        words[s / 8][8 * (s % 8) +: 8] = build_slots[s];
      decode_batch(words);
      ref_score(sh_length, 16'h8000, 0);
      records = ref_records;
      foreach (records[r])
        scores.push_back(shortint'(records[r][15:0]));
      scores.sort();
      note($sformatf("threshold edges: scores %0d..%0d over %0d sequences", scores[0],
                     scores[scores.size() - 1], scores.size()));
      for (int pick = 0; pick < picks; pick++) begin
        shortint score;
        int      at;
        int      below;
        score = scores[(pick * (scores.size() - 1)) / (picks - 1)];
        for (int delta = 0; delta < 2; delta++) begin
          shortint threshold;
          threshold = score + shortint'(delta);
          host_write(REG_THRESHOLD, {16'd0, threshold});
          at = 0;
          below = 0;
          foreach (records[r]) begin
            if (shortint'(records[r][15:0]) == threshold)
              at++;
            if (shortint'(records[r][15:0]) == threshold - 1)
              below++;
          end
          check(delta == 0 ? at > 0 : below > 0, "bench error: no sequence on the threshold edge");
          foreach (words[w])
            push_word(words[w], w == words.size() - 1);
          wait_idle($sformatf("threshold %0d", threshold));
        end
      end
      build_slots.delete();
    endtask

    task test_scoring();
      byte         emission [NUM_CODES];
      byte         transition [8];
      logic [4:0]  codes [$];
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 75;
      src_gap_pct = 15;

      // Small parameters: ties, negative scores, codes above 19
      run_case("ties");
      wait_idle("ties case");
      threshold_edges(4);

      // Insert path to +32767 on two positions
      run_case("saturate");
      wait_idle("saturate case");
      host_write(REG_THRESHOLD, 32'h8000);
      stream_case();
      wait_idle("saturate case, every sequence");

      // One position: the first of equal peaks, and codes that score zero
      for (int code = 0; code < NUM_CODES; code++)
        emission[code] = byte'(code - 10);
      for (int place = 0; place < 8; place++)
        transition[place] = 0;
      new_params[0] = make_position(emission, transition);
      load_positions(0, 1);
      set_model(1, 16'h0005);
      codes = '{5'd3, 5'd15, 5'd15, 5'd2, 5'd15};
      add_codes(codes);
      codes = '{5'd25, 5'd25, 5'd31, 5'd20};
      add_codes(codes);
      codes = '{5'd10, 5'd19, 5'd0, 5'd19, 5'd19};
      add_codes(codes);
      codes = '{5'd14};
      add_codes(codes);
      push_batch(0);
      wait_idle("peak ties");
      host_write(REG_THRESHOLD, 32'h0000);
      codes = '{5'd25, 5'd25, 5'd31, 5'd20};
      add_codes(codes);
      codes = '{5'd9, 5'd9};
      add_codes(codes);
      push_batch(0);
      wait_idle("zero emission");
      check_counters("scoring");
    endtask

    // ------------------------------------------------------------------------
    // Test: random
    // ------------------------------------------------------------------------

    task test_random();
      int length;
      int rounds;
      length = rnd_pct(30) ? rnd_range(1, num_pes) : rnd_range(num_pes + 1, 100);
      for (int p = 0; p < MAX_LENGTH; p++)
        new_params[p] = rnd_pct(20) ? wild_position() : random_position(rnd_range(1, 16));
      load_positions(0, length);
      rounds = 3;
      for (int round = 0; round < rounds; round++) begin
        logic [15:0] threshold;
        int          batches;
        threshold = rnd_pct(25) ? 16'h8000 : 16'(rnd_range(-60, 200));
        set_model(length, threshold);
        note($sformatf("round %0d: L=%0d threshold=%0d", round, length, $signed(threshold)));
        sink_mode = rnd_pct(30) ? SINK_READY : SINK_RANDOM;
        sink_ready_pct = rnd_range(10, 95);
        src_gap_pct = rnd_range(0, 60);
        batches = rnd_range(2, 4);
        for (int b = 0; b < batches; b++) begin
          int total;
          total = rnd_pct(25) ? BATCH_LIMIT : rnd_range(1, 500);
          add_sequences(total, 1, rnd_pct(50) ? 8 : 200, 1'b1);
          push_batch(rnd_pct(50) ? 0 : rnd_range(1, 40));
        end
        wait_idle($sformatf("random round %0d", round));

        // A few positions changed, sometimes a new length
        for (int change = 0; change < 3; change++) begin
          int place;
          place = rnd_range(0, length - 1);
          new_params[place] = wild_position();
          load_positions(place, 1);
        end
        if (rnd_pct(40)) begin
          int grow;
          grow = rnd_range(1, 30);
          load_positions(length, grow);
          length += grow;
        end
      end
      check_counters("random");
    endtask

    // ------------------------------------------------------------------------
    // Test: paths
    // ------------------------------------------------------------------------

    // Position with emissions in e_low..e_high and each transition in its range
    function logic [223:0] shaped_position(int e_low, int e_high, int t_low [8], int t_high [8]);
      byte emission [NUM_CODES];
      byte transition [8];
      for (int code = 0; code < NUM_CODES; code++)
        emission[code] = byte'(rnd_range(e_low, e_high));
      for (int place = 0; place < 8; place++)
        transition[place] = byte'(rnd_range(t_low[place], t_high[place]));
      return make_position(emission, transition);
    endfunction

    // Every byte uniform over -128..127
    function logic [223:0] uniform_position();
      logic [223:0] value;
      for (int place = 0; place < 28; place++)
        value[8*place +: 8] = 8'(rnd_range(-128, 127));
      return value;
    endfunction

    // Lowest and highest reference score of the built slots, before packing
    function void built_score_range(output shortint low, output shortint high);
      batch_count = 0;
      foreach (build_slots[s]) begin
        batch_start[batch_count] = build_slots[s][6] || (s == 0);
        batch_code[batch_count] = build_slots[s][4:0];
        batch_count++;
      end
      ref_score(sh_length, 16'h8000, 0);
      low = 16'sh7FFF;
      high = NEG_INF;
      foreach (ref_records[r]) begin
        if (shortint'(ref_records[r][15:0]) < low)
          low = shortint'(ref_records[r][15:0]);
        high = smax(high, shortint'(ref_records[r][15:0]));
      end
    endfunction

    task load_model(input int length);
      load_positions(0, length);
      set_model(length, 16'h8000);
    endtask

    // Batches of random sequences, every sequence reported
    task path_batches(input int batches, input int low, input int high, input string what);
      for (int b = 0; b < batches; b++) begin
        add_sequences(rnd_pct(40) ? BATCH_LIMIT : rnd_range(200, BATCH_LIMIT - 1), low, high, 1'b1);
        push_batch(rnd_pct(50) ? 0 : rnd_range(1, 30));
      end
      wait_idle(what);
    endtask

    // The feeder waits for a hit credit before the residue that closes a
    // sequence. With the hit FIFO full of the first sixteen sequences, the
    // last residue of the seventeenth, which ends the batch, waits behind
    // bubbles in the last fold, so the state held over those bubbles decides
    // the score.
    task credit_bubble_batches(input int count, input string what);
      logic [31:0] status;
      int          hits_before;
      for (int b = 0; b < count; b++) begin
        sink_mode = SINK_HOLD;
        wait_results({what, ": before held batch"});
        for (int s = 0; s < FIFO_DEPTH; s++)
          add_sequence((b % 2 == 0) ? 1 : rnd_range(1, 5), 1'b0);
        add_sequence(rnd_range(2, 80), 1'b0);
        push_batch((b % 3 == 2) ? 20 : 0);
        hits_before = hits_received;
        wait_cycles(folds_of(sh_length) * 200 + rnd_range(100, 400));
        host_read(REG_STATUS, status);
        check(status[8:4] == FIFO_DEPTH && status[0],
              $sformatf("%s: held batch %0d, STATUS %h, expected a full hit FIFO and busy", what, b,
                        status));
        check(hits_received == hits_before, {what, ": hit taken while drive_hit_ready was low"});
        if (b == count - 1) begin
          // Two held batches queued back to back
          for (int s = 0; s < FIFO_DEPTH; s++)
            add_sequence(1, 1'b0);
          add_sequence(rnd_range(2, 40), 1'b0);
          push_batch(0);
        end
        sink_mode = (b % 2 == 0) ? SINK_READY : SINK_RANDOM;
        sink_ready_pct = 20;
        wait_results({what, ": held batch"});
      end
      sink_mode = SINK_READY;
      wait_idle(what);
    endtask

    task test_paths();
      int      lengths [$];
      shortint low;
      shortint high;
      src_gap_pct = 5;
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 90;

      // Insert to match wins at the first position of each fold
      for (int p = 0; p < 100; p++)
        new_params[p] = shaped_position(-20, 40, '{-128, 60, -128, -128, 0, -10, -128, -128},
                                        '{-60, 127, -60, -80, 60, 30, -100, -100});
      load_model(100);
      path_batches(3, 1, 120, "paths insert");
      credit_bubble_batches(4, "paths insert, held hits");

      // Delete paths: M + tMD beats D + tDD, then D wins a later match
      for (int p = 0; p < 100; p++)
        new_params[p] = shaped_position(-30, 30, '{-128, -128, 60, -128, -128, -128, 60, -128},
                                        '{-40, -60, 127, -60, -60, -60, 127, -60});
      load_model(100);
      path_batches(3, 1, 150, "paths delete");

      // Negative scores, inactive positions in every tile of the last fold.
      // A diagonal step gains at most one and starts below -125, so no
      // sequence reaches zero.
      for (int p = 0; p < 100; p++)
        new_params[p] = shaped_position(1, 2, '{-1, -128, -128, -128, -128, -128, -128, -128},
                                        '{-1, -20, -20, -100, -20, -20, -20, -20});
      load_positions(0, 100);
      lengths = '{100, 40, 7, 1};
      foreach (lengths[l]) begin
        set_model(lengths[l], 16'h8000);
        for (int b = 0; b < 2; b++) begin
          add_sequences(rnd_range(100, BATCH_LIMIT), 1, 150, 1'b0);
          built_score_range(low, high);
          check(high < 0, $sformatf("bench error: negative model scores up to %0d", high));
          push_batch(0);
        end
        note($sformatf("negative model L=%0d", lengths[l]));
        wait_idle($sformatf("paths negative L=%0d", lengths[l]));
      end
      check_counters("paths");
    endtask

    // ------------------------------------------------------------------------
    // Test: extremes
    // ------------------------------------------------------------------------

    task test_extremes();
      shortint low;
      shortint high;
      src_gap_pct = 5;
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 80;

      // Uniform bytes over the whole range, five folds
      for (int p = 0; p < 150; p++)
        new_params[p] = uniform_position();
      load_model(150);
      path_batches(3, 1, 300, "extremes uniform");
      credit_bubble_batches(2, "extremes uniform, held hits");

      // Large positive scores: saturation at +32767 through match, insert
      // and delete, so the first residue at the peak depends on every path
      for (int p = 0; p < 200; p++)
        new_params[p] = shaped_position(20, 127, '{-128, -128, -128, -128, -128, -128, -128, -128},
                                        '{127, 127, 127, 0, 127, 127, 127, 127});
      load_model(200);
      add_sequences(BATCH_LIMIT, 100, 600, 1'b0);
      built_score_range(low, high);
      note($sformatf("positive model: scores %0d..%0d", low, high));
      check(high == 16'sh7FFF, "bench error: positive model does not reach +32767");
      push_batch(0);
      path_batches(2, 150, 700, "extremes positive");
      check_counters("extremes");
    endtask

    // ------------------------------------------------------------------------
    // Test: collisions
    // ------------------------------------------------------------------------

    // One transfer, with res_ready and the acknowledge timed at the ports
    task timed_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output int low_cycles, output int low_runs, output int ack_edges);
      logic [31:0] rdata;
      bit          done;
      low_cycles = 0;
      low_runs = 0;
      ack_edges = 0;
      fork
        host_transfer(write, addr, wdata, rdata, done);
        begin
          bit was_low;
          was_low = 0;
          wait (drive_reg_req === 1'b1);
          while (reg_ack !== 1'b1) begin
            @(negedge clk);
            if (res_ready !== 1'b1 && !was_low)
              low_runs++;
            if (res_ready !== 1'b1)
              low_cycles++;
            was_low = res_ready !== 1'b1;
          end
        end
        begin
          wait (drive_reg_req === 1'b1);
          do begin
            @(posedge reg_clk);
            ack_edges++;
            #0.05;
          end while (reg_ack !== 1'b1);
        end
      join
      check(done, $sformatf("collisions: transfer to %h not completed", addr));
    endtask

    // Reads STATUS until busy is 0
    task wait_not_busy(input int tries, output logic [31:0] status);
      for (int t = 0; t < tries; t++) begin
        host_read(REG_STATUS, status);
        if (!status[0])
          return;
      end
      fail($sformatf("collisions: STATUS.busy still 1 after %0d reads", tries));
    endtask

    task wait_accepted(input int count, input string what);
      for (int c = 0; c < 20000 && words_accepted < count; c++)
        @(posedge clk);
      check(words_accepted >= count, $sformatf("%s: %0d words accepted, expected %0d", what,
                                               words_accepted, count));
    endtask

    // Replaces the expected hits of the last batch by those of the shadow
    task rescore_last_batch(input logic [63:0] words [$]);
      int ordinal;
      ordinal = batches_total - 1;
      while (exp_q.size() > 0 && exp_q[exp_q.size() - 1].ordinal == ordinal) begin
        void'(exp_q.pop_back());
        hits_expected--;
      end
      decode_batch(words);
      ref_score(sh_length, sh_threshold, batch_number - 1);
      foreach (ref_hits[h]) begin
        expected_hit_t entry;
        entry.data = ref_hits[h];
        entry.ordinal = ordinal;
        entry.last = (h == ref_hits.size() - 1);
        exp_q.push_back(entry);
        hits_expected++;
      end
    endtask

    task test_collisions();
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] unused;
      bit          done;
      int          low_cycles;
      int          low_runs;
      int          ack_edges;
      int          accepted;
      int          hits_before;
      int          performed;
      int          skipped;
      int          lows;
      int          refusals;
      logic [7:0]  addresses [$];
      for (int p = 0; p < 10; p++)
        new_params[p] = random_position(6);
      load_positions(0, 8);
      set_model(6, 16'h8000);
      sink_mode = SINK_READY;
      src_gap_pct = 0;

      // Every access holds res_ready low for two cycles
      wait_cycles(10);
      addresses = '{REG_ID, REG_STATUS, REG_MODEL_LEN, REG_THRESHOLD, REG_PARAM_ADDR,
                    REG_PARAM_DATA, REG_BATCH_COUNT, REG_HIT_COUNT, 8'h5A, 8'hFF};
      for (int a = 0; a < 2 * addresses.size(); a++) begin
        bit          write;
        logic [7:0]  addr;
        logic [31:0] data;
        write = a >= addresses.size();
        addr = addresses[a % addresses.size()];
        case (addr)
          REG_MODEL_LEN:  data = 6;
          REG_THRESHOLD:  data = 32'h8000;
          REG_PARAM_DATA: data = 32'h0101_0101;
          REG_PARAM_ADDR: data = 8 * 8;
          default:        data = 0;
        endcase
        if (write && addr == REG_PARAM_DATA)
          host_write(REG_PARAM_ADDR, 8 * 8);
        timed_transfer(write, addr, data, low_cycles, low_runs, ack_edges);
        if (write)
          shadow_write(addr, data);
        check(low_runs == 1 && low_cycles == 2,
              $sformatf("collisions: %s of %h holds res_ready low %0d cycles in %0d runs, expected 2 in 1",
                        write ? "write" : "read", addr, low_cycles, low_runs));
        check(ack_edges >= 6 && ack_edges <= 7,
              $sformatf("collisions: %s of %h acknowledged after %0d reg_clk edges, expected 6 to 7",
                        write ? "write" : "read", addr, ack_edges));
      end
      load_positions(8, 2);

      // A word waiting while MODEL_LEN is 0 is taken once it is written
      host_write(REG_MODEL_LEN, 0);
      host_write(REG_THRESHOLD, 32'hFFE0);
      accepted = words_accepted;
      expect_no_acceptance = 1;
      add_sequences(BATCH_LIMIT, 20, 200, 1'b0);
      push_batch(0);
      wait_cycles(100);
      check(words_accepted == accepted, "collisions: word accepted while MODEL_LEN is 0");
      expect_no_acceptance = 0;
      shadow_write(REG_MODEL_LEN, 10);
      host_transfer(1'b1, REG_MODEL_LEN, 10, unused, done);
      wait_words_in_batch(0, 5000);
      host_transfer(1'b1, REG_THRESHOLD, 32'h7FFF, unused, done);
      host_expect(REG_STATUS, STATUS_REFUSED | STATUS_BUSY, STATUS_REFUSED | STATUS_BUSY,
                  "THRESHOLD written after a waiting word was taken");
      host_expect(REG_THRESHOLD, 32'hFFE0, 32'hFFFF_FFFF, "THRESHOLD after the refused write");
      host_write(REG_STATUS, STATUS_REFUSED);
      wait_idle("collisions waiting word");

      // Hits held while the next batches arrive: the stalled batch, the next
      // one and two words of the one after are taken
      set_model(6, 16'h8000);
      sink_mode = SINK_HOLD;
      hits_before = hits_received;
      accepted = words_accepted;
      add_sequences(40, 1, 1, 1'b0);
      push_batch(0);
      add_sequences(100, 1, 9, 1'b0);
      push_batch(0);
      add_sequences(64, 1, 9, 1'b0);
      push_batch(0);
      wait_cycles(2500);
      check(words_accepted - accepted == 5 + 13 + 2,
            $sformatf("collisions: %0d words taken with hits held, expected %0d",
                      words_accepted - accepted, 5 + 13 + 2));
      lows = 0;
      for (int c = 0; c < 300; c++) begin
        @(negedge clk);
        if (res_ready !== 1'b0)
          lows++;
      end
      check(lows == 0, $sformatf("collisions: res_ready high in %0d cycles with both buffers full", lows));
      host_read(REG_STATUS, status);
      check(status[8:4] == FIFO_DEPTH && status[0],
            $sformatf("collisions: STATUS %h with hits held, expected 16 records and busy", status));
      check(hit_valid === 1'b1, "collisions: no hit offered while held");
      check(hits_received == hits_before, "collisions: hit taken while drive_hit_ready was low");
      sink_mode = SINK_READY;
      wait_idle("collisions hits held");

      // Busy falls with records still waiting; a new model applies only to
      // the batches after it
      sink_mode = SINK_HOLD;
      hits_before = hits_received;
      for (int s = 0; s < 10; s++)
        add_sequence(rnd_range(1, 9), 1'b0);
      push_batch(0);
      for (int c = 0; c < 5000 && src_q.size() != 0; c++)
        @(posedge clk);
      wait_not_busy(40, status);
      check(status[8:4] == 10, $sformatf("collisions: %0d records waiting after the batch, expected 10",
                                         status[8:4]));
      check(hit_valid === 1'b1 && hits_received == hits_before,
            "collisions: records not held while STATUS.busy is 0");
      check_counters("collisions, batch scored and its records waiting");
      new_params[6] = hot_position();
      load_positions(6, 1);
      set_model(7, 16'h0100);
      expect_flags("model written while records wait");
      add_sequences(300, 2, 30, 1'b0);
      push_batch(0);
      wait_cycles(400);
      sink_mode = SINK_RANDOM;
      sink_ready_pct = 50;
      wait_idle("collisions records waiting");
      sink_mode = SINK_READY;

      // STATUS.overflow set by dropped residues against a clearing write
      set_model(6, 16'h8000);
      accepted = words_accepted;
      add_sequences(BATCH_LIMIT + 24, 1, 50, 1'b0);
      push_batch(0, 1'b0);
      wait_accepted(accepted + 131, "collisions overflow");
      wait_cycles(20);
      host_expect(REG_STATUS, STATUS_OVERFLOW | STATUS_BUSY, STATUS_OVERFLOW | STATUS_BUSY,
                  "overflow set before the batch ends");
      host_write(REG_STATUS, STATUS_OVERFLOW);
      host_expect(REG_STATUS, STATUS_BUSY, STATUS_OVERFLOW | STATUS_BUSY,
                  "overflow cleared while the batch is open");
      src_hold = 1;
      add_sequences(480, 1, 50, 1'b0);
      push_batch(0);
      fork
        host_transfer(1'b1, REG_STATUS, STATUS_OVERFLOW, unused, done);
        begin
          wait (drive_reg_req === 1'b1);
          src_hold = 0;
        end
      join
      wait_idle("collisions overflow");
      expect_flags("overflow set again by residues dropped after the clear");
      host_write(REG_STATUS, STATUS_OVERFLOW);

      // An empty batch is busy for three cycles after its last word
      accepted = words_accepted;
      push_word(absent_word(), 1'b0);
      push_word(absent_word(), 1'b1);
      wait_accepted(accepted + 2, "collisions empty batch");
      host_read(REG_STATUS, status);
      check(!status[0], $sformatf("collisions: STATUS %h read after an empty batch, expected not busy",
                                  status));

      // A one-word batch against the write of word 6, in each cycle around
      // it. Hits are held until the outcome is known, and the batch is
      // scored again with the old position when the write was refused.
      set_model(6, 16'h8000);
      refusals = 0;
      for (int offset = 0; offset < 16; offset++) begin
        logic [223:0] saved;
        logic [63:0]  words [$];
        saved = sh_params[0];
        new_params[0] = random_position(6);
        host_write(REG_PARAM_ADDR, 0);
        for (int w = 0; w < 6; w++)
          host_write(REG_PARAM_DATA, new_params[0][32*w +: 32]);
        sink_mode = SINK_HOLD;
        src_hold = 1;
        add_sequences(offset % 2 + 1, 1, 1, 1'b0);
        push_batch(0);
        words.push_back(src_q[0].data);
        accepted = words_accepted;
        shadow_write(REG_PARAM_DATA, new_params[0][192 +: 32]);
        fork
          host_transfer(1'b1, REG_PARAM_DATA, new_params[0][192 +: 32], unused, done);
          begin
            wait (drive_reg_req === 1'b1);
            wait_cycles(offset);
            src_hold = 0;
          end
        join
        wait_accepted(accepted + 1, "collisions commit");
        host_read(REG_STATUS, status);
        if (status[1]) begin
          refusals++;
          sh_params[0] = saved;
          sh_param_addr = 6;
          rescore_last_batch(words);
          host_write(REG_STATUS, STATUS_REFUSED);
          host_write(REG_PARAM_DATA, new_params[0][192 +: 32]);
        end
        sink_mode = SINK_READY;
        wait_idle($sformatf("collisions commit, offset %0d", offset));
      end
      note($sformatf("one-word batch against a commit: %0d of 16 writes refused", refusals));
      check(refusals > 0 && refusals < 16, "collisions: the commit never met the batch from both sides");

      // Register reset in the write of word 6: PARAM_ADDR tells whether it
      // was performed
      performed = 0;
      skipped = 0;
      for (int trial = 0; trial < 14; trial++) begin
        real offset;
        new_params[7] = random_position(6);
        host_write(REG_PARAM_ADDR, 7 * 8);
        for (int w = 0; w < 6; w++)
          host_write(REG_PARAM_DATA, new_params[7][32*w +: 32]);
        offset = real'(trial) * 0.6 * REG_PERIOD + real'(rnd_range(0, 99)) / 10.0;
        fork
          host_transfer(1'b1, REG_PARAM_DATA, new_params[7][192 +: 32], unused, done);
          begin
            wait (drive_reg_req === 1'b1);
            #(offset);
            register_reset_min();
          end
        join
        host_read(REG_PARAM_ADDR, value);
        if (value == 8 * 8) begin
          performed++;
          shadow_write(REG_PARAM_DATA, new_params[7][192 +: 32]);
        end else begin
          skipped++;
          check(value == 7 * 8 + 6,
                $sformatf("collisions: PARAM_ADDR %h after a register reset in a write, expected %h or %h",
                          value, 7 * 8 + 6, 8 * 8));
          check(!done, "collisions: acknowledged PARAM_DATA write not performed");
          sh_param_addr = 12'(value);
          host_write(REG_PARAM_DATA, new_params[7][192 +: 32]);
        end
        set_model(8, 16'h8000);
        add_sequences(rnd_range(20, 80), 1, 9, 1'b0);
        push_batch(0);
        wait_idle($sformatf("collisions register reset, trial %0d", trial));
      end
      note($sformatf("register reset in a PARAM_DATA write: %0d performed, %0d not", performed, skipped));
      check(performed > 0 && skipped > 0, "collisions: the register reset never met both sides of the write");
      check_counters("collisions");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    task main();
      string period_text;

      // Every variable set before the first edge
      drive_rst_n = 1'b1;
      drive_reg_rst_n = 1'b1;
      drive_res_valid = 1'b0;
      drive_res_last = 1'b0;
      drive_res_data = '0;
      drive_hit_ready = 1'b0;
      drive_reg_req = 1'b0;
      drive_reg_write = 1'b0;
      drive_reg_addr = '0;
      drive_reg_wdata = '0;
      drive_scan_en = 1'b0;
      drive_test_mode = 1'b0;
      drive_scan_in = '0;
      errors = 0;
      checks = 0;
      monitors_on = 0;
      num_pes = 36;
      pes_per_tile = 6;
      batch_number = 0;
      batches_total = 0;
      batches_since_reset = 0;
      hits_expected = 0;
      hits_received = 0;
      hits_since_reset = 0;
      hits_discarded = 0;
      words_accepted = 0;
      expect_no_acceptance = 0;
      src_gap_pct = 0;
      src_hold = 0;
      src_random = 0;
      sink_mode = SINK_READY;
      sink_ready_pct = 100;
      hold_pending = 0;
      hold_data = '0;
      ack_sample = 0;
      req_sample = 0;
      reg_reset_recent = 1;
      transfers = 0;
      transfers_aborted = 0;
      transfer_ns = 0.0;
      idle_limit = 100000;
      batch_count = 0;
      batch_overflow = 0;
      exp_q.delete();
      mon_words.delete();
      src_q.delete();
      build_slots.delete();
      for (int p = 0; p < MAX_LENGTH; p++) begin
        sh_params[p] = '0;
        sh_param_known[p] = 0;
        new_params[p] = '0;
      end
      scoreboard_core_reset();

      // Run settings
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      // Same values as the clock processes set, since either may run first
      clk_period = 8.51;
      if ($value$plusargs("period_ns=%s", period_text))
        clk_period = period_text.atoreal();
      reg_phase = 3.0 + real'(seed % 13) * 1.13;
      rng_test = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
      rng_source = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 8);
      rng_sink = 64'hA24B_AED4_963E_E407 ^ (longint'(seed) << 16);
      rng_host = 64'h9FB2_1C65_1E98_DF25 ^ (longint'(seed) << 24);
      core_reset_ns = (4.0 * clk_period > 3.0 * REG_PERIOD) ? 4.0 * clk_period : 3.0 * REG_PERIOD;
      register_reset_ns = (4.0 * REG_PERIOD > 3.0 * clk_period) ? 4.0 * REG_PERIOD : 3.0 * clk_period;
      watchdog_ns = 6.0e6;
      $display("[%s] clk %0.3f ns, reg_clk %0.1f ns (phase %0.2f ns), seed %0d", test_name,
               clk_period, REG_PERIOD, reg_phase, seed);

      fork
        source_process();
        sink_process();
        core_reset_monitor();
        register_reset_monitor();
        handshake_monitor();
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
          $finish;
        end
      join_none

      // Test
      if (test_name != "resets")
        start_up();
      case (test_name)
        "workload": test_workload();
        "folds":    test_folds();
        "stream":   test_stream();
        "credits":  begin
          test_credits();
          test_extremes();
        end
        "resets":   test_resets();
        "regs":     test_regs();
        "scoring":  begin
          test_scoring();
          test_paths();
        end
        "random":   test_random();
        "collisions": test_collisions();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase

      // Nothing left over, then the verdict
      wait_results("end");
      wait_cycles(300);
      check(exp_q.size() == 0, $sformatf("%0d expected hits never seen", exp_q.size()));
      check(src_q.size() == 0, $sformatf("%0d residue words never accepted", src_q.size()));
      check(hits_received == hits_expected,
            $sformatf("%0d hits seen, %0d expected", hits_received, hits_expected));
      check(hits_received > 0, "no hit seen at all");
      $display("[%s] %0d checks, %0d hits (%0d dropped by core resets), %0d batches",
               test_name, checks, hits_received, hits_discarded, batches_total);
      $display("[%s] %0d register transfers, %0d cycles", test_name, transfers, cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

  endclass

  Bench bench;

  initial begin
    bench = new;
    bench.main();
  end

endmodule
