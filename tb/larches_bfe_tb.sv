// Self-checking top-level testbench of larches_bfe, and of larches_bfe6 with LARCHES_BFE6 and BFE_LANES=6 defined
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

`ifdef LARCHES_BFE6
  larches_bfe6 dut (
`else
  larches_bfe dut (
`endif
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
  int strobe_at = -1;
  int strobe_phase = 0;
  bit auto_frame_strobe = 1'b0;
  int inject_extra = 0;
  int inject_missing = 0;
  bit unhold_at_compute_release = 1'b0;
  bit rx_small = 1'b0;

  // samples of one period that a test sets, from the next slot 0 on
  bit override_armed = 1'b0;
  bit override_active = 1'b0;
  int override_start = -1;
  logic [LANES-1:0] override_mask = '0;
  logic [23:0] override_sample [LANES];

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
  int request_accept_cycle [MAX_REQUESTS];
  int request_take_cycle [MAX_REQUESTS];
  real request_take_position [MAX_REQUESTS];
  int request_sat_before [MAX_REQUESTS];
  bit request_sat_checked [MAX_REQUESTS];

  bit in_fire = 1'b0;
  int in_take_cycle = 0;
  real in_take_position = 0.0;
  bit out_fire = 1'b0;
  logic [32:0] out_word;
  int reset_edges = 0;
  int fabric_edge = 0;
  int in_take_edge = 0;
  real fabric_rise_time = 0.0;

  // responses matched by tag, for run_link_reset
  bit tag_tracking = 1'b0;
  bit fabric_pin_driven = 1'b0;
  string link_point = "";
  int link_first_id = 0;
  int link_open_id = -1;
  int link_aborted_words = 0;
  int link_fall_edge = 0;
  real link_fall_offset = 0.0;
  int link_reach_takes = 0;
  int link_reach_edges [$];
  int tag_owner [256];
  int request_take_edge [MAX_REQUESTS];
  int request_reach_edge [MAX_REQUESTS];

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

  // Timebase phases at which each output slot left, one bit a phase. Beats of a period that a later strobe
  // moved to another grid are left out.
  int tx_phases [LANES] = '{default: 0};

  function automatic void report_tx_phases();
    string text;
    int phase;
    text = "";
    for (int slot = 0; slot < LANES; slot++) begin
      phase = -1;
      for (int p = 0; p < PERIOD_CYCLES; p++) begin
        if (tx_phases[slot] == 1 << p) begin
          phase = p;
        end
      end
      text = {text, $sformatf(" %0d", phase)};
      if (phase != (slot + LATENCY) % PERIOD_CYCLES) begin
        error_count++;
        if (first_error == "") begin
          first_error = $sformatf("tx slot %0d left at phases %b, not at phase %0d alone", slot, tx_phases[slot],
                                  (slot + LATENCY) % PERIOD_CYCLES);
        end
      end
    end
    $display("tx phases of output slots 0 to %0d:%s", LANES - 1, text);
  endfunction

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
      report_tx_phases();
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
  bit model_boundary_long;
  bit boundary_applied;
  bit restart_open;
  int restart_decision;
  int sweep_ready;
  int state_config;
  bit state_direction;
  bit state_forward;
  logic [27:0] command_queue [$];
  bit sticky_strobe;
  bit sticky_donor;
  bit sticky_access;
  bit sticky_late;

  // SATURATION in the reference: clear, set, or unknown when a read or a beat left it open
  localparam int SAT_CLEAR = 0;
  localparam int SAT_SET = 1;
  localparam int SAT_UNKNOWN = 2;
  int sat_state;
  int sat_last_event = -1;
  int sat_last_clamp = -1;
  int sat_clamp_count = 0;
  int rail_parts = 0;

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
  logic [LANES-1:0] slot_clamp [RING][4];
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

  // the last falling clk edge, and the last frame_strobe with the parity before it
  real clk_fall_time = 0.0;
  real clk_fall_period = 1.0;
  int strobe_cycle = -1;
  bit strobe_expected = 1'b0;
  bit strobe_parity = 1'b0;

  function automatic void model_compute_reset();
    model_locked = 1'b0;
    model_phase = 0;
    model_period = 0;
    model_symbol = 0;
    model_parity = 1'b0;
    model_symbol_length = 8;
    model_boundary_symbol = 0;
    model_boundary_wrap = 1'b0;
    model_boundary_long = 1'b1;
    boundary_applied = 1'b0;
    restart_open = 1'b0;
    restart_decision = 0;
    sweep_ready = 0;
    state_config = 0;
    state_direction = 1'b0;
    state_forward = 1'b0;
    command_queue.delete();
    sticky_strobe = 1'b0;
    sticky_donor = 1'b0;
    sticky_access = 1'b0;
    sticky_late = 1'b0;
    sat_state = SAT_CLEAR;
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

  // Examine the queue head for the boundary into (symbol, parity): apply and pop it when due,
  // drop it when late, else leave it waiting.
  localparam int HEAD_DROPPED = 0;
  localparam int HEAD_APPLIED = 1;
  localparam int HEAD_WAITS = 2;

  function automatic int examine_head(int symbol, bit parity);
    int difference;
    logic [27:0] command;
    if (command_queue.size() == 0) begin
      return HEAD_WAITS;
    end
    command = command_queue[0];
    difference = command_behind(command, symbol, parity);
    if (int'(command[10:0]) < reg_frame_syms && difference == 0) begin
      state_config = int'(command[17:11]);
      state_direction = command[18];
      state_forward = command[19];
      void'(command_queue.pop_front());
      return HEAD_APPLIED;
    end
    if (int'(command[10:0]) < reg_frame_syms && difference > reg_frame_syms) begin
      return HEAD_WAITS;
    end
    void'(command_queue.pop_front());
    sticky_late = 1'b1;
    return HEAD_DROPPED;
  endfunction

  // Natural boundary: the state turns at once, as the scheduler's does, and the periods take it
  // from the boundary on. Returns 1 when a command was applied.
  function automatic bit schedule_boundary(int symbol, bit parity);
    int outcome;
    outcome = HEAD_DROPPED;
    while (outcome == HEAD_DROPPED) begin
      outcome = examine_head(symbol, parity);
    end
    return outcome == HEAD_APPLIED;
  endfunction

  // At a restarted frame, the first strobe after reset included, the scheduler examines one command
  // every two cycles, from two cycles after the strobe, and a due one is in the state from the cycle
  // after its decision. A period takes the state of the cycle before its phase 0, so the reference
  // makes each decision one cycle late, after the period that opens in that cycle has taken its state.
  function automatic void restart_step();
    int outcome;
    if (!restart_open || cycle < restart_decision) begin
      return;
    end
    outcome = examine_head(0, model_parity);
    if (outcome == HEAD_DROPPED) begin
      restart_decision = cycle + 2;
    end else begin
      restart_open = 1'b0;
      sweep_ready = cycle + 2;
    end
  endfunction

  // During a symbol a head at or before the current symbol is dropped, one every two cycles.
  function automatic void sweep_queue();
    logic [27:0] command;
    if (!model_locked || restart_open || command_queue.size() == 0 || cycle < sweep_ready) begin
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
    bit clamped;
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
        slot_output[slot][c][k] = beam_sample(period_samples, candidate_words[c], k, candidate_shift[c], clamped);
        slot_clamp[slot][c][k] = clamped;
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
        model_boundary_long = 1'b1;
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
        model_symbol_length = model_boundary_long ? reg_sym_long_periods : reg_sym_periods;
      end
      if (head_only) begin
        restart_open = 1'b1;
        restart_decision = cycle + 3;
      end
      open_period();
      period_valid = !muted && state_forward;

      // The coming boundary is evaluated as the symbol's last period begins. Its evaluation takes
      // over an examination still running from a restart.
      if (!muted && model_period + 1 >= model_symbol_length) begin
        restart_open = 1'b0;
        model_boundary_wrap = model_symbol + 1 >= reg_frame_syms;
        model_boundary_symbol = model_boundary_wrap ? 0 : model_symbol + 1;
        model_boundary_long = model_boundary_symbol % reg_half_subframe_syms == 0;
        boundary_applied = schedule_boundary(model_boundary_symbol, model_parity ^ model_boundary_wrap);
      end
    end
    restart_step();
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
    if (rx_small) begin
      return {{2{part_i[11]}}, part_i[11:2], {2{part_q[11]}}, part_q[11:2]};
    end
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

  // A beat on the tx pins sets SATURATION when every candidate still alive for its period clamped there.
  // Beats in the grace cycles of a compute reset are left out, because the reset clears the bit after them.
  function automatic void note_clamp(expect_t entry, int alive);
    bit any;
    bit every;
    if (entry.bus == 2'd0 || entry.or_idle) begin
      return;
    end
    any = 1'b0;
    every = 1'b1;
    for (int c = 0; c < slot_candidates[entry.slot]; c++) begin
      if (alive[c]) begin
        if (slot_clamp[entry.slot][c][entry.lane]) begin
          any = 1'b1;
        end else begin
          every = 1'b0;
        end
      end
    end
    if (slot_unknown[entry.slot] || alive == 0) begin
      any = 1'b1;
      every = 1'b0;
    end
    if (any && every) begin
      sat_state = SAT_SET;
      sat_last_clamp = cycle;
      sat_clamp_count++;
    end else if (any && sat_state == SAT_CLEAR) begin
      sat_state = SAT_UNKNOWN;
    end
    if (any) begin
      sat_last_event = cycle;
    end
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
    if (state != 0 && strobe_cycle <= cycle - LATENCY - phase) begin
      tx_phases[phase] |= 1 << history_phase[cycle % RING];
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

  // Periods at the tx pins, keyed by the cycle in which their slot 0 was on the rx pins. Under the
  // unit weights of load_config kinds 5 and 6 a period is formed either from its own slots (0) or
  // from the next ones (1); anything else, and a burst of fewer than LANES beats, is -1.
  bit watch_on = 1'b0;
  logic [23:0] watch_donor_rx [RING];
  logic [23:0] watch_access_rx [RING];
  int watch_start = -1;
  int watch_bus = 0;
  int watch_lanes = 0;
  bit watch_own = 1'b0;
  bit watch_next = 1'b0;
  int seen_config [int];
  int seen_bus [int];

  function automatic void close_watch();
    if (watch_start >= 0 && watch_on) begin
      seen_bus[watch_start] = watch_bus;
      seen_config[watch_start] = (watch_lanes != LANES) ? -1 : (watch_own ? 0 : (watch_next ? 1 : -1));
    end
    watch_start = -1;
  endfunction

  function automatic void watch_tx(logic [23:0] donor_rx, logic [23:0] access_rx);
    int bus;
    int lane;
    logic [23:0] beat;
    logic [23:0] own;
    logic [23:0] next;
    watch_donor_rx[cycle % RING] = donor_rx;
    watch_access_rx[cycle % RING] = access_rx;
    bus = (donor_tx_valid === 1'b1) ? 1 : ((access_tx_valid === 1'b1) ? 2 : 0);
    if (watch_start >= 0 && (bus != watch_bus || cycle - LATENCY - watch_start >= LANES)) begin
      close_watch();
    end
    if (bus == 0) begin
      return;
    end
    if (watch_start < 0) begin
      watch_start = cycle - LATENCY;
      watch_bus = bus;
      watch_lanes = 0;
      watch_own = 1'b1;
      watch_next = 1'b1;
    end
    lane = cycle - LATENCY - watch_start;
    beat = (bus == 1) ? donor_tx_data : access_tx_data;

    // An uplink period (donor tx) is formed from the access rx samples, a downlink one from the donor's.
    if (bus == 1) begin
      own = watch_access_rx[(watch_start + lane) % RING];
      next = watch_access_rx[(watch_start + (lane + 1) % LANES) % RING];
    end else begin
      own = watch_donor_rx[(watch_start + lane) % RING];
      next = watch_donor_rx[(watch_start + (lane + 1) % LANES) % RING];
    end
    watch_own &= beat === own;
    watch_next &= beat === next;
    watch_lanes++;
  endfunction

  function automatic void start_watch();
    seen_config.delete();
    seen_bus.delete();
    watch_start = -1;
    watch_on = 1'b1;
  endfunction

  function automatic string seen_text(int start);
    if (!seen_config.exists(start)) begin
      return "none";
    end
    return $sformatf("%s with configuration %0d", (seen_bus[start] == 1) ? "donor_tx" : "access_tx", seen_config[start]);
  endfunction

  // `count` downlink periods, one every PERIOD_CYCLES from the one whose slot 0 was on the rx pins in
  // cycle `first`, all formed with `config_index`; -1 expects none to leave
  function automatic void expect_periods(int first, int count, int config_index, string what);
    int start;
    int wrong;
    int first_wrong;
    bit right;
    wrong = 0;
    first_wrong = -1;
    for (int m = 0; m < count; m++) begin
      start = first + m * PERIOD_CYCLES;
      if (config_index < 0) begin
        right = !seen_config.exists(start);
      end else begin
        right = seen_config.exists(start) && seen_bus[start] == 2 && seen_config[start] == config_index;
      end
      if (!right) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = m;
        end
      end
    end
    if (wrong > 0) begin
      start = first + first_wrong * PERIOD_CYCLES;
      fail($sformatf("%s: %0d of the %0d periods from the rx period of cycle %0d differ from %s, the first being the rx period of cycle %0d: %s",
                     what, wrong, count, first,
                     (config_index < 0) ? "none leaving" : $sformatf("access_tx with configuration %0d", config_index),
                     start, seen_text(start)));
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
    bit agree;
    logic [23:0] beat;

    cycle++;
    clk_fall_period = $realtime - clk_fall_time;
    clk_fall_time = $realtime;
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
      if (cycle == strobe_at) begin
        strobe_now = 1'b1;
      end
      if (auto_frame_strobe && model_frame_wrap_next()) begin
        strobe_now = 1'b1;
      end
      if (strobe_now) begin
        grid_phase = 0;
      end
      if (grid_phase == 0) begin
        override_active = override_armed;
        if (override_armed) begin
          override_armed = 1'b0;
          override_start = cycle;
        end
      end
      if (grid_phase < LANES) begin
        valid_d = 1'b1;
        data_d = random_sample();
        valid_a = 1'b1;
        data_a = random_sample();
        if (override_active && override_mask[grid_phase]) begin
          data_d = override_sample[grid_phase];
          data_a = override_sample[grid_phase];
        end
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
    // In test mode rst_n reaches the logic without its synchronizer, so a strobe may follow its release at once.
    if (strobe_now && !test_mode && (!rst_n || cycle - release_cycle < 16)) begin
      fail("testbench drove a strobe within 16 cycles of a compute reset");
    end
    frame_strobe = strobe_now;
    donor_rx_valid = valid_d;
    donor_rx_data = data_d;
    access_rx_valid = valid_a;
    access_rx_data = data_a;

    if (strobe_now) begin
      strobe_cycle = cycle;
      strobe_expected = model_frame_wrap_next();
      strobe_parity = model_parity;
    end
    model_cycle(strobe_now, valid_d, data_d, valid_a, data_a);
    watch_tx(valid_d ? data_d : 24'h0, valid_a ? data_a : 24'h0);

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
        agree = model_agrees(entry, word[49], word[48:25], word[24], word[23:0], 1'b0);
        if (word[49] || word[24]) begin
          note_clamp(entry, agree ? slot_alive_file[entry.slot] : 0);
        end
        if (!agree) begin
          model_disagreements++;
          if (first_disagreement < 0) begin
            first_disagreement = case_cycle;
            $display("NOTE case cycle %0d: case file has %s, the testbench model expects %s", case_cycle,
                     tx_text(word[49], word[48:25], word[24], word[23:0]), expected_text(entry));
          end
        end
      end else if (rx_mode != RX_CASE) begin
        agree = model_agrees(entry, donor_tx_valid, donor_tx_data, access_tx_valid, access_tx_data, 1'b1);
        if (!agree) begin
          fail($sformatf("tx mismatch: expected %s, got %s", expected_text(entry),
                         tx_text(donor_tx_valid, donor_tx_data, access_tx_valid, access_tx_data)));
        end
        if (tx_valid) begin
          note_clamp(entry, agree ? slot_alive_dut[entry.slot] : 0);
          beat = (donor_tx_valid === 1'b1) ? donor_tx_data : access_tx_data;
          rail_parts += int'(agree && (beat[23:12] == 12'h7FF || beat[23:12] == 12'h800));
          rail_parts += int'(agree && (beat[11:0] == 12'h7FF || beat[11:0] == 12'h800));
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
      if (id < requests_sent && request_header_word[id][31:28] == OP_STATUS_READ && sat_state == SAT_SET) begin
        sat_state = SAT_UNKNOWN;
      end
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
      if (opcode == OP_STATUS_READ && response_count[id] == 2) begin
        status_response(id);
      end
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

  // The capture of a status read lies between the cycle its request was taken and the cycle its response
  // arrived. SATURATION must show every clamp before the first, and none unless a clamp may have left
  // before the second. A clamp between the two leaves the bit unknown after a read that returned 1.
  function automatic void status_response(int id);
    logic [31:0] word;
    bit window;
    word = response_word[id][1];
    window = sat_last_event > request_accept_cycle[id];
    if (request_sat_checked[id]) begin
      if (!word[ST_SATURATION] && request_sat_before[id] == SAT_SET) begin
        fail($sformatf("%s: status %h without SATURATION, though a clamped sample left before the request was taken",
                       request_what[id], word));
      end
      if (word[ST_SATURATION] && sat_state == SAT_CLEAR) begin
        fail($sformatf("%s: status %h with SATURATION, though no clamped sample left since it was cleared",
                       request_what[id], word));
      end
    end
    if (word[ST_SATURATION]) begin
      sat_state = window ? SAT_UNKNOWN : SAT_CLEAR;
    end else if (!window) begin
      sat_state = SAT_CLEAR;
    end

    // expect_status compares the other sticky bits before it clears the reference's copies; any other
    // read clears them here.
    if (!request_sat_checked[id]) begin
      if (word[ST_STROBE_ERROR]) begin
        sticky_strobe = 1'b0;
      end
      if (word[ST_DONOR_PATTERN_ERROR]) begin
        sticky_donor = 1'b0;
      end
      if (word[ST_ACCESS_PATTERN_ERROR]) begin
        sticky_access = 1'b0;
      end
      if (word[ST_COMMAND_LATE]) begin
        sticky_late = 1'b0;
      end
    end
  endfunction

  function automatic void receive_word(logic [32:0] word);
    int id;
    if (tag_tracking) begin
      receive_tagged(word);
      return;
    end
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

  // A fabric reset reaches the logic on the second rising fabric_clk edge after fabric_rst_n falls.
  // Requests taken up to that edge and not answered by then are forgotten, and the host drops the
  // response it was receiving.
  function automatic void link_reset_reached();
    int reach;
    while (link_reach_edges.size() > 0 && link_reach_edges[0] <= fabric_edge) begin
      reach = link_reach_edges.pop_front();
      for (int id = link_first_id; id < requests_sent; id++) begin
        if (!response_done[id] && !request_forgotten[id] && request_take_edge[id] <= reach) begin
          request_forgotten[id] = 1'b1;
          request_reach_edge[id] = reach;
        end
      end
      link_open_id = -1;
    end
  endfunction

  // ABORTED words carry no tag, so they are only counted here and matched to the outstanding
  // requests by the test.
  function automatic void receive_tagged(logic [32:0] word);
    int id;
    string where;
    where = $sformatf("word %h (last %b) at fabric_clk edge %0d", word[31:0], word[32], fabric_edge - link_fall_edge);
    if (link_open_id == -1) begin
      if (word == {1'b1, ABORTED_WORD}) begin
        link_aborted_words++;
        return;
      end
      id = tag_owner[word[23:16]];
      if (id < link_first_id || request_take_edge[id] < 0) begin
        fail($sformatf("%s: response with no request of tag %h outstanding, %s", link_point, word[23:16], where));
        id = -2;
      end else if (request_forgotten[id]) begin
        fail($sformatf("%s: response to a request taken %s the fabric reset reached the logic (request %h taken at fabric_clk edge %0d, reset at edge %0d), %s",
                       link_point, (request_take_edge[id] == request_reach_edge[id]) ? "as" : "before",
                       request_header_word[id], request_take_edge[id] - link_fall_edge,
                       request_reach_edge[id] - link_fall_edge, where));
        id = -2;
      end else if (response_aborted[id]) begin
        fail($sformatf("%s: response to request %h, outstanding at a compute reset, %s", link_point,
                       request_header_word[id], where));
        id = -2;
      end else if (response_done[id]) begin
        fail($sformatf("%s: second response to request %h, %s", link_point, request_header_word[id], where));
        id = -2;
      end
      link_open_id = id;
    end
    id = link_open_id;
    if (id >= 0) begin
      if (response_count[id] < 4) begin
        response_word[id][response_count[id]] = word[31:0];
      end
      response_count[id]++;
    end
    if (!word[32]) begin
      return;
    end
    link_open_id = -1;
    if (id < 0) begin
      return;
    end
    response_done[id] = 1'b1;
    if (response_count[id] != 2 || response_word[id][0] !== expected_header(id, CODE_OK)) begin
      fail($sformatf("%s: response of %0d words with header %h to request %h, %s", link_point, response_count[id],
                     response_word[id][0], request_header_word[id], where));
    end else if (request_check[id] == 2
                 && (response_word[id][1] & request_expect_mask[id]) !== (request_expect_data[id] & request_expect_mask[id])) begin
      fail($sformatf("%s: %s read %h, expected %h, %s", link_point, request_what[id], response_word[id][1],
                     request_expect_data[id], where));
    end
  endfunction

  always @(posedge fabric_clk) begin
    fabric_edge++;
    fabric_rise_time = $realtime;
    in_fire = (ctl_in_valid === 1'b1) && (ctl_in_ready === 1'b1);
    if (in_fire) begin
      in_take_edge = fabric_edge;
      in_take_cycle = cycle;
      in_take_position = ($realtime - clk_fall_time) / clk_fall_period;
    end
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
          request_accept_cycle[requests_sent - 1] = cycle;
          request_take_cycle[requests_sent - 1] = in_take_cycle;
          request_take_edge[requests_sent - 1] = in_take_edge;
          request_take_position[requests_sent - 1] = in_take_position;
          request_sat_before[requests_sent - 1] = sat_state;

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
    if (tag_tracking) begin
      link_reset_reached();
    end

    // fabric reset pin
    if (hold_fabric_reset && fabric_rst_n) begin
      fabric_rst_n = 1'b0;
      host_fabric_reset();
      $display("fabric_rst_n asserted at clk cycle %0d", cycle);
    end else if (!hold_fabric_reset && !fabric_rst_n && !fabric_pin_driven) begin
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
    // side of the link in reset with fabric_rst_n, except across the short pulses that
    // run_link_reset drives, where a waiting request stays on offer.
    host_random = next_random(host_random);
    if (send_queue.size() == 0 || (!fabric_rst_n && !fabric_pin_driven)) begin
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
    request_sat_checked[id] = 1'b0;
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
    if ((status & 32'hFF80_C0E0) != 0) begin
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
    request_sat_checked[id] = 1'b1;
    request_what[id] = what;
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
  // 2 small weights, 3 twice the identity at shift 0 (2 on the diagonal), 4 identity plus a 64th of the
  // next slot at shift 6 (64 on the diagonal, 1 from slot k + 1 into lane k), 5 unit weights on the
  // diagonal and 6 unit weights from slot k + 1 (modulo the lanes) into lane k, both meant for shift 0.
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
          3: word[16 * k +: 16] = (j == k) ? 16'h0200 : 16'h0000;
          4: word[16 * k +: 16] = (j == k) ? 16'h4000 : ((j == (k + 1) % LANES) ? 16'h0100 : 16'h0000);
          5: word[16 * k +: 16] = (j == k) ? 16'h0100 : 16'h0000;
          6: word[16 * k +: 16] = (k < LANES && j == (k + 1) % LANES) ? 16'h0100 : 16'h0000;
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
    // The eight-lane cases sit in tests/cases, those of other lane counts in a folder of their own.
    directory = (LANES == 8) ? {"tests/cases/", name} : $sformatf("tests/cases/lanes%0d/%s", LANES, name);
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

  // In test mode the link takes words again within a rising fabric_clk edge of fabric_rst_n's release and
  // three of rst_n's, where the synchronizers alone would take four and six.
  task automatic expect_prompt_release(string pin, int limit);
    int edges;
    while (!rst_n || !fabric_rst_n) begin
      @(posedge fabric_clk);
    end
    edges = 0;
    while (ctl_in_ready !== 1'b1 && edges <= limit) begin
      @(posedge fabric_clk);
      edges++;
    end
    if (edges > limit) begin
      fail($sformatf("%s released in test mode: ctl_in_ready still low after %0d rising fabric_clk edges", pin, limit));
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
    expect_prompt_release("fabric_rst_n", 1);
    fabric_wait(12);
    test_mode = 1'b0;
    fabric_wait(4);
    check_registers("after a fabric reset in test mode");
    test_mode = 1'b1;
    fabric_wait(4);
    compute_reset_pulse(-1, 40);
    expect_prompt_release("rst_n", 3);
    fabric_wait(12);
    test_mode = 1'b0;
    fabric_wait(4);
    check_registers("after a compute reset in test mode");
    expect_status("after a compute reset in test mode");
  endtask

  // In test mode rst_n reaches the clk domain straight from the pin, so a strobe in the cycle after its
  // release is taken and locks the timebase. Through the synchronizer the logic would still be in reset.
  task automatic run_test_mode_release();
    rx_mode = RX_PATTERN;
    test_mode = 1'b1;
    fabric_wait(4);
    @(posedge clk);
    hold_compute_reset = 1'b1;
    clk_wait(20);
    hold_compute_reset = 1'b0;
    while (!rst_n) begin
      @(posedge clk);
    end
    strobe_phase = (grid_phase + 1) % PERIOD_CYCLES;
    strobe_request = 1'b1;
    while (strobe_request) begin
      @(posedge clk);
    end
    if (strobe_cycle != release_cycle + 1) begin
      fatal($sformatf("test mode: strobe in clk cycle %0d, not in the cycle after rst_n's release (%0d)", strobe_cycle,
                      release_cycle));
    end
    wait_periods(4);
    test_mode = 1'b0;
    fabric_wait(4);
    expect_status("strobe in the cycle after rst_n's release in test mode");
    expect_time("strobe in the cycle after rst_n's release in test mode");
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

  // fabric resets soon after another reset

  localparam int LINK_FIRST_POINT = 5;
  localparam int LINK_LAST_POINT = 30;
  localparam int LINK_REQUESTS = 6;
  localparam int LINK_TIMEOUT_EDGES = 400;
  localparam real LINK_PULSE_NS = 0.9;

  // Pulses begin 0.35 ns after a falling clk edge, clear of both clk edges.
  localparam real LINK_PULSE_OFFSET_NS = 0.35;

  // Each point runs with the first reset placed at these fabric_clk phases, counted in half clk
  // cycles from a rising fabric_clk edge to the falling clk edge that starts it (0 to 8).
  localparam int LINK_PHASES [3] = '{0, 3, 6};

  // One-word reads with distinct tags, status reads and ID reads in turn
  function automatic int link_request(int index);
    logic [32:0] words [$];
    logic [7:0] tag;
    int id;
    tag = next_tag();
    if (index % 2 == 0) begin
      words.push_back({1'b1, request_header(OP_STATUS_READ, 4'd0, tag, 16'h0)});
    end else begin
      words.push_back({1'b1, request_header(OP_REG_READ, 4'd0, tag, REG_ID)});
    end
    id = queue_packet(words);
    tag_owner[tag] = id;
    request_take_edge[id] = -1;
    if (index % 2 != 0) begin
      expect_read(id, ID_VALUE, 32'hFFFF_FFFF, "ID");
    end
    return id;
  endfunction

  function automatic real since_fabric_rise();
    real gap;
    gap = $realtime - fabric_rise_time;
    while (gap >= FABRIC_PERIOD_NS) begin
      gap -= FABRIC_PERIOD_NS;
    end
    return gap;
  endfunction

  // Returns at a rising clk edge whose next falling edge lies in the given fabric_clk phase.
  task automatic link_align(int phase);
    real gap;
    do begin
      @(posedge clk);
      gap = since_fabric_rise() + clk_period_ns / 2.0;
      if (gap >= FABRIC_PERIOD_NS) begin
        gap -= FABRIC_PERIOD_NS;
      end
    end while (int'($floor(2.0 * gap / clk_period_ns)) != phase);
  endtask

  // fabric_clk drifts against clk, so a fall that would land within 30 ps of a rising fabric_clk
  // edge is moved 60 ps later. The edge at which the reset reaches the logic is then defined.
  task automatic link_fabric_pulse();
    real gap;
    gap = since_fabric_rise();
    if (gap < 0.03 || gap > FABRIC_PERIOD_NS - 0.03) begin
      #0.06;
    end
    fabric_rst_n = 1'b0;
    link_fall_edge = fabric_edge;
    link_fall_offset = since_fabric_rise();
    link_reach_edges.push_back(fabric_edge + 2);
    #(LINK_PULSE_NS);
    fabric_rst_n = 1'b1;
  endtask

  // The link takes requests again once a compute reset's ABORTED words are out.
  task automatic link_wait_ready(string what);
    int waited;
    fabric_wait(2);
    waited = 0;
    while (!(rst_n && fabric_rst_n && ctl_in_ready === 1'b1) && waited <= LINK_TIMEOUT_EDGES) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (waited > LINK_TIMEOUT_EDGES) begin
      fail($sformatf("%s: ctl_in_ready still low %0d fabric_clk edges after %s", link_point, waited, what));
    end
    fabric_wait(8);
  endtask

  task automatic link_wait_answers(int first, string what);
    int waited;
    bit open;
    waited = 0;
    open = 1'b1;
    while (open && waited <= LINK_TIMEOUT_EDGES) begin
      open = send_queue.size() != 0;
      for (int id = first; id < requests_queued; id++) begin
        open |= !response_done[id] && !request_forgotten[id];
      end
      @(posedge fabric_clk);
      waited++;
    end
    for (int id = first; id < requests_queued; id++) begin
      if (!response_done[id] && !request_forgotten[id]) begin
        fail($sformatf("%s: no response to request %h %s, taken at fabric_clk edge %0d", link_point,
                       request_header_word[id], what, request_take_edge[id] - link_fall_edge));
        request_forgotten[id] = 1'b1;
      end
    end
  endtask

  // One sweep point: fabric_rst_n pulsed `point` clk cycles after rst_n rises, or after an earlier
  // pulse of its own ends, with requests waiting on the link from before the first reset ends. Edges
  // in the messages count rising fabric_clk edges from the fall of the last pulse.
  task automatic link_reset_point(bit after_fabric, int point, int phase);
    int first;
    int forgotten;
    int taken;
    real first_end;
    string kind;
    kind = after_fabric ? "an earlier fabric_rst_n pulse ended" : "rst_n rose";
    link_point = $sformatf("fabric_rst_n falling %0d clk cycles after %s", point, kind);
    link_aborted_words = 0;
    first = requests_queued;

    // first reset with the link idle, then the requests, queued once it holds the fabric side
    link_align(phase);
    if (after_fabric) begin
      @(negedge clk);
      #(LINK_PULSE_OFFSET_NS);
    end else begin
      hold_compute_reset = 1'b1;
      @(negedge rst_n);
    end
    fork
      begin
        fabric_wait(2);
        for (int i = 0; i < LINK_REQUESTS; i++) begin
          void'(link_request(i));
        end
      end
      begin
        if (after_fabric) begin
          link_fabric_pulse();
          first_end = since_fabric_rise();
          #(point * clk_period_ns);
        end else begin
          clk_wait(6);
          hold_compute_reset = 1'b0;
          @(posedge rst_n);
          first_end = since_fabric_rise();
          #(point * clk_period_ns + LINK_PULSE_OFFSET_NS);
        end
        link_fabric_pulse();
        link_point = $sformatf("%s (%s %0.2f ns and fabric_rst_n fell %0.2f ns after a rising fabric_clk edge)",
                               link_point, after_fabric ? "the pulse ended" : "rst_n rose", first_end,
                               link_fall_offset);
      end
    join

    link_wait_answers(first, "waiting as the fabric reset ended");
    fabric_wait(20);
    if (link_aborted_words != 0) begin
      fail($sformatf("%s: %0d ABORTED words with no request outstanding", link_point, link_aborted_words));
    end
    forgotten = 0;
    taken = 0;
    for (int id = first; id < requests_queued; id++) begin
      forgotten += int'(request_forgotten[id]);
      taken += int'(request_take_edge[id] <= link_fall_edge + 2);
      link_reach_takes += int'(request_take_edge[id] == link_fall_edge + 2);
    end
    $display("%s: %0d of %0d requests taken up to the edge the reset reached the logic, %0d of them forgotten",
             link_point, taken, LINK_REQUESTS, forgotten);
  endtask

  // Compute resets with one request and with none outstanding, then a request served as usual
  task automatic link_compute_resets();
    int id;
    ready_mode = READY_LOW;
    link_aborted_words = 0;
    id = link_request(1);
    fabric_wait(16);
    if (request_take_edge[id] < 0) begin
      fail($sformatf("%s: request %h not taken ahead of the compute reset", link_point, request_header_word[id]));
    end
    response_aborted[id] = 1'b1;
    compute_reset_pulse(-1, 6);
    ready_mode = READY_HIGH;
    link_wait_ready("a compute reset with one request outstanding");
    response_done[id] = link_aborted_words > 0;
    if (link_aborted_words == 0) begin
      fail($sformatf("%s: no ABORTED for the outstanding request at the next compute reset", link_point));
    end else if (link_aborted_words > 1) begin
      fail($sformatf("%s: %0d ABORTED words with no request outstanding, after a compute reset with one request outstanding",
                     link_point, link_aborted_words - 1));
    end

    link_aborted_words = 0;
    compute_reset_pulse(-1, 6);
    link_wait_ready("a compute reset with no request outstanding");
    if (link_aborted_words != 0) begin
      fail($sformatf("%s: %0d ABORTED words with no request outstanding, after a compute reset", link_point,
                     link_aborted_words));
    end

    id = link_request(1);
    link_wait_answers(id, "after the compute resets");
  endtask

  // fabric_rst_n pulsed for about one clk cycle at each point from 5 to 30 clk cycles after a compute
  // reset ends, and as long after an earlier pulse of its own ends. A request taken up to the edge at
  // which the fabric reset reaches the logic must never be answered, every later one exactly once,
  // and the framer's count of outstanding requests must stay exact, which the compute resets after
  // each point check.
  task automatic run_link_reset();
    wait_all_responses();
    fabric_wait(8);
    for (int tag = 0; tag < 256; tag++) begin
      tag_owner[tag] = -1;
    end
    link_first_id = requests_queued;
    link_open_id = -1;
    link_reach_takes = 0;
    link_reach_edges.delete();
    tag_tracking = 1'b1;
    fabric_pin_driven = 1'b1;
    sender_gap_percent = 0;
    ready_mode = READY_HIGH;
    foreach (LINK_PHASES[p]) begin
      for (int after_fabric = 0; after_fabric < 2; after_fabric++) begin
        for (int point = LINK_FIRST_POINT; point <= LINK_LAST_POINT; point++) begin
          link_reset_point(after_fabric[0], point, LINK_PHASES[p]);
          link_compute_resets();
        end
      end
    end
    tag_tracking = 1'b0;
    fabric_pin_driven = 1'b0;
    sender_gap_percent = 10;
    ready_mode = READY_RANDOM;
    if (requests_sent != requests_queued) begin
      fail($sformatf("%0d requests of the fabric reset sweep never taken", requests_queued - requests_sent));
    end
    response_next = requests_queued;
    if (link_reach_takes == 0) begin
      fail("no request of the fabric reset sweep was taken on the edge at which the reset reached the logic");
    end

    // forwarding after the sweep
    load_config(12, 1, 6);
    wait_all_responses();
    check_registers("after the fabric reset sweep");
    start_forwarding(12, 1'b0);
    wait_periods(20);
    expect_status("forwarding after the fabric reset sweep");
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

    // Every entry must survive a compute reset. The refused shift of 15, which no entry holds,
    // is still the decoder's last data word while the reset is held.
    expect_code(send_shift_write(0, 15), CODE_BAD_VALUE, "shift 15 before a compute reset");
    wait_all_responses();
    compute_reset_pulse(-1, 16);
    id = send_reg_write(REG_SYM_PERIODS, 8);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 8);
    id = send_reg_write(REG_FRAME_SYMS, 1000);
    wait_all_responses();
    issue_strobe(0);
    sweep_configurations("every entry after a compute reset");
    expect_status("after the shift-table sweeps");
  endtask

  // Windows that close before the history holds 131 samples since the restart, so their peak
  // is 0 and the first update loads 0. Enable is set at four successive decimation phases,
  // so the restart falls at both parities of the clock cycle. Each enable follows its disable
  // by one request, so the detector stops for about one period. The period under way at the
  // enable then counts nine gated cycles, and only the enable itself restarts the sample path.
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
      while (!(model_phase == 0 && model_period % 8 == trial)) begin
        @(posedge clk);
      end
      sender_gap_percent = 0;
      expect_code(send_reg_write(REG_SSB_CONTROL, 32'h0002_1520), CODE_OK, "SSB disabled");
      id = send_reg_write(REG_SSB_CONTROL, 32'h0002_1521);
      expect_code(id, CODE_OK, "SSB enabled");
      wait_response(id);
      sender_gap_percent = 10;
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
    reset_both();
    run_frame_length_head();
  endtask

  function automatic void check_queue(logic [31:0] status, int count, bit late, string what);
    if (int'(status[22:16]) != count || status[ST_COMMAND_LATE] != late) begin
      fail($sformatf("%s: status %h, %0d queued and COMMAND_LATE %0d; expected %0d queued and COMMAND_LATE %0d",
                     what, status, status[22:16], status[ST_COMMAND_LATE], count, late));
    end
  endfunction

  // FRAME_SYMS lowered in mid-symbol below the symbol of a waiting head. The write acts from the next
  // boundary, so the head stays queued for the rest of the symbol, and the boundary's evaluation drops it as
  // late. The reference drops it at once, so the reads between are compared with the expected words here.
  task automatic run_frame_length_head();
    int id;
    logic [31:0] status;
    rx_mode = RX_PATTERN;
    id = send_reg_write(REG_SYM_PERIODS, 64);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 64);
    id = send_reg_write(REG_HALF_SUBFRAME_SYMS, 4);
    id = send_reg_write(REG_FRAME_SYMS, 8);
    wait_all_responses();
    issue_strobe(0);
    wait_position(1, 2);
    expect_code(send_command(command_word(6, 45, 1'b1, 1'b1, 1'b0, 0, model_parity)), CODE_OK, "command for symbol 6");
    wait_all_responses();
    wait_periods(2);
    expect_status("command for symbol 6 waiting");
    expect_code(send_reg_write(REG_FRAME_SYMS, 5), CODE_OK, "FRAME_SYMS below the waiting head");
    wait_all_responses();

    id = send_status_read();
    expect_code(id, CODE_OK, "status after FRAME_SYMS was lowered");
    wait_response(id);
    status = response_word[id][1];
    if (model_symbol != 1 || model_period + 2 > model_symbol_length) begin
      fatal($sformatf("FRAME_SYMS lowered: status read at symbol %0d period %0d, not in the symbol of the write",
                      model_symbol, model_period));
    end
    check_queue(status, 1, 1'b0, "FRAME_SYMS lowered below the waiting head, same symbol");

    wait_position(2, 2);
    id = send_status_read();
    expect_code(id, CODE_OK, "status after the boundary");
    wait_response(id);
    check_queue(response_word[id][1], 0, 1'b1, "FRAME_SYMS lowered below the waiting head, after the boundary");
    expect_status("after the head was dropped");
  endtask

  // Late commands ahead of a due one are swept during the symbol, so the due one is applied at its
  // boundary however many there are.
  task automatic run_lookahead();
    int id;

    // Full queue while unlocked: 63 commands of the frame before the first, then one for symbol 1.
    // The first strobe's examination drops all 63, two cycles each, and leaves the last one waiting.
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
  // The boundary that they make has the time of the natural one, and is examined as any restart.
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
    // Its examination drops the second command for that symbol as late and applies the one for
    // symbol 0 from the period after the muted one. The first command repeats the state in force,
    // so the outcome is the same whether it counts as applied at the pre-empted boundary or as
    // dropped at the strobe.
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
    expect_reference(96, 1'b1, 1'b1, 1'b1, "strobe as the last symbol begins");
    if (model_parity == parity || sticky_strobe != 1'b1) begin
      fail($sformatf("reference after the slip at the last boundary: parity %0d, strobe error %0d", model_parity,
                     sticky_strobe));
    end
    expect_status("strobe as the last symbol begins");
    expect_time("strobe as the last symbol begins");
    wait_periods(30);
    expect_status("after the slips");
  endtask

  // pin-timed strobes

  task automatic wait_cycle(int target, string what);
    if (cycle >= target) begin
      fatal($sformatf("%s: meant for clk cycle %0d, reached in cycle %0d", what, target, cycle));
      return;
    end
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // A strobe may be armed ahead through strobe_at, so that the test can wait on responses meanwhile.
  task automatic strobe_in_cycle(int target, string what);
    if (cycle >= target && strobe_at != target) begin
      fatal($sformatf("%s: strobe meant for clk cycle %0d, reached in cycle %0d", what, target, cycle));
      return;
    end
    strobe_at = target;
    while (cycle <= target) begin
      @(posedge clk);
    end
    strobe_at = -1;
    if (strobe_cycle != target) begin
      fatal($sformatf("%s: strobe in clk cycle %0d, meant for %0d", what, strobe_cycle, target));
    end
  endtask

  // restarted frame

  localparam int RESTART_PERIODS = 12;
  localparam int RESTART_LATE_SYMBOLS [5] = '{5, 7, 1, 0, 6};
  localparam logic [31:0] QUEUE_MASK = 32'h007F_0000;

  // The command examined in place `examined` after a restarting strobe (0 for the head) is decided
  // 2 + 2 * examined cycles after the strobe and is in the state one cycle later. Period m of symbol 0
  // takes the state of the cycle before its phase 0, 9 * m - 1 cycles after the strobe.
  function automatic int restart_first_period(int examined);
    int period;
    period = 1;
    while (PERIOD_CYCLES * period - 1 < 3 + 2 * examined) begin
      period++;
    end
    return period;
  endfunction

  // 12-period symbols, all long, in frames of 8
  task automatic restart_registers();
    int id;
    id = send_reg_write(REG_SYM_PERIODS, RESTART_PERIODS);
    id = send_reg_write(REG_SYM_LONG_PERIODS, RESTART_PERIODS);
    id = send_reg_write(REG_HALF_SUBFRAME_SYMS, 1);
    id = send_reg_write(REG_FRAME_SYMS, 8);
  endtask

  // Symbols of 12 periods, all long, and frames of 8 symbols. Forwarding starts at symbol 1 with
  // configuration 0, and a strobe at phase `phase` of period 9 of symbol 2 restarts the frame with
  // `late` commands of parity 0 ahead of one for symbol 0 of parity 1 with configuration 1. With
  // one late command the two are pushed in symbol 2, else before the first strobe.
  task automatic restart_case(int late, int phase);
    int id;
    int pushed;
    int first;
    int strobe;
    int due_from;
    string what;
    logic [27:0] due;
    what = $sformatf("restart with %0d late command%s, strobe at phase %0d", late, (late == 1) ? "" : "s", phase);
    $display("%s", what);
    rx_mode = RX_PATTERN;
    restart_registers();
    expect_code(send_command(command_word(1, 0, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_OK, {what, ": push for symbol 1"});
    due = command_word(0, 1, 1'b0, 1'b1, 1'b0, 0, 1'b1);
    if (late > 1) begin
      for (int i = 0; i < late; i++) begin
        expect_code(send_command(command_word(RESTART_LATE_SYMBOLS[i], 0, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_OK,
                    $sformatf("%s: push of late command %0d", what, i));
      end
      expect_code(send_command(due), CODE_OK, {what, ": push of the due command"});
    end
    wait_all_responses();
    start_watch();
    issue_strobe(0);
    first = strobe_cycle;
    strobe = first + PERIOD_CYCLES * (2 * RESTART_PERIODS + 9) + phase;

    if (late == 1) begin
      wait_cycle(first + PERIOD_CYCLES * (2 * RESTART_PERIODS + 3), what);
      sender_gap_percent = 0;
      ready_mode = READY_HIGH;
      expect_code(send_command(command_word(RESTART_LATE_SYMBOLS[0], 0, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_OK,
                  {what, ": push of the late command in symbol 2"});
      pushed = send_command(due);
      expect_code(pushed, CODE_OK, {what, ": push of the due command in symbol 2"});
      id = send_status_read();
      expect_read(id, 32'h0002_0000, QUEUE_MASK | 32'h0000_0800, {what, ": queue before the strobe"});
      strobe_at = strobe;
      wait_response(pushed);
      if (cycle >= strobe) begin
        fatal($sformatf("%s: pushes answered in clk cycle %0d, after the strobe in %0d", what, cycle, strobe));
      end
      $display("%s: pushes answered in clk cycle %0d", what, cycle);

      // The read is captured at most eight cycles after its last word is taken.
      wait_taken(id);
      if (request_take_cycle[id] + 8 >= strobe) begin
        fatal($sformatf("%s: status read taken in clk cycle %0d, too late for the strobe in %0d", what,
                        request_take_cycle[id], strobe));
      end
      sender_gap_percent = 10;
      ready_mode = READY_RANDOM;
    end else begin
      wait_cycle(first + PERIOD_CYCLES * (RESTART_PERIODS + 2), what);
      expect_read(send_status_read(), 32'(late + 1) << 16, QUEUE_MASK | 32'h0000_0800,
                  {what, ": queue before the strobe"});
    end
    strobe_in_cycle(strobe, what);

    // Symbol 0 and 1 of the restarted frame, then the status with its sticky bits
    wait_cycle(strobe + PERIOD_CYCLES * (2 * RESTART_PERIODS + 3), what);
    id = send_status_read();
    expect_read(id, 32'h0000_0907, QUEUE_MASK | 32'h0000_090F, {what, ": status after the restart"});
    wait_response(id);
    expect_read(send_reg_read(REG_TIME), 32'h0000_1800, 32'h0000_1800, {what, ": TIME after the restart"});
    expect_time({what, ": time after the restart"});

    expect_periods(first, RESTART_PERIODS, -1, {what, ": symbol 0 of the first frame"});
    expect_periods(first + PERIOD_CYCLES * RESTART_PERIODS, RESTART_PERIODS + 9, 0, {what, ": symbols 1 and 2"});
    if (phase != 0) begin
      expect_periods(strobe - phase, 1, -1, {what, ": period cut by the strobe"});
    end
    expect_periods(strobe, 1, -1, {what, ": period of the strobe"});
    due_from = restart_first_period(late);
    expect_periods(strobe + PERIOD_CYCLES, due_from - 1, 0, {what, ": symbol 0 ahead of the due command"});
    expect_periods(strobe + PERIOD_CYCLES * due_from, 2 * RESTART_PERIODS - due_from, 1,
                   {what, ": symbols 0 and 1 of the restarted frame"});
    $display("%s: configuration 1 expected from period %0d of symbol 0", what, due_from);
    watch_on = 1'b0;
  endtask

  task automatic run_restart();
    load_config(0, 5, 0);
    load_config(1, 6, 0);
    wait_all_responses();
    restart_case(1, 0);
    reset_both();
    restart_case(1, 4);
    reset_both();
    restart_case(2, 0);
    reset_both();
    restart_case(3, 0);
    reset_both();
    restart_case(5, 0);
  endtask

  // First strobe after reset, with the frame of restart_case and `late` commands of parity 1 queued
  // ahead of one for symbol 0 of parity 0 with configuration 1. Its examination drops the late ones
  // and applies the due one, so symbol 0 is forwarded from period restart_first_period(late) on.
  task automatic first_strobe_case(int late);
    int id;
    int strobe;
    int due_from;
    string what;
    what = $sformatf("first strobe with %0d late command%s", late, (late == 1) ? "" : "s");
    $display("%s", what);
    rx_mode = RX_PATTERN;
    restart_registers();
    /*verilator unroll_disable*/
    for (int i = 0; i < late; i++) begin
      expect_code(send_command(command_word(RESTART_LATE_SYMBOLS[i], 0, 1'b0, 1'b1, 1'b0, 0, 1'b1)), CODE_OK,
                  $sformatf("%s: push of late command %0d", what, i));
    end
    expect_code(send_command(command_word(0, 1, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_OK,
                {what, ": push of the due command"});
    expect_read(send_status_read(), 32'(late + 1) << 16, QUEUE_MASK | 32'h0000_0001,
                {what, ": queue before the strobe"});
    wait_all_responses();
    start_watch();
    issue_strobe(0);
    strobe = strobe_cycle;

    // status after symbol 1, then the periods at the tx pins
    wait_cycle(strobe + PERIOD_CYCLES * (2 * RESTART_PERIODS + 3), what);
    id = send_status_read();
    expect_read(id, 32'h0000_0805, QUEUE_MASK | 32'h0000_090F, {what, ": status after symbol 1"});
    wait_response(id);

    due_from = restart_first_period(late);
    expect_periods(strobe, 1, -1, {what, ": period of the strobe"});
    expect_periods(strobe + PERIOD_CYCLES, due_from - 1, -1, {what, ": symbol 0 ahead of the due command"});
    expect_periods(strobe + PERIOD_CYCLES * due_from, 2 * RESTART_PERIODS - due_from, 1,
                   {what, ": symbols 0 and 1"});
    $display("%s: strobe period muted, none forwarded ahead of period %0d of symbol 0, configuration 1 expected %s",
             what, due_from, "from there to the end of symbol 1");
    watch_on = 1'b0;
  endtask

  task automatic run_first_strobe();
    load_config(0, 5, 0);
    load_config(1, 6, 0);
    wait_all_responses();
    /*verilator unroll_disable*/
    for (int late = 1; late <= 5; late++) begin
      if (late > 1) begin
        reset_both();
      end
      first_strobe_case(late);
    end
  endtask

  // long symbols

  localparam int SHORT_PERIODS = 8;
  localparam int LONG_PERIODS = 16;
  localparam int LONG_FRAME_SYMS = 40;
  localparam int LONG_NEXT_SYMS = 4;

  // Frames of 40 symbols of 8 periods, or 16 at multiples of HALF_SUBFRAME_SYMS, with a command for
  // every symbol alternating configurations 0 and 1. HALF_SUBFRAME_SYMS is written from `first_half`
  // to `second_half` in period 2 of symbol `write_symbol`, and acts from the next boundary. The base
  // station sends the next strobe at the frame length that this gives, and the timebase must expect it.
  task automatic long_symbols_case(int first_half, int write_symbol, int second_half);
    int id;
    int first;
    int half;
    int length [LONG_FRAME_SYMS + LONG_NEXT_SYMS];
    int start [LONG_FRAME_SYMS + LONG_NEXT_SYMS + 1];
    string what;
    what = $sformatf("HALF_SUBFRAME_SYMS from %0d to %0d in symbol %0d", first_half, second_half, write_symbol);
    $display("%s", what);
    rx_mode = RX_PATTERN;
    id = send_reg_write(REG_SYM_PERIODS, SHORT_PERIODS);
    id = send_reg_write(REG_SYM_LONG_PERIODS, LONG_PERIODS);
    id = send_reg_write(REG_HALF_SUBFRAME_SYMS, first_half);
    id = send_reg_write(REG_FRAME_SYMS, LONG_FRAME_SYMS);
    /*verilator unroll_disable*/
    for (int i = 0; i < LONG_FRAME_SYMS + LONG_NEXT_SYMS; i++) begin
      expect_code(send_command(command_word(i % LONG_FRAME_SYMS, i % 2, 1'b0, 1'b1, 1'b0, 0, 1'(i / LONG_FRAME_SYMS))),
                  CODE_OK, $sformatf("%s: push for symbol %0d", what, i));
    end
    wait_all_responses();

    // Symbol lengths and starts, counted in periods from the first strobe
    start[0] = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < LONG_FRAME_SYMS + LONG_NEXT_SYMS; i++) begin
      half = (i <= write_symbol) ? first_half : second_half;
      length[i] = ((i % LONG_FRAME_SYMS) % half == 0) ? LONG_PERIODS : SHORT_PERIODS;
      start[i + 1] = start[i] + length[i];
    end
    $display("%s: frame of %0d periods", what, start[LONG_FRAME_SYMS]);

    start_watch();
    issue_strobe(0);
    first = strobe_cycle;
    wait_cycle(first + PERIOD_CYCLES * (start[write_symbol] + 2), what);
    id = send_reg_write(REG_HALF_SUBFRAME_SYMS, second_half);
    expect_code(id, CODE_OK, {what, ": the write"});
    wait_response(id);
    if (cycle >= first + PERIOD_CYCLES * (start[write_symbol + 1] - 1)) begin
      fatal($sformatf("%s: write answered in clk cycle %0d, after the evaluation of symbol %0d", what, cycle,
                      write_symbol + 1));
    end
    $display("%s: write answered in clk cycle %0d, symbol %0d evaluated in %0d", what, cycle, write_symbol + 1,
             first + PERIOD_CYCLES * (start[write_symbol + 1] - 1));
    strobe_in_cycle(first + PERIOD_CYCLES * start[LONG_FRAME_SYMS], {what, ": next frame"});
    wait_cycle(first + PERIOD_CYCLES * (start[LONG_FRAME_SYMS + LONG_NEXT_SYMS] + 3), what);
    id = send_status_read();
    expect_read(id, 32'h0000_0007, QUEUE_MASK | 32'h0000_090F, {what, ": status after the next frame start"});
    wait_response(id);

    expect_periods(first, 1, -1, {what, ": period of the first strobe"});
    /*verilator unroll_disable*/
    for (int i = 0; i < LONG_FRAME_SYMS + LONG_NEXT_SYMS; i++) begin
      expect_periods(first + PERIOD_CYCLES * (start[i] + ((i == 0) ? 1 : 0)), length[i] - ((i == 0) ? 1 : 0),
                     i % 2, $sformatf("%s: symbol %0d of frame %0d, %0d periods", what, i % LONG_FRAME_SYMS,
                                      i / LONG_FRAME_SYMS, length[i]));
    end
    watch_on = 1'b0;
  endtask

  task automatic run_long_symbols();
    load_config(0, 5, 0);
    load_config(1, 6, 0);
    wait_all_responses();
    long_symbols_case(3, 4, 2);
    reset_both();
    long_symbols_case(5, 8, 2);
    reset_both();
    long_symbols_case(2, 3, 5);
  endtask

  // Every opcode and every error code
  task automatic run_control();
    int id;
    int first;
    int second;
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

    // A late push with a status read right behind it, so that the drop falls in or next to the
    // cycle in which the read clears the sticky bits. COMMAND_LATE must show in exactly one of
    // that read and the next.
    sender_gap_percent = 0;
    ready_mode = READY_HIGH;
    for (int trial = 0; trial < 4; trial++) begin
      wait_periods(3);
      expect_code(send_command(command_word(model_symbol, 34, 1'b1, 1'b1, 1'b0, 0, model_parity)), CODE_OK,
                  "late command ahead of a status read");
      first = send_status_read();
      expect_code(first, CODE_OK, "status read behind a late command");
      wait_response(first);
      wait_periods(2);
      second = send_status_read();
      expect_code(second, CODE_OK, "status read after the drop");
      wait_response(second);
      if (response_word[first][1][ST_COMMAND_LATE] == response_word[second][1][ST_COMMAND_LATE]) begin
        fail($sformatf("late command against a status read, trial %0d: COMMAND_LATE read as %b, then %b", trial,
                       response_word[first][1][ST_COMMAND_LATE], response_word[second][1][ST_COMMAND_LATE]));
      end
      sticky_late = 1'b0;
    end
    sender_gap_percent = 10;
    ready_mode = READY_RANDOM;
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

  // SATURATION, from clamped samples placed in chosen slots of chosen periods

  // configurations
  localparam int SAT_DOUBLE = 0;
  localparam int SAT_FINE = 51;

  function automatic void clear_override();
    override_mask = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      override_sample[slot] = '0;
    end
  endfunction

  function automatic void set_part(int slot, bit on_q, int value);
    if (on_q) begin
      override_sample[slot][11:0] = 12'(value);
    end else begin
      override_sample[slot][23:12] = 12'(value);
    end
    override_mask[slot] = 1'b1;
  endfunction

  // With configuration SAT_FINE, lane k gives slot k plus a 64th of slot k + 1. A rail in slot k with 32 or
  // -33 in the next slot clamps (2047.5 rounds to 2048, -2048.52 to -2049). With 31 or -32 it leaves
  // exactly at the rail (2047.48, and -2048.5, whose tie goes to the even -2048).
  function automatic void rail_part(int lane, bit on_q, bit high, bit clamp);
    set_part(lane, on_q, high ? 2047 : -2048);
    set_part((lane + 1) % LANES, on_q, high ? (clamp ? 32 : 31) : (clamp ? -33 : -32));
  endfunction

  task automatic next_period(output int start);
    override_start = -1;
    override_armed = 1'b1;
    while (override_start < 0) begin
      @(posedge clk);
    end
    start = override_start;
  endtask

  // The samples set go into the next period, and the task returns once its output slots are past.
  task automatic send_period(output int start);
    next_period(start);
    while (cycle < start + LATENCY + LANES + 1) begin
      @(posedge clk);
    end
  endtask

  // The reference must have seen the clamps that a test meant, or the test proves nothing.
  function automatic void check_clamps(int earlier_count, int count, int last, string what);
    if (sat_clamp_count != earlier_count + count || (count > 0 && sat_last_clamp != last)) begin
      fail($sformatf("%s: the reference saw %0d clamped samples, the last in cycle %0d; the test meant %0d, the last in cycle %0d",
                     what, sat_clamp_count - earlier_count, sat_last_clamp, count, last));
    end
  endfunction

  task automatic read_saturation(output bit value, input string what);
    int id;
    id = send_status_read();
    expect_code(id, CODE_OK, what);
    wait_response(id);
    value = response_word[id][1][ST_SATURATION];
  endtask

  task automatic expect_saturation(bit expected, string what);
    bit value;
    read_saturation(value, what);
    if (value !== expected) begin
      fail($sformatf("%s: SATURATION read as %0d, expected %0d", what, value, expected));
    end
  endtask

  // I and Q, both rails, in the first and the last lane, each from a cleared bit, and each read twice
  task automatic saturation_lanes();
    int start;
    int clamps;
    int lane;
    bit on_q;
    bit high;
    string what;
    for (int test = 0; test < 4; test++) begin
      lane = (test < 2) ? 0 : LANES - 1;
      on_q = test[0];
      high = (test == 0 || test == 3);
      what = $sformatf("%s clamped %s in lane %0d", on_q ? "Q" : "I", high ? "high" : "low", lane);
      expect_saturation(1'b0, {what, ", read before"});
      clamps = sat_clamp_count;
      clear_override();
      rail_part(lane, on_q, high, 1'b1);
      send_period(start);
      check_clamps(clamps, 1, start + LATENCY + lane, what);
      expect_saturation(1'b1, what);
      expect_saturation(1'b0, {what, ", read again"});
    end
  endtask

  // Rails reached exactly and by rounding, on I and Q, in the first, a middle and the last lane.
  // Each lane takes the slot of its number and the next, so the lanes of one period use disjoint slots.
  task automatic saturation_full_scale();
    int start;
    int clamps;
    int rails;
    clamps = sat_clamp_count;
    rails = rail_parts;
    clear_override();
    rail_part(0, 1'b0, 1'b1, 1'b0);
    rail_part(0, 1'b1, 1'b0, 1'b0);
    rail_part(LANES / 2 - 1, 1'b0, 1'b0, 1'b0);
    rail_part(LANES / 2 - 1, 1'b1, 1'b1, 1'b0);
    set_part(LANES - 2, 1'b0, 2047);
    set_part(LANES - 2, 1'b1, -2048);
    set_part(LANES - 1, 1'b0, 0);
    send_period(start);
    clear_override();
    rail_part(LANES - 1, 1'b0, 1'b0, 1'b0);
    rail_part(LANES - 1, 1'b1, 1'b1, 1'b0);
    set_part(2, 1'b0, -2048);
    set_part(2, 1'b1, 2047);
    set_part(3, 1'b0, 0);
    send_period(start);
    check_clamps(clamps, 0, 0, "rails reached without clamping");
    if (rail_parts != rails + 10) begin
      fail($sformatf("rails reached without clamping: %0d parts left at -2048 or 2047, the test meant 10", rail_parts - rails));
    end
    expect_saturation(1'b0, "rails reached without clamping");
  endtask

  // Status reads timed against both clocks. The last word of a read is taken by a rising fabric_clk edge,
  // and these trials use only edges in the low half of a clk cycle, at least a sixteenth of a period from
  // either clk edge. The specification gives the cycle in which such a request acts, counted from the cycle
  // of its taking edge (Control port, request timing).
  localparam int CAPTURE_CYCLES = 6;
  localparam int QUEUED_CAPTURE_CYCLES = 5;
  localparam int CLEAR_CYCLES = 8;
  localparam int ANCHOR_PERIODS = 8;
  localparam int ANCHOR_FRAME_CYCLES = ANCHOR_PERIODS * PERIOD_CYCLES;
  localparam real EDGE_MARGIN = 0.0625;
  localparam int EVENT_NONE = 0;
  localparam int EVENT_STROBE = 1;
  localparam int EVENT_PERIOD = 2;

  function automatic bit usable_edge(real position);
    return position >= EDGE_MARGIN && position <= 0.5 - EDGE_MARGIN;
  endfunction

  function automatic int residue(int value);
    return ((value % PERIOD_CYCLES) + PERIOD_CYCLES) % PERIOD_CYCLES;
  endfunction

  // Waits for a rising fabric_clk edge and predicts the clk cycle of the next one and its position in that
  // cycle (0 at the falling clk edge), from the fabric period measured over the last two edges.
  task automatic next_fabric_edge(inout real last_rise, output bit known, output int next_cycle,
                                  output real position);
    real now;
    real ahead;
    @(posedge fabric_clk);
    now = $realtime;
    known = last_rise > 0.0;
    ahead = (2.0 * now - last_rise - clk_fall_time) / clk_fall_period;
    next_cycle = cycle + int'($floor(ahead));
    position = ahead - $floor(ahead);
    last_rise = now;
  endtask

  // Two fabric periods are nine clk periods to within a few picoseconds, so a usable edge recurs every
  // nine cycles until the drift moves it out of the low half.
  task automatic find_usable_edge(output int edge_cycle);
    real last_rise;
    bit known;
    real position;
    last_rise = 0.0;
    edge_cycle = -1;
    for (int rise = 0; rise < 400 && edge_cycle < 0; rise++) begin
      next_fabric_edge(last_rise, known, edge_cycle, position);
      if (!known || !usable_edge(position)) begin
        edge_cycle = -1;
      end
    end
    if (edge_cycle < 0) begin
      fatal("no rising fabric_clk edge in the low half of a clk cycle within 400 fabric periods");
    end
  endtask

  // A strobe restarts the frame unless periods already start in cycles of this residue.
  task automatic align_periods(int start_residue);
    int phase;
    phase = residue(start_residue - (cycle - grid_phase));
    if (phase == 0) begin
      return;
    end
    strobe_phase = phase;
    strobe_request = 1'b1;
    while (strobe_request) begin
      @(posedge clk);
    end
  endtask

  // A request whose last word is taken by the usable fabric_clk edge in clk cycle take: one status read, two
  // status reads back to back (the second taken by the next edge), or a write to SSB_CLEAR, whose header goes
  // one edge ahead. On the way, a strobe or the samples set for the period starting then are armed for
  // event_cycle. taken is 0, and nothing is sent, when the drift has moved that edge out of the low half. id is
  // the first request's.
  localparam int TIMED_READ = 0;
  localparam int TIMED_READ_PAIR = 1;
  localparam int TIMED_SSB_CLEAR = 2;

  task automatic timed_request(int take, int request_kind, int event_kind, int event_cycle, output int id,
                               output bit taken);
    real last_rise;
    real now;
    real ahead;
    int lead;
    int next_cycle;
    real position;
    bit armed;
    bit decided;
    last_rise = 0.0;
    lead = (request_kind == TIMED_SSB_CLEAR) ? 1 : 0;
    armed = event_kind == EVENT_NONE;
    decided = 1'b0;
    taken = 1'b0;
    id = -1;
    while (!armed || !decided) begin
      @(posedge fabric_clk);
      now = $realtime;
      ahead = (now + real'(lead + 1) * (now - last_rise) - clk_fall_time) / clk_fall_period;
      next_cycle = cycle + int'($floor(ahead));
      position = ahead - $floor(ahead);
      if (!armed && cycle >= event_cycle - PERIOD_CYCLES) begin
        if (cycle >= event_cycle) begin
          fatal($sformatf("timed request: the event of cycle %0d was armed too late", event_cycle));
          return;
        end
        if (event_kind == EVENT_STROBE) begin
          strobe_phase = residue(event_cycle - (cycle - grid_phase));
          strobe_request = 1'b1;
        end else begin
          override_start = -1;
          override_armed = 1'b1;
        end
        armed = 1'b1;
      end
      if (!decided && last_rise > 0.0 && next_cycle >= take - 4) begin
        decided = 1'b1;
        if (next_cycle == take && usable_edge(position)) begin
          case (request_kind)
            TIMED_READ_PAIR: begin
              id = send_status_read();
              void'(send_status_read());
            end
            TIMED_SSB_CLEAR: id = send_reg_write(REG_SSB_CLEAR, 32'h0);
            default: id = send_status_read();
          endcase
          taken = 1'b1;
        end
      end
      last_rise = now;
    end
  endtask

  task automatic timed_status_read(int take, int event_kind, int event_cycle, output int id, output bit taken);
    timed_request(take, TIMED_READ, event_kind, event_cycle, id, taken);
  endtask

  function automatic void check_take(int id, int take, string what);
    if (request_take_cycle[id] != take || !usable_edge(request_take_position[id])) begin
      fail($sformatf("%s: read taken in clk cycle %0d at %0.3f of the period, planned for cycle %0d in the low half",
                     what, request_take_cycle[id], request_take_position[id], take));
    end
  endfunction

  // SSB_CLEAR against the update of a closing window. The window of a command for symbol s closes at the
  // period start of symbol s + 2, one cycle after its slot 0 is on the rx pins, and the update reads the
  // average there. A write to SSB_CLEAR whose last word is taken in cycle N clears in cycle N + 8. A clear in
  // the closing cycle must leave the index unloaded, and one in the cycle before must leave it loaded by the
  // update.
  localparam int CLEAR_SYMBOL_PERIODS = 8;

  task automatic ssb_clear_trial(int index, int early, output bit taken);
    int edge_cycle;
    int take;
    int symbol_start_cycle;
    int closing;
    int id;
    logic [27:0] command;
    int frame_time;
    wait_all_responses();
    find_usable_edge(edge_cycle);

    // Periods start where the clear lands the given number of cycles ahead of the closing cycle.
    align_periods(edge_cycle + CLEAR_CYCLES + early - 1);
    while (!(model_locked && model_phase == PERIOD_CYCLES - 1 && model_period + 1 == model_symbol_length)) begin
      @(posedge clk);
    end
    @(posedge clk);
    symbol_start_cycle = cycle;
    frame_time = (int'(model_parity) * reg_frame_syms + model_symbol + 2) % (2 * reg_frame_syms);
    command = command_word(frame_time % reg_frame_syms, 70, 1'b0, 1'b1, 1'b1, index, 1'(frame_time / reg_frame_syms));
    expect_code(send_command(command), CODE_OK, $sformatf("window command for index %0d", index));
    closing = symbol_start_cycle + 4 * CLEAR_SYMBOL_PERIODS * PERIOD_CYCLES + 1;
    take = closing - early - CLEAR_CYCLES;
    if (residue(take - edge_cycle) != 0) begin
      fatal($sformatf("SSB_CLEAR against an update: periods not aligned to the fabric_clk edge of cycle %0d", edge_cycle));
      return;
    end
    wait_all_responses();
    timed_request(take, TIMED_SSB_CLEAR, EVENT_NONE, 0, id, taken);
    if (!taken) begin
      return;
    end
    expect_code(id, CODE_OK, "SSB_CLEAR against an update");
    wait_response(id);
    check_take(id, take, "SSB_CLEAR against an update");
    while (cycle < closing + 12) begin
      @(posedge clk);
    end
    id = send_simple(OP_SSB_READ, 16'(index));
    expect_read(id, early ? 32'h8000_0000 : 32'h0, 32'h8000_0000,
                $sformatf("SSB_CLEAR %0d cycles before the closing cycle of index %0d", early, index));
    wait_response(id);
    $display("SSB_CLEAR taken in clk cycle %0d, clearing in cycle %0d, window of index %0d closing in cycle %0d: index %s",
             take, take + CLEAR_CYCLES, index, closing, response_word[id][1][31] ? "loaded" : "unloaded");
  endtask

  task automatic run_ssb_clear_update();
    bit taken;
    rx_mode = RX_PATTERN;
    sender_gap_percent = 0;
    ready_mode = READY_HIGH;
    load_config(70, 0, 9);
    expect_code(send_reg_write(REG_SYM_PERIODS, CLEAR_SYMBOL_PERIODS), CODE_OK, "SYM_PERIODS");
    expect_code(send_reg_write(REG_SYM_LONG_PERIODS, CLEAR_SYMBOL_PERIODS), CODE_OK, "SYM_LONG_PERIODS");
    expect_code(send_reg_write(REG_FRAME_SYMS, 8), CODE_OK, "FRAME_SYMS");
    expect_code(send_reg_write(REG_SSB_OFFSET, 32'h0000_0400), CODE_OK, "SSB_OFFSET");
    expect_code(send_reg_write(REG_SSB_CONTROL, 32'h0002_1521), CODE_OK, "SSB enabled");
    wait_all_responses();
    start_forwarding(70, 1'b0);
    for (int early = 0; early <= 1; early++) begin
      taken = 1'b0;
      for (int attempt = 0; attempt < 3 && !taken; attempt++) begin
        ssb_clear_trial(50 + 4 * early + attempt, early, taken);
      end
      if (!taken) begin
        fail($sformatf("SSB_CLEAR against an update: no usable fabric_clk edge in three trials, %0d cycles before closing", early));
      end
    end
  endtask

  // A read taken offset cycles after the cycle of an expected strobe. result is 1 for the new parity, 0 for
  // the old one, and -1 when the taking edge was lost to the drift.
  task automatic parity_trial(int offset, output int result);
    int edge_cycle;
    int frame;
    int id;
    bit taken;
    result = -1;
    wait_all_responses();
    find_usable_edge(edge_cycle);
    align_periods(edge_cycle - offset);
    frame = strobe_cycle + ANCHOR_FRAME_CYCLES;
    while (frame + offset < cycle + 12) begin
      frame += ANCHOR_FRAME_CYCLES;
    end
    timed_status_read(frame + offset, EVENT_NONE, 0, id, taken);
    while (cycle <= frame) begin
      @(posedge clk);
    end
    if (strobe_cycle != frame || !strobe_expected) begin
      fail($sformatf("expected strobe capture: no expected frame strobe in cycle %0d", frame));
      return;
    end
    if (!taken) begin
      return;
    end
    wait_response(id);
    check_take(id, frame + offset, "expected strobe capture");
    result = response_word[id][1][ST_FRAME_PARITY] != strobe_parity;
  endtask

  // A read captured in the cycle of an expected strobe returns the old parity, and one captured in the next
  // cycle the new parity.
  task automatic expected_strobe_capture();
    int result;
    for (int step = 0; step < 2; step++) begin
      result = -1;
      for (int attempt = 0; attempt < 3 && result < 0; attempt++) begin
        parity_trial(step - CAPTURE_CYCLES, result);
      end
      if (result != step) begin
        fail($sformatf("capture %0d cycles after an expected strobe: %s parity, expected the %s one", step,
                       (result == 1) ? "new" : ((result == 0) ? "old" : "no read of the"), step ? "new" : "old"));
      end else begin
        $display("capture %0d cycles after an expected strobe: %s parity", step, step ? "new" : "old");
      end
    end
  endtask

  // A strobe that restarts the frame, captured delay cycles after the strobe's cycle. result as for
  // parity_trial.
  task automatic restart_trial(int delay, output int result);
    int edge_cycle;
    int take;
    int strobe_at;
    int id;
    bit taken;
    result = -1;
    wait_all_responses();
    find_usable_edge(edge_cycle);
    take = edge_cycle;
    strobe_at = take + CAPTURE_CYCLES - delay;
    while (strobe_at < cycle + 12 || take < cycle + 12 || (strobe_at - strobe_cycle) % ANCHOR_FRAME_CYCLES == 0) begin
      take += PERIOD_CYCLES;
      strobe_at += PERIOD_CYCLES;
    end
    timed_status_read(take, EVENT_STROBE, strobe_at, id, taken);
    while (cycle <= strobe_at) begin
      @(posedge clk);
    end
    if (strobe_cycle != strobe_at || strobe_expected) begin
      fail($sformatf("restart parity: no unexpected strobe in cycle %0d", strobe_at));
      return;
    end
    if (!taken) begin
      return;
    end
    wait_response(id);
    check_take(id, take, "restart parity");
    result = response_word[id][1][ST_FRAME_PARITY] != strobe_parity;
    $display("capture in clk cycle %0d, %0d after a strobe that restarts the frame: %s parity", take + CAPTURE_CYCLES,
             delay, result ? "new" : "old");
  endtask

  // A clamped sample in lane that leaves slot_offset cycles after the capture cycle of a timed read. first
  // is that read's SATURATION bit, and second that of a read once every output slot of the period is past.
  // With queued, the timed read is the second of two sent back to back, which waits in the request FIFO while
  // the first is served; the first is captured five cycles ahead of it and must return 0.
  task automatic timed_clamp_trial(int lane, int slot_offset, bit queued, output bit first, output bit second,
                                   output bit taken);
    int edge_cycle;
    int take;
    int capture;
    int start;
    int id;
    int clamps;
    string what;
    first = 1'b0;
    what = queued ? "queued capture" : "timed capture";
    capture = CAPTURE_CYCLES + (queued ? QUEUED_CAPTURE_CYCLES : 0);
    wait_all_responses();
    find_usable_edge(edge_cycle);
    align_periods(edge_cycle + capture + slot_offset - LATENCY - lane);
    take = edge_cycle;
    start = take + capture + slot_offset - LATENCY - lane;
    while (start < strobe_cycle + PERIOD_CYCLES || start < cycle + 12 || take < cycle + 12) begin
      take += PERIOD_CYCLES;
      start += PERIOD_CYCLES;
    end
    clamps = sat_clamp_count;
    clear_override();
    rail_part(lane, 1'b0, 1'b1, 1'b1);
    timed_request(take, queued ? TIMED_READ_PAIR : TIMED_READ, EVENT_PERIOD, start, id, taken);
    if (taken) begin
      if (queued) begin
        wait_response(id + 1);
        check_take(id, take, what);
        first = response_word[id + 1][1][ST_SATURATION];
        if (response_word[id][1][ST_SATURATION] !== 1'b0) begin
          fail($sformatf("%s: the read ahead, captured in clk cycle %0d, returned SATURATION", what,
                         take + CAPTURE_CYCLES));
        end
        if (request_take_cycle[id + 1] != take + 4 || request_take_position[id + 1] < 0.5) begin
          fail($sformatf("%s: second read taken in clk cycle %0d at %0.3f of the period, not by the edge after the first",
                         what, request_take_cycle[id + 1], request_take_position[id + 1]));
        end
      end else begin
        wait_response(id);
        check_take(id, take, what);
        first = response_word[id][1][ST_SATURATION];
      end
    end
    while (cycle < start + LATENCY + LANES + 1) begin
      @(posedge clk);
    end
    read_saturation(second, "status read after a clamped sample");
    if (taken) begin
      $display("%s in clk cycle %0d, clamped sample of lane %0d on the tx pins in cycle %0d: SATURATION read as %0d, then %0d",
               what, take + capture, lane, start + LATENCY + lane, first, second);
    end
    if (override_start != start) begin
      fail($sformatf("%s: clamped samples went into the period of cycle %0d, planned for %0d", what,
                     override_start, start));
    end
    check_clamps(clamps, 1, start + LATENCY + lane, what);
  endtask

  // Reads captured in the cycle that the specification gives. Around an expected strobe the parity turns
  // there, and after a strobe that restarts the frame one cycle later. A read captured in a clamped sample's
  // tx slot must return SATURATION and clear it, and one captured in the cycle before must miss it and leave
  // it set, in the first and the last lanes, and for a read that waits behind another in lane 2.
  task automatic saturation_capture_cycle();
    int result;
    bit first;
    bit second;
    bit taken;
    bit queued;
    int lane;
    string what;
    expected_strobe_capture();

    for (int delay = 1; delay <= 2; delay++) begin
      result = -1;
      for (int attempt = 0; attempt < 3 && result < 0; attempt++) begin
        restart_trial(delay, result);
      end
      if (result != delay - 1) begin
        fail($sformatf("capture %0d cycles after a strobe that restarts the frame: %s parity, expected the %s one",
                       delay, (result == 1) ? "new" : ((result == 0) ? "old" : "no read of the"),
                       (delay == 2) ? "new" : "old"));
      end
    end

    for (int test = 0; test < 6; test++) begin
      lane = (test < 2) ? test : ((test < 4) ? LANES - 4 + test : 2);
      queued = test >= 4;
      what = queued ? "queued capture" : "capture";
      taken = 1'b0;
      for (int attempt = 0; attempt < 3 && !taken; attempt++) begin
        timed_clamp_trial(lane, test % 2, queued, first, second, taken);
      end
      if (!taken) begin
        fail($sformatf("timed capture: no usable fabric_clk edge for lane %0d in three trials", lane));
      end else if (test % 2 == 0 && (!first || second)) begin
        fail($sformatf("%s in the tx slot of a clamped sample in lane %0d: SATURATION read as %0d, then %0d; expected 1, then 0",
                       what, lane, first, second));
      end else if (test % 2 == 1 && (first || !second)) begin
        fail($sformatf("%s one cycle before the tx slot of a clamped sample in lane %0d: SATURATION read as %0d, then %0d; expected 0, then 1",
                       what, lane, first, second));
      end
    end
  endtask

  // Clamped samples of periods that are not forwarded: forwarding off, muted by a strobe, cut by a strobe
  task automatic saturation_not_forwarded();
    int id;
    int start;
    int clamps;
    int symbol;
    expect_code(send_command(command_from_now(2, SAT_FINE, 1'b1, 1'b0)), CODE_OK, "forwarding off");
    expect_code(send_command(command_from_now(3, SAT_FINE, 1'b1, 1'b1)), CODE_OK, "forwarding on");
    symbol = model_symbol + 2;
    wait_all_responses();

    // The last forwarded period clamps in the last lane, whose flag then stays at the head of the output
    // chain while nothing is sent. It sets the bit once.
    wait_position(symbol - 1, model_symbol_length - 2);
    clamps = sat_clamp_count;
    clear_override();
    rail_part(LANES - 1, 1'b0, 1'b1, 1'b1);
    send_period(start);
    check_clamps(clamps, 1, start + LATENCY + LANES - 1, "clamped sample in the last lane of the last forwarded period");
    wait_position(symbol, 2);
    expect_saturation(1'b1, "clamped sample in the last lane of the last forwarded period");
    expect_saturation(1'b0, "forwarding off after a clamped sample in the last lane");
    clamps = sat_clamp_count;
    clear_override();
    rail_part(0, 1'b0, 1'b1, 1'b1);
    rail_part(4, 1'b1, 1'b0, 1'b1);
    send_period(start);
    clear_override();
    rail_part(LANES - 1, 1'b1, 1'b1, 1'b1);
    send_period(start);
    if (state_forward) begin
      fail("reference forwards in the symbol meant to have forwarding off");
    end
    check_clamps(clamps, 0, 0, "clamped samples with forwarding off");
    expect_saturation(1'b0, "clamped samples with forwarding off");
    wait_position(symbol + 1, 2);

    // A strobe at phase 0 in mid-symbol mutes its own period.
    clamps = sat_clamp_count;
    clear_override();
    rail_part(0, 1'b0, 1'b1, 1'b1);
    rail_part(3, 1'b1, 1'b0, 1'b1);
    rail_part(LANES - 3, 1'b0, 1'b0, 1'b1);
    while (grid_phase != 5) begin
      @(posedge clk);
    end
    strobe_phase = 0;
    strobe_request = 1'b1;
    send_period(start);
    if (strobe_request || !sticky_strobe) begin
      fail("the strobe meant to mute a period with clamped samples did not come");
    end
    check_clamps(clamps, 0, 0, "clamped samples in a period muted by a strobe");
    wait_periods(3);
    expect_saturation(1'b0, "clamped samples in a period muted by a strobe");

    // A strobe at phase 4 cuts the period whose slots 0 to 3 would clamp lanes 0 to 2.
    clamps = sat_clamp_count;
    clear_override();
    for (int slot = 0; slot < 4; slot++) begin
      set_part(slot, 1'b0, 2047);
    end
    while (grid_phase != 5) begin
      @(posedge clk);
    end
    strobe_phase = 4;
    strobe_request = 1'b1;
    next_period(start);
    while (strobe_request) begin
      @(posedge clk);
    end
    wait_periods(4);
    check_clamps(clamps, 0, 0, "clamped samples in a period cut by a strobe");
    expect_saturation(1'b0, "clamped samples in a period cut by a strobe");
  endtask

  task automatic run_saturation();
    int id;
    int start;
    int clamps;
    rx_mode = RX_PATTERN;
    sender_gap_percent = 0;
    ready_mode = READY_HIGH;
    load_config(SAT_DOUBLE, 3, 0);
    load_config(SAT_FINE, 4, 6);
    wait_all_responses();

    // Before the first strobe nothing is forwarded, so samples that clamp at twice the identity set nothing.
    clear_override();
    set_part(0, 1'b0, 2047);
    set_part(LANES - 1, 1'b1, -2048);
    send_period(start);
    wait_periods(2);
    expect_saturation(1'b0, "clamping samples before the first strobe");

    // Both shift copies of every lane hold 0, the shift of configuration 0, and no other shift has been read
    // since power-up. The compute reset opens the decode gates through their reset term alone, and the
    // first periods after it, at shift 0, are checked against the reference.
    compute_reset_pulse(-1, 8);
    id = send_reg_write(REG_SYM_PERIODS, 48);
    id = send_reg_write(REG_SYM_LONG_PERIODS, 24);
    id = send_reg_write(REG_FRAME_SYMS, 1000);
    expect_code(send_command(command_word(0, SAT_DOUBLE, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_OK, "shift 0 for symbol 0");
    expect_code(send_command(command_word(1, SAT_FINE, 1'b1, 1'b1, 1'b0, 0, 1'b0)), CODE_OK, "shift 6 from symbol 1");
    wait_all_responses();
    issue_strobe(0);
    wait_periods(12);
    rx_small = 1'b1;
    wait_periods(4);
    expect_saturation(1'b1, "clamped samples at shift 0");
    expect_saturation(1'b0, "read after the one that returned SATURATION");

    wait_position(1, 2);
    saturation_full_scale();
    saturation_lanes();
    saturation_not_forwarded();

    // A compute reset clears the bit.
    wait_periods(2);
    clamps = sat_clamp_count;
    clear_override();
    rail_part(2, 1'b1, 1'b1, 1'b1);
    send_period(start);
    check_clamps(clamps, 1, start + LATENCY + 2, "clamped sample before a compute reset");
    compute_reset_pulse(-1, 8);
    expect_saturation(1'b0, "after a compute reset");

    // Frames of one symbol of eight periods, each started by an expected strobe, for the timed reads
    id = send_reg_write(REG_SYM_PERIODS, ANCHOR_PERIODS);
    id = send_reg_write(REG_SYM_LONG_PERIODS, ANCHOR_PERIODS);
    id = send_reg_write(REG_FRAME_SYMS, 1);
    expect_code(send_command(command_word(0, SAT_FINE, 1'b0, 1'b1, 1'b0, 0, 1'b0)), CODE_OK, "forwarding in one-symbol frames");
    wait_all_responses();
    auto_frame_strobe = 1'b1;
    issue_strobe(0);
    wait_periods(2);
    saturation_capture_cycle();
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
        reset_both();
        run_ssb_clear_update();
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
        reset_both();
        run_test_mode_release();
        reset_both();
        run_link_reset();
      end
      "abort": run_abort();
      "codebook": begin
        // Below eight lanes the engine drops the upper lanes of every codebook word and never reads the upper rows.
        if (LANES < 8) begin
          run_case("upper_lanes");
          reset_both();
        end
        run_codebook();
        reset_both();
        run_shift_table();
      end
      "boundary": begin
        run_case("scheduler");
        reset_both();
        run_boundary();
        reset_both();
        run_restart();
        reset_both();
        run_first_strobe();
        reset_both();
        run_long_symbols();
      end
      // Outside the twelve runs: the first-strobe tests alone. In the boundary run a fault at the first
      // strobe fails the scheduler case first and reaches the error limit there.
      "first_strobe": run_first_strobe();
      // Also outside them: the fabric reset sweep of the resets run alone.
      "link_reset": run_link_reset();
      "saturation": run_saturation();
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
