// Stream capture, NCO mixer and CIC decimator of the SSB detector.
// The two selected donor streams are caught as their slots pass, and a full
// period is taken at the next period start, which launches a 14-cycle token.
// The token runs the eight mixer products through one multiplier, updates the
// three integrators of each stream in a four-entry rotation, and in the
// decimation period also runs the three combs and hands both history words on.
module bfe_ssb_front (
  input  logic        clk,
  input  logic        flush,
  input  logic        period,
  input  logic        launch,
  input  logic        decimation_launch,
  input  logic [2:0]  ssb_pol0,
  input  logic [2:0]  ssb_pol1,
  input  logic [1:0]  ssb_nid2,
  input  logic [15:0] ssb_offset,
  input  logic [23:0] donor_sample,
  input  logic [3:0]  donor_sample_slot,
  input  logic        donor_sample_valid,
  output logic        history_write,
  output logic [27:0] history_word0,
  output logic [27:0] history_word1,
  output logic [1:0]  history_nid2
);

  logic [2:0]  pol0_q;
  logic [2:0]  pol1_q;
  logic [2:0]  stream0;
  logic [2:0]  stream1;
  logic [15:0] offset_q;
  logic [23:0] held0;
  logic [23:0] held1;
  logic [23:0] now0;
  logic [23:0] now1;
  logic [23:0] sample0;
  logic [23:0] sample1;

  logic [11:1] step;
  logic [14:1] comb_step;

  logic [15:0] nco_phase;
  logic        cosine_step;
  logic        negate_step;
  logic [7:0]  sine_address;
  logic [5:0]  sine_index;
  logic [8:0]  sine_magnitude;
  logic        sine_negative;
  logic [11:0] operand;
  logic signed [11:0] mix_a;
  logic signed [9:0]  mix_b;
  logic signed [21:0] product;
  logic signed [21:0] product_first;
  logic signed [12:0] mix_out;

  logic        integrate;
  logic [21:0] integrator1 [4];
  logic [21:0] integrator2 [4];
  logic [21:0] integrator3 [4];
  logic [21:0] comb_delay1 [4];
  logic [21:0] comb_delay2 [4];
  logic [21:0] comb_delay3 [4];
  logic [21:0] difference1;
  logic [21:0] difference2;
  logic [13:0] difference3;
  logic        comb1_shift;
  logic        comb2_shift;
  logic        comb3_shift;
  logic [13:0] word0_i;
  logic [13:0] word0_q;
  logic [13:0] word1_i;

  // stream capture
  // The beat in a period-start cycle is slot 0 of the new period, so it is
  // matched against the stream numbers that are sampled in that cycle.
  assign stream0 = period ? ssb_pol0 : pol0_q;
  assign stream1 = period ? ssb_pol1 : pol1_q;

  always_comb begin
    now0 = period ? '0 : held0;
    now1 = period ? '0 : held1;
    if (donor_sample_valid && donor_sample_slot == {1'b0, stream0}) begin
      now0 = donor_sample;
    end
    if (donor_sample_valid && donor_sample_slot == {1'b0, stream1}) begin
      now1 = donor_sample;
    end
  end

  always_ff @(posedge clk) begin
    held0 <= now0;
    held1 <= now1;
    if (period) begin
      sample0 <= held0;
      sample1 <= held1;
      pol0_q <= ssb_pol0;
      pol1_q <= ssb_pol1;
      offset_q <= ssb_offset;
    end
  end

  // token steps
  always_ff @(posedge clk) begin
    if (flush) begin
      step <= '0;
      comb_step <= '0;
    end else begin
      step <= {step[10:1], launch};
      comb_step <= {comb_step[13:1], decimation_launch};
    end
  end

  always_ff @(posedge clk) begin
    if (decimation_launch) begin
      history_nid2 <= ssb_nid2;
    end
  end

  // NCO, one quarter-wave table
  assign cosine_step = step[1] | step[3] | step[5] | step[7];
  assign negate_step = step[4] | step[8];
  assign sine_address = nco_phase[15:8] + (cosine_step ? 8'd64 : 8'd0);
  assign sine_index = sine_address[6] ? ~sine_address[5:0] : sine_address[5:0];
  assign sine_negative = sine_address[7] ^ negate_step;

  bfe_ssb_sine u_sine (
    .index (sine_index),
    .value (sine_magnitude)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      nco_phase <= '0;
    end else if (step[8]) begin
      nco_phase <= nco_phase + offset_q;
    end
  end

  // mixer: I*c + Q*s and Q*c - I*s, one product a cycle
  always_comb begin
    operand = sample1[11:0];
    if (step[1] | step[4]) begin
      operand = sample0[23:12];
    end else if (step[2] | step[3]) begin
      operand = sample0[11:0];
    end else if (step[5] | step[8]) begin
      operand = sample1[23:12];
    end
  end

  always_ff @(posedge clk) begin
    mix_a <= operand;
    mix_b <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    product <= mix_a * mix_b;
    product_first <= product;
    mix_out <= 13'((product_first + product + 22'sd256) >>> 9);
  end

  // integrators, head entry is the stream in hand
  assign integrate = step[5] | step[7] | step[9] | step[11];

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int s = 0; s < 4; s++) begin
        integrator1[s] <= '0;
        integrator2[s] <= '0;
        integrator3[s] <= '0;
      end
    end else if (integrate) begin
      for (int s = 0; s < 3; s++) begin
        integrator1[s] <= integrator1[s + 1];
        integrator2[s] <= integrator2[s + 1];
        integrator3[s] <= integrator3[s + 1];
      end
      integrator1[3] <= integrator1[0] + {{9{mix_out[12]}}, mix_out};
      integrator2[3] <= integrator2[0] + integrator1[0];
      integrator3[3] <= integrator3[0] + integrator2[0];
    end
  end

  // combs, one stage a cycle behind the other
  assign comb1_shift = comb_step[5] | comb_step[7] | comb_step[9] | comb_step[11];
  assign comb2_shift = comb_step[6] | comb_step[8] | comb_step[10] | comb_step[12];
  assign comb3_shift = comb_step[7] | comb_step[9] | comb_step[11] | comb_step[13];

  always_ff @(posedge clk) begin
    difference1 <= integrator3[0] - comb_delay1[0];
    difference2 <= difference1 - comb_delay2[0];
    difference3 <= 14'((difference2 - comb_delay3[0]) >> 8);
  end

  // Comb delays have no reset: whatever they hold is gone after three outputs,
  // and the correlator ignores those outputs.
  always_ff @(posedge clk) begin
    if (comb1_shift) begin
      for (int s = 0; s < 3; s++) begin
        comb_delay1[s] <= comb_delay1[s + 1];
      end
      comb_delay1[3] <= integrator3[0];
    end
    if (comb2_shift) begin
      for (int s = 0; s < 3; s++) begin
        comb_delay2[s] <= comb_delay2[s + 1];
      end
      comb_delay2[3] <= difference1;
    end
    if (comb3_shift) begin
      for (int s = 0; s < 3; s++) begin
        comb_delay3[s] <= comb_delay3[s + 1];
      end
      comb_delay3[3] <= difference2;
    end
  end

  // history words, I in 27:14 and Q in 13:0
  always_ff @(posedge clk) begin
    if (comb_step[8]) begin
      word0_i <= difference3;
    end
    if (comb_step[10]) begin
      word0_q <= difference3;
    end
    if (comb_step[12]) begin
      word1_i <= difference3;
    end
  end

  assign history_write = comb_step[14];
  assign history_word0 = {word0_i, word0_q};
  assign history_word1 = {word1_i, difference3};

endmodule
