// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  wire  [23:0] donor_tx_data;
  wire         donor_tx_valid;
  wire  [23:0] access_tx_data;
  wire         access_tx_valid;
  wire         ctl_in_ready;
  wire  [31:0] ctl_out_data;
  wire         ctl_out_valid;
  wire         ctl_out_last;

  // Shift mode: 100 MHz on both clocks, in phase, with the functional inputs idle
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) fabric_clk = ~fabric_clk;

  // The level's top, larches_bfe or larches_bfe6, which the build names
  `CHECK_TOP dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .donor_rx_data   (24'd0),
    .donor_rx_valid  (1'b0),
    .donor_tx_data   (donor_tx_data),
    .donor_tx_valid  (donor_tx_valid),
    .access_rx_data  (24'd0),
    .access_rx_valid (1'b0),
    .access_tx_data  (access_tx_data),
    .access_tx_valid (access_tx_valid),
    .frame_strobe    (1'b0),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (1'b1),
    .ctl_in_data     (32'd0),
    .ctl_in_valid    (1'b0),
    .ctl_in_last     (1'b0),
    .ctl_in_ready    (ctl_in_ready),
    .ctl_out_data    (ctl_out_data),
    .ctl_out_valid   (ctl_out_valid),
    .ctl_out_last    (ctl_out_last),
    .ctl_out_ready   (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  int parity [CHAINS];
  int longest;
  bit pattern [CHAINS][$];
  int known_after [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;
  string netlist = "the netlist";
  logic [31:0] lfsr = 32'hACE1_2468;

  initial begin
    longest = 0;
    void'($value$plusargs("netlist=%s", netlist));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no +length%0d given", chain);
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain])) begin
        $fatal(1, "scan shift: no +parity%0d given", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      known_after[chain] = -1;
      mismatches[chain] = 0;
    end

    // Pseudo-random bits, long enough for every chain to put out PATTERN_BITS of them
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain].push_back(lfsr[0]);
      end
    end

    // Inputs change at the falling edge and outputs are read just before the next rising edge.
    // The flops start unknown, so a chain's output stays X until the first bit has passed every flop.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (known_after[chain] < 0 && !$isunknown(scan_out[chain])) begin
          known_after[chain] = cycle;
        end
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          // The parity counts every inversion from scan_in to scan_out, each flop's SI to QN and any inverter
          expected = pattern[chain][cycle - length[chain]] ^ parity[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_ok;
      chain_ok = known_after[chain] == length[chain] && mismatches[chain] == 0;
      $display("chain %2d: %4d flops stitched, output known after %4d shifts, %2d of %0d bits wrong  %s",
               chain, length[chain], known_after[chain], mismatches[chain], PATTERN_BITS, chain_ok ? "pass" : "FAIL");
      failed_chains += !chain_ok;
    end
    if (failed_chains > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains shift a %0d-bit pattern in exactly their length on %s",
               CHAINS - failed_chains, CHAINS, PATTERN_BITS, netlist);
      $error("scan shift failed");
    end else begin
      $display("scan_shift: PASS %0d of %0d chains shift a %0d-bit pattern in exactly their length (up to %0d flops) on %s",
               CHAINS, CHAINS, PATTERN_BITS, longest, netlist);
    end
    $finish;
  end

endmodule
