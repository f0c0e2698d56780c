// History, PSS correlator and power of the SSB detector.
// Each decimated sample is written over the oldest one, and a pass then reads
// all 128 samples of both polarizations, two a cycle from the even and odd
// macros, oldest first against the replica. The four correlation sums are
// squared in a radix-4 shift-add loop, and the power is held until its period
// start comes round, 14 period starts after the launch of its decimation period.
module bfe_ssb_correlator (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        flush,
  input  logic        period,
  input  logic        decimation_launch,
  input  logic        history_write,
  input  logic [27:0] history_word0,
  input  logic [27:0] history_word1,
  input  logic [1:0]  history_nid2,
  output logic        power_due,
  output logic [20:0] power
);

  localparam int POWER_DELAY = 14;
  localparam int FILL_VALID = 131;

  logic [POWER_DELAY-1:0] marks;

  logic [6:0]  write_index;
  logic [7:0]  filled;
  logic        pass_valid;
  logic [1:0]  pass_nid2;
  logic        pass_swap;
  logic        reading;
  logic [5:0]  read_count;
  logic [5:0]  even_row;
  logic [5:0]  odd_row;

  logic        even_enable;
  logic        odd_enable;
  logic [5:0]  even_address;
  logic [5:0]  odd_address;
  logic [27:0] read_even0;
  logic [27:0] read_odd0;
  logic [27:0] read_even1;
  logic [27:0] read_odd1;

  logic [5:0]  pair_q;
  logic [11:0] replica_value;
  logic [5:0]  even_weight;
  logic [5:0]  odd_weight;
  logic [27:0] data_even0;
  logic [27:0] data_odd0;
  logic [27:0] data_even1;
  logic [27:0] data_odd1;
  logic [2:0]  stage;
  logic [2:0]  stage_first;

  logic signed [16:0] sum_real0;
  logic signed [16:0] sum_imag0;
  logic signed [16:0] sum_real1;
  logic signed [16:0] sum_imag1;
  logic signed [22:0] correlation_real0;
  logic signed [22:0] correlation_imag0;
  logic signed [22:0] correlation_real1;
  logic signed [22:0] correlation_imag1;
  logic        correlation_done;

  logic [17:0] magnitude [4];
  logic [17:0] square_hold [3];
  logic [35:0] square_a;
  logic [17:0] square_b;
  logic [37:0] square_total;
  logic [3:0]  square_digit;
  logic [1:0]  square_index;
  logic        squaring;
  logic        square_done;
  logic        square_valid;

  // The power of a launch is due 14 period starts later. It is ready about
  // six cycles ahead of that with 9-cycle periods.
  always_ff @(posedge clk) begin
    if (flush) begin
      marks <= '0;
    end else if (period) begin
      marks <= {marks[POWER_DELAY-2:0], decimation_launch};
    end
  end

  assign power_due = marks[POWER_DELAY-1];

  // write and pass set-up
  always_ff @(posedge clk) begin
    if (flush) begin
      write_index <= '0;
      filled <= '0;
    end else if (history_write) begin
      write_index <= write_index + 7'd1;
      if (filled != 8'(FILL_VALID)) begin
        filled <= filled + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_write) begin
      even_row <= 6'((write_index + 7'd2) >> 1);
      odd_row <= 6'((write_index + 7'd1) >> 1);
      pass_swap <= write_index[0];
      pass_valid <= filled >= 8'(FILL_VALID - 1);
      pass_nid2 <= history_nid2;
    end else if (reading) begin
      even_row <= even_row + 6'd1;
      odd_row <= odd_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      reading <= 1'b0;
      read_count <= '0;
    end else if (history_write) begin
      reading <= 1'b1;
      read_count <= '0;
    end else if (reading) begin
      reading <= read_count != 6'd63;
      read_count <= read_count + 6'd1;
    end
  end

  // history macros
  assign even_enable = reading | (history_write & ~write_index[0]);
  assign odd_enable = reading | (history_write & write_index[0]);
  assign even_address = reading ? even_row : write_index[6:1];
  assign odd_address = reading ? odd_row : write_index[6:1];

  bfe_sram_64x28 u_even0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (even_enable),
    .write      (history_write),
    .address    (even_address),
    .write_data (history_word0),
    .read_data  (read_even0)
  );

  bfe_sram_64x28 u_odd0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (odd_enable),
    .write      (history_write),
    .address    (odd_address),
    .write_data (history_word0),
    .read_data  (read_odd0)
  );

  bfe_sram_64x28 u_even1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (even_enable),
    .write      (history_write),
    .address    (even_address),
    .write_data (history_word1),
    .read_data  (read_even1)
  );

  bfe_sram_64x28 u_odd1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (odd_enable),
    .write      (history_write),
    .address    (odd_address),
    .write_data (history_word1),
    .read_data  (read_odd1)
  );

  // replica, one cycle behind the read address to meet the registered read data
  always_ff @(posedge clk) begin
    pair_q <= read_count;
  end

  bfe_ssb_replica u_replica (
    .nid2  (pass_nid2),
    .pair  (pair_q),
    .value (replica_value)
  );

  // reads are followed by macro output, registered data, sums and accumulation
  always_ff @(posedge clk) begin
    if (flush) begin
      stage <= '0;
      stage_first <= '0;
    end else begin
      stage <= {stage[1:0], reading};
      stage_first <= {stage_first[1:0], reading & (read_count == 6'd0)};
    end
  end

  // The older sample of a pair sits in the even macro when the newest sample
  // is odd, so the replica pair is swapped rather than the data.
  always_ff @(posedge clk) begin
    even_weight <= pass_swap ? replica_value[11:6] : replica_value[5:0];
    odd_weight <= pass_swap ? replica_value[5:0] : replica_value[11:6];
    data_even0 <= read_even0;
    data_odd0 <= read_odd0;
    data_even1 <= read_even1;
    data_odd1 <= read_odd1;
  end

  always_ff @(posedge clk) begin
    sum_real0 <= product_real(data_even0, even_weight) + product_real(data_odd0, odd_weight);
    sum_imag0 <= product_imag(data_even0, even_weight) + product_imag(data_odd0, odd_weight);
    sum_real1 <= product_real(data_even1, even_weight) + product_real(data_odd1, odd_weight);
    sum_imag1 <= product_imag(data_even1, even_weight) + product_imag(data_odd1, odd_weight);
  end

  always_ff @(posedge clk) begin
    if (stage_first[2]) begin
      correlation_real0 <= 23'(sum_real0);
      correlation_imag0 <= 23'(sum_imag0);
      correlation_real1 <= 23'(sum_real1);
      correlation_imag1 <= 23'(sum_imag1);
    end else begin
      correlation_real0 <= correlation_real0 + 23'(sum_real0);
      correlation_imag0 <= correlation_imag0 + 23'(sum_imag0);
      correlation_real1 <= correlation_real1 + 23'(sum_real1);
      correlation_imag1 <= correlation_imag1 + 23'(sum_imag1);
    end
  end

  // the accumulators are final in the cycle after the last sum
  always_ff @(posedge clk) begin
    if (flush) begin
      correlation_done <= 1'b0;
    end else begin
      correlation_done <= stage[2] & ~stage[1];
    end
  end

  assign magnitude[0] = magnitude_of(correlation_real0);
  assign magnitude[1] = magnitude_of(correlation_imag0);
  assign magnitude[2] = magnitude_of(correlation_real1);
  assign magnitude[3] = magnitude_of(correlation_imag1);

  // squares, two multiplier bits a cycle, nine cycles a square
  always_ff @(posedge clk) begin
    if (flush) begin
      squaring <= 1'b0;
      square_done <= 1'b0;
      square_digit <= '0;
      square_index <= '0;
    end else if (correlation_done) begin
      squaring <= 1'b1;
      square_done <= 1'b0;
      square_digit <= '0;
      square_index <= '0;
    end else if (squaring) begin
      square_done <= (square_digit == 4'd8) && (square_index == 2'd3);
      if (square_digit == 4'd8) begin
        square_digit <= '0;
        square_index <= square_index + 2'd1;
        squaring <= square_index != 2'd3;
      end else begin
        square_digit <= square_digit + 4'd1;
      end
    end else begin
      square_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (correlation_done) begin
      square_a <= 36'(magnitude[0]);
      square_b <= magnitude[0];
      square_hold[0] <= magnitude[1];
      square_hold[1] <= magnitude[2];
      square_hold[2] <= magnitude[3];
      square_total <= '0;
      square_valid <= pass_valid;
    end else if (squaring) begin
      square_total <= square_total + (square_b[0] ? 38'(square_a) : 38'd0) + (square_b[1] ? 38'(square_a) << 1 : 38'd0);
      if (square_digit == 4'd8) begin
        square_a <= 36'(square_hold[0]);
        square_b <= square_hold[0];
        square_hold[0] <= square_hold[1];
        square_hold[1] <= square_hold[2];
      end else begin
        square_a <= square_a << 2;
        square_b <= square_b >> 2;
      end
    end
  end

  // power, zero until the history holds 128 samples past the comb start-up
  always_ff @(posedge clk) begin
    if (flush) begin
      power <= '0;
    end else if (square_done) begin
      if (!square_valid) begin
        power <= '0;
      end else if (square_total[37:29] != '0) begin
        power <= '1;
      end else begin
        power <= square_total[28:8];
      end
    end
  end

  function automatic logic signed [15:0] scaled(input logic [13:0] sample, input logic [2:0] weight);
    logic signed [15:0] value;
    value = 16'($signed(sample));
    case (weight)
      3'b001: scaled = value;
      3'b010: scaled = value <<< 1;
      3'b111: scaled = -value;
      3'b110: scaled = -(value <<< 1);
      default: scaled = '0;
    endcase
  endfunction

  // x * conj(r): real xi*ri + xq*rq, imaginary xq*ri - xi*rq
  function automatic logic signed [16:0] product_real(input logic [27:0] sample, input logic [5:0] weight);
    product_real = 17'(scaled(sample[27:14], weight[5:3])) + 17'(scaled(sample[13:0], weight[2:0]));
  endfunction

  function automatic logic signed [16:0] product_imag(input logic [27:0] sample, input logic [5:0] weight);
    product_imag = 17'(scaled(sample[13:0], weight[5:3])) - 17'(scaled(sample[27:14], weight[2:0]));
  endfunction

  function automatic logic [17:0] magnitude_of(input logic signed [22:0] value);
    magnitude_of = 18'((value[22] ? -value : value) >>> 4);
  endfunction

endmodule
