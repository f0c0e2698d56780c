// Self-checking top-level testbench of larches_bfe
module larches_bfe_tb;

  import bfe_tb_pkg::*;

  localparam real FABRIC_PERIOD_NS = 4.06901;
  localparam int RING = 64;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_CASE_CYCLES = 65536;
  localparam int MAX_CASE_WORDS = 8192;
  localparam int MAX_ERRORS = 40;
  localparam int STARTUP_CYCLES = 12;

  // A compute reset reaches the logic two clock edges after the pin, through the reset
  // synchronizer's two plain flip-flops, and the tx registers clear on the edge after that.
  // Until then each tx beat may be either the expected one or idle.
  localparam int RESET_GRACE_CYCLES = 4;
  localparam int FABRIC_RESET_GRACE_EDGES = 3;

  // pins
  logic        clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [23:0] donor_rx_data = '0;
  logic        donor_rx_valid = 1'b0;
  logic [23:0] access_rx_data = '0;
  logic        access_rx_valid = 1'b0;
  logic        frame_strobe = 1'b0;
  logic [31:0] ctl_in_data = '0;
  logic        ctl_in_valid = 1'b0;
  logic        ctl_in_last = 1'b0;
  logic        ctl_out_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [23:0] donor_tx_data;
  wire         donor_tx_valid;
  wire  [23:0] access_tx_data;
  wire         access_tx_valid;
  wire         ctl_in_ready;
  wire  [31:0] ctl_out_data;
  wire         ctl_out_valid;
  wire         ctl_out_last;
  wire  [15:0] scan_out;

  larches_bfe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .donor_rx_data   (donor_rx_data),
    .donor_rx_valid  (donor_rx_valid),
    .donor_tx_data   (donor_tx_data),
    .donor_tx_valid  (donor_tx_valid),
    .access_rx_data  (access_rx_data),
    .access_rx_valid (access_rx_valid),
    .access_tx_data  (access_tx_data),
    .access_tx_valid (access_tx_valid),
    .frame_strobe    (frame_strobe),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ctl_in_data     (ctl_in_data),
    .ctl_in_valid    (ctl_in_valid),
    .ctl_in_last     (ctl_in_last),
    .ctl_in_ready    (ctl_in_ready),
    .ctl_out_data    (ctl_out_data),
    .ctl_out_valid   (ctl_out_valid),
    .ctl_out_last    (ctl_out_last),
    .ctl_out_ready   (ctl_out_ready),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  real clk_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.904224;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts at an odd offset, and its rounded period drifts against clk.
  initial begin
    #1.37;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // run state
  typedef enum int {RX_IDLE, RX_PATTERN, RX_CASE} rx_mode_t;

  rx_mode_t rx_mode = RX_IDLE;
  int cycle = 0;
  int grid_phase = 0;
  logic [31:0] rx_random = 32'h1357_9BDF;
  bit hold_compute_reset = 1'b1;
  int release_phase = -1;
  int release_cycle = 0;
  bit strobe_request = 1'b0;
  int strobe_phase = 0;
  bit auto_frame_strobe = 1'b0;
  int inject_extra = 0;
  int inject_missing = 0;
  bit unhold_at_compute_release = 1'b0;

  // case stream
  logic [51:0] case_rx [MAX_CASE_CYCLES];
  logic [51:0] case_tx [MAX_CASE_CYCLES];
  int case_cycles = 0;
  int case_cycle = 0;
  bit case_start = 1'b0;
  bit case_active = 1'b0;
  bit case_done = 1'b0;
  int model_disagreements = 0;
  int first_disagreement = -1;

  // burst starts for the latency figure
  int expected_starts [$];
  int expected_start_bus [$];
  int dut_starts [$];
  int dut_start_bus [$];
  bit previous_tx_valid = 1'b0;
  int burst_bus = 0;
  bit burst_open = 1'b0;

  typedef enum int {READY_RANDOM, READY_HIGH, READY_LOW, READY_COUNT} ready_mode_t;
  typedef enum int {UPDATE_NONE, UPDATE_REGISTER, UPDATE_CODEBOOK, UPDATE_SHIFT, UPDATE_COMMAND} update_t;

  logic [32:0] send_queue [$];
  logic [32:0] decode_words [$];
  int decode_ids [$];
  int requests_queued = 0;
  int requests_sent = 0;
  int response_next = 0;
  int words_accepted = 0;
  int packet_words_accepted = 0;
  bit sender_hold = 1'b0;
  bit release_sender = 1'b0;
  int sender_budget = -1;
  int sender_gap_percent = 10;
  ready_mode_t ready_mode = READY_RANDOM;
  int ready_budget = 0;
  int ready_low_percent = 25;
  logic [31:0] host_random = 32'h2468_ACE1;
  logic [7:0] tag_counter = 8'h01;
  bit hold_fabric_reset = 1'b1;
  bit unhold_at_fabric_release = 1'b0;
  int fabric_cycle = 0;
  bit link_checks = 1'b0;

  logic [31:0] request_header_word [MAX_REQUESTS];
  int request_words [MAX_REQUESTS];
  update_t request_update [MAX_REQUESTS];
  int request_address [MAX_REQUESTS];
  logic [127:0] request_value [MAX_REQUESTS];
  bit request_abort_ok [MAX_REQUESTS];
  bit request_forgotten [MAX_REQUESTS];
  bit response_done [MAX_REQUESTS];
  bit response_aborted [MAX_REQUESTS];
  bit response_cut [MAX_REQUESTS];
  int response_count [MAX_REQUESTS];
  logic [31:0] response_word [MAX_REQUESTS][4];
  int request_check [MAX_REQUESTS];
  logic [3:0] request_expect_code [MAX_REQUESTS];
  logic [31:0] request_expect_data [MAX_REQUESTS];
  logic [31:0] request_expect_mask [MAX_REQUESTS];
  string request_what [MAX_REQUESTS];

  bit in_fire = 1'b0;
  bit out_fire = 1'b0;
  logic [32:0] out_word;
  int reset_edges = 0;

  // results
  string test_name;
  string first_error = "";
  int error_count = 0;
  bit run_over = 1'b0;
  bit measure_period = 1'b0;
  int watchdog_cycles = 200000;

  // Failures are only recorded here; the clk process ends the run at its next falling edge.
  bit stop_requested = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (first_error == "") begin
      first_error = message;
    end
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR at clk cycle %0d: %s", cycle, message);
    end
    if (error_count >= MAX_ERRORS) begin
      stop_requested = 1'b1;
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    stop_requested = 1'b1;
  endfunction

  // latency and throughput figures
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_count = 0;
  int spacing_min = 1 << 30;
  int spacing_max = -1;
  int stretch = 0;
  int longest_stretch = 0;
  int last_match_expected = -100;
  int last_match_dut = 0;

  function automatic void finish_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    if (latency_count == 0) begin
      error_count++;
      if (first_error == "") begin
        first_error = "no forwarded period was measured";
      end
    end else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max) begin
        error_count++;
        if (first_error == "") begin
          first_error = $sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max);
        end
      end else if (latency_max != LATENCY) begin
        error_count++;
        if (first_error == "") begin
          first_error = $sformatf("latency is %0d cycles, not %0d", latency_max, LATENCY);
        end
      end
    end
    if (measure_period) begin
      if (longest_stretch < 100) begin
        error_count++;
        if (first_error == "") begin
          first_error = $sformatf("longest stretch of consecutive periods is %0d, fewer than 100", longest_stretch);
        end
      end else begin
        $display("FIGURE period_cycles %0d", spacing_max);
        if (spacing_min != PERIOD_CYCLES || spacing_max != PERIOD_CYCLES) begin
          error_count++;
          if (first_error == "") begin
            first_error = $sformatf("period spacing from %0d to %0d cycles", spacing_min, spacing_max);
          end
        end
      end
    end
    $display("run %s: %0d clk cycles, %0d requests, %0d forwarded periods measured", test_name, cycle,
             requests_queued, latency_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
      $error("BENCH FAIL %s", test_name);
    end
    $finish;
  endfunction

  // shadow of the configuration storage, kept from requests and responses

  // codebook words and shift entries, with a pending value between request and response
  logic [127:0] codebook_value [1024];
  logic [127:0] codebook_alternative [1024];
  int codebook_pending [1024];
  bit codebook_known [1024];
  bit codebook_ambiguous [1024];
  int shift_value [128];
  int shift_alternative [128];
  int shift_pending [128];
  bit shift_known [128];
  bit shift_ambiguous [128];

  // registers
  int reg_sym_periods;
  int reg_sym_long_periods;
  int reg_half_subframe_syms;
  int reg_frame_syms;
  logic [31:0] reg_ssb_control;
  logic [31:0] reg_ssb_offset;

  function automatic void registers_to_defaults();
    reg_sym_periods = 1096;
    reg_sym_long_periods = 1160;
    reg_half_subframe_syms = 56;
    reg_frame_syms = 1120;
    reg_ssb_control = 32'h0000_0100;
    reg_ssb_offset = 32'h0;
  endfunction

  // engine model, cycle by cycle at the pins

  bit model_locked;
  int model_phase;
  int model_period;
  int model_symbol;
  bit model_parity;
  int model_symbol_length;
  int model_boundary_symbol;
  bit model_boundary_wrap;
  bit boundary_applied;
  int sweep_ready;
  int state_config;
  bit state_direction;
  bit state_forward;
  logic [27:0] command_queue [$];
  bit sticky_strobe;
  bit sticky_donor;
  bit sticky_access;
  bit sticky_late;

  // the period being assembled
  bit period_open;
  int period_start;
  bit period_valid;
  bit period_direction;
  int period_config;
  logic [23:0] period_samples [LANES];
  int period_candidates;
  bit period_unknown;
  logic [127:0] candidate_words [4][LANES];
  int candidate_shift [4];

  // finished periods and expected tx beats
  typedef struct packed {
    logic [1:0] bus;
    logic       or_idle;
    logic [2:0] lane;
    logic [5:0] slot;
    logic [31:0] source;
  } expect_t;

  expect_t expect_ring [RING];
  logic [23:0] slot_output [RING][4][LANES];
  int slot_candidates [RING];
  bit slot_unknown [RING];
  int slot_alive_dut [RING];
  int slot_alive_file [RING];
  int period_count = 0;
  int checked_periods [128];

  // phase history for the pattern checks
  int history_phase [RING];
  bit history_cancel [RING];
  int reset_assert_cycle = 0;

  function automatic void model_compute_reset();
    model_locked = 1'b0;
    model_phase = 0;
    model_period = 0;
    model_symbol = 0;
    model_parity = 1'b0;
    model_symbol_length = 8;
    model_boundary_symbol = 0;
    model_boundary_wrap = 1'b0;
    boundary_applied = 1'b0;
    sweep_ready = 0;
    state_config = 0;
    state_direction = 1'b0;
    state_forward = 1'b0;
    command_queue.delete();
    sticky_strobe = 1'b0;
    sticky_donor = 1'b0;
    sticky_access = 1'b0;
    sticky_late = 1'b0;
    period_open = 1'b0;
    registers_to_defaults();
  endfunction

  function automatic void expect_reset_cut();
    int index;
    reset_assert_cycle = cycle;
    for (int offset = 0; offset < 32; offset++) begin
      index = (cycle + offset) % RING;
      if (offset < RESET_GRACE_CYCLES) begin
        expect_ring[index].or_idle = 1'b1;
      end else begin
        expect_ring[index] = '0;
      end
    end
  endfunction

  function automatic int command_time(logic [27:0] command);
    return int'(command[27]) * reg_frame_syms + int'(command[10:0]);
  endfunction

  // How many symbols the command lies behind the given time, modulo two frames
  function automatic int command_behind(logic [27:0] command, int symbol, bit parity);
    int behind;
    behind = (int'(parity) * reg_frame_syms + symbol - command_time(command)) % (2 * reg_frame_syms);
    return (behind < 0) ? behind + 2 * reg_frame_syms : behind;
  endfunction

  // Evaluate the queue head for the boundary into (symbol, parity). The state turns at once,
  // as the scheduler's does, and the periods take it from the boundary on. Returns 1 when a
  // command was applied.
  function automatic bit schedule_boundary(int symbol, bit parity, bit head_only);
    int difference;
    logic [27:0] command;
    while (command_queue.size() > 0) begin
      command = command_queue[0];
      difference = command_behind(command, symbol, parity);
      if (int'(command[10:0]) < reg_frame_syms && difference == 0) begin
        state_config = int'(command[17:11]);
        state_direction = command[18];
        state_forward = command[19];
        void'(command_queue.pop_front());
        return 1'b1;
      end
      if (int'(command[10:0]) < reg_frame_syms && difference > reg_frame_syms) begin
        break;
      end
      void'(command_queue.pop_front());
      sticky_late = 1'b1;
      if (head_only) begin
        break;
      end
    end
    return 1'b0;
  endfunction

  // During a symbol a head at or before the current symbol is dropped, one every two cycles.
  function automatic void sweep_queue();
    logic [27:0] command;
    if (!model_locked || command_queue.size() == 0 || cycle < sweep_ready) begin
      return;
    end
    command = command_queue[0];
    if (int'(command[10:0]) >= reg_frame_syms || command_behind(command, model_symbol, model_parity) < reg_frame_syms) begin
      void'(command_queue.pop_front());
      sticky_late = 1'b1;
      sweep_ready = cycle + 2;
    end
  endfunction

  // Snapshot the configuration storage at phase 0; every pending word gives a second candidate.
  function automatic void open_period();
    int varying;
    int address;
    period_open = 1'b1;
    period_start = cycle;
    period_direction = state_direction;
    period_config = state_config;
    period_unknown = 1'b0;
    period_candidates = 1;
    for (int j = 0; j < LANES; j++) begin
      period_samples[j] = '0;
      address = 8 * state_config + j;
      candidate_words[0][j] = codebook_value[address];
      if (!codebook_known[address] || codebook_ambiguous[address]) begin
        period_unknown = 1'b1;
      end
    end
    candidate_shift[0] = shift_value[state_config];
    if (!shift_known[state_config] || shift_ambiguous[state_config]) begin
      period_unknown = 1'b1;
    end
    varying = 0;
    for (int j = 0; j < LANES; j++) begin
      address = 8 * state_config + j;
      if (codebook_pending[address] > 0 && codebook_alternative[address] != codebook_value[address]) begin
        varying++;
        if (varying > 2) begin
          period_unknown = 1'b1;
        end else begin
          for (int c = 0; c < period_candidates; c++) begin
            candidate_words[period_candidates + c] = candidate_words[c];
            candidate_shift[period_candidates + c] = candidate_shift[c];
            candidate_words[period_candidates + c][j] = codebook_alternative[address];
          end
          period_candidates *= 2;
        end
      end
    end
    if (shift_pending[state_config] > 0 && shift_alternative[state_config] != shift_value[state_config]) begin
      if (period_candidates > 2) begin
        period_unknown = 1'b1;
      end else begin
        for (int c = 0; c < period_candidates; c++) begin
          candidate_words[period_candidates + c] = candidate_words[c];
          candidate_shift[period_candidates + c] = shift_alternative[state_config];
        end
        period_candidates *= 2;
      end
    end
  endfunction

  function automatic void close_period();
    int slot;
    int index;
    period_open = 1'b0;
    if (!period_valid) begin
      return;
    end
    slot = period_count % RING;
    period_count++;
    if (!period_unknown) begin
      checked_periods[period_config]++;
    end
    slot_candidates[slot] = period_candidates;
    slot_unknown[slot] = period_unknown;
    for (int c = 0; c < period_candidates; c++) begin
      for (int k = 0; k < LANES; k++) begin
        slot_output[slot][c][k] = beam_sample(period_samples, candidate_words[c], k, candidate_shift[c]);
      end
    end
    for (int k = 0; k < LANES; k++) begin
      index = (period_start + LATENCY + k) % RING;
      expect_ring[index].bus = period_direction ? 2'd1 : 2'd2;
      expect_ring[index].or_idle = 1'b0;
      expect_ring[index].lane = 3'(k);
      expect_ring[index].slot = 6'(slot);
      expect_ring[index].source = period_start;
    end
  endfunction

  // Would the counters wrap to a new frame by themselves in this cycle?
  function automatic bit model_frame_wrap_next();
    if (!model_locked || model_phase != PERIOD_CYCLES - 1) begin
      return 1'b0;
    end
    if (model_period + 1 < model_symbol_length) begin
      return 1'b0;
    end
    return model_boundary_wrap;
  endfunction

  function automatic void model_cycle(logic strobe, logic donor_valid, logic [23:0] donor_data,
                                      logic access_valid, logic [23:0] access_data);
    int natural_phase;
    bit boundary;
    bit muted;
    bit head_only;
    bit expected_strobe;
    bit wrap;
    bit preempted;
    logic read_valid;
    logic [23:0] read_data;

    if (!rst_n) begin
      history_phase[cycle % RING] = -1;
      history_cancel[cycle % RING] = 1'b0;
      return;
    end

    // natural advance
    natural_phase = (model_phase + 1) % PERIOD_CYCLES;
    boundary = 1'b0;
    muted = 1'b0;
    head_only = 1'b0;
    wrap = model_frame_wrap_next();
    preempted = boundary_applied;
    if (model_locked && natural_phase == 0) begin
      model_period++;
      if (model_period >= model_symbol_length) begin
        model_period = 0;
        boundary = 1'b1;
        boundary_applied = 1'b0;
        model_symbol = model_boundary_symbol;
        if (model_boundary_wrap) begin
          model_parity = !model_parity;
        end
      end
    end

    // strobe
    if (strobe) begin
      expected_strobe = wrap;
      if (!expected_strobe) begin
        // A strobe after a boundary's evaluation pre-empts that boundary. The reference keeps a
        // command applied there, as the scheduler does, and notes the strobe, because the other
        // reading would drop the command at the strobe instead.
        if (preempted) begin
          $display("NOTE clk cycle %0d: the strobe pre-empts a boundary whose evaluation applied a command", cycle);
        end
        boundary_applied = 1'b0;
        if (model_locked) begin
          sticky_strobe = 1'b1;
          if (natural_phase != 0 && period_open) begin
            period_open = 1'b0;
            for (int offset = 1; offset <= natural_phase; offset++) begin
              history_cancel[(cycle - offset) % RING] = 1'b1;
            end
          end
          model_parity = !model_parity;
        end else begin
          model_parity = 1'b0;
        end
        model_locked = 1'b1;
        model_period = 0;
        model_symbol = 0;
        boundary = 1'b1;
        muted = 1'b1;
        head_only = 1'b1;
      end
      natural_phase = 0;
    end
    model_phase = natural_phase;
    history_phase[cycle % RING] = model_locked ? model_phase : -1;
    history_cancel[cycle % RING] = 1'b0;
    if (!model_locked) begin
      return;
    end

    // period start
    if (model_phase == 0) begin
      if (period_open) begin
        close_period();
      end
      if (boundary) begin
        model_symbol_length = (model_symbol % reg_half_subframe_syms == 0) ? reg_sym_long_periods : reg_sym_periods;
      end
      if (head_only) begin
        void'(schedule_boundary(0, model_parity, 1'b1));
      end
      open_period();
      period_valid = !muted && state_forward;

      // The coming boundary is evaluated as the symbol's last period begins.
      if (!muted && model_period + 1 >= model_symbol_length) begin
        model_boundary_wrap = model_symbol + 1 >= reg_frame_syms;
        model_boundary_symbol = model_boundary_wrap ? 0 : model_symbol + 1;
        boundary_applied = schedule_boundary(model_boundary_symbol, model_parity ^ model_boundary_wrap, 1'b0);
      end
    end
    sweep_queue();

    // pattern checks and sample capture
    if (model_phase >= LANES) begin
      if (donor_valid) begin
        sticky_donor = 1'b1;
      end
      if (access_valid) begin
        sticky_access = 1'b1;
      end
    end else if (period_open) begin
      read_valid = period_direction ? access_valid : donor_valid;
      read_data = period_direction ? access_data : donor_data;
      if (period_valid && !read_valid) begin
        if (period_direction) begin
          sticky_access = 1'b1;
        end else begin
          sticky_donor = 1'b1;
        end
      end
      period_samples[model_phase] = read_valid ? read_data : 24'h0;
    end
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] status;
    status = '0;
    status[ST_LOCKED] = model_locked;
    status[ST_FRAME_PARITY] = model_parity;
    status[ST_FORWARDING] = state_forward;
    status[ST_DIRECTION] = state_direction;
    status[ST_STROBE_ERROR] = sticky_strobe;
    status[ST_DONOR_PATTERN_ERROR] = sticky_donor;
    status[ST_ACCESS_PATTERN_ERROR] = sticky_access;
    status[ST_COMMAND_LATE] = sticky_late;
    status[22:16] = 7'(command_queue.size());
    return status;
  endfunction

  function automatic logic [31:0] model_time();
    return {19'h0, model_locked, model_parity, 11'(model_symbol)};
  endfunction

  // sample buses, driven and checked at the falling clk edge

  function automatic logic [23:0] random_sample();
    logic [11:0] part_i;
    logic [11:0] part_q;
    rx_random = next_random(rx_random);
    part_i = rx_random[11:0];
    part_q = rx_random[23:12];
    case (rx_random[31:29])
      3'd0: part_i = 12'h800;
      3'd1: part_q = 12'h7FF;
      3'd2: part_i = 12'h7FF;
      3'd3: part_q = 12'h800;
      default: ;
    endcase
    return {part_i, part_q};
  endfunction

  function automatic string tx_text(logic valid_d, logic [23:0] data_d, logic valid_a, logic [23:0] data_a);
    return $sformatf("donor_tx %b %h, access_tx %b %h", valid_d, data_d, valid_a, data_a);
  endfunction

  // Which candidates of the beat's period does the beat match?
  function automatic int match_mask(expect_t entry, logic [23:0] data);
    int mask;
    mask = 0;
    for (int c = 0; c < slot_candidates[entry.slot]; c++) begin
      if (slot_output[entry.slot][c][entry.lane] === data) begin
        mask |= 1 << c;
      end
    end
    return mask;
  endfunction

  // Compare one cycle's tx beats with the model; returns 1 when they agree.
  function automatic bit model_agrees(expect_t entry, logic valid_d, logic [23:0] data_d, logic valid_a,
                                      logic [23:0] data_a, bit for_dut);
    bit idle;
    bit agree;
    int mask;
    idle = (valid_d === 1'b0) && (data_d === 24'h0) && (valid_a === 1'b0) && (data_a === 24'h0);
    if (entry.bus == 2'd0) begin
      return idle;
    end
    if (entry.bus == 2'd1) begin
      agree = (valid_d === 1'b1) && (valid_a === 1'b0) && (data_a === 24'h0);
    end else begin
      agree = (valid_a === 1'b1) && (valid_d === 1'b0) && (data_d === 24'h0);
    end
    if (agree && !slot_unknown[entry.slot]) begin
      mask = match_mask(entry, (entry.bus == 2'd1) ? data_d : data_a);
      if (for_dut) begin
        if (entry.lane == 0) begin
          slot_alive_dut[entry.slot] = (1 << slot_candidates[entry.slot]) - 1;
        end
        slot_alive_dut[entry.slot] &= mask;
        agree = slot_alive_dut[entry.slot] != 0;
      end else begin
        if (entry.lane == 0) begin
          slot_alive_file[entry.slot] = (1 << slot_candidates[entry.slot]) - 1;
        end
        slot_alive_file[entry.slot] &= mask;
        agree = slot_alive_file[entry.slot] != 0;
      end
    end
    if (!agree && entry.or_idle && idle) begin
      agree = 1'b1;
    end
    return agree;
  endfunction

  function automatic string expected_text(expect_t entry);
    if (entry.bus == 2'd0) begin
      return "both tx buses idle";
    end
    return $sformatf("%s_tx valid 1 data %h (lane %0d of the period whose slot 0 entered in cycle %0d%s)",
                     (entry.bus == 2'd1) ? "donor" : "access", slot_output[entry.slot][0][entry.lane],
                     entry.lane, entry.source, (slot_candidates[entry.slot] > 1) ? ", one of several candidates" : "");
  endfunction

  function automatic void pair_bursts(int now);
    int expected;
    int bus;
    int found;
    int dut;
    int latency;
    while (expected_starts.size() > 0 && expected_starts[0] + 4 < now) begin
      expected = expected_starts.pop_front();
      bus = expected_start_bus.pop_front();
      found = -1;
      for (int i = 0; i < dut_starts.size(); i++) begin
        if (dut_start_bus[i] == bus && dut_starts[i] >= expected - 4 && dut_starts[i] <= expected + 4) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        stretch = 0;
        continue;
      end
      dut = dut_starts[found];
      dut_starts.delete(found);
      dut_start_bus.delete(found);
      latency = LATENCY + dut - expected;
      latency_count++;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (expected - last_match_expected == PERIOD_CYCLES) begin
        if (dut - last_match_dut < spacing_min) begin
          spacing_min = dut - last_match_dut;
        end
        if (dut - last_match_dut > spacing_max) begin
          spacing_max = dut - last_match_dut;
        end
        stretch++;
      end else begin
        stretch = 1;
      end
      if (stretch > longest_stretch) begin
        longest_stretch = stretch;
      end
      last_match_expected = expected;
      last_match_dut = dut;
    end
    while (dut_starts.size() > 0 && dut_starts[0] + 16 < now) begin
      void'(dut_starts.pop_front());
      void'(dut_start_bus.pop_front());
    end
  endfunction

  // Checks that hold in every run, from the pins and the timebase alone
  function automatic void check_tx_pattern(logic valid_d, logic [23:0] data_d, logic valid_a, logic [23:0] data_a);
    int source;
    int phase;
    int state;
    if ($isunknown({valid_d, valid_a}) || (valid_d && $isunknown(data_d)) || (valid_a && $isunknown(data_a))) begin
      fail($sformatf("unknown tx value: %s", tx_text(valid_d, data_d, valid_a, data_a)));
      return;
    end
    if ((!valid_d && data_d != 0) || (!valid_a && data_a != 0)) begin
      fail($sformatf("idle tx bus with nonzero data: %s", tx_text(valid_d, data_d, valid_a, data_a)));
    end
    if (valid_d && valid_a) begin
      fail($sformatf("both tx buses valid: %s", tx_text(valid_d, data_d, valid_a, data_a)));
    end
    if (cycle < LATENCY + STARTUP_CYCLES || (cycle >= reset_assert_cycle && cycle < reset_assert_cycle + 3 * PERIOD_CYCLES)) begin
      return;
    end
    source = (cycle - LATENCY) % RING;
    phase = history_phase[source];
    state = valid_d ? 1 : (valid_a ? 2 : 0);
    if (phase < 0 || phase >= LANES || history_cancel[source]) begin
      if (state != 0) begin
        fail($sformatf("tx beat outside the output slots (rx phase %0d%s, 16 cycles earlier): %s", phase,
                       history_cancel[source] ? ", cancelled period" : "", tx_text(valid_d, data_d, valid_a, data_a)));
      end
      burst_open = 1'b0;
      return;
    end
    if (phase == 0) begin
      burst_open = 1'b1;
      burst_bus = state;
    end else if (burst_open && state != burst_bus) begin
      fail($sformatf("period split: output slot %0d differs from slot 0 (%0d against %0d): %s", phase, state,
                     burst_bus, tx_text(valid_d, data_d, valid_a, data_a)));
      burst_bus = state;
    end
  endfunction

  always @(negedge clk) begin
    logic strobe_now;
    logic valid_d;
    logic valid_a;
    logic [23:0] data_d;
    logic [23:0] data_a;
    logic [51:0] word;
    expect_t entry;
    bit tx_valid;

    cycle++;
    grid_phase = (grid_phase == PERIOD_CYCLES - 1) ? 0 : grid_phase + 1;
    if (cycle > watchdog_cycles) begin
      fatal($sformatf("watchdog: run still going after %0d clk cycles", watchdog_cycles));
    end
    if (stop_requested) begin
      finish_run();
    end

    // compute reset pin
    if (hold_compute_reset && rst_n) begin
      rst_n = 1'b0;
      $display("rst_n asserted at clk cycle %0d", cycle);
      model_compute_reset();
      expect_reset_cut();
      host_compute_reset();
    end else if (!hold_compute_reset && !rst_n && (release_phase < 0 || grid_phase == release_phase)) begin
      rst_n = 1'b1;
      release_cycle = cycle;
      $display("rst_n released at clk cycle %0d", cycle);
      if (unhold_at_compute_release) begin
        unhold_at_compute_release = 1'b0;
        release_sender = 1'b1;
      end
    end

    // stimulus
    strobe_now = 1'b0;
    valid_d = 1'b0;
    valid_a = 1'b0;
    data_d = '0;
    data_a = '0;
    if (case_start) begin
      case_start = 1'b0;
      case_active = 1'b1;
      case_cycle = 0;
    end
    if (rx_mode == RX_PATTERN) begin
      if (strobe_request && grid_phase == strobe_phase) begin
        strobe_request = 1'b0;
        strobe_now = 1'b1;
      end
      if (auto_frame_strobe && model_frame_wrap_next()) begin
        strobe_now = 1'b1;
      end
      if (strobe_now) begin
        grid_phase = 0;
      end
      if (grid_phase < LANES) begin
        valid_d = 1'b1;
        data_d = random_sample();
        valid_a = 1'b1;
        data_a = random_sample();
      end
      if (grid_phase == PERIOD_CYCLES - 1 && inject_extra != 0) begin
        if (inject_extra == 1) begin
          valid_d = 1'b1;
          data_d = random_sample();
        end else begin
          valid_a = 1'b1;
          data_a = random_sample();
        end
        inject_extra = 0;
      end
      if (grid_phase == 3 && inject_missing != 0) begin
        if (inject_missing == 1) begin
          valid_d = 1'b0;
          data_d = '0;
        end else begin
          valid_a = 1'b0;
          data_a = '0;
        end
        inject_missing = 0;
      end
    end else if (rx_mode == RX_CASE && case_active) begin
      word = case_rx[case_cycle];
      strobe_now = word[50];
      valid_d = word[49];
      data_d = word[48:25];
      valid_a = word[24];
      data_a = word[23:0];
    end
    if (strobe_now && (!rst_n || cycle - release_cycle < 16)) begin
      fail("testbench drove a strobe within 16 cycles of a compute reset");
    end
    frame_strobe = strobe_now;
    donor_rx_valid = valid_d;
    donor_rx_data = data_d;
    access_rx_valid = valid_a;
    access_rx_data = data_a;

    model_cycle(strobe_now, valid_d, data_d, valid_a, data_a);

    // tx checks
    entry = expect_ring[cycle % RING];
    expect_ring[cycle % RING] = '0;
    if (cycle >= STARTUP_CYCLES) begin
      check_tx_pattern(donor_tx_valid, donor_tx_data, access_tx_valid, access_tx_data);
      tx_valid = (donor_tx_valid === 1'b1) || (access_tx_valid === 1'b1);
      if (tx_valid && !previous_tx_valid) begin
        dut_starts.push_back(cycle);
        dut_start_bus.push_back((donor_tx_valid === 1'b1) ? 1 : 2);
      end
      previous_tx_valid = tx_valid;
      if (case_active) begin
        word = case_tx[case_cycle];
        if ({donor_tx_valid, donor_tx_data, access_tx_valid, access_tx_data} !== word[49:0]) begin
          fail($sformatf("case cycle %0d: expected %s, got %s", case_cycle,
                         tx_text(word[49], word[48:25], word[24], word[23:0]),
                         tx_text(donor_tx_valid, donor_tx_data, access_tx_valid, access_tx_data)));
        end
        if ((word[49] || word[24]) && !(case_cycle > 0 && (case_tx[case_cycle - 1][49] || case_tx[case_cycle - 1][24]))) begin
          expected_starts.push_back(cycle);
          expected_start_bus.push_back(word[49] ? 1 : 2);
        end
        if (!model_agrees(entry, word[49], word[48:25], word[24], word[23:0], 1'b0)) begin
          model_disagreements++;
          if (first_disagreement < 0) begin
            first_disagreement = case_cycle;
            $display("NOTE case cycle %0d: case file has %s, the testbench model expects %s", case_cycle,
                     tx_text(word[49], word[48:25], word[24], word[23:0]), expected_text(entry));
          end
        end
      end else if (rx_mode != RX_CASE) begin
        if (!model_agrees(entry, donor_tx_valid, donor_tx_data, access_tx_valid, access_tx_data, 1'b1)) begin
          fail($sformatf("tx mismatch: expected %s, got %s", expected_text(entry),
                         tx_text(donor_tx_valid, donor_tx_data, access_tx_valid, access_tx_data)));
        end
        if (entry.bus != 0 && entry.lane == 0) begin
          expected_starts.push_back(cycle);
          expected_start_bus.push_back(int'(entry.bus));
        end
      end
      pair_bursts(cycle);
    end

    if (case_active) begin
      case_cycle++;
      if (case_cycle == case_cycles) begin
        case_active = 1'b0;
        case_done = 1'b1;
      end
    end
  end

  // control link host, driving at the falling fabric_clk edge and sampling handshakes at the rising one

  function automatic bit is_read(logic [3:0] opcode);
    return opcode == OP_REG_READ || opcode == OP_SSB_READ || opcode == OP_STATUS_READ;
  endfunction

  function automatic void host_compute_reset();
    for (int id = response_next; id < requests_sent; id++) begin
      request_abort_ok[id] = 1'b1;
    end
    if ((packet_words_accepted > 0 || in_fire) && requests_sent < requests_queued) begin
      request_abort_ok[requests_sent] = 1'b1;
    end
    if (response_next < requests_sent && response_count[response_next] > 0) begin
      response_cut[response_next] = 1'b1;
    end
  endfunction

  function automatic void host_fabric_reset();
    for (int id = response_next; id < requests_queued; id++) begin
      request_forgotten[id] = 1'b1;
    end
    send_queue.delete();
    requests_sent = requests_queued;
    response_next = requests_queued;
    packet_words_accepted = 0;
  endfunction

  function automatic void release_pending(int id);
    int address;
    address = request_address[id];
    if (request_update[id] == UPDATE_CODEBOOK) begin
      codebook_pending[address]--;
    end else if (request_update[id] == UPDATE_SHIFT) begin
      shift_pending[address]--;
    end
  endfunction

  function automatic void apply_update(int id);
    int address;
    address = request_address[id];
    case (request_update[id])
      UPDATE_REGISTER: begin
        case (16'(address))
          REG_SYM_PERIODS: reg_sym_periods = int'(request_value[id][10:0]);
          REG_SYM_LONG_PERIODS: reg_sym_long_periods = int'(request_value[id][10:0]);
          REG_HALF_SUBFRAME_SYMS: reg_half_subframe_syms = int'(request_value[id][6:0]);
          REG_FRAME_SYMS: reg_frame_syms = int'(request_value[id][10:0]);
          REG_SSB_CONTROL: reg_ssb_control = request_value[id][31:0] & 32'h000F_3771;
          REG_SSB_OFFSET: reg_ssb_offset = request_value[id][31:0] & 32'h0000_FFFF;
          default: ;
        endcase
      end
      UPDATE_CODEBOOK: begin
        codebook_value[address] = request_value[id];
        codebook_known[address] = 1'b1;
        codebook_pending[address]--;
        if (codebook_pending[address] == 0) begin
          codebook_ambiguous[address] = 1'b0;
        end
      end
      UPDATE_SHIFT: begin
        shift_value[address] = int'(request_value[id][3:0]);
        shift_known[address] = 1'b1;
        shift_pending[address]--;
        if (shift_pending[address] == 0) begin
          shift_ambiguous[address] = 1'b0;
        end
      end
      UPDATE_COMMAND: begin
        command_queue.push_back(request_value[id][27:0]);
      end
      default: ;
    endcase
  endfunction

  // Header checks that hold for every response, then the shadow update
  function automatic void complete_response(int id);
    logic [31:0] header;
    logic [3:0] opcode;
    logic [3:0] code;
    int count;
    header = response_word[id][0];
    opcode = request_header_word[id][31:28];
    response_done[id] = 1'b1;
    if (response_count[id] == 1 && header == ABORTED_WORD) begin
      response_aborted[id] = 1'b1;
      if (!request_abort_ok[id]) begin
        fail($sformatf("ABORTED response to request %0d (header %h) with no compute reset while it was outstanding",
                       id, request_header_word[id]));
      end
      return;
    end
    if (response_cut[id] && response_count[id] == 2 && response_word[id][1] == ABORTED_WORD) begin
      response_aborted[id] = 1'b1;
    end
    code = header[3:0];
    count = int'(header[27:24]);
    if (header[31:28] != opcode || header[23:16] != request_header_word[id][23:16] || header[15:4] != 0) begin
      fail($sformatf("response header %h does not match request %0d header %h", header, id, request_header_word[id]));
    end
    if (code > CODE_QUEUE_FULL) begin
      fail($sformatf("response %h to request %0d carries code %0d", header, id, code));
    end
    if (response_count[id] != count + 1) begin
      fail($sformatf("response to request %0d has %0d words, its header %h says %0d data words", id,
                     response_count[id], header, count));
    end
    if (count != ((code == CODE_OK && is_read(opcode)) ? 1 : 0)) begin
      fail($sformatf("response header %h to request %0d (header %h) gives %0d data words", header, id,
                     request_header_word[id], count));
    end
    if (code == CODE_OK && !response_aborted[id]) begin
      apply_update(id);
    end else if (!response_aborted[id]) begin
      release_pending(id);
    end
    if (request_check[id] != 0 && !response_aborted[id]) begin
      if (header !== expected_header(id, request_expect_code[id])) begin
        fail($sformatf("%s: response %h, expected %h", request_what[id], header,
                       expected_header(id, request_expect_code[id])));
      end else if (request_check[id] == 2
                   && (response_word[id][1] & request_expect_mask[id]) !== (request_expect_data[id] & request_expect_mask[id])) begin
        fail($sformatf("%s: read %h, expected %h (mask %h)", request_what[id], response_word[id][1],
                       request_expect_data[id], request_expect_mask[id]));
      end
    end
  endfunction

  function automatic void receive_word(logic [32:0] word);
    int id;
    id = response_next;
    if (id >= requests_sent) begin
      fail($sformatf("response word %h (last %b) with no request outstanding", word[31:0], word[32]));
      return;
    end
    if (response_count[id] < 4) begin
      response_word[id][response_count[id]] = word[31:0];
    end
    response_count[id]++;
    if (word[32]) begin
      complete_response(id);
      response_next++;
    end
  endfunction

  always @(posedge fabric_clk) begin
    in_fire = (ctl_in_valid === 1'b1) && (ctl_in_ready === 1'b1);
    out_fire = (ctl_out_valid === 1'b1) && (ctl_out_ready === 1'b1);
    out_word = {ctl_out_last, ctl_out_data};
    if (!rst_n || !fabric_rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (reset_edges > FABRIC_RESET_GRACE_EDGES && (ctl_in_ready !== 1'b0 || ctl_out_valid !== 1'b0)) begin
      fail($sformatf("ctl_in_ready %b, ctl_out_valid %b while a reset is asserted (rst_n %b, fabric_rst_n %b)",
                     ctl_in_ready, ctl_out_valid, rst_n, fabric_rst_n));
    end
    if (test_mode && (!rst_n || !fabric_rst_n) && (ctl_in_ready !== 1'b0 || ctl_out_valid !== 1'b0)) begin
      fail($sformatf("ctl_in_ready %b, ctl_out_valid %b with a reset pin low in test mode (rst_n %b, fabric_rst_n %b)",
                     ctl_in_ready, ctl_out_valid, rst_n, fabric_rst_n));
    end
    if (link_checks && rst_n && fabric_rst_n) begin
      if ($isunknown({ctl_in_ready, ctl_out_valid}) || (ctl_out_valid && $isunknown({ctl_out_last, ctl_out_data}))) begin
        fail($sformatf("unknown control output: ctl_in_ready %b, ctl_out_valid %b, ctl_out_last %b, ctl_out_data %h",
                       ctl_in_ready, ctl_out_valid, ctl_out_last, ctl_out_data));
      end
    end
  end

  always @(negedge fabric_clk) begin
    logic [32:0] word;
    fabric_cycle++;

    // handshakes of the rising edge just passed
    if (in_fire) begin
      in_fire = 1'b0;
      if (send_queue.size() == 0) begin
        fail("request word accepted while the host offered none");
      end else begin
        word = send_queue.pop_front();
        words_accepted++;
        packet_words_accepted++;
        if (sender_budget > 0) begin
          sender_budget--;
        end
        if (word[32]) begin
          requests_sent++;
          packet_words_accepted = 0;

          // A request that ends while rst_n is low, before the reset reaches the fabric domain, is
          // outstanding at the reset.
          if (!rst_n) begin
            request_abort_ok[requests_sent - 1] = 1'b1;
          end
        end
      end
      ctl_in_valid = 1'b0;
    end
    if (out_fire) begin
      out_fire = 1'b0;
      if (ready_mode == READY_COUNT && ready_budget > 0) begin
        ready_budget--;
      end
      receive_word(out_word);
    end

    // fabric reset pin
    if (hold_fabric_reset && fabric_rst_n) begin
      fabric_rst_n = 1'b0;
      host_fabric_reset();
      $display("fabric_rst_n asserted at clk cycle %0d", cycle);
    end else if (!hold_fabric_reset && !fabric_rst_n) begin
      fabric_rst_n = 1'b1;
      $display("fabric_rst_n released at clk cycle %0d", cycle);
      if (unhold_at_fabric_release) begin
        unhold_at_fabric_release = 1'b0;
        sender_hold = 1'b0;
      end
    end
    if (release_sender) begin
      release_sender = 1'b0;
      sender_hold = 1'b0;
    end

    // new packets
    while (decode_ids.size() > 0) begin
      logic [32:0] packet [$];
      packet.delete();
      while (decode_words.size() > 0) begin
        packet.push_back(decode_words.pop_front());
        if (packet[packet.size() - 1][32]) begin
          break;
        end
      end
      decode_packet(decode_ids.pop_front(), packet);
    end

    // Request words: a word once offered stays until it is taken. The host holds its own
    // side of the link in reset with fabric_rst_n.
    host_random = next_random(host_random);
    if (send_queue.size() == 0 || !fabric_rst_n) begin
      ctl_in_valid = 1'b0;
    end else if (!ctl_in_valid && !sender_hold && sender_budget != 0 && int'(host_random[6:0]) >= sender_gap_percent) begin
      ctl_in_valid = 1'b1;
    end
    if (ctl_in_valid) begin
      ctl_in_data = send_queue[0][31:0];
      ctl_in_last = send_queue[0][32];
    end else begin
      ctl_in_data = '0;
      ctl_in_last = 1'b0;
    end

    // response ready
    host_random = next_random(host_random);
    case (!fabric_rst_n ? READY_LOW : ready_mode)
      READY_HIGH: ctl_out_ready = 1'b1;
      READY_LOW: ctl_out_ready = 1'b0;
      READY_COUNT: ctl_out_ready = ready_budget > 0;
      default: ctl_out_ready = int'(host_random[6:0]) >= ready_low_percent;
    endcase
  end

  // requests

  function automatic logic [7:0] next_tag();
    tag_counter = tag_counter + 8'd37;
    return tag_counter;
  endfunction

  // Record a queued packet and mark in the shadow what it may change, before its first word is sent.
  function automatic void decode_packet(int id, logic [32:0] words [$]);
    logic [31:0] header;
    int length;
    bit well_formed;
    int address;
    header = words[0][31:0];
    length = int'(header[27:24]);
    address = int'(header[15:0]);
    well_formed = words.size() == length + 1;
    for (int i = 0; i < words.size(); i++) begin
      if (words[i][32] != (i == words.size() - 1)) begin
        well_formed = 1'b0;
      end
    end
    request_header_word[id] = header;
    request_words[id] = words.size();
    request_update[id] = UPDATE_NONE;
    request_address[id] = address;
    request_value[id] = '0;
    if (well_formed) begin
      case (header[31:28])
        OP_REG_WRITE: begin
          if (length == 1) begin
            request_update[id] = UPDATE_REGISTER;
            request_value[id] = 128'(words[1][31:0]);
          end
        end
        OP_CODEBOOK_WRITE: begin
          if (length == 4 && address < 1024) begin
            request_update[id] = UPDATE_CODEBOOK;
            request_value[id] = {words[4][31:0], words[3][31:0], words[2][31:0], words[1][31:0]};
            if (codebook_pending[address] > 0 && request_value[id] != codebook_alternative[address]
                && codebook_alternative[address] != codebook_value[address]) begin
              codebook_ambiguous[address] = 1'b1;
            end
            if (!codebook_known[address]) begin
              codebook_ambiguous[address] = 1'b1;
            end
            codebook_pending[address]++;
            codebook_alternative[address] = request_value[id];
          end
        end
        OP_SHIFT_WRITE: begin
          if (length == 1 && address < 128) begin
            request_update[id] = UPDATE_SHIFT;
            request_value[id] = 128'(words[1][3:0]);
            if (shift_pending[address] > 0 && int'(words[1][3:0]) != shift_alternative[address]
                && shift_alternative[address] != shift_value[address]) begin
              shift_ambiguous[address] = 1'b1;
            end
            if (!shift_known[address]) begin
              shift_ambiguous[address] = 1'b1;
            end
            shift_pending[address]++;
            shift_alternative[address] = int'(words[1][3:0]);
          end
        end
        OP_COMMAND_PUSH: begin
          if (length == 1) begin
            request_update[id] = UPDATE_COMMAND;
            request_value[id] = 128'(words[1][27:0]);
          end
        end
        default: ;
      endcase
    end
  endfunction

  // Hand one packet to the sender.
  function automatic int queue_packet(logic [32:0] words [$]);
    int id;
    id = requests_queued;
    if (id >= MAX_REQUESTS) begin
      fatal("testbench request table full");
      return id;
    end
    requests_queued++;
    request_check[id] = 0;
    request_abort_ok[id] = 1'b0;
    request_forgotten[id] = 1'b0;
    response_done[id] = 1'b0;
    response_aborted[id] = 1'b0;
    response_cut[id] = 1'b0;
    response_count[id] = 0;
    decode_ids.push_back(id);
    foreach (words[i]) begin
      decode_words.push_back(words[i]);
      send_queue.push_back(words[i]);
    end
    return id;
  endfunction

  function automatic int send_simple(logic [3:0] opcode, logic [15:0] address);
    logic [32:0] words [$];
    words.push_back({1'b1, request_header(opcode, 4'd0, next_tag(), address)});
    return queue_packet(words);
  endfunction

  function automatic int send_with_word(logic [3:0] opcode, logic [15:0] address, logic [31:0] value);
    logic [32:0] words [$];
    words.push_back({1'b0, request_header(opcode, 4'd1, next_tag(), address)});
    words.push_back({1'b1, value});
    return queue_packet(words);
  endfunction

  function automatic int send_codebook_write(int address, logic [127:0] value);
    logic [32:0] words [$];
    words.push_back({1'b0, request_header(OP_CODEBOOK_WRITE, 4'd4, next_tag(), 16'(address))});
    for (int i = 0; i < 4; i++) begin
      words.push_back({i == 3, value[32 * i +: 32]});
    end
    return queue_packet(words);
  endfunction

  function automatic int send_reg_write(logic [15:0] address, logic [31:0] value);
    return send_with_word(OP_REG_WRITE, address, value);
  endfunction

  function automatic int send_reg_read(logic [15:0] address);
    return send_simple(OP_REG_READ, address);
  endfunction

  function automatic int send_status_read();
    return send_simple(OP_STATUS_READ, 16'h0);
  endfunction

  function automatic int send_shift_write(int config_index, int shift);
    return send_with_word(OP_SHIFT_WRITE, 16'(config_index), 32'(shift));
  endfunction

  function automatic int send_command(logic [27:0] command);
    return send_with_word(OP_COMMAND_PUSH, 16'h0, {4'h0, command});
  endfunction

  task automatic fabric_wait(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_response(int id);
    int waited;
    waited = 0;
    while (!response_done[id] && !request_forgotten[id]) begin
      @(posedge fabric_clk);
      waited++;
      if (waited > 6000) begin
        fatal($sformatf("no response to request %0d (header %h) after %0d fabric cycles", id,
                        request_header_word[id], waited));
        return;
      end
    end
  endtask

  task automatic wait_all_responses();
    for (int id = response_next; id < requests_queued; id++) begin
      wait_response(id);
    end
  endtask

  function automatic logic [31:0] expected_header(int id, logic [3:0] code);
    logic [3:0] opcode;
    opcode = request_header_word[id][31:28];
    return response_header(opcode, (code == CODE_OK && is_read(opcode)) ? 4'd1 : 4'd0,
                           request_header_word[id][23:16], code);
  endfunction

  // Expected responses are checked as they arrive, in the response handler.
  function automatic void expect_code(int id, logic [3:0] code, string what);
    request_check[id] = 1;
    request_expect_code[id] = code;
    request_what[id] = what;
  endfunction

  function automatic void expect_read(int id, logic [31:0] value, logic [31:0] mask, string what);
    request_check[id] = 2;
    request_expect_code[id] = CODE_OK;
    request_expect_data[id] = value;
    request_expect_mask[id] = mask;
    request_what[id] = what;
  endfunction

  function automatic void check_register(logic [15:0] address, logic [31:0] value, string what);
    expect_read(send_reg_read(address), value, 32'hFFFF_FFFF, $sformatf("%s, register %0d", what, address));
  endfunction

  function automatic logic [31:0] shadow_register(int address);
    case (address)
      0: return ID_VALUE;
      1: return 32'(reg_sym_periods);
      2: return 32'(reg_sym_long_periods);
      3: return 32'(reg_half_subframe_syms);
      4: return 32'(reg_frame_syms);
      5: return reg_ssb_control;
      default: return reg_ssb_offset;
    endcase
  endfunction

  task automatic check_registers(string what);
    wait_all_responses();
    /*verilator unroll_disable*/
    for (int address = 0; address < 7; address++) begin
      check_register(16'(address), shadow_register(address), what);
    end
    wait_all_responses();
  endtask

  // The engine may read its state at any time between taking the request and answering it, and the
  // scheduler state can turn up to a period ahead of the boundary. A read is therefore compared with
  // the model when the request is taken and again 12 cycles after the response, and may match either.
  task automatic wait_taken(int id);
    while (requests_sent <= id && !request_forgotten[id]) begin
      @(posedge fabric_clk);
    end
  endtask

  // The timebase bits, the scheduler state with the queue count, and the sticky bits are each
  // taken from one of the two model snapshots, because the scheduler state turns before the
  // frame parity does.
  function automatic bit status_matches(logic [31:0] status, logic [31:0] earlier, logic [31:0] later);
    logic [31:0] group_masks [3];
    group_masks[0] = 32'h0000_0003;
    group_masks[1] = 32'h007F_001C;
    group_masks[2] = 32'h0000_1F00;
    if ((status & 32'hFF80_E0E0) != 0) begin
      return 1'b0;
    end
    foreach (group_masks[g]) begin
      if ((status & group_masks[g]) !== (earlier & group_masks[g]) && (status & group_masks[g]) !== (later & group_masks[g])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare a status read with the model; the sticky bits it returned are cleared in the model too.
  task automatic expect_status(string what);
    int id;
    logic [31:0] earlier;
    logic [31:0] later;
    id = send_status_read();
    wait_taken(id);
    earlier = model_status();
    wait_response(id);
    clk_wait(12);
    later = model_status();
    if (response_word[id][0] !== expected_header(id, CODE_OK)) begin
      fail($sformatf("%s: status response header %h", what, response_word[id][0]));
    end else if (!status_matches(response_word[id][1], earlier, later)) begin
      fail($sformatf("%s: status %h, expected %h%s", what, response_word[id][1], later,
                     (earlier != later) ? $sformatf(" or %h", earlier) : ""));
    end
    if (response_word[id][1][ST_STROBE_ERROR]) begin
      sticky_strobe = 1'b0;
    end
    if (response_word[id][1][ST_DONOR_PATTERN_ERROR]) begin
      sticky_donor = 1'b0;
    end
    if (response_word[id][1][ST_ACCESS_PATTERN_ERROR]) begin
      sticky_access = 1'b0;
    end
    if (response_word[id][1][ST_COMMAND_LATE]) begin
      sticky_late = 1'b0;
    end
  endtask

  task automatic expect_time(string what);
    int id;
    logic [31:0] earlier;
    logic [31:0] later;
    id = send_reg_read(REG_TIME);
    wait_taken(id);
    earlier = model_time();
    wait_response(id);
    clk_wait(12);
    later = model_time();
    if (response_word[id][0] !== expected_header(id, CODE_OK)) begin
      fail($sformatf("%s: TIME response header %h", what, response_word[id][0]));
    end else if (response_word[id][1] !== earlier && response_word[id][1] !== later) begin
      fail($sformatf("%s: TIME %h, expected %h%s", what, response_word[id][1], later,
                     (earlier != later) ? $sformatf(" or %h", earlier) : ""));
    end
  endtask

  // sequences shared by the runs

  logic [31:0] weight_random = 32'h0BAD_F00D;

  // Kinds: 0 random weights, 1 identity (64 on the diagonal, with shift 6 the output equals the input),
  // 2 small weights.
  task automatic load_config(int config_index, int kind, int shift);
    logic [127:0] word;
    int id;
    // Loops in tasks that are called from many places stay rolled, so that the C++ model stays small.
    /*verilator unroll_disable*/
    for (int j = 0; j < LANES; j++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        weight_random = next_random(weight_random);
        case (kind)
          1: word[16 * k +: 16] = (j == k) ? 16'h4000 : 16'h0000;
          2: word[16 * k +: 16] = {{5{weight_random[2]}}, weight_random[2:0], {5{weight_random[10]}}, weight_random[10:8]};
          default: word[16 * k +: 16] = weight_random[15:0];
        endcase
      end
      id = send_codebook_write(8 * config_index + j, word);
    end
    id = send_shift_write(config_index, shift);
  endtask

  task automatic start_bench();
    registers_to_defaults();
    model_compute_reset();
    for (int a = 0; a < 1024; a++) begin
      codebook_known[a] = 1'b0;
      codebook_pending[a] = 0;
      codebook_ambiguous[a] = 1'b0;
      codebook_value[a] = '0;
      codebook_alternative[a] = '0;
    end
    for (int c = 0; c < 128; c++) begin
      shift_known[c] = 1'b0;
      shift_pending[c] = 0;
      shift_ambiguous[c] = 1'b0;
      shift_value[c] = 0;
      shift_alternative[c] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      history_phase[i] = -1;
      history_cancel[i] = 1'b0;
      expect_ring[i] = '0;
    end
    fabric_wait(8);
    @(posedge clk);
    hold_compute_reset = 1'b0;
    @(posedge fabric_clk);
    hold_fabric_reset = 1'b0;
    fabric_wait(4);
    link_checks = 1'b1;
  endtask

  task automatic issue_strobe(int phase);
    while (cycle - release_cycle < 20 || !rst_n) begin
      @(posedge clk);
    end
    @(posedge clk);
    strobe_phase = phase;
    strobe_request = 1'b1;
    while (strobe_request) begin
      @(posedge clk);
    end
  endtask

  task automatic start_forwarding(int config_index, bit direction);
    int id;
    id = send_command(command_word(0, config_index, direction, 1'b1, 1'b0, 0, 1'b0));
    expect_code(id, CODE_OK, "command push before the strobe");
    wait_all_responses();
    rx_mode = RX_PATTERN;
    issue_strobe(0);
  endtask

  // Pulse rst_n; the release comes at the given grid phase, or at once with -1.
  task automatic compute_reset_pulse(int phase, int length);
    @(posedge clk);
    release_phase = phase;
    hold_compute_reset = 1'b1;
    clk_wait(length);
    hold_compute_reset = 1'b0;
    while (!rst_n) begin
      @(posedge clk);
    end
    @(posedge clk);
    release_phase = -1;
  endtask

  task automatic wait_periods(int count);
    clk_wait(count * PERIOD_CYCLES);
  endtask

  // case player

  logic [35:0] case_words [MAX_CASE_WORDS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int meta_value(string path, string key);
    int handle;
    string line;
    string name;
    int value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      name = "";
      value = -1;
      if ($sscanf(line, "%s %d", name, value) == 2 && name == key) begin
        $fclose(handle);
        return value;
      end
    end
    $fclose(handle);
    return -1;
  endfunction

  // Send the packets of a request file and check every response word against the response file.
  task automatic play_requests(string directory, string stage);
    string request_path;
    string response_path;
    logic [32:0] words [$];
    int first_id;
    int last_id;
    int index;
    int expected_count;
    logic [32:0] got;
    request_path = {directory, "/", stage, "_req.hex"};
    response_path = {directory, "/", stage, "_rsp.hex"};
    if (!file_exists(request_path) || !file_exists(response_path)) begin
      fatal($sformatf("case file %s or %s is missing", request_path, response_path));
      return;
    end
    for (int i = 0; i < MAX_CASE_WORDS; i++) begin
      case_words[i] = '1;
    end
    $readmemh(request_path, case_words);
    first_id = requests_queued;
    words.delete();
    for (int i = 0; i < MAX_CASE_WORDS && case_words[i][35:33] == 3'b000; i++) begin
      words.push_back(case_words[i][32:0]);
      if (case_words[i][32]) begin
        void'(queue_packet(words));
        words.delete();
      end
    end
    if (words.size() != 0) begin
      fail($sformatf("%s ends inside a packet", request_path));
    end
    last_id = requests_queued;
    for (int id = first_id; id < last_id; id++) begin
      wait_response(id);
    end
    for (int i = 0; i < MAX_CASE_WORDS; i++) begin
      case_words[i] = '1;
    end
    $readmemh(response_path, case_words);
    expected_count = 0;
    while (expected_count < MAX_CASE_WORDS && case_words[expected_count][35:33] == 3'b000) begin
      expected_count++;
    end
    index = 0;
    for (int id = first_id; id < last_id; id++) begin
      for (int w = 0; w < response_count[id] && w < 4; w++) begin
        got = {w == response_count[id] - 1, response_word[id][w]};
        if (index >= expected_count) begin
          fail($sformatf("%s response word %0d: got %h, the file ends", stage, index, got));
        end else if (got !== case_words[index][32:0]) begin
          fail($sformatf("%s response word %0d (request %0d, header %h): got %h, expected %h", stage, index,
                         id - first_id, request_header_word[id], got, case_words[index][32:0]));
        end
        index++;
      end
    end
    if (index != expected_count) begin
      fail($sformatf("%s responses: %0d words received, %0d in the file", stage, index, expected_count));
    end
  endtask

  // Each case starts from both resets, as its generator assumes.
  task automatic reset_both();
    @(posedge clk);
    hold_compute_reset = 1'b1;
    @(posedge fabric_clk);
    hold_fabric_reset = 1'b1;
    fabric_wait(4);
    rx_mode = RX_IDLE;
    @(posedge clk);
    hold_compute_reset = 1'b0;
    @(posedge fabric_clk);
    hold_fabric_reset = 1'b0;
    while (!rst_n) begin
      @(posedge clk);
    end
    fabric_wait(4);
  endtask

  task automatic run_cases(string names [$]);
    foreach (names[i]) begin
      if (i > 0) begin
        reset_both();
      end
      $display("case %s", names[i]);
      run_case(names[i]);
    end
  endtask

  task automatic run_case(string name);
    string directory;
    int lanes;
    int latency;
    directory = {"tests/cases/", name};
    case_done = 1'b0;
    model_disagreements = 0;
    first_disagreement = -1;
    if (!file_exists({directory, "/meta.txt"}) || !file_exists({directory, "/rx.hex"})
        || !file_exists({directory, "/tx.hex"})) begin
      fatal($sformatf("case %s is missing (meta.txt, rx.hex or tx.hex under %s)", name, directory));
      return;
    end
    lanes = meta_value({directory, "/meta.txt"}, "lanes");
    latency = meta_value({directory, "/meta.txt"}, "latency");
    case_cycles = meta_value({directory, "/meta.txt"}, "cycles");
    if (lanes != LANES || latency != LATENCY || case_cycles <= 0 || case_cycles > MAX_CASE_CYCLES) begin
      fatal($sformatf("case %s: meta.txt gives lanes %0d, latency %0d, cycles %0d", name, lanes, latency, case_cycles));
      return;
    end
    for (int i = 0; i < MAX_CASE_CYCLES; i++) begin
      case_rx[i] = '1;
      case_tx[i] = '1;
    end
    $readmemh({directory, "/rx.hex"}, case_rx);
    $readmemh({directory, "/tx.hex"}, case_tx);
    if (case_rx[case_cycles - 1][51] !== 1'b0 || case_tx[case_cycles - 1][51] !== 1'b0
        || (case_cycles < MAX_CASE_CYCLES && (case_rx[case_cycles][51] !== 1'b1 || case_tx[case_cycles][51] !== 1'b1))) begin
      fatal($sformatf("case %s: rx.hex or tx.hex does not hold exactly %0d lines", name, case_cycles));
      return;
    end
    if (cycle + case_cycles + 60000 > watchdog_cycles) begin
      watchdog_cycles = cycle + case_cycles + 60000;
    end
    rx_mode = RX_CASE;

    play_requests(directory, "pre");

    @(posedge clk);
    case_start = 1'b1;
    while (!case_done) begin
      @(posedge clk);
    end
    clk_wait(40);
    pair_bursts(cycle + 100);

    play_requests(directory, "post");
    if (model_disagreements > 0) begin
      $display("NOTE case %s: the testbench model differs from the case file in %0d cycles, first at case cycle %0d",
               name, model_disagreements, first_disagreement);
    end
  endtask

  // own runs

  // First strobe after a compute reset released at each of the nine phases of the rx pattern
  task automatic run_lock();
    int config_index;
    rx_mode = RX_PATTERN;
    load_config(5, 0, 10);
    load_config(40, 0, 11);
    load_config(99, 1, 6);
    wait_all_responses();
    for (int offset = 0; offset < PERIOD_CYCLES; offset++) begin
      compute_reset_pulse(offset, 5 + offset);
      config_index = (offset % 3 == 0) ? 5 : ((offset % 3 == 1) ? 40 : 99);
      start_forwarding(config_index, offset[0]);
      wait_periods(12);
      expect_status($sformatf("release at phase %0d", offset));
      expect_time($sformatf("release at phase %0d", offset));
      wait_periods(4);
    end
  endtask

  // Each reset alone in mid-traffic, with a request in the first cycle after it ends, then each in test mode
  task automatic run_resets();
    int ids [$];
    int id;
    int accepted;
    logic [32:0] words [$];
    rx_mode = RX_PATTERN;
    load_config(9, 0, 10);
    load_config(70, 0, 9);
    load_config(100, 1, 6);
    id = send_reg_write(REG_SYM_PERIODS, 10);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 12);
    id = send_reg_write(REG_HALF_SUBFRAME_SYMS, 4);
    id = send_reg_write(REG_FRAME_SYMS, 8);
    id = send_reg_write(REG_SSB_OFFSET, 32'h0000_1234);
    id = send_command(command_word(0, 9, 1'b0, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(1, 70, 1'b1, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(3, 100, 1'b0, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(6, 9, 1'b1, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(0, 70, 1'b0, 1'b1, 1'b0, 0, 1'b1));
    id = send_command(command_word(4, 100, 1'b1, 1'b1, 1'b0, 0, 1'b1));
    wait_all_responses();
    check_registers("after setup");
    auto_frame_strobe = 1'b1;
    issue_strobe(0);
    wait_periods(30);

    // Fabric reset with reads in flight. A late response to a forgotten read would be taken as
    // the response to the next request, and fail its check.
    @(posedge fabric_clk);
    ready_budget = 4;
    ready_mode = READY_COUNT;
    ids.delete();
    for (int i = 0; i < 6; i++) begin
      ids.push_back(send_reg_read(REG_SYM_PERIODS + 16'(i % 4)));
    end
    while (!response_done[ids[1]] || requests_sent <= ids[5]) begin
      @(posedge fabric_clk);
    end
    fabric_wait(10);
    sender_hold = 1'b1;
    hold_fabric_reset = 1'b1;
    fabric_wait(5);
    id = send_reg_read(REG_SYM_PERIODS);
    ready_mode = READY_RANDOM;
    unhold_at_fabric_release = 1'b1;
    hold_fabric_reset = 1'b0;
    expect_read(id, 32'd10, 32'hFFFF_FFFF, "first request after the fabric reset");
    wait_response(id);
    check_registers("after the fabric reset");
    wait_periods(20);
    expect_status("after the fabric reset");

    // fabric reset cutting a request after its word 2; its later words would write FRAME_SYMS
    words.delete();
    words.push_back({1'b0, request_header(OP_CODEBOOK_WRITE, 4'd4, next_tag(), 16'd8 * 16'd9 + 16'd5)});
    words.push_back({1'b0, codebook_value[8 * 9 + 5][31:0]});
    words.push_back({1'b0, codebook_value[8 * 9 + 5][63:32]});
    words.push_back({1'b0, request_header(OP_REG_WRITE, 4'd1, 8'h77, REG_FRAME_SYMS)});
    words.push_back({1'b1, 32'd5});
    accepted = words_accepted;
    @(posedge fabric_clk);
    sender_budget = 3;
    id = queue_packet(words);
    while (words_accepted < accepted + 3) begin
      @(posedge fabric_clk);
    end
    fabric_wait(8);
    hold_fabric_reset = 1'b1;
    fabric_wait(4);
    sender_budget = -1;
    hold_fabric_reset = 1'b0;
    fabric_wait(2);
    words.delete();
    words.push_back({1'b0, request_header(OP_REG_WRITE, 4'd1, 8'h78, REG_FRAME_SYMS)});
    words.push_back({1'b1, 32'd5});
    expect_code(queue_packet(words), CODE_OK, "register write after a cut request");
    check_register(REG_FRAME_SYMS, 32'd5, "FRAME_SYMS written after a cut request");
    wait_all_responses();
    expect_code(send_reg_write(REG_FRAME_SYMS, 32'd8), CODE_OK, "FRAME_SYMS back");
    check_registers("after the cut request");
    expect_status("after the cut request");

    // compute reset with reads in flight and a request waiting
    ids.delete();
    for (int i = 0; i < 4; i++) begin
      ids.push_back(send_reg_read(REG_SYM_PERIODS + 16'(i)));
    end
    while (requests_sent < ids[3] + 1) begin
      @(posedge fabric_clk);
    end
    @(posedge fabric_clk);
    sender_hold = 1'b1;
    id = send_reg_read(REG_SYM_PERIODS);
    @(posedge clk);
    unhold_at_compute_release = 1'b1;
    compute_reset_pulse(-1, 8);
    expect_read(id, 32'd1096, 32'hFFFF_FFFF, "first request after the compute reset");
    wait_all_responses();
    for (int i = 0; i < 4; i++) begin
      if (!response_aborted[ids[i]] && response_word[ids[i]][0] !== expected_header(ids[i], CODE_OK)) begin
        fail($sformatf("request %0d outstanding at the compute reset: response %h", ids[i], response_word[ids[i]][0]));
      end
    end
    check_registers("after the compute reset");
    expect_status("after the compute reset");
    expect_time("after the compute reset");

    // forwarding again
    auto_frame_strobe = 1'b0;
    start_forwarding(70, 1'b1);
    wait_periods(20);
    expect_status("forwarding after the compute reset");

    // In test mode each reset pin acts at once, without its synchronizer.
    reset_both();
    expect_code(send_reg_write(REG_SYM_PERIODS, 77), CODE_OK, "SYM_PERIODS before test mode");
    wait_all_responses();
    test_mode = 1'b1;
    fabric_wait(4);
    hold_fabric_reset = 1'b1;
    fabric_wait(8);
    hold_fabric_reset = 1'b0;
    fabric_wait(12);
    test_mode = 1'b0;
    fabric_wait(4);
    check_registers("after a fabric reset in test mode");
    test_mode = 1'b1;
    fabric_wait(4);
    compute_reset_pulse(-1, 40);
    fabric_wait(12);
    test_mode = 1'b0;
    fabric_wait(4);
    check_registers("after a compute reset in test mode");
    expect_status("after a compute reset in test mode");
  endtask

  // A one-word request offered on an idle link as rst_n falls. The fabric domain sees the reset
  // two or three of its edges later, so the word is taken on the first edge as an ordinary transfer,
  // and the request is answered with ABORTED once the reset ends.
  task automatic run_reset_edge_request();
    int id;
    int accepted;
    wait_all_responses();
    fabric_wait(8);
    sender_gap_percent = 0;
    @(posedge fabric_clk);
    accepted = words_accepted;
    id = send_status_read();
    @(negedge fabric_clk);
    hold_compute_reset = 1'b1;
    fabric_wait(2);
    if (words_accepted != accepted + 1) begin
      fail("request offered on an idle link as rst_n fell was not taken on the first fabric edge");
    end
    clk_wait(8);
    hold_compute_reset = 1'b0;
    sender_gap_percent = 10;
    wait_response(id);
    if (!response_aborted[id] || response_count[id] != 1) begin
      fail($sformatf("request taken as rst_n fell: response %h of %0d words, expected one word %h",
                     response_word[id][0], response_count[id], ABORTED_WORD));
    end
    check_registers("after the request taken as rst_n fell");
  endtask

  // Compute resets reaching the logic around the cycle in which the scheduler opens an SSB window,
  // one round for each of four phases of the last period before the window's symbol. The windows
  // cut by the resets must leave their indices unloaded, and the first window after them must
  // load its index as usual.
  task automatic run_window_reset();
    int id;
    rx_mode = RX_PATTERN;
    load_config(70, 0, 9);
    for (int round = 0; round <= 4; round++) begin
      id = send_reg_write(REG_SYM_PERIODS, 16);
      id = send_reg_write(REG_SYM_LONG_PERIODS, 16);
      id = send_reg_write(REG_HALF_SUBFRAME_SYMS, 4);
      id = send_reg_write(REG_FRAME_SYMS, 8);
      id = send_reg_write(REG_SSB_OFFSET, 32'h0000_0400);
      id = send_reg_write(REG_SSB_CONTROL, 32'h0002_1521);
      wait_all_responses();
      start_forwarding(70, 1'b0);
      id = send_command(command_word(2, 70, 1'b0, 1'b1, 1'b1, 40 + round, 1'b0));
      expect_code(id, CODE_OK, "window command");
      wait_all_responses();
      if (round < 4) begin
        while (!(model_symbol == 1 && model_period + 1 == model_symbol_length && model_phase == round)) begin
          @(posedge clk);
        end
        hold_compute_reset = 1'b1;
        clk_wait(6);
        hold_compute_reset = 1'b0;
        while (!rst_n) begin
          @(posedge clk);
        end
        @(posedge clk);
      end
    end

    // The last window closes at symbol 4, long before the history fills, so it loads a peak of 0.
    while (model_symbol != 5) begin
      @(posedge clk);
    end
    expect_read(send_simple(OP_SSB_READ, 16'd44), 32'h8000_0000, 32'hFFFF_FFFF, "first window after the resets");
    for (int index = 40; index < 44; index++) begin
      expect_read(send_simple(OP_SSB_READ, 16'(index)), 32'h0, 32'hFFFF_FFFF, $sformatf("window cut by a reset, index %0d", index));
    end
    expect_status("after the window");
  endtask

  // A compute reset cutting a request, cutting a response, with three responses held back, and held long;
  // then responses held back until both FIFOs fill
  task automatic run_abort();
    int id;
    int cut;
    int ids [$];
    logic [32:0] words [$];
    int accepted;
    rx_mode = RX_PATTERN;
    load_config(12, 0, 10);
    wait_all_responses();
    start_forwarding(12, 1'b0);
    wait_periods(10);

    // request cut after its word 2; its later words look like a register write to SYM_PERIODS
    words.delete();
    words.push_back({1'b0, request_header(OP_CODEBOOK_WRITE, 4'd4, next_tag(), 16'd104)});
    words.push_back({1'b0, request_header(OP_REG_WRITE, 4'd1, 8'h55, REG_FRAME_SYMS)});
    words.push_back({1'b0, 32'd5});
    words.push_back({1'b0, request_header(OP_REG_WRITE, 4'd1, 8'h66, REG_SYM_PERIODS)});
    words.push_back({1'b1, 32'd9});
    accepted = words_accepted;
    @(posedge fabric_clk);
    sender_budget = 3;
    cut = queue_packet(words);
    while (words_accepted < accepted + 3) begin
      @(posedge fabric_clk);
    end
    fabric_wait(8);
    compute_reset_pulse(-1, 6);
    @(posedge fabric_clk);
    sender_budget = -1;
    wait_response(cut);
    if (!response_aborted[cut] || response_count[cut] != 1) begin
      fail($sformatf("cut request: response %h of %0d words, expected one word %h", response_word[cut][0],
                     response_count[cut], ABORTED_WORD));
    end
    check_registers("after the cut request");
    expect_status("after the cut request");

    // response cut after its word 0, with two more requests outstanding
    @(posedge fabric_clk);
    ready_budget = 1;
    ready_mode = READY_COUNT;
    ids.delete();
    ids.push_back(send_reg_read(REG_ID));
    ids.push_back(send_status_read());
    ids.push_back(send_reg_read(REG_FRAME_SYMS));
    while (response_count[ids[0]] < 1 || requests_sent < ids[2] + 1) begin
      @(posedge fabric_clk);
    end
    fabric_wait(20);
    compute_reset_pulse(-1, 6);
    @(posedge fabric_clk);
    ready_mode = READY_RANDOM;
    wait_all_responses();
    if (response_count[ids[0]] != 2 || response_word[ids[0]][0] !== expected_header(ids[0], CODE_OK)
        || response_word[ids[0]][1] !== ABORTED_WORD) begin
      fail($sformatf("cut response: %0d words %h %h, expected %h then %h", response_count[ids[0]],
                     response_word[ids[0]][0], response_word[ids[0]][1], expected_header(ids[0], CODE_OK), ABORTED_WORD));
    end
    for (int i = 1; i < 3; i++) begin
      if (!response_aborted[ids[i]] || response_count[ids[i]] != 1) begin
        fail($sformatf("request outstanding behind the cut response: response %h of %0d words, expected %h",
                       response_word[ids[i]][0], response_count[ids[i]], ABORTED_WORD));
      end
    end
    check_registers("after the cut response");

    // three one-word requests with their responses held back
    @(posedge fabric_clk);
    ready_mode = READY_LOW;
    ids.delete();
    for (int i = 0; i < 3; i++) begin
      ids.push_back(send_status_read());
    end
    while (requests_sent < ids[2] + 1) begin
      @(posedge fabric_clk);
    end
    fabric_wait(30);
    @(posedge clk);
    compute_reset_pulse(-1, 6);
    id = send_reg_read(REG_ID);
    accepted = words_accepted;
    fabric_wait(40);
    if (words_accepted != accepted) begin
      fail("a new request was accepted earlier the ABORTED responses were sent");
    end
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 3; i++) begin
      wait_response(ids[i]);
      if (!response_aborted[ids[i]] || response_count[ids[i]] != 1) begin
        fail($sformatf("held response %0d: %h of %0d words, expected %h", i, response_word[ids[i]][0],
                       response_count[ids[i]], ABORTED_WORD));
      end
    end
    expect_read(id, ID_VALUE, 32'hFFFF_FFFF, "first request after the aborted responses");
    check_registers("after the held responses");
    expect_status("after the held responses");

    // forwarding again
    start_forwarding(12, 1'b1);
    wait_periods(20);
    expect_status("forwarding after the compute resets");

    // A long compute reset cuts a request whose words the host goes on offering. The words
    // must wait for the end of the reset, and are then dropped.
    words.delete();
    words.push_back({1'b0, request_header(OP_REG_READ, 4'd0, next_tag(), REG_ID)});
    for (int i = 0; i < 10; i++) begin
      words.push_back({i == 9, 32'(i)});
    end
    accepted = words_accepted;
    @(posedge fabric_clk);
    sender_budget = 2;
    cut = queue_packet(words);
    while (words_accepted < accepted + 2) begin
      @(posedge fabric_clk);
    end
    fabric_wait(4);
    sender_budget = -1;
    compute_reset_pulse(-1, 60);
    wait_response(cut);
    if (!response_aborted[cut] || response_count[cut] != 1) begin
      fail($sformatf("request cut by a long reset: response %h of %0d words, expected one word %h",
                     response_word[cut][0], response_count[cut], ABORTED_WORD));
    end
    check_registers("after the long reset");
    expect_status("after the long reset");

    // Responses held back until both FIFOs are full, so that the host stalls inside a packet.
    // The second round starts with a two-word packet, so it stalls at another word.
    for (int round = 0; round < 2; round++) begin
      @(posedge fabric_clk);
      ready_mode = READY_LOW;
      if (round == 1) begin
        expect_code(send_reg_write(REG_SSB_OFFSET, 32'h0000_0F0F), CODE_OK, "SSB_OFFSET behind held responses");
      end
      for (int i = 0; i < 30; i++) begin
        weight_random = next_random(weight_random);
        expect_code(send_codebook_write(8 * 60 + i % 8, {4{weight_random}}), CODE_OK,
                    "codebook write behind held responses");
      end
      fabric_wait(200);
      if (send_queue.size() == 0) begin
        fail("held responses did not stall the request stream");
      end
      ready_mode = READY_RANDOM;
      wait_all_responses();
    end
    check_registers("after the held responses with full FIFOs");
  endtask

  // Codebook writes to the bank in use and to the configuration in use while it is forwarded
  task automatic run_codebook();
    int id;
    int change;
    int word_index;
    int other;
    logic [127:0] value;
    rx_mode = RX_PATTERN;
    load_config(20, 0, 10);
    load_config(21, 0, 10);

    // The detector runs with N_ID2 0 and no window, so that its replica and mixer tables see use.
    expect_code(send_reg_write(REG_SSB_OFFSET, 32'h0000_1357), CODE_OK, "SSB_OFFSET");
    expect_code(send_reg_write(REG_SSB_CONTROL, 32'h0002_0101), CODE_OK, "SSB_CONTROL, N_ID2 0");
    wait_all_responses();
    start_forwarding(20, 1'b0);
    wait_periods(4);

    // same values, back to back
    sender_gap_percent = 0;
    for (int i = 0; i < 120; i++) begin
      word_index = i % 8;
      if (i % 2 == 0) begin
        id = send_codebook_write(8 * 20 + word_index, codebook_value[8 * 20 + word_index]);
      end else begin
        weight_random = next_random(weight_random);
        value = {4{weight_random}};
        id = send_codebook_write(8 * 21 + word_index, value);
      end
    end
    wait_all_responses();
    expect_status("after same-value writes");

    // one changing word at a time, mixed with same-value writes
    for (int i = 0; i < 40; i++) begin
      weight_random = next_random(weight_random);
      word_index = int'(weight_random[2:0]);
      other = (word_index + 1 + int'(weight_random[5:3]) % 7) % 8;
      for (int part = 0; part < 4; part++) begin
        weight_random = next_random(weight_random);
        value[32 * part +: 32] = weight_random;
      end
      if (i % 4 == 0) begin
        value = codebook_value[8 * 20 + word_index] & value;
      end
      change = send_codebook_write(8 * 20 + word_index, value);
      id = send_codebook_write(8 * 20 + other, codebook_value[8 * 20 + other]);
      id = send_codebook_write(8 * 21 + word_index, value);
      wait_response(change);
      wait_response(id);
    end
    wait_all_responses();
    sender_gap_percent = 10;
    wait_periods(6);
    expect_status("after changing writes");
  endtask

  // One symbol of each configuration from 0 to 127 in turn, then forwarding off. Every
  // configuration must have had a period checked against known weights and shift.
  task automatic sweep_configurations(string what);
    int first_symbol;
    int pushed;
    int id;
    for (int c = 0; c < 128; c++) begin
      checked_periods[c] = 0;
    end
    first_symbol = model_symbol + 24;
    pushed = 0;
    while (pushed <= 128) begin
      if (command_queue.size() + requests_queued - response_next >= 48) begin
        @(posedge fabric_clk);
        continue;
      end
      if (pushed < 128) begin
        id = send_command(command_word(first_symbol + pushed, pushed, 1'(pushed % 3 == 1), 1'b1, 1'b0, 0, model_parity));
      end else begin
        id = send_command(command_word(first_symbol + pushed, 0, 1'b0, 1'b0, 1'b0, 0, model_parity));
      end
      expect_code(id, CODE_OK, $sformatf("%s, command %0d", what, pushed));
      pushed++;
    end
    while (model_symbol <= first_symbol + 128) begin
      @(posedge clk);
    end
    for (int c = 0; c < 128; c++) begin
      if (checked_periods[c] == 0) begin
        fail($sformatf("%s: no period of configuration %0d was checked", what, c));
      end
    end
  endtask

  // Every shift-table entry written, read back through its configuration, then written
  // again with another value and read back again.
  task automatic run_shift_table();
    int id;
    rx_mode = RX_PATTERN;
    sender_gap_percent = 0;
    ready_mode = READY_HIGH;
    for (int c = 0; c < 128; c++) begin
      load_config(c, 2, c % 13);
    end
    wait_all_responses();
    sender_gap_percent = 10;
    ready_mode = READY_RANDOM;
    id = send_reg_write(REG_SYM_PERIODS, 8);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 8);
    id = send_reg_write(REG_FRAME_SYMS, 1000);
    wait_all_responses();
    issue_strobe(0);
    sweep_configurations("first shift of every entry");
    for (int c = 0; c < 128; c++) begin
      expect_code(send_shift_write(c, (c % 13 + 1 + c % 12) % 13), CODE_OK, "second shift");
    end
    wait_all_responses();
    sweep_configurations("second shift of every entry");
    expect_status("after the shift-table sweeps");
  endtask

  // Windows that close before the history holds 131 samples since the restart, so their peak
  // is 0 and the first update loads 0. Enable is set at four successive decimation phases,
  // so the restart falls at both parities of the clock cycle.
  task automatic run_ssb_filling();
    int id;
    int start;
    rx_mode = RX_PATTERN;
    load_config(30, 0, 10);
    id = send_reg_write(REG_SYM_PERIODS, 64);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 64);
    id = send_reg_write(REG_FRAME_SYMS, 1000);
    id = send_reg_write(REG_SSB_OFFSET, 32'h0000_0400);
    wait_all_responses();
    start_forwarding(30, 1'b0);
    for (int trial = 0; trial < 4; trial++) begin
      expect_code(send_reg_write(REG_SSB_CONTROL, 32'h0002_1520), CODE_OK, "SSB disabled");
      wait_all_responses();
      while (!(model_phase == 0 && model_period % 8 == trial)) begin
        @(posedge clk);
      end
      id = send_reg_write(REG_SSB_CONTROL, 32'h0002_1521);
      expect_code(id, CODE_OK, "SSB enabled");
      wait_response(id);
      start = model_symbol;
      id = send_command(command_word(start + 9, 30, 1'b0, 1'b1, 1'b1, 40 + trial, model_parity));
      expect_code(id, CODE_OK, "window command while the history fills");
      while (model_symbol < start + 11 || model_period < 2) begin
        @(posedge clk);
      end
      expect_read(send_simple(OP_SSB_READ, 16'(40 + trial)), 32'h8000_0000, 32'hFFFF_FFFF,
                  $sformatf("window closed before the history filled, trial %0d", trial));
      wait_all_responses();
    end
  endtask

  // Command for the symbol that lies `offset` symbols from the current one, across frame parities
  function automatic logic [27:0] command_from_now(int offset, int config_index, bit direction, bit forward);
    int frame_time;
    frame_time = (int'(model_parity) * reg_frame_syms + model_symbol + offset) % (2 * reg_frame_syms);
    if (frame_time < 0) begin
      frame_time += 2 * reg_frame_syms;
    end
    return command_word(frame_time % reg_frame_syms, config_index, direction, forward, 1'b0, 0,
                        1'(frame_time / reg_frame_syms));
  endfunction

  task automatic wait_position(int symbol, int period);
    while (!(model_locked && model_symbol == symbol && model_period == period)) begin
      @(posedge clk);
    end
  endtask

  // Strobe in the cycle after the model stands at the given symbol, period (-1 for the last) and phase
  task automatic strobe_after(int symbol, int period, int phase);
    while (!(model_locked && model_symbol == symbol && model_phase == phase
             && model_period == ((period < 0) ? model_symbol_length - 1 : period))) begin
      @(posedge clk);
    end
    strobe_phase = (phase + 1) % PERIOD_CYCLES;
    strobe_request = 1'b1;
    while (strobe_request) begin
      @(posedge clk);
    end
  endtask

  // Pushes meant for a boundary must be answered two periods ahead of its evaluation.
  function automatic void expect_pushed_before(int symbol, string what);
    if (model_symbol != symbol || model_period + 3 > model_symbol_length) begin
      fatal($sformatf("%s: pushes answered at symbol %0d period %0d, too late for the boundary after symbol %0d",
                      what, model_symbol, model_period, symbol));
    end
  endfunction

  // The reference must reach the outcome that the test was written for, or its tx checks prove nothing.
  function automatic void expect_reference(int config_index, bit direction, bit forward, bit late, string what);
    if (state_config != config_index || state_direction != direction || state_forward != forward
        || sticky_late != late || command_queue.size() != 0) begin
      fail($sformatf("%s: reference state configuration %0d, direction %0d, forward %0d, late %0d, %0d queued; expected %0d, %0d, %0d, %0d, none queued",
                     what, state_config, state_direction, state_forward, sticky_late, command_queue.size(),
                     config_index, direction, forward, late));
    end
  endfunction

  // Symbol-boundary switching: direction, configuration and forwarding, expected and erroneous strobes,
  // then late commands ahead of due ones and strobes in the last symbol of a frame
  task automatic run_boundary();
    int id;
    rx_mode = RX_PATTERN;
    load_config(2, 0, 10);
    load_config(45, 0, 11);
    load_config(77, 1, 6);
    load_config(127, 0, 12);
    load_config(96, 2, 0);
    id = send_reg_write(REG_SYM_PERIODS, 8);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 11);
    id = send_reg_write(REG_HALF_SUBFRAME_SYMS, 3);
    id = send_reg_write(REG_FRAME_SYMS, 7);
    id = send_reg_write(REG_SSB_OFFSET, 32'h0000_E123);
    id = send_reg_write(REG_SSB_CONTROL, 32'h0003_2101);

    // first frame, parity 0
    id = send_command(command_word(0, 2, 1'b0, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(1, 45, 1'b1, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(2, 45, 1'b1, 1'b0, 1'b0, 0, 1'b0));
    id = send_command(command_word(3, 77, 1'b0, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(4, 77, 1'b0, 1'b0, 1'b0, 0, 1'b0));
    id = send_command(command_word(5, 127, 1'b1, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(6, 96, 1'b0, 1'b1, 1'b0, 0, 1'b0));

    // second frame, parity 1, with a late command
    id = send_command(command_word(0, 2, 1'b1, 1'b1, 1'b0, 0, 1'b1));
    id = send_command(command_word(2, 2, 1'b1, 1'b0, 1'b0, 0, 1'b1));
    id = send_command(command_word(3, 45, 1'b0, 1'b1, 1'b0, 0, 1'b1));
    id = send_command(command_word(5, 127, 1'b0, 1'b1, 1'b0, 0, 1'b1));
    id = send_command(command_word(4, 96, 1'b1, 1'b1, 1'b0, 0, 1'b1));
    id = send_command(command_word(6, 77, 1'b1, 1'b1, 1'b0, 0, 1'b1));

    // third frame, parity 0
    id = send_command(command_word(1, 127, 1'b0, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(3, 96, 1'b1, 1'b1, 1'b0, 0, 1'b0));
    id = send_command(command_word(5, 45, 1'b0, 1'b1, 1'b0, 0, 1'b0));
    wait_all_responses();
    expect_status("commands queued before the strobe");

    auto_frame_strobe = 1'b1;
    issue_strobe(0);
    wait_periods(3 * 65 + 10);
    expect_status("after three frames");

    // erroneous strobes with an empty queue: in mid-period, at the idle phase and at phase 0
    auto_frame_strobe = 1'b0;
    issue_strobe(4);
    wait_periods(7);
    issue_strobe(8);
    wait_periods(5);
    issue_strobe(0);
    wait_periods(3);
    issue_strobe(0);
    wait_periods(10);
    expect_status("after erroneous strobes");
    expect_status("status cleared");

    // The symbols from here on leave room for a full queue of late commands.
    reset_both();
    rx_mode = RX_PATTERN;
    id = send_reg_write(REG_SYM_PERIODS, 24);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 20);
    id = send_reg_write(REG_HALF_SUBFRAME_SYMS, 4);
    id = send_reg_write(REG_FRAME_SYMS, 8);
    wait_all_responses();
    run_lookahead();
    run_last_symbol_slip();
  endtask

  // Late commands ahead of a due one are swept during the symbol, so the due one is applied at its
  // boundary however many there are.
  task automatic run_lookahead();
    int id;

    // Full queue while unlocked: 63 commands of the frame before the first, then one for symbol 1.
    // The first strobe drops the head alone, and the sweep of symbol 0 the other 62.
    $display("look-ahead: 63 late commands ahead of a due one");
    for (int i = 0; i < 63; i++) begin
      id = send_command(command_word(1 + i % 7, (i % 2 == 0) ? 45 : 96, 1'(i % 3 == 0), 1'b1, 1'b0, 0, 1'b1));
      expect_code(id, CODE_OK, $sformatf("late command %0d of a full queue", i));
    end
    expect_code(send_command(command_word(1, 77, 1'b1, 1'b1, 1'b0, 0, 1'b0)), CODE_OK, "due command behind 63 late ones");
    expect_code(send_command(command_word(2, 2, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_QUEUE_FULL, "push into the full queue");
    wait_all_responses();
    expect_status("full queue before the first strobe");
    auto_frame_strobe = 1'b1;
    issue_strobe(0);
    wait_position(2, 0);
    expect_reference(77, 1'b1, 1'b1, 1'b1, "63 late commands ahead of one for symbol 1");
    expect_status("63 late commands swept, the due one applied");

    // Four commands pushed early in symbol 3: three for symbols already past, one for symbol 4.
    wait_position(3, 0);
    $display("look-ahead: three late commands ahead of a due one");
    id = send_command(command_from_now(-3, 2, 1'b1, 1'b1));
    id = send_command(command_from_now(-2, 45, 1'b1, 1'b1));
    id = send_command(command_from_now(-1, 127, 1'b0, 1'b1));
    id = send_command(command_from_now(1, 96, 1'b0, 1'b1));
    wait_all_responses();
    expect_pushed_before(3, "three late commands ahead of one for symbol 4");
    wait_position(4, 1);
    expect_reference(96, 1'b0, 1'b1, 1'b1, "three late commands ahead of one for symbol 4");
    expect_status("three late commands swept, the fourth applied");

    // Three late commands held behind a head that waits for symbol 6. Once it is applied they are
    // swept back to back in the last period of symbol 5, and the command for symbol 7 is applied.
    wait_position(5, 0);
    $display("look-ahead: three late commands behind a waiting head");
    id = send_command(command_from_now(1, 127, 1'b1, 1'b1));
    id = send_command(command_from_now(-2, 2, 1'b0, 1'b1));
    id = send_command(command_from_now(-1, 45, 1'b1, 1'b1));
    id = send_command(command_from_now(0, 96, 1'b1, 1'b1));
    id = send_command(command_from_now(2, 45, 1'b0, 1'b1));
    wait_all_responses();
    expect_pushed_before(5, "three late commands behind a waiting head");
    wait_position(7, 1);
    expect_reference(45, 1'b0, 1'b1, 1'b1, "three late commands behind a waiting head");
    expect_status("late commands swept after the waiting head");
  endtask

  // Strobes in the last symbol of a frame, ahead of the frame start that the timebase expects.
  // The boundary that they make has the time of the natural one, yet only its head is examined.
  task automatic run_last_symbol_slip();
    int id;
    int last;
    bit parity;
    int kept_config;
    bit kept_direction;
    bit kept_forward;
    last = reg_frame_syms - 1;
    auto_frame_strobe = 1'b0;

    // Mid-symbol at phase 4: the command for the last symbol is applied, the one with the same time
    // again is swept, and the one for symbol 0 heads the queue and acts from the period after the
    // muted one.
    wait_position(1, 0);
    $display("slip: strobe at phase 4 of the last symbol");
    parity = model_parity;
    id = send_command(command_from_now(last - 1, 2, 1'b1, 1'b1));
    id = send_command(command_from_now(last - 1, 127, 1'b0, 1'b1));
    id = send_command(command_from_now(last, 77, 1'b0, 1'b1));
    wait_all_responses();
    expect_status("commands queued for the slip");
    strobe_after(last, 5, 3);
    wait_periods(3);
    expect_reference(77, 1'b0, 1'b1, 1'b1, "strobe at phase 4 of the last symbol");
    if (model_parity == parity || sticky_strobe != 1'b1) begin
      fail($sformatf("reference after the slip: parity %0d, strobe error %0d", model_parity, sticky_strobe));
    end
    expect_status("strobe at phase 4 of the last symbol");
    expect_time("strobe at phase 4 of the last symbol");

    // A strobe in the cycle in which the last symbol would begin, after its boundary was evaluated.
    // It finds the second command for that symbol at the head and drops it alone, and the command
    // for symbol 0 is then swept as late. The first command repeats the state in force, so the
    // outcome is the same whether it counts as applied at the pre-empted boundary or as dropped at
    // the strobe.
    wait_position(1, 0);
    $display("slip: strobe as the last symbol begins");
    parity = model_parity;
    kept_config = state_config;
    kept_direction = state_direction;
    kept_forward = state_forward;
    id = send_command(command_from_now(last - 1, kept_config, kept_direction, kept_forward));
    id = send_command(command_from_now(last - 1, 127, 1'b1, 1'b1));
    id = send_command(command_from_now(last, 96, 1'b1, 1'b1));
    wait_all_responses();
    expect_status("commands queued for the slip at the last boundary");
    strobe_after(last - 1, -1, PERIOD_CYCLES - 1);
    wait_periods(3);
    expect_reference(kept_config, kept_direction, kept_forward, 1'b1, "strobe as the last symbol begins");
    if (model_parity == parity || sticky_strobe != 1'b1) begin
      fail($sformatf("reference after the slip at the last boundary: parity %0d, strobe error %0d", model_parity,
                     sticky_strobe));
    end
    expect_status("strobe as the last symbol begins");
    expect_time("strobe as the last symbol begins");
    wait_periods(30);
    expect_status("after the slips");
  endtask

  // Every opcode and every error code
  task automatic run_control();
    int id;
    int ids [$];
    logic [32:0] words [$];
    rx_mode = RX_PATTERN;
    load_config(33, 0, 10);
    load_config(34, 0, 9);
    id = send_reg_write(REG_SYM_PERIODS, 10);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 12);
    wait_all_responses();

    // register defaults and read-only registers
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_HALF_SUBFRAME_SYMS, 32'd56, "default");
    check_register(REG_FRAME_SYMS, 32'd1120, "default");
    check_register(REG_SSB_CONTROL, 32'h0000_0100, "default");
    check_register(REG_SSB_OFFSET, 32'h0, "default");
    check_register(REG_TIME, 32'h0, "unlocked");
    expect_code(send_reg_read(REG_SSB_CLEAR), CODE_BAD_ADDRESS, "read of SSB_CLEAR");
    expect_code(send_reg_read(16'h009), CODE_BAD_ADDRESS, "read of address 9");
    expect_code(send_reg_read(16'hFFFF), CODE_BAD_ADDRESS, "read of address 0xFFFF");
    expect_code(send_reg_write(REG_ID, 32'h0), CODE_BAD_ADDRESS, "write to ID");
    expect_code(send_reg_write(REG_TIME, 32'h1FFF), CODE_BAD_ADDRESS, "write to TIME");
    expect_code(send_reg_write(16'h010, 32'h1), CODE_BAD_ADDRESS, "write to address 16");
    expect_code(send_reg_write(REG_SSB_CLEAR, 32'h1), CODE_OK, "write to SSB_CLEAR");

    // bits outside a field read as zero
    expect_code(send_reg_write(REG_SSB_CONTROL, 32'hFFF0_CCCE), CODE_OK, "SSB_CONTROL write");
    check_register(REG_SSB_CONTROL, 32'hFFF0_CCCE & 32'h000F_3771, "SSB_CONTROL fields");
    expect_code(send_reg_write(REG_SSB_OFFSET, 32'hABCD_8765), CODE_OK, "SSB_OFFSET write");
    check_register(REG_SSB_OFFSET, 32'h0000_8765, "SSB_OFFSET field");
    expect_code(send_reg_write(REG_SSB_CONTROL, 32'h0000_0100), CODE_OK, "SSB_CONTROL back");
    expect_code(send_reg_write(REG_SSB_OFFSET, 32'h0), CODE_OK, "SSB_OFFSET back");
    expect_code(send_reg_write(REG_HALF_SUBFRAME_SYMS, 32'hFFFF_FF80 | 32'd40), CODE_OK, "HALF_SUBFRAME_SYMS write");
    check_register(REG_HALF_SUBFRAME_SYMS, 32'd40, "HALF_SUBFRAME_SYMS field");
    expect_code(send_reg_write(REG_HALF_SUBFRAME_SYMS, 32'd56), CODE_OK, "HALF_SUBFRAME_SYMS back");

    // lengths: wrong length field, packet longer or shorter than its header
    words.delete();
    words.push_back({1'b0, request_header(OP_REG_WRITE, 4'd2, next_tag(), REG_FRAME_SYMS)});
    words.push_back({1'b0, 32'd100});
    words.push_back({1'b1, 32'd100});
    expect_code(queue_packet(words), CODE_BAD_LENGTH, "REG_WRITE with length 2");
    words.delete();
    words.push_back({1'b0, request_header(OP_REG_WRITE, 4'd1, next_tag(), REG_FRAME_SYMS)});
    words.push_back({1'b0, 32'd100});
    words.push_back({1'b1, 32'd100});
    expect_code(queue_packet(words), CODE_BAD_LENGTH, "REG_WRITE longer than its header");
    words.delete();
    words.push_back({1'b1, request_header(OP_REG_WRITE, 4'd1, next_tag(), REG_FRAME_SYMS)});
    expect_code(queue_packet(words), CODE_BAD_LENGTH, "REG_WRITE ending after its header");
    words.delete();
    words.push_back({1'b0, request_header(OP_REG_READ, 4'd0, next_tag(), REG_ID)});
    words.push_back({1'b1, 32'h0});
    expect_code(queue_packet(words), CODE_BAD_LENGTH, "REG_READ with a data word");
    words.delete();
    words.push_back({1'b0, request_header(OP_CODEBOOK_WRITE, 4'd4, next_tag(), 16'd8 * 16'd34)});
    words.push_back({1'b0, 32'h1111_1111});
    words.push_back({1'b0, 32'h2222_2222});
    words.push_back({1'b1, 32'h3333_3333});
    expect_code(queue_packet(words), CODE_BAD_LENGTH, "CODEBOOK_WRITE one word short");
    words.delete();
    words.push_back({1'b0, request_header(OP_CODEBOOK_WRITE, 4'd3, next_tag(), 16'd8 * 16'd34)});
    words.push_back({1'b0, 32'h1111_1111});
    words.push_back({1'b0, 32'h2222_2222});
    words.push_back({1'b1, 32'h3333_3333});
    expect_code(queue_packet(words), CODE_BAD_LENGTH, "CODEBOOK_WRITE with length 3");
    check_register(REG_FRAME_SYMS, 32'd1120, "after refused writes");

    // opcodes
    for (int opcode = 0; opcode < 16; opcode += 1) begin
      if (opcode == 0 || opcode >= 8) begin
        expect_code(send_simple(4'(opcode), 16'h0), CODE_BAD_OPCODE, $sformatf("opcode %0d", opcode));
      end
    end
    expect_code(send_with_word(4'hA, 16'h0, 32'h0), CODE_BAD_OPCODE, "opcode 10 with a bad length");

    // codebook and shift table
    expect_code(send_codebook_write(1024, '1), CODE_BAD_ADDRESS, "codebook word 1024");
    expect_code(send_shift_write(128, 3), CODE_BAD_ADDRESS, "shift entry 128");
    expect_code(send_shift_write(33, 13), CODE_BAD_VALUE, "shift 13");
    expect_code(send_shift_write(200, 15), CODE_BAD_ADDRESS, "shift entry 200 with shift 15");
    expect_code(send_shift_write(34, 12), CODE_OK, "shift 12");

    // SSB averages: loaded flags are clear after reset
    expect_read(send_simple(OP_SSB_READ, 16'd0), 32'h0, 32'hFFE0_0000, "SSB index 0");
    expect_read(send_simple(OP_SSB_READ, 16'd63), 32'h0, 32'hFFE0_0000, "SSB index 63");
    expect_code(send_simple(OP_SSB_READ, 16'd64), CODE_BAD_ADDRESS, "SSB index 64");
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 64; index++) begin
        expect_read(send_simple(OP_SSB_READ, 16'(index)), 32'h0, 32'hFFFF_FFFF, $sformatf("SSB index %0d, not loaded", index));
      end
      wait_all_responses();
    end
    expect_code(send_simple(OP_STATUS_READ, 16'd1), CODE_BAD_ADDRESS, "STATUS_READ address 1");

    // forwarding, then pattern errors and a strobe error
    start_forwarding(33, 1'b0);
    wait_periods(6);
    expect_status("forwarding");
    expect_time("forwarding");
    @(posedge clk);
    inject_missing = 2;
    wait_periods(3);
    expect_status("missing beat on the bus not read");
    @(posedge clk);
    inject_extra = 2;
    wait_periods(3);
    expect_status("extra access beat");
    @(posedge clk);
    inject_missing = 1;
    wait_periods(3);
    expect_status("missing donor beat");
    @(posedge clk);
    inject_extra = 1;
    wait_periods(3);
    expect_status("extra donor beat");
    expect_status("pattern bits cleared");
    issue_strobe(0);
    wait_periods(4);
    expect_status("strobe error");

    // commands: late, bad symbol, bad address, full queue
    expect_code(send_command(command_word(model_symbol, 34, 1'b1, 1'b1, 1'b0, 0, model_parity)), CODE_OK, "late command");
    wait_all_responses();
    wait_periods(30);
    expect_status("late command dropped");
    expect_code(send_command(command_word(1120, 34, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_BAD_VALUE, "symbol 1120");
    expect_code(send_command(command_word(2047, 34, 1'b0, 1'b1, 1'b0, 0, 1'b1)), CODE_BAD_VALUE, "symbol 2047");
    expect_code(send_with_word(OP_COMMAND_PUSH, 16'h1, {4'h0, command_word(900, 34, 1'b0, 1'b1, 1'b0, 0, model_parity)}),
                CODE_BAD_ADDRESS, "command push to address 1");
    ids.delete();
    for (int i = 0; i < 64; i++) begin
      ids.push_back(send_command(command_word(900 + i, (i % 2 == 0) ? 33 : 34, 1'(i % 3 == 0), 1'b1, 1'b0, 0, model_parity)));
    end
    foreach (ids[i]) begin
      expect_code(ids[i], CODE_OK, "queue entry");
    end
    expect_code(send_command(command_word(1000, 33, 1'b0, 1'b1, 1'b0, 0, model_parity)), CODE_QUEUE_FULL, "push into a full queue");
    expect_code(send_command(command_word(1500, 33, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_BAD_VALUE, "bad symbol into a full queue");
    expect_status("full queue");
    expect_time("full queue");
  endtask

  // main

  initial begin
    logic [31:0] seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      rx_random = next_random(seed ^ rx_random);
      host_random = next_random(seed ^ host_random);
      weight_random = next_random(seed ^ weight_random);
    end
    $display("run %s, clk period %0.6f ns", test_name, clk_period_ns);
    start_bench();
    case (test_name)
      "workload": begin
        measure_period = 1'b1;
        run_case("workload");
      end
      "rounding", "rewrite": run_case(test_name);
      "ssb": begin
        run_cases('{"ssb", "ssb_indices"});
        reset_both();
        run_ssb_filling();
      end
      "pattern": run_cases('{"pattern_donor", "pattern_access", "pattern_ignored", "pattern_strobe", "pattern"});
      "lock": begin
        run_cases('{"lock_0", "lock_1", "lock_2", "lock_3", "lock_4", "lock_5", "lock_6", "lock_7", "lock_8"});
        reset_both();
        run_lock();
      end
      "control": begin
        run_case("control");
        reset_both();
        run_control();
      end
      "resets": begin
        run_resets();
        run_reset_edge_request();
        reset_both();
        run_window_reset();
      end
      "abort": run_abort();
      "codebook": begin
        run_codebook();
        reset_both();
        run_shift_table();
      end
      "boundary": begin
        run_case("scheduler");
        reset_both();
        run_boundary();
      end
      default: fatal($sformatf("no run named %s", test_name));
    endcase

    // every request answered once, and nothing more
    wait_all_responses();
    fabric_wait(60);
    if (send_queue.size() != 0) begin
      fail($sformatf("%0d request words never accepted", send_queue.size()));
    end
    if (response_next != requests_queued) begin
      fail($sformatf("%0d requests without a response", requests_queued - response_next));
    end
    finish_run();
  end

endmodule
