// Scheduler alone: a late head dropped by the sweep must not take the command behind it along
`timescale 1ns / 1ps

module scheduler_tb;

  localparam logic [6:0] LATE_CONFIG = 7'h25;
  localparam logic [6:0] HELD_CONFIG = 7'h5a;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        locked = 1'b0;
  logic [10:0] current_symbol = '0;
  logic        current_parity = 1'b0;
  logic [10:0] next_symbol = '0;
  logic        next_parity = 1'b0;
  logic        evaluate = 1'b0;
  logic [10:0] frame_syms = 11'd1120;
  logic        push_request = 1'b0;
  logic [27:0] push_command = '0;
  logic        push_done;
  logic        push_refused;
  logic [6:0]  state_config;
  logic        state_direction;
  logic        state_forward;
  logic        ssb_open;
  logic [5:0]  ssb_index;
  logic        command_late;
  logic [6:0]  queue_count;

  always #1 clk = ~clk;

  bfe_scheduler dut (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (1'b0),
    .locked          (locked),
    .current_symbol  (current_symbol),
    .current_parity  (current_parity),
    .symbol_start    (1'b0),
    .next_symbol     (next_symbol),
    .next_parity     (next_parity),
    .evaluate        (evaluate),
    .unexpected      (1'b0),
    .frame_syms      (frame_syms),
    .push_request    (push_request),
    .push_command    (push_command),
    .push_done       (push_done),
    .push_refused    (push_refused),
    .state_config    (state_config),
    .state_direction (state_direction),
    .state_forward   (state_forward),
    .ssb_open        (ssb_open),
    .ssb_index       (ssb_index),
    .command_late    (command_late),
    .queue_count     (queue_count)
  );

  int late_pulses;

  always @(posedge clk) begin
    if (command_late) begin
      late_pulses++;
    end
  end

  // Forward enable set, downlink, no SSB window
  task automatic push(input logic parity, input logic [10:0] symbol, input logic [6:0] config_index);
    @(negedge clk);
    push_request = 1'b1;
    push_command = {parity, 6'd0, 1'b0, 1'b1, 1'b0, config_index, symbol};
    do @(posedge clk); while (!push_done);
    @(negedge clk);
    push_request = 1'b0;
  endtask

  logic [10:0] frame_lengths [2] = '{11'd2047, 11'd1120};
  int cases = 0;
  int failures = 0;
  string failed = "";

  // The late command goes in first and the held one, which lies in the future, behind it. The sweep drops the
  // first and judges the second while its word is still coming out of the macro. At a boundary on the held
  // command's own time it must then be applied.
  task automatic run_case(input string name, input logic [10:0] length, input logic [10:0] symbol,
                          input logic late_parity, input logic [10:0] late_symbol,
                          input logic held_parity, input logic [10:0] held_symbol);
    string problem = "";

    @(negedge clk);
    reset = 1'b1;
    locked = 1'b0;
    frame_syms = length;
    current_symbol = symbol;
    current_parity = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    late_pulses = 0;

    push(late_parity, late_symbol, LATE_CONFIG);
    push(held_parity, held_symbol, HELD_CONFIG);
    repeat (4) @(negedge clk);
    locked = 1'b1;
    repeat (40) @(negedge clk);
    if (late_pulses != 1 || queue_count != 7'd1 || state_config != 7'd0) begin
      $sformat(problem, "after the sweep %0d late, %0d queued, config %0d", late_pulses, queue_count, state_config);
    end

    // boundary at the held command's time
    next_symbol = held_symbol;
    next_parity = held_parity;
    evaluate = 1'b1;
    @(negedge clk);
    evaluate = 1'b0;
    repeat (10) @(negedge clk);
    if (problem == "" &&
        (late_pulses != 1 || queue_count != 7'd0 || state_config != HELD_CONFIG || !state_forward)) begin
      $sformat(problem, "at the boundary %0d late, %0d queued, config %0d", late_pulses, queue_count, state_config);
    end

    cases++;
    if (problem != "") begin
      $display("%s: %s", name, problem);
      failures++;
      failed = {failed, " ", name};
    end
  endtask

  initial begin
    logic [10:0] held;
    logic [10:0] ones_below;

    // Frame length compare
    // The late command is the last symbol of the other frame. The held one is below the frame length and
    // differs from it first at the bit under test, with ones below it, so that only that bit's term tells
    // that it is inside the frame. The default length covers the bits it has set.
    foreach (frame_lengths[length_index]) begin
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if (frame_lengths[length_index][bit_index]) begin
          ones_below = (11'd1 << bit_index) - 11'd1;
          held = (frame_lengths[length_index] & ~((ones_below << 1) | 11'd1)) | ones_below;
          run_case($sformatf("frame_%0d_bit%0d", frame_lengths[length_index], bit_index),
                   frame_lengths[length_index], 11'd0, 1'b1, frame_lengths[length_index] - 11'd1, 1'b0, held);
        end
      end
    end

    // Current symbol compare
    // The current symbol is a single bit. The late command is the symbol before it, and the held one is symbol 0
    // of the next frame, which lies below the current symbol with the first difference at that bit.
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      run_case($sformatf("symbol_1120_bit%0d", bit_index), 11'd1120, 11'd1 << bit_index,
               1'b0, (11'd1 << bit_index) - 11'd1, 1'b1, 11'd0);
    end

    if (failures > 0) begin
      $display("scheduler_unit: FAIL %0d of %0d cases:%s", failures, cases, failed);
      $error("scheduler unit failed");
    end else begin
      $display("scheduler_unit: PASS %0d cases, every bit of both compares on a head returning from the queue",
               cases);
    end
    $finish;
  end

endmodule
