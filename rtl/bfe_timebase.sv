// Sample-period timebase, counting phase, period, symbol and frame parity from the frame strobe.
// We count in rx time, in which a cycle has the pin phase of the beat held by the rx
// port register, so the cycle with rx_strobe is phase 0 of the new period. The period
// and symbol counters advance at the end of phase 8, and an unexpected strobe reloads
// them at the end of its own phase-0 cycle.
module bfe_timebase #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        rx_strobe,
  input  logic        rx_donor_beat,
  input  logic        rx_access_beat,
  input  logic        rx_forward,
  input  logic        rx_direction,
  input  logic [10:0] sym_periods,
  input  logic [10:0] sym_long_periods,
  input  logic [6:0]  half_subframe_syms,
  input  logic [10:0] frame_syms,
  output logic [3:0]  rx_phase,
  output logic        period_end,
  output logic        mute,
  output logic        cancel,
  output logic        locked,
  output logic        frame_parity,
  output logic [10:0] current_symbol,
  output logic [10:0] next_symbol,
  output logic        next_parity,
  output logic        evaluate,
  output logic        symbol_start,
  output logic        frame_start,
  output logic        period_start,
  output logic [3:0]  donor_sample_slot,
  output logic        donor_sample_valid,
  output logic        strobe_error,
  output logic        donor_pattern_error,
  output logic        access_pattern_error
);

  // Phase
  // count_q is the phase that the next beat takes if no strobe intervenes.
  logic [3:0] count_q;
  logic       locked_q;

  assign rx_phase = rx_strobe ? 4'd0 : count_q;
  assign period_end = (rx_phase == 4'd8);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else if (period_end) begin
      count_q <= '0;
    end else begin
      count_q <= rx_phase + 4'd1;
    end
  end

  // Strobe rules
  logic new_frame_q;
  logic expected;
  logic first_strobe;

  assign expected = locked_q & (count_q == 4'd0) & new_frame_q;
  assign first_strobe = rx_strobe & ~locked_q;
  assign mute = rx_strobe & ~expected;
  assign cancel = rx_strobe & locked_q & (count_q != 4'd0);
  assign locked = locked_q | rx_strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked_q <= 1'b0;
    end else if (rx_strobe) begin
      locked_q <= 1'b1;
    end
  end

  // Period, symbol and parity
  logic [10:0] period_q;
  logic [10:0] length_q;
  logic [10:0] symbol_q;
  logic        parity_q;
  logic        last_period;
  logic        last_symbol;
  logic [10:0] following_symbol;
  logic        following_long;
  logic        restart_parity;
  logic [10:0] boundary_symbol_q;
  logic        boundary_wrap_q;

  assign last_period = (12'(period_q) + 12'd1 >= 12'(length_q));
  assign last_symbol = (12'(symbol_q) + 12'd1 >= 12'(frame_syms));
  assign following_symbol = last_symbol ? 11'd0 : symbol_q + 11'd1;
  assign restart_parity = first_strobe ? 1'b0 : ~parity_q;

  // Long symbols
  // The coming symbol is long when its index is a multiple of HALF_SUBFRAME_SYMS. The
  // remainder is found by restoring division, two quotient bits a cycle, between the
  // boundary's evaluation and the boundary: the evaluation loads the coming symbol's
  // index and HALF_SUBFRAME_SYMS, six steps follow, and the boundary, eight cycles after
  // the evaluation, takes the result. A strobe that was not expected makes symbol 0,
  // which is long, without it.
  logic [11:0] divide_dividend_q;
  logic [6:0]  divide_divisor_q;
  logic [7:0]  divide_remainder_q;
  logic [2:0]  divide_steps_q;
  logic [7:0]  divide_first;
  logic [7:0]  divide_second;

  function automatic logic [7:0] divide_step(input logic [7:0] remainder, input logic dividend_bit,
                                             input logic [6:0] divisor);
    logic [8:0] shifted;
    shifted = {remainder, dividend_bit};
    return (shifted >= {2'b00, divisor}) ? 8'(shifted - {2'b00, divisor}) : shifted[7:0];
  endfunction

  assign divide_first = divide_step(divide_remainder_q, divide_dividend_q[11], divide_divisor_q);
  assign divide_second = divide_step(divide_first, divide_dividend_q[10], divide_divisor_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_steps_q <= '0;
      divide_remainder_q <= '0;
    end else if (evaluate) begin
      divide_steps_q <= 3'd6;
      divide_remainder_q <= '0;
    end else if (divide_steps_q != 3'd0) begin
      divide_steps_q <= divide_steps_q - 3'd1;
      divide_remainder_q <= divide_second;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      divide_dividend_q <= {1'b0, next_symbol};
      divide_divisor_q <= half_subframe_syms;
    end else if (divide_steps_q != 3'd0) begin
      divide_dividend_q <= {divide_dividend_q[9:0], 2'b00};
    end
  end

  assign following_long = (divide_remainder_q == 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      period_q <= '0;
      length_q <= '0;
      symbol_q <= '0;
      parity_q <= 1'b0;
      new_frame_q <= 1'b0;
    end else if (mute) begin
      period_q <= '0;
      length_q <= sym_long_periods;
      symbol_q <= '0;
      parity_q <= restart_parity;
      new_frame_q <= 1'b0;
    end else if (period_end && locked_q) begin
      if (last_period) begin
        period_q <= '0;
        length_q <= following_long ? sym_long_periods : sym_periods;
        symbol_q <= boundary_symbol_q;
        parity_q <= parity_q ^ boundary_wrap_q;
        new_frame_q <= boundary_wrap_q;
      end else begin
        period_q <= period_q + 11'd1;
        new_frame_q <= 1'b0;
      end
    end
  end

  assign frame_parity = parity_q;
  assign current_symbol = symbol_q;

  // Boundary evaluation
  // evaluate fires in phase 0 of the last period of a symbol, or of the period of an
  // unexpected strobe, eight cycles before the sequencer samples the scheduler state
  // for the new symbol. In the cycle of an unexpected strobe the counters still hold
  // the old period, so the boundary is given directly as symbol 0 of the new frame.
  assign evaluate = (rx_phase == 4'd0) & (mute | (locked_q & last_period));
  assign next_symbol = mute ? 11'd0 : following_symbol;
  assign next_parity = mute ? restart_parity : parity_q ^ last_symbol;

  // The counters take the boundary as it was evaluated, so a FRAME_SYMS write in the
  // last eight cycles of a symbol cannot make them disagree with the scheduler.
  always_ff @(posedge clk) begin
    if (evaluate) begin
      boundary_symbol_q <= following_symbol;
      boundary_wrap_q <= last_symbol;
    end
  end

  // Boundary pulses
  // period_start, symbol_start and frame_start fire in the cycle in which donor_sample
  // holds slot 0 of the period, for natural and strobe-made boundaries alike. That is
  // one cycle after slot 0 was on the donor_rx pins.
  assign period_start = locked & (rx_phase == 4'd0);
  assign symbol_start = period_start & (mute | (period_q == 11'd0));
  assign frame_start = symbol_start & (mute | (symbol_q == 11'd0));

  assign donor_sample_slot = rx_phase;
  assign donor_sample_valid = locked & (rx_phase < 4'(LANES));

  // Status events
  logic strobe_error_q;
  logic donor_pattern_error_q;
  logic access_pattern_error_q;
  logic extra_slot;

  assign extra_slot = (rx_phase >= 4'(LANES));

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_error_q <= 1'b0;
      donor_pattern_error_q <= 1'b0;
      access_pattern_error_q <= 1'b0;
    end else begin
      strobe_error_q <= rx_strobe & locked_q & ~expected;
      donor_pattern_error_q <= locked & ((rx_donor_beat & extra_slot) | (rx_forward & ~rx_direction & ~rx_donor_beat));
      access_pattern_error_q <= locked & ((rx_access_beat & extra_slot) | (rx_forward & rx_direction & ~rx_access_beat));
    end
  end

  assign strobe_error = strobe_error_q;
  assign donor_pattern_error = donor_pattern_error_q;
  assign access_pattern_error = access_pattern_error_q;

endmodule
