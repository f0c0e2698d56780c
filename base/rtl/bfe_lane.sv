// Release 1.3 source at ec4bf47, kept to rebuild the base layers
// Beamforming lane, one complex multiply-accumulate over the slots of a period.
// mul_a forms the partial products of the four real products and reduces each complex
// part to four rows, and mul_b adds those rows into one binary word. The accumulator
// adds one word a cycle, starting at slot 0 from a value that also holds the rounding
// bias of the period's shift. result then only shifts, settles ties to even and
// saturates, with masks decoded from the shift one cycle earlier, and the output chain
// carries the result toward the tx port.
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

  // The complex parts carry known offsets (see mul_a below). Starting the
  // accumulator from minus LANES times the offset leaves the exact sum after the
  // period's last slot, plus the rounding bias.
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
  // The two top weight bits also feed the sign terms and row 8, so the upper half of
  // their rows takes a second copy of them (w_top) to keep each register under its
  // load limit.
  function automatic logic [45:0] product_rows(input logic [11:0] x, input logic [7:0] w,
                                               input logic [7:6] w_top);
    logic [8:0][22:0] row;
    logic [7:0]  w_upper;
    logic [22:0] s1, c1, s2, c2, s3, c3, s4, c4, s5, c5, s6, c6;
    w_upper = {w_top, w[5:0]};
    for (int i = 0; i < 7; i++) begin
      row[i] = 23'({~(x[11] & w_upper[i]), x[10:6] & {5{w_upper[i]}}, x[5:0] & {6{w[i]}}}) << i;
    end
    row[7] = 23'({x[11] | ~w_top[7], ~x[10:6] & {5{w_top[7]}}, ~x[5:0] & {6{w[7]}}}) << 7;
    row[8] = 23'(w_top[7]) << 7;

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

  // One level of 3:2 compressors takes the six rows of a complex part to four
  function automatic logic [3:0][22:0] part_rows(input logic [5:0][22:0] rows);
    return {csa_carry(rows[3], rows[4], rows[5]), csa_sum(rows[3], rows[4], rows[5]),
            csa_carry(rows[0], rows[1], rows[2]), csa_sum(rows[0], rows[1], rows[2])};
  endfunction

  // Arithmetic shift right with round half to even, then saturation to 12 bits.
  // The value already holds half an output step, so the shift rounds half up. A tie
  // (the bits shifted out all zero) is then settled to even by clearing bit 0, and
  // no carry is needed.
  function automatic logic [11:0] round_saturate(input logic [23:0] value, input logic [3:0] shift,
                                                  input logic [14:0] tie_mask, input logic tie_enable,
                                                  input logic [22:11] range_mask);
    logic [23:0] shifted;
    logic        tie;
    logic        out_of_range;
    shifted = 24'($signed(value) >>> shift);
    tie = tie_enable & ~|(value[14:0] & tie_mask);
    out_of_range = |((value[22:11] ^ {12{value[23]}}) & range_mask);
    if (out_of_range) begin
      return value[23] ? 12'h800 : 12'h7FF;
    end
    return {shifted[11:1], shifted[0] & ~tie};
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

  // Lane select
  // Each nibble of the weight has a true and an inverted select register, so no select
  // register drives more than eight pins however the 2:1 maps. They are loaded a cycle
  // after the codebook's copy, still ahead of the first read data. Their clock opens
  // only when the codebook's copy differs from the one held.
  logic [3:0][1:0] lane_w_select_q;
  logic [15:0]     weight;
  logic            select_change;
  logic            select_clk;

  assign select_change = weight_select != {lane_w_select_q[0][0], lane_w_select_q[2][0]};

  bfe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_change | reset),
    .scan_enable (scan_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int n = 0; n < 4; n++) begin
      lane_w_select_q[n] <= {~weight_select[(n < 2) ? 1 : 0], weight_select[(n < 2) ? 1 : 0]};
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_weight
    assign weight[4*n+3:4*n] = (weight_high[4*n+3:4*n] & {4{lane_w_select_q[n][0]}})
                             | (weight_low[4*n+3:4*n] & {4{lane_w_select_q[n][1]}});
  end

  // Sample copies and weights
  // Each weight copy feeds one pair of real products. Bits 15:14 and 7:6 have a
  // second copy for the upper half of their partial-product rows.
  logic [23:0]     lane_x_real_q;
  logic [23:0]     lane_x_imag_q;
  logic [15:0]     lane_w_real_q;
  logic [15:0]     lane_w_imag_q;
  logic [1:0][7:6] lane_w_real_top_q;
  logic [1:0][7:6] lane_w_imag_top_q;
  logic            lane_x_first_q;

  always_ff @(posedge lane_clk) begin
    lane_x_real_q <= trunk_sample;
    lane_x_imag_q <= trunk_sample;
    lane_w_real_q <= weight;
    lane_w_imag_q <= weight;
    lane_w_real_top_q <= {weight[15:14], weight[7:6]};
    lane_w_imag_top_q <= {weight[15:14], weight[7:6]};
    lane_x_first_q <= lane_first;
  end

  // Partial products to four rows a complex part
  // Products in order: xi*wi, xq*wq (real part), xi*wq, xq*wi (imaginary part). Each
  // product is reduced to three rows, and one more level of compressors takes the six
  // rows of each complex part down to four. The real part subtracts xq*wq by inverting
  // its three rows over 20 bits, so its sum is the true part plus REAL_OFFSET. The
  // imaginary sum carries twice PRODUCT_OFFSET. Six rows below 2^20 keep both sums
  // below 2^23.
  logic [1:0][19:0]      mul_a_real_sum_q;
  logic [1:0][18:5]      mul_a_real_carry_q;
  logic [1:0][19:0]      mul_a_imag_sum_q;
  logic [1:0][18:5]      mul_a_imag_carry_q;
  logic [3:0][22:0]      real_part_rows;
  logic [3:0][22:0]      imag_part_rows;
  logic                  mul_a_first_q;
  logic [3:0][45:0]      product;
  logic [3:0][2:0][19:0] product_row;
  logic [5:0][22:0]      real_rows;
  logic [5:0][22:0]      imag_rows;

  assign product[0] = product_rows(lane_x_real_q[23:12], lane_w_real_q[15:8], lane_w_real_top_q[1]);
  assign product[1] = product_rows(lane_x_real_q[11:0], lane_w_real_q[7:0], lane_w_real_top_q[0]);
  assign product[2] = product_rows(lane_x_imag_q[23:12], lane_w_imag_q[7:0], lane_w_imag_top_q[0]);
  assign product[3] = product_rows(lane_x_imag_q[11:0], lane_w_imag_q[15:8], lane_w_imag_top_q[1]);

  for (genvar p = 0; p < 4; p++) begin : g_product_row
    assign product_row[p][0] = 20'(product[p][18:0]);
    assign product_row[p][1] = 20'({product[p][32:19], 4'd0});
    assign product_row[p][2] = {product[p][45:33], 7'd0};
  end

  for (genvar r = 0; r < 3; r++) begin : g_part_row
    logic [19:0] negated;

    assign negated = ~product_row[1][r];
    assign real_rows[r] = 23'(product_row[0][r]);
    assign real_rows[3+r] = 23'(negated);
    assign imag_rows[r] = 23'(product_row[2][r]);
    assign imag_rows[3+r] = 23'(product_row[3][r]);
  end

  assign real_part_rows = part_rows(real_rows);
  assign imag_part_rows = part_rows(imag_rows);

  // Only the row bits that can change are registered. The rest are constant: zero,
  // except bits 4:1 and 20:19 of the real part's second carry row, which the
  // inverted rows of xq*wq set.
  always_ff @(posedge mul_a_clk) begin
    mul_a_real_sum_q <= {real_part_rows[2][19:0], real_part_rows[0][19:0]};
    mul_a_real_carry_q <= {real_part_rows[3][18:5], real_part_rows[1][18:5]};
    mul_a_imag_sum_q <= {imag_part_rows[2][19:0], imag_part_rows[0][19:0]};
    mul_a_imag_carry_q <= {imag_part_rows[3][18:5], imag_part_rows[1][18:5]};
    mul_a_first_q <= lane_x_first_q;
  end

  // Complex parts
  // Two more levels of compressors and a carry-propagate sum give each part as one
  // binary word.
  logic [22:0]      mul_b_real_q;
  logic [22:0]      mul_b_imag_q;
  logic [3:0]       mul_b_first_q;
  logic [1:0][22:0] part_sum;
  logic [1:0][22:0] part_carry;
  logic [3:0][23:0] sum_in_a;
  logic [3:0][23:0] sum_in_b;
  logic [3:0][23:0] sum_out;

  for (genvar part = 0; part < 2; part++) begin : g_part_sum
    logic [3:0][22:0] rows;
    logic [22:0]      middle_sum;
    logic [22:0]      middle_carry;

    assign rows[0] = 23'(part ? mul_a_imag_sum_q[0] : mul_a_real_sum_q[0]);
    assign rows[1] = 23'({part ? mul_a_imag_carry_q[0] : mul_a_real_carry_q[0], 5'd0});
    assign rows[2] = 23'(part ? mul_a_imag_sum_q[1] : mul_a_real_sum_q[1]);
    assign rows[3] = part ? 23'({mul_a_imag_carry_q[1], 5'd0})
                          : {4'b0011, mul_a_real_carry_q[1], 5'b11110};
    assign middle_sum = csa_sum(rows[0], rows[1], rows[2]);
    assign middle_carry = csa_carry(rows[0], rows[1], rows[2]);
    assign part_sum[part] = csa_sum(middle_sum, middle_carry, rows[3]);
    assign part_carry[part] = csa_carry(middle_sum, middle_carry, rows[3]);
    assign sum_in_a[part] = 24'(part_sum[part]);
    assign sum_in_b[part] = 24'(part_carry[part]);
  end

  // Carry-propagate sums, two for mul_b and two for acc
  // Kogge-Stone trees with every level kept, so that synthesis keeps their depth.
  // Built as plain operators they were shrunk to fill the whole period, which left
  // these stages with no margin for the layout.
  for (genvar adder = 0; adder < 4; adder++) begin : g_sum
    (* keep *) logic [5:0][22:0] carry_generate;
    logic [5:0][22:0] carry_propagate;
    logic [23:0]      half_sum;

    assign half_sum = sum_in_a[adder] ^ sum_in_b[adder];
    assign carry_generate[0] = sum_in_a[adder][22:0] & sum_in_b[adder][22:0];
    assign carry_propagate[0] = half_sum[22:0];

    for (genvar level = 0; level < 5; level++) begin : g_level
      localparam int DISTANCE = 1 << level;

      for (genvar i = 0; i < 23; i++) begin : g_bit
        if (i >= DISTANCE) begin : g_combine
          assign carry_generate[level+1][i] = carry_generate[level][i]
                                            | (carry_propagate[level][i] & carry_generate[level][i-DISTANCE]);
          assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i-DISTANCE];
        end else begin : g_pass
          assign carry_generate[level+1][i] = carry_generate[level][i];
          assign carry_propagate[level+1][i] = carry_propagate[level][i];
        end
      end
    end

    assign sum_out[adder] = half_sum ^ {carry_generate[5], 1'b0};
  end

  always_ff @(posedge mul_b_clk) begin
    mul_b_real_q <= sum_out[0][22:0];
    mul_b_imag_q <= sum_out[1][22:0];
    mul_b_first_q <= {4{mul_a_first_q}};
  end

  // Shift decode
  // The shift copy arrives at every edge. The start values are registered from it in
  // time for slot 0 at the accumulator, and a second shift copy and the masks in time
  // for the result edge. round_shift_q loads only when the sequencer's copy differs
  // from it, and the registers decoded from it only in the cycle after it changed, so
  // each holds what it would have loaded at every edge.
  logic [1:0][3:0]      round_shift_q;
  logic [1:0][15:0]     round_start_q;
  logic [1:0][23:0]     start;
  logic [1:0][3:0]      round_select_q;
  logic [14:0]          round_tie_mask_q;
  logic                 round_tie_enable_q;
  logic [22:11]         round_range_mask_q;
  logic [15:0]          half_step;
  logic [14:0]          tie_mask;
  logic [22:11]         range_mask;
  logic                 shift_change;
  logic                 decode_change;
  logic                 shift_clk;
  logic                 decode_clk;

  assign half_step = (round_shift_q[0] == 4'd0) ? 16'd0 : 16'd1 << (round_shift_q[0] - 4'd1);

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      tie_mask[i] = 4'(i) < round_shift_q[0];
    end
    for (int i = 11; i < 23; i++) begin
      range_mask[i] = 5'(i) >= {1'b0, round_shift_q[0]} + 5'd11;
    end
  end

  // round_select_q holds the shift of the edge before
  assign shift_change = result_shift != round_shift_q;
  assign decode_change = round_shift_q != round_select_q;

  bfe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_change | reset),
    .scan_enable (scan_enable),
    .gated_clk   (shift_clk)
  );

  bfe_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_change | reset),
    .scan_enable (scan_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge shift_clk) begin
    round_shift_q <= result_shift;
  end

  always_ff @(posedge decode_clk) begin
    round_start_q <= {{1'b0, IMAG_START[14:0]} + half_step, {1'b0, REAL_START[14:0]} + half_step};
    round_select_q <= round_shift_q;
    round_tie_mask_q <= tie_mask;
    round_tie_enable_q <= round_shift_q[0] != 4'd0;
    round_range_mask_q <= range_mask;
  end

  // The bias reaches bit 14 at most, so only the low bits and their carry are
  // registered, and the carry picks one of two constant upper parts.
  assign start[0] = {round_start_q[0][15] ? REAL_START[23:15] + 9'd1 : REAL_START[23:15], round_start_q[0][14:0]};
  assign start[1] = {round_start_q[1][15] ? IMAG_START[23:15] + 9'd1 : IMAG_START[23:15], round_start_q[1][14:0]};

  // Accumulate, started by slot 0
  logic [23:0] acc_real_q;
  logic [23:0] acc_imag_q;
  logic [23:0] real_base;
  logic [23:0] imag_base;

  assign real_base[11:0] = mul_b_first_q[0] ? start[0][11:0] : acc_real_q[11:0];
  assign real_base[23:12] = mul_b_first_q[1] ? start[0][23:12] : acc_real_q[23:12];
  assign imag_base[11:0] = mul_b_first_q[2] ? start[1][11:0] : acc_imag_q[11:0];
  assign imag_base[23:12] = mul_b_first_q[3] ? start[1][23:12] : acc_imag_q[23:12];

  assign sum_in_a[2] = real_base;
  assign sum_in_b[2] = 24'(mul_b_real_q);
  assign sum_in_a[3] = imag_base;
  assign sum_in_b[3] = 24'(mul_b_imag_q);

  always_ff @(posedge acc_clk) begin
    acc_real_q <= sum_out[2];
    acc_imag_q <= sum_out[3];
  end

  // Shift, round and saturate
  logic [23:0] result_q;

  always_ff @(posedge result_clk) begin
    result_q <= {round_saturate(acc_real_q, round_select_q[0], round_tie_mask_q, round_tie_enable_q,
                                round_range_mask_q),
                 round_saturate(acc_imag_q, round_select_q[1], round_tie_mask_q, round_tie_enable_q,
                                round_range_mask_q)};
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
