// Period state and the stage controls of the lane array.
// We sample the scheduler state and the shift in the phase-8 cycle before each period
// and give every slot a token (period valid, slot, direction, shift) that travels down
// the pipeline with it. A stage's clock gate opens only for valid tokens, whatever the
// timebase does meanwhile, and a strobe off phase 0 clears the tokens of the period it
// interrupts. Controls that fan out to many lanes leave as one copy per half array.
module bfe_sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic [3:0]  rx_phase,
  input  logic        period_end,
  input  logic        mute,
  input  logic        cancel,
  input  logic        locked,
  input  logic [6:0]  state_config,
  input  logic        state_direction,
  input  logic        state_forward,
  input  logic [3:0]  shift_value,
  output logic [6:0]  shift_config,
  output logic        rx_forward,
  output logic        rx_direction,
  output logic [3:0]  trunk_direction,
  output logic        trunk_enable,
  output logic [1:0]  lane_enable,
  output logic [1:0]  lane_first,
  output logic [1:0]  mul_a_enable,
  output logic [1:0]  mul_b_enable,
  output logic [1:0]  acc_enable,
  output logic [1:0]  result_enable,
  output logic [1:0][1:0][3:0] result_shift,
  output logic [1:0]  chain_enable,
  output logic [1:0]  send_donor,
  output logic [1:0]  send_access
);

  localparam int STAGES = 5;
  localparam logic [3:0] LAST_SLOT = 4'd7;

  // Period state
  logic       period_clk;
  logic [4:0] period_direction_q;
  logic [3:0] period_shift_q;
  logic       period_valid_q;

  bfe_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (period_end | reset),
    .scan_enable (scan_enable),
    .gated_clk   (period_clk)
  );

  // The shift table is read in the sampling cycle, so a shift write in that cycle
  // lands after the read and is first seen by the next period.
  assign shift_config = state_config;

  always_ff @(posedge period_clk) begin
    period_direction_q <= {5{state_direction}};
    period_shift_q <= shift_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      period_valid_q <= 1'b0;
    end else if (period_end) begin
      period_valid_q <= locked & state_forward;
    end else if (mute) begin
      period_valid_q <= 1'b0;
    end
  end

  // Slot tokens
  // Index 0 is the slot in the rx register, and 1 to 5 are the trunk, lane, mul_a,
  // mul_b and acc stages.
  logic [STAGES-1:0]    token_valid;
  logic [STAGES:0][3:0] token_slot;
  logic [STAGES:0]      token_direction;
  logic [STAGES:0][3:0] token_shift;
  logic [STAGES-1:1]    token_valid_q;
  logic [STAGES:1][3:0] token_slot_q;
  logic [STAGES:1]      token_direction_q;
  logic [STAGES:1][3:0] token_shift_q;
  logic [STAGES-1:1]    interrupted;
  logic [STAGES:1]      next_valid;
  logic [STAGES-1:1]    next_slot_valid;

  assign token_valid[0] = period_valid_q & ~mute;
  assign token_slot[0] = rx_phase;
  assign token_direction[0] = period_direction_q[4];
  assign token_shift[0] = period_shift_q;

  for (genvar k = 1; k < STAGES; k++) begin : g_token_valid
    assign token_valid[k] = token_valid_q[k];
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_token
    assign token_slot[k] = token_slot_q[k];
    assign token_direction[k] = token_direction_q[k];
    assign token_shift[k] = token_shift_q[k];
  end

  // Tokens from the newest back to the interrupted period's slot 0
  assign interrupted[1] = 1'b1;
  for (genvar k = 2; k < STAGES; k++) begin : g_interrupted
    assign interrupted[k] = interrupted[k-1] & (token_slot[k-1] != 4'd0);
  end

  assign next_valid[1] = token_valid[0];
  for (genvar k = 2; k <= STAGES; k++) begin : g_next
    assign next_valid[k] = token_valid[k-1] & ~(cancel & interrupted[k-1]);
  end

  for (genvar k = 1; k < STAGES; k++) begin : g_slot_valid
    assign next_slot_valid[k] = next_valid[k] & (token_slot[k-1] < 4'(LANES));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid_q <= '0;
    end else begin
      token_valid_q <= next_valid[STAGES-1:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= STAGES; k++) begin
      token_slot_q[k] <= token_slot[k-1];
      token_direction_q[k] <= token_direction[k-1];
      token_shift_q[k] <= token_shift[k-1];
    end
  end

  assign rx_forward = token_valid[0] & (rx_phase < 4'(LANES));
  assign rx_direction = period_direction_q[4];
  assign trunk_direction = period_direction_q[3:0];
  assign trunk_enable = rx_forward;

  // Stage enables, one copy per half
  logic [1:0] gate_lane_q;
  logic [1:0] first_slot_q;
  logic [1:0] gate_mul_a_q;
  logic [1:0] gate_mul_b_q;
  logic [1:0] gate_acc_q;
  logic [1:0] gate_result_q;
  logic [1:0][1:0][3:0] shift_copy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_lane_q <= '0;
      gate_mul_a_q <= '0;
      gate_mul_b_q <= '0;
      gate_acc_q <= '0;
      gate_result_q <= '0;
    end else begin
      gate_lane_q <= {2{next_slot_valid[1]}};
      gate_mul_a_q <= {2{next_slot_valid[2]}};
      gate_mul_b_q <= {2{next_slot_valid[3]}};
      gate_acc_q <= {2{next_slot_valid[4]}};
      gate_result_q <= {2{next_valid[5] & (token_slot[4] == LAST_SLOT)}};
    end
  end

  // The lanes register the shift twice more, for their start value as slot 0 enters
  // mul_b and for their masks as slot 7 enters acc. The copy here follows the trunk
  // token, so both see the period's own shift.
  always_ff @(posedge clk) begin
    first_slot_q <= {2{rx_phase == 4'd0}};
    shift_copy_q <= {4{token_shift[1]}};
  end

  assign lane_enable = gate_lane_q;
  assign lane_first = first_slot_q;
  assign mul_a_enable = gate_mul_a_q;
  assign mul_b_enable = gate_mul_b_q;
  assign acc_enable = gate_acc_q;
  assign result_enable = gate_result_q;
  assign result_shift = shift_copy_q;

  // Output chain and tx
  // The chain loads in the cycle after the result, then the tx register takes one
  // lane a cycle for LANES cycles.
  logic       output_load_q;
  logic       output_direction_q;
  logic [3:0] send_count_q;
  logic [3:0] next_count;
  logic [1:0] send_donor_q;
  logic [1:0] send_access_q;

  assign next_count = output_load_q ? 4'(LANES) : (send_count_q != 4'd0) ? send_count_q - 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_load_q <= 1'b0;
      send_count_q <= '0;
      send_donor_q <= '0;
      send_access_q <= '0;
    end else begin
      output_load_q <= gate_result_q[0];
      send_count_q <= next_count;
      send_donor_q <= {2{(next_count != 4'd0) & output_direction_q}};
      send_access_q <= {2{(next_count != 4'd0) & ~output_direction_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (gate_result_q[0]) begin
      output_direction_q <= token_direction[5];
    end
  end

  assign chain_enable = {2{output_load_q | (send_count_q > 4'd1)}};
  assign send_donor = send_donor_q;
  assign send_access = send_access_q;

endmodule
