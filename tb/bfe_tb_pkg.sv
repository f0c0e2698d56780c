// Packet fields, lane arithmetic and random numbers for the larches_bfe testbench

// Lane count of the top under test: 8 for larches_bfe, 6 for larches_bfe6
`ifndef BFE_LANES
`define BFE_LANES 8
`endif

package bfe_tb_pkg;

  localparam int LANES = `BFE_LANES;
  localparam int PERIOD_CYCLES = 9;
  localparam int LATENCY = 16;

  // opcodes
  localparam logic [3:0] OP_REG_WRITE = 4'h1;
  localparam logic [3:0] OP_REG_READ = 4'h2;
  localparam logic [3:0] OP_CODEBOOK_WRITE = 4'h3;
  localparam logic [3:0] OP_SHIFT_WRITE = 4'h4;
  localparam logic [3:0] OP_COMMAND_PUSH = 4'h5;
  localparam logic [3:0] OP_SSB_READ = 4'h6;
  localparam logic [3:0] OP_STATUS_READ = 4'h7;

  // response codes
  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_BAD_OPCODE = 4'd1;
  localparam logic [3:0] CODE_BAD_LENGTH = 4'd2;
  localparam logic [3:0] CODE_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] CODE_BAD_VALUE = 4'd4;
  localparam logic [3:0] CODE_QUEUE_FULL = 4'd5;
  localparam logic [3:0] CODE_ABORTED = 4'd6;

  localparam logic [31:0] ABORTED_WORD = 32'h0000_0006;

  // registers
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_SYM_PERIODS = 16'h001;
  localparam logic [15:0] REG_SYM_LONG_PERIODS = 16'h002;
  localparam logic [15:0] REG_HALF_SUBFRAME_SYMS = 16'h003;
  localparam logic [15:0] REG_FRAME_SYMS = 16'h004;
  localparam logic [15:0] REG_SSB_CONTROL = 16'h005;
  localparam logic [15:0] REG_SSB_OFFSET = 16'h006;
  localparam logic [15:0] REG_SSB_CLEAR = 16'h007;
  localparam logic [15:0] REG_TIME = 16'h008;

  localparam logic [31:0] ID_VALUE = {16'h4C42, 8'd2, 4'd0, 4'(LANES)};

  // status bits
  localparam int ST_LOCKED = 0;
  localparam int ST_FRAME_PARITY = 1;
  localparam int ST_FORWARDING = 2;
  localparam int ST_DIRECTION = 3;
  localparam int ST_SSB_WINDOW_OPEN = 4;
  localparam int ST_STROBE_ERROR = 8;
  localparam int ST_DONOR_PATTERN_ERROR = 9;
  localparam int ST_ACCESS_PATTERN_ERROR = 10;
  localparam int ST_COMMAND_LATE = 11;
  localparam int ST_SSB_WINDOW_OVERLAP = 12;
  localparam int ST_SATURATION = 13;

  function automatic logic [31:0] request_header(logic [3:0] opcode, logic [3:0] length, logic [7:0] tag,
                                                 logic [15:0] address);
    return {opcode, length, tag, address};
  endfunction

  function automatic logic [31:0] response_header(logic [3:0] opcode, logic [3:0] count, logic [7:0] tag,
                                                  logic [3:0] code);
    return {opcode, count, tag, 12'h000, code};
  endfunction

  function automatic logic [27:0] command_word(int symbol, int config_index, bit direction, bit forward,
                                               bit ssb_window, int ssb_index, bit parity);
    logic [27:0] word;
    word[10:0] = 11'(symbol);
    word[17:11] = 7'(config_index);
    word[18] = direction;
    word[19] = forward;
    word[20] = ssb_window;
    word[26:21] = 6'(ssb_index);
    word[27] = parity;
    return word;
  endfunction

  // Arithmetic shift right by 0 to 12 with round half to even
  function automatic int round_half_even(int value, int shift);
    int quotient;
    int remainder;
    int half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 1 << (shift - 1);
    if (remainder > half) begin
      return quotient + 1;
    end
    if (remainder == half) begin
      return quotient + (quotient & 1);
    end
    return quotient;
  endfunction

  // Saturation changes the rounded part when it lies outside -2048 to 2047
  function automatic bit part_clamped(int value, int shift);
    int rounded;
    rounded = round_half_even(value, shift);
    return rounded > 2047 || rounded < -2048;
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  // One output sample of one lane: sum over slots of weight times sample, then shift, round, saturate.
  // clamped tells whether saturation changed I or Q.
  function automatic logic [23:0] beam_sample(logic [23:0] samples [LANES], logic [127:0] weights [LANES],
                                              int lane, int shift, output bit clamped);
    int sum_i;
    int sum_q;
    int xi;
    int xq;
    int wi;
    int wq;
    logic [11:0] out_i;
    logic [11:0] out_q;
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < LANES; j++) begin
      xi = int'(signed'(samples[j][23:12]));
      xq = int'(signed'(samples[j][11:0]));
      wi = int'(signed'(weights[j][16 * lane + 8 +: 8]));
      wq = int'(signed'(weights[j][16 * lane +: 8]));
      sum_i += xi * wi - xq * wq;
      sum_q += xi * wq + xq * wi;
    end
    out_i = 12'(saturate12(round_half_even(sum_i, shift)));
    out_q = 12'(saturate12(round_half_even(sum_q, shift)));
    clamped = part_clamped(sum_i, shift) || part_clamped(sum_q, shift);
    return {out_i, out_q};
  endfunction

  // xorshift32, so that every simulator draws the same numbers
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h2545_F491 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

endpackage
