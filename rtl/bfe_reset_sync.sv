// Reset synchronizer with a synchronous tail.
// The first STAGES flops assert asynchronously and release on the clock. Two more
// plain flops follow, so the reset seen by the logic also asserts on a clock edge
// and is timed, and a write in flight can never see half of its registers reset.
// test_mode takes the reset straight from the pin, so scan capture controls it.
module bfe_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset
);

  logic [STAGES-1:0] chain_n_q;
  logic [1:0] tail_n_q;

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      chain_n_q <= '0;
    end else begin
      chain_n_q <= {chain_n_q[STAGES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    tail_n_q <= {tail_n_q[0], chain_n_q[STAGES-1]};
  end

  assign reset = test_mode ? ~reset_n_async : ~tail_n_q[1];

endmodule
