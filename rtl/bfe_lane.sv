// Beamforming lane, one complex multiply-accumulate over the slots of a period.
// Each slot's sample is multiplied by the lane's weight for that slot. mul_a forms the
// partial products of the four real products and reduces each to three rows, mul_b
// reduces the rows of each complex part to carry-save form, and the accumulator adds
// one carry-save product a cycle, starting again at slot 0. result shifts, rounds half
// to even and saturates, and the output chain carries the result toward the tx port.
module bfe_lane #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic [23:0] trunk_sample,
  input  logic [15:0] weight_low,
  input  logic [15:0] weight_high,
  input  logic [1:0]  weight_select,
  input  logic        lane_enable,
  input  logic        lane_first,
  input  logic        mul_a_enable,
  input  logic        mul_b_enable,
  input  logic        acc_enable,
  input  logic        result_enable,
  input  logic [1:0][3:0] result_shift,
  input  logic        chain_enable,
  input  logic [23:0] chain_in,
  output logic [23:0] chain_out
);

  // The carry-save parts carry known offsets (see mul_b below). Starting the
  // accumulator from minus LANES times the offset leaves the exact sum after the
  // period's last slot.
  localparam logic [23:0] PRODUCT_OFFSET = 24'd522240;
  localparam logic [23:0] REAL_OFFSET = 24'h2FFFFD;
  localparam logic [23:0] IMAG_OFFSET = 24'd2 * PRODUCT_OFFSET;
  localparam logic [23:0] REAL_START = 24'd0 - 24'(LANES) * REAL_OFFSET;
  localparam logic [23:0] IMAG_START = 24'd0 - 24'(LANES) * IMAG_OFFSET;

  function automatic logic [22:0] csa_sum(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [22:0] csa_carry(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    return {(a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0]), 1'b0};
  endfunction

  // Signed 12 x 8 product as nine rows of unsigned bits whose sum is the product
  // plus PRODUCT_OFFSET. Sign bits are inverted so no row needs sign extension.
  // Three levels of 3:2 compressors leave three rows, all below 2^20. Only the bits
  // that the row shape can set are returned: sum 18:0, carry 17:4, early carry 19:7.
  function automatic logic [45:0] product_rows(input logic [11:0] x, input logic [7:0] w);
    logic [8:0][22:0] row;
    logic [22:0] s1, c1, s2, c2, s3, c3, s4, c4, s5, c5, s6, c6;
    for (int i = 0; i < 7; i++) begin
      row[i] = 23'({~(x[11] & w[i]), x[10:0] & {11{w[i]}}}) << i;
    end
    row[7] = 23'({x[11] | ~w[7], ~x[10:0] & {11{w[7]}}}) << 7;
    row[8] = 23'(w[7]) << 7;

    s1 = csa_sum(row[0], row[1], row[2]);
    c1 = csa_carry(row[0], row[1], row[2]);
    s2 = csa_sum(row[3], row[4], row[5]);
    c2 = csa_carry(row[3], row[4], row[5]);
    s3 = csa_sum(row[6], row[7], row[8]);
    c3 = csa_carry(row[6], row[7], row[8]);

    s4 = csa_sum(s1, c1, s2);
    c4 = csa_carry(s1, c1, s2);
    s5 = csa_sum(c2, s3, c3);
    c5 = csa_carry(c2, s3, c3);

    s6 = csa_sum(s4, c4, s5);
    c6 = csa_carry(s4, c4, s5);
    return {c5[19:7], c6[17:4], s6[18:0]};
  endfunction

  // Three levels of 3:2 compressors over the six rows of a complex part
  function automatic logic [40:0] part_carry_save(input logic [5:0][22:0] rows);
    logic [22:0] s1, c1, s2, c2, s3, c3, s4, c4;
    s1 = csa_sum(rows[0], rows[1], rows[2]);
    c1 = csa_carry(rows[0], rows[1], rows[2]);
    s2 = csa_sum(rows[3], rows[4], rows[5]);
    c2 = csa_carry(rows[3], rows[4], rows[5]);
    s3 = csa_sum(s1, c1, s2);
    c3 = csa_carry(s1, c1, s2);
    s4 = csa_sum(s3, c3, c2);
    c4 = csa_carry(s3, c3, c2);
    return {c4[21:2], s4[20:0]};
  endfunction

  // Arithmetic shift right with round half to even, then saturation to 12 bits.
  // The increment is formed beside the rounding decision, so only a 2:1 select
  // follows it. Each shift copy serves one group of selects.
  function automatic logic [11:0] round_saturate(input logic [23:0] value, input logic [3:0] shift_bits,
                                                  input logic [3:0] shift_round, input logic [3:0] shift_range);
    logic [24:0] extended;
    logic [24:0] below;
    logic [23:0] low_part;
    logic [23:0] high_part;
    logic [11:0] incremented;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic        in_range;
    logic        at_top;
    extended = {value, 1'b0};
    below = (25'd1 << shift_round) - 25'd1;
    guard = extended[{1'b0, shift_round}];
    sticky = |(extended & below);
    low_part = 24'($signed(value) >>> shift_bits);
    high_part = 24'($signed(value) >>> shift_range);
    incremented = low_part[11:0] + 12'd1;
    round_up = guard & (sticky | low_part[0]);
    in_range = (high_part[23:11] == 13'h0000) | (high_part[23:11] == 13'h1FFF);
    at_top = ~low_part[11] & (&low_part[10:0]);
    if (!in_range) begin
      return high_part[23] ? 12'h800 : 12'h7FF;
    end
    if (round_up && at_top) begin
      return 12'h7FF;
    end
    return round_up ? incremented : low_part[11:0];
  endfunction

  // Stage clocks
  logic lane_clk;
  logic mul_a_clk;
  logic mul_b_clk;
  logic acc_clk;
  logic result_clk;
  logic chain_clk;

  bfe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable | reset),
    .scan_enable (scan_enable),
    .gated_clk   (lane_clk)
  );

  bfe_clock_gate u_mul_a_gate (
    .clk         (clk),
    .enable      (mul_a_enable | reset),
    .scan_enable (scan_enable),
    .gated_clk   (mul_a_clk)
  );

  bfe_clock_gate u_mul_b_gate (
    .clk         (clk),
    .enable      (mul_b_enable | reset),
    .scan_enable (scan_enable),
    .gated_clk   (mul_b_clk)
  );

  bfe_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable | reset),
    .scan_enable (scan_enable),
    .gated_clk   (acc_clk)
  );

  bfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable | reset),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  bfe_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_enable | reset),
    .scan_enable (scan_enable),
    .gated_clk   (chain_clk)
  );

  // Sample copies and weights
  logic [23:0] lane_x_real_q;
  logic [23:0] lane_x_imag_q;
  logic [15:0] lane_w_real_q;
  logic [15:0] lane_w_imag_q;
  logic        lane_x_first_q;
  logic [15:0] weight;

  assign weight[15:8] = weight_select[0] ? weight_high[15:8] : weight_low[15:8];
  assign weight[7:0] = weight_select[1] ? weight_high[7:0] : weight_low[7:0];

  always_ff @(posedge lane_clk) begin
    lane_x_real_q <= trunk_sample;
    lane_x_imag_q <= trunk_sample;
    lane_w_real_q <= weight;
    lane_w_imag_q <= weight;
    lane_x_first_q <= lane_first;
  end

  // Partial products to three rows
  // Products in order: xi*wi, xq*wq (real part), xi*wq, xq*wi (imaginary part)
  logic [3:0][18:0]      mul_a_sum_q;
  logic [3:0][17:4]      mul_a_carry_q;
  logic [3:0][19:7]      mul_a_early_carry_q;
  logic                  mul_a_first_q;
  logic [3:0][45:0]      product;

  assign product[0] = product_rows(lane_x_real_q[23:12], lane_w_real_q[15:8]);
  assign product[1] = product_rows(lane_x_real_q[11:0], lane_w_real_q[7:0]);
  assign product[2] = product_rows(lane_x_imag_q[23:12], lane_w_imag_q[7:0]);
  assign product[3] = product_rows(lane_x_imag_q[11:0], lane_w_imag_q[15:8]);

  always_ff @(posedge mul_a_clk) begin
    for (int p = 0; p < 4; p++) begin
      mul_a_sum_q[p] <= product[p][18:0];
      mul_a_carry_q[p] <= product[p][32:19];
      mul_a_early_carry_q[p] <= product[p][45:33];
    end
    mul_a_first_q <= lane_x_first_q;
  end

  // Complex parts in carry-save form
  // The real part subtracts xq*wq by inverting its three rows over 20 bits, so its
  // sum is the true part plus REAL_OFFSET. The imaginary sum carries twice
  // PRODUCT_OFFSET. Six rows below 2^20 keep both sums below 2^23.
  logic [20:0]      mul_b_real_sum_q;
  logic [21:2]      mul_b_real_carry_q;
  logic [20:0]      mul_b_imag_sum_q;
  logic [20:2]      mul_b_imag_carry_q;
  logic [3:0]       mul_b_first_q;
  logic [3:0][2:0][19:0] product_row;
  logic [5:0][22:0] real_rows;
  logic [5:0][22:0] imag_rows;
  logic [40:0]      real_part;
  logic [40:0]      imag_part;

  for (genvar p = 0; p < 4; p++) begin : g_product_row
    assign product_row[p][0] = 20'(mul_a_sum_q[p]);
    assign product_row[p][1] = 20'({mul_a_carry_q[p], 4'd0});
    assign product_row[p][2] = {mul_a_early_carry_q[p], 7'd0};
  end

  for (genvar r = 0; r < 3; r++) begin : g_part_row
    logic [19:0] negated;

    assign negated = ~product_row[1][r];
    assign real_rows[r] = 23'(product_row[0][r]);
    assign real_rows[3+r] = 23'(negated);
    assign imag_rows[r] = 23'(product_row[2][r]);
    assign imag_rows[3+r] = 23'(product_row[3][r]);
  end

  assign real_part = part_carry_save(real_rows);
  assign imag_part = part_carry_save(imag_rows);

  always_ff @(posedge mul_b_clk) begin
    mul_b_real_sum_q <= real_part[20:0];
    mul_b_real_carry_q <= real_part[40:21];
    mul_b_imag_sum_q <= imag_part[20:0];
    mul_b_imag_carry_q <= imag_part[39:21];
    mul_b_first_q <= {4{mul_a_first_q}};
  end

  // Accumulate, cleared by slot 0
  logic [23:0] acc_real_q;
  logic [23:0] acc_imag_q;
  logic [23:0] real_base;
  logic [23:0] imag_base;

  assign real_base[11:0] = mul_b_first_q[0] ? REAL_START[11:0] : acc_real_q[11:0];
  assign real_base[23:12] = mul_b_first_q[1] ? REAL_START[23:12] : acc_real_q[23:12];
  assign imag_base[11:0] = mul_b_first_q[2] ? IMAG_START[11:0] : acc_imag_q[11:0];
  assign imag_base[23:12] = mul_b_first_q[3] ? IMAG_START[23:12] : acc_imag_q[23:12];

  always_ff @(posedge acc_clk) begin
    acc_real_q <= real_base + 24'(mul_b_real_sum_q) + 24'({mul_b_real_carry_q, 2'd0});
    acc_imag_q <= imag_base + 24'(mul_b_imag_sum_q) + 24'({mul_b_imag_carry_q, 2'd0});
  end

  // Shift, round and saturate
  logic [1:0][2:0][3:0] round_shift_q;
  logic [23:0]          result_q;

  always_ff @(posedge clk) begin
    round_shift_q <= {{3{result_shift[1]}}, {3{result_shift[0]}}};
  end

  always_ff @(posedge result_clk) begin
    result_q <= {round_saturate(acc_real_q, round_shift_q[0][0], round_shift_q[0][1], round_shift_q[0][2]),
                 round_saturate(acc_imag_q, round_shift_q[1][0], round_shift_q[1][1], round_shift_q[1][2])};
  end

  // Output chain
  logic [1:0]  chain_load_q;
  logic [23:0] chain_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_load_q <= '0;
    end else begin
      chain_load_q <= {2{result_enable}};
    end
  end

  always_ff @(posedge chain_clk) begin
    chain_q[23:12] <= chain_load_q[0] ? result_q[23:12] : chain_in[23:12];
    chain_q[11:0] <= chain_load_q[1] ? result_q[11:0] : chain_in[11:0];
  end

  assign chain_out = chain_q;

endmodule
