// Release 1.3 source at ec4bf47, kept to rebuild the base layers
// Lane array with its two half trunks, the lanes and the output chain
module bfe_lane_array #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [23:0]          rx_donor_data,
  input  logic [23:0]          rx_access_data,
  input  logic [3:0]           rx_donor_valid,
  input  logic [3:0]           rx_access_valid,
  input  logic [3:0]           trunk_direction,
  input  logic                 trunk_enable,
  input  logic [LANES-1:0][15:0] weight_low,
  input  logic [LANES-1:0][15:0] weight_high,
  input  logic [LANES-1:0][1:0] weight_select,
  input  logic [1:0]           lane_enable,
  input  logic [1:0]           lane_first,
  input  logic [1:0]           mul_a_enable,
  input  logic [1:0]           mul_b_enable,
  input  logic [1:0]           acc_enable,
  input  logic [1:0]           result_enable,
  input  logic [1:0][1:0][3:0] result_shift,
  input  logic [1:0]           chain_enable,
  output logic [23:0]          chain_out
);

  localparam int LOW_HALF = (LANES + 1) / 2;

  // Half trunks
  // Each 12-bit group has its own take signals, built from its own copies of the
  // direction and rx valid, to keep every select within its load limit. A missing
  // beat gives a zero sample.
  logic [1:0] trunk_clk;
  logic [1:0][23:0] trunk_sample_q;
  logic [3:0] take_donor;
  logic [3:0] take_access;
  logic [1:0][23:0] trunk_next;

  assign take_donor = ~trunk_direction & rx_donor_valid;
  assign take_access = trunk_direction & rx_access_valid;

  for (genvar h = 0; h < 2; h++) begin : g_trunk
    bfe_clock_gate u_trunk_gate (
      .clk         (clk),
      .enable      (trunk_enable | reset),
      .scan_enable (scan_enable),
      .gated_clk   (trunk_clk[h])
    );

    assign trunk_next[h][23:12] = (rx_donor_data[23:12] & {12{take_donor[2*h]}})
                                | (rx_access_data[23:12] & {12{take_access[2*h]}});
    assign trunk_next[h][11:0] = (rx_donor_data[11:0] & {12{take_donor[2*h+1]}})
                               | (rx_access_data[11:0] & {12{take_access[2*h+1]}});

    always_ff @(posedge trunk_clk[h]) begin
      trunk_sample_q[h] <= trunk_next[h];
    end
  end

  // Lanes
  logic [LANES:0][23:0] chain;

  assign chain[LANES] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int H = (k < LOW_HALF) ? 0 : 1;

    bfe_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk           (clk),
      .reset         (reset),
      .scan_enable   (scan_enable),
      .trunk_sample  (trunk_sample_q[H]),
      .weight_low    (weight_low[k]),
      .weight_high   (weight_high[k]),
      .weight_select (weight_select[k]),
      .lane_enable   (lane_enable[H]),
      .lane_first    (lane_first[H]),
      .mul_a_enable  (mul_a_enable[H]),
      .mul_b_enable  (mul_b_enable[H]),
      .acc_enable    (acc_enable[H]),
      .result_enable (result_enable[H]),
      .result_shift  (result_shift[H]),
      .chain_enable  (chain_enable[H]),
      .chain_in      (chain[k+1]),
      .chain_out     (chain[k])
    );
  end

  assign chain_out = chain[0];

endmodule
