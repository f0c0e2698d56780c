// Codebook of four 256x128 banks, read one slot word a cycle and written in the free cycle.
// The address for slot j is driven in rx phase j, so the bank is clocked at the end of
// that cycle and the lanes take the word one cycle later, together with the sample.
// Only the bank of a valid period's configuration is enabled. Writes are set up in rx
// phase 7 and done by the bank in phase 8, the one cycle that no read uses.
module bfe_codebook #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [3:0]  rx_phase,
  input  logic        period_end,
  input  logic        mute,
  input  logic        locked,
  input  logic [6:0]  state_config,
  input  logic        state_forward,
  input  logic        codebook_write_request,
  input  logic [9:0]  codebook_write_address,
  input  logic [127:0] codebook_write_data,
  output logic        codebook_write_done,
  output logic [LANES-1:0][15:0] weight_low,
  output logic [LANES-1:0][15:0] weight_high,
  output logic [LANES-1:0][1:0] weight_select
);

  localparam logic [3:0] WRITE_SETUP_PHASE = 4'd7;

  // Bank access
  logic [3:0] bank_enable_q;
  logic       bank_write_q;
  logic [7:0] bank_address_q;
  logic       write_done_q;
  logic       read_start;
  logic       read_continue;
  logic       write_start;
  logic [3:0] read_bank;
  logic [3:0] write_bank;

  assign read_start = period_end & locked & state_forward;
  assign read_continue = (bank_enable_q != 4'd0) & ~mute & (rx_phase < 4'(LANES - 1));
  assign write_start = codebook_write_request & (rx_phase == WRITE_SETUP_PHASE);
  assign read_bank = 4'b0001 << state_config[6:5];
  assign write_bank = 4'b0001 << codebook_write_address[9:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable_q <= '0;
      bank_write_q <= 1'b0;
    end else if (read_start) begin
      bank_enable_q <= read_bank;
      bank_write_q <= 1'b0;
    end else if (write_start) begin
      bank_enable_q <= write_bank;
      bank_write_q <= 1'b1;
    end else if (read_continue) begin
      bank_enable_q <= bank_enable_q;
      bank_write_q <= 1'b0;
    end else begin
      bank_enable_q <= '0;
      bank_write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      bank_address_q <= {state_config[4:0], 3'd0};
    end else if (write_start) begin
      bank_address_q <= codebook_write_address[7:0];
    end else if (read_continue) begin
      bank_address_q[2:0] <= rx_phase[2:0] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_done_q <= 1'b0;
    end else begin
      write_done_q <= bank_write_q;
    end
  end

  assign codebook_write_done = write_done_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_start && (read_start || read_continue)))
        else $error("codebook write set up in a read cycle");
    end
  end

  // An unexpected strobe mutes its period from its first slot, so the read already
  // set up for that slot is blocked at the bank.
  logic [3:0] bank_access;
  logic [3:0][127:0] bank_data;

  assign bank_access = bank_enable_q & {4{bank_write_q | ~mute}};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bfe_sram_256x128 u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_access[b]),
      .write      (bank_write_q),
      .address    (bank_address_q),
      .write_data (codebook_write_data),
      .read_data  (bank_data[b])
    );
  end

  // Bank selects
  // The period's copies are taken in the sampling cycle and the pair selects one cycle
  // later, in time for the first read data. Each nibble of a pair has a true and an
  // inverted select register, so none drives more than eight pins however the 2:1
  // maps. The lane selects are taken straight from the state, because the lanes copy
  // them once more.
  logic                             select_clk;
  logic [2*LANES-1:0]               select_pair_q;
  logic [LANES-1:0]                 lane_select_q;
  logic [LANES-1:0][1:0][3:0][1:0]  pair_select_q;

  bfe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (period_end | reset),
    .scan_enable (scan_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_pair_q <= {(2*LANES){state_config[5]}};
    lane_select_q <= {LANES{state_config[6]}};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < 4; n++) begin
          pair_select_q[k][p][n] <= {~select_pair_q[2*k+p], select_pair_q[2*k+p]};
        end
      end
    end
  end

  // Pair selects beside the banks
  for (genvar k = 0; k < LANES; k++) begin : g_pair
    for (genvar n = 0; n < 4; n++) begin : g_nibble
      localparam int LOW = 16 * k + 4 * n;

      assign weight_low[k][4*n+3:4*n] = (bank_data[1][LOW+3:LOW] & {4{pair_select_q[k][0][n][0]}})
                                      | (bank_data[0][LOW+3:LOW] & {4{pair_select_q[k][0][n][1]}});
      assign weight_high[k][4*n+3:4*n] = (bank_data[3][LOW+3:LOW] & {4{pair_select_q[k][1][n][0]}})
                                       | (bank_data[2][LOW+3:LOW] & {4{pair_select_q[k][1][n][1]}});
    end
    assign weight_select[k] = {2{lane_select_q[k]}};
  end

endmodule
