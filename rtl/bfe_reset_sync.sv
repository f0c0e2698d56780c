// Reset synchronizer with a synchronous tail.
// The first STAGES flops assert asynchronously and release on the clock. Two more
// plain flops follow, so the reset seen by the logic also asserts on a clock edge
// and is timed, and a write in flight can never see half of its registers reset.
// test_mode takes the reset straight from the pin, so scan capture controls it.
// running is low from the moment the pin falls, cleared with the chain, and rises
// on the first edge at which the logic runs out of the reset, so another domain
// can wait for this one to have passed through the same reset.
module bfe_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset,
  output logic running
);

  logic [STAGES-1:0] chain_n_q;
  logic [1:0] tail_q;
  logic running_q;
  logic pin_reset;
  logic test_mode_n;

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      chain_n_q <= '0;
    end else begin
      chain_n_q <= {chain_n_q[STAGES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    tail_q <= {tail_q[0], ~chain_n_q[STAGES-1]};
  end

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      running_q <= 1'b0;
    end else begin
      running_q <= chain_n_q[STAGES-1] & ~tail_q[0] & ~tail_q[1];
    end
  end

  assign running = running_q;

  // Test-mode bypass
  // Kit cells that synthesis must not touch, so that the raw pin stays behind one
  // AND term that test_mode = 0 visibly blocks. Left to synthesis, the multiplexer
  // merged into the reset logic of every register, and timing and crossing checks
  // could no longer see that the pin is cut off in functional mode.
  INVx1_ASAP7_75t_L u_bypass_pin (
    .A (reset_n_async),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_L u_bypass_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (tail_q[1]),
    .Y  (reset)
  );

endmodule
