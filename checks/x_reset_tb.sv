// Four-state run from all X: both resets, one frame strobe, then no unknown control output
`timescale 1ns / 1ps

module x_reset_tb;

  localparam real CLK_HALF = 0.452112;
  localparam real FABRIC_HALF = 2.034505;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 20;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic frame_strobe = 1'b0;
  wire  [15:0] scan_out;
  wire  [23:0] donor_tx_data;
  wire         donor_tx_valid;
  wire  [23:0] access_tx_data;
  wire         access_tx_valid;
  wire         ctl_in_ready;
  wire  [31:0] ctl_out_data;
  wire         ctl_out_valid;
  wire         ctl_out_last;

  always #(CLK_HALF) clk = ~clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // Every input is driven from time 0; only the design's own state starts unknown
  `CHECK_TOP dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .donor_rx_data   (24'd0),
    .donor_rx_valid  (1'b0),
    .donor_tx_data   (donor_tx_data),
    .donor_tx_valid  (donor_tx_valid),
    .access_rx_data  (24'd0),
    .access_rx_valid (1'b0),
    .access_tx_data  (access_tx_data),
    .access_tx_valid (access_tx_valid),
    .frame_strobe    (frame_strobe),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ctl_in_data     (32'd0),
    .ctl_in_valid    (1'b0),
    .ctl_in_last     (1'b0),
    .ctl_in_ready    (ctl_in_ready),
    .ctl_out_data    (ctl_out_data),
    .ctl_out_valid   (ctl_out_valid),
    .ctl_out_last    (ctl_out_last),
    .ctl_out_ready   (1'b1),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Control outputs, then the symbol counters and tx valid registers, of the RTL or the netlist
  `include "x_reset_watch.svh"

  int first_unknown_cycle [WATCHED];
  int known_from [WATCHED];
  int failures;
  int cycles = 0;
  int release_cycle;

  // Settling, in clk cycles from time 0, where both resets are already asserted
  always @(negedge clk) begin
    cycles++;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index]) begin
        known_from[index] = cycles + 1;
      end
    end
  end

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      first_unknown_cycle[index] = -1;
      known_from[index] = 0;
    end

    // Both resets together, released apart
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (7) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycles;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // One strobe, then every clk cycle is watched
    @(negedge clk);
    frame_strobe = 1'b1;
    @(negedge clk);
    frame_strobe = 1'b0;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown[index] && first_unknown_cycle[index] < 0) begin
          first_unknown_cycle[index] = cycle;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < WATCHED; index++) begin
      $display("%s known from clk cycle %0d (compute reset released in cycle %0d)", names[index], known_from[index],
               release_cycle);
      if (first_unknown_cycle[index] >= 0) begin
        $display("%s unknown %0d cycles after the strobe", names[index], first_unknown_cycle[index]);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("x_after_reset: FAIL %0d of %0d control outputs and registers unknown after reset and strobe on %s",
               failures, WATCHED, WATCHED_ON);
      $error("x after reset failed");
    end else begin
      $display("x_after_reset: PASS %0d control outputs and registers known for %0d cycles after reset and strobe on %s",
               WATCHED, WATCH_CYCLES, WATCHED_ON);
    end
    $finish;
  end

endmodule
