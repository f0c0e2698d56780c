// Command scheduler: a 64-entry circular queue in one SRAM macro.
// The head command is kept in a register ahead of time. During a symbol we sweep the
// queue: a head whose time is at or before the current symbol is dropped, one every
// two cycles, so at the boundary the head is due or lies in the future. At each
// `evaluate` we compare the head with the coming boundary, apply it and pop it when
// it is due, or drop it when it is late, and then examine the next one. The queue port
// serves reads first, and a push is written only while no head is being examined.
module bfe_scheduler (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        locked,
  input  logic [10:0] current_symbol,
  input  logic        current_parity,
  input  logic        symbol_start,
  input  logic [10:0] next_symbol,
  input  logic        next_parity,
  input  logic        evaluate,
  input  logic        unexpected,
  input  logic [10:0] frame_syms,

  input  logic        push_request,
  input  logic [27:0] push_command,
  output logic        push_done,
  output logic        push_refused,

  output logic [6:0]  state_config,
  output logic        state_direction,
  output logic        state_forward,
  output logic        ssb_open,
  output logic [5:0]  ssb_index,
  output logic        command_late,
  output logic [6:0]  queue_count
);

  // The state must settle within 7 cycles of `evaluate`, and it is written one
  // cycle after the apply decision, so the last cycle that may apply is 6. At a
  // boundary that the timebase did not expect, the first strobe after reset
  // included, the strobe's own period is muted, and a command due there applies
  // whenever the examination reaches it, from the first period that samples the
  // state after it.
  localparam logic [2:0] LAST_APPLY_AGE = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    EXAMINE,
    ACT
  } phase_t;

  phase_t phase_q;

  logic [5:0]  head_q;
  logic [5:0]  head_next_q;
  logic [5:0]  tail_q;
  logic [6:0]  count_q;
  logic        count_above_one_q;

  logic [27:0] head_word_q;
  logic        head_loaded_q;
  logic        read_returning_q;
  logic        head_ready;

  logic [10:0] boundary_symbol_q;
  logic        boundary_parity_q;
  logic        boundary_restart_q;
  logic [2:0]  boundary_age_q;
  logic        decision_apply_q;
  logic        decision_late_q;

  logic        sweep_q;
  logic        head_checked_q;
  logic        symbol_start_q;

  logic        take_evaluate;
  logic        take_sweep;

  logic [10:0] compare_symbol;
  logic        compare_parity;
  logic        stored_on_time;
  logic        stored_late;
  logic        returning_on_time;
  logic        returning_late;
  logic        head_on_time;
  logic        head_late;

  logic        apply;
  logic        drop;
  logic        pop;
  logic        full;
  logic        read_needed;
  logic        push_go;
  logic        push_write;

  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [27:0] ram_read_data;

  // queue macro
  bfe_sram_64x28 u_queue (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (push_command),
    .read_data  (ram_read_data)
  );

  // Unsigned a < b as a parallel prefix over the bits, so that a late operand
  // (the queue macro's read data) passes few gate levels. A ripple compare after
  // the macro's access did not fit the period at the slow corner.
  function automatic logic symbol_below(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] below;
    logic [10:0] equal;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      below[bit_index] = ~a[bit_index] & b[bit_index];
      equal[bit_index] = ~(a[bit_index] ^ b[bit_index]);
    end
    for (int span = 1; span < 11; span = span * 2) begin
      for (int bit_index = 10; bit_index >= span; bit_index--) begin
        below[bit_index] = below[bit_index] | (equal[bit_index] & below[bit_index - span]);
        equal[bit_index] = equal[bit_index] & equal[bit_index - span];
      end
    end
    return below[10];
  endfunction

  // Command time against the boundary time, both below FRAME_SYMS: with equal
  // parities the command is late when its symbol is below the boundary's, and
  // with different parities when it is at or above it. A sweep compares with the
  // current symbol instead, so there a command for that symbol is late too.
  function automatic logic [1:0] decide(input logic [10:0] symbol, input logic parity,
                                        input logic [10:0] compare, input logic compare_odd,
                                        input logic [10:0] frame_length, input logic sweep);
    logic in_frame;
    logic same_parity;
    logic equal;
    logic passed;
    in_frame = symbol_below(symbol, frame_length);
    same_parity = parity == compare_odd;
    equal = symbol == compare;
    passed = symbol_below(symbol, compare) | (sweep & equal);
    decide[1] = ~in_frame | (same_parity ? passed : ~passed);
    decide[0] = ~sweep & in_frame & same_parity & equal;
  endfunction

  // head command
  // The returning read and the stored head are judged side by side, and the
  // choice between them is the last gate ahead of the decision registers.
  assign head_ready = head_loaded_q | read_returning_q;
  assign compare_symbol = sweep_q ? current_symbol : boundary_symbol_q;
  assign compare_parity = sweep_q ? current_parity : boundary_parity_q;
  assign {stored_late, stored_on_time} = decide(head_word_q[10:0], head_word_q[27], compare_symbol,
                                                compare_parity, frame_syms, sweep_q);
  assign {returning_late, returning_on_time} = decide(ram_read_data[10:0], ram_read_data[27], compare_symbol,
                                                      compare_parity, frame_syms, sweep_q);
  assign head_on_time = read_returning_q ? returning_on_time : stored_on_time;
  assign head_late = read_returning_q ? returning_late : stored_late;

  // A sweep starts on a head that has not been compared with the current symbol,
  // while no boundary is being examined.
  assign take_evaluate = evaluate & locked;
  assign take_sweep = (phase_q == IDLE) & locked & head_ready & ~head_checked_q & ~take_evaluate;

  // pops
  assign apply = (phase_q == ACT) & ~sweep_q & decision_apply_q
                 & ((boundary_age_q <= LAST_APPLY_AGE) | boundary_restart_q);
  assign drop = (phase_q == ACT) & decision_late_q;
  assign pop = apply | drop;

  // port arbitration, reads first
  assign full = count_q == 7'd64;
  assign read_needed = pop ? count_above_one_q : ((count_q != 7'd0) & ~head_loaded_q & ~read_returning_q);
  assign push_go = push_request & ~push_done & (phase_q == IDLE) & ~take_evaluate & ~read_needed;
  assign push_write = push_go & ~full;

  assign ram_enable = (read_needed | push_write) & ~reset;
  assign ram_write = ~read_needed;
  assign ram_address = read_needed ? (pop ? head_next_q : head_q) : tail_q;

  // queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      head_next_q <= 6'd1;
      tail_q <= '0;
      count_q <= '0;
      count_above_one_q <= 1'b0;
      head_loaded_q <= 1'b0;
      read_returning_q <= 1'b0;
    end else begin
      read_returning_q <= read_needed;
      if (pop) begin
        head_q <= head_next_q;
        head_next_q <= head_next_q + 6'd1;
        head_loaded_q <= 1'b0;
      end else if (read_returning_q) begin
        head_loaded_q <= 1'b1;
      end
      if (push_write) begin
        tail_q <= tail_q + 6'd1;
      end
      if (push_write & ~pop) begin
        count_q <= count_q + 7'd1;
        count_above_one_q <= count_q >= 7'd1;
      end else if (pop & ~push_write) begin
        count_q <= count_q - 7'd1;
        count_above_one_q <= count_q >= 7'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning_q) begin
      head_word_q <= ram_read_data;
    end
  end

  // push acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      push_done <= 1'b0;
      push_refused <= 1'b0;
    end else begin
      push_done <= push_go;
      push_refused <= push_go & full;
    end
  end

  // boundary examination and sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= IDLE;
      sweep_q <= 1'b0;
      boundary_age_q <= '0;
    end else begin
      if (phase_q != IDLE && boundary_age_q != 3'd7) begin
        boundary_age_q <= boundary_age_q + 3'd1;
      end

      case (phase_q)
        IDLE: begin
          if (take_sweep) begin
            phase_q <= EXAMINE;
            sweep_q <= 1'b1;
          end
        end
        EXAMINE: begin
          if (count_q == 7'd0) begin
            phase_q <= IDLE;
          end else if (head_ready) begin
            phase_q <= ACT;
          end
        end
        ACT: begin
          if (drop) begin
            phase_q <= EXAMINE;
          end else begin
            phase_q <= IDLE;
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase

      if (take_evaluate) begin
        phase_q <= EXAMINE;
        sweep_q <= 1'b0;
        boundary_age_q <= 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_evaluate) begin
      boundary_symbol_q <= next_symbol;
      boundary_parity_q <= next_parity;
      boundary_restart_q <= unexpected;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == EXAMINE) begin
      decision_apply_q <= head_on_time;
      decision_late_q <= head_late;
    end
  end

  // A head stays checked until it changes or a new symbol begins. A decision made
  // in the cycle of a symbol start compared with the old symbol, so the cycle after
  // it clears the flag too.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_checked_q <= 1'b0;
      symbol_start_q <= 1'b0;
    end else begin
      symbol_start_q <= symbol_start;
      if (symbol_start | symbol_start_q | pop | read_returning_q) begin
        head_checked_q <= 1'b0;
      end else if ((phase_q == ACT) & sweep_q) begin
        head_checked_q <= 1'b1;
      end
    end
  end

  // state and events
  always_ff @(posedge clk) begin
    if (reset) begin
      state_config <= '0;
      state_direction <= 1'b0;
      state_forward <= 1'b0;
      ssb_open <= 1'b0;
      ssb_index <= '0;
      command_late <= 1'b0;
    end else begin
      ssb_open <= 1'b0;
      command_late <= drop;
      if (apply) begin
        state_config <= head_word_q[17:11];
        state_direction <= head_word_q[18];
        state_forward <= head_word_q[19];
        ssb_open <= head_word_q[20];
        if (head_word_q[20]) begin
          ssb_index <= head_word_q[26:21];
        end
      end
    end
  end

  assign queue_count = count_q;

endmodule
