// Larches-BFE6 beam-relay engine: the six-lane derivative, one instance of larches_bfe with LANES = 6
module larches_bfe6 #(
  parameter logic [7:0] REVISION = 8'd2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] donor_rx_data,
  input  logic        donor_rx_valid,
  output logic [23:0] donor_tx_data,
  output logic        donor_tx_valid,
  input  logic [23:0] access_rx_data,
  input  logic        access_rx_valid,
  output logic [23:0] access_tx_data,
  output logic        access_tx_valid,
  input  logic        frame_strobe,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [31:0] ctl_in_data,
  input  logic        ctl_in_valid,
  input  logic        ctl_in_last,
  output logic        ctl_in_ready,
  output logic [31:0] ctl_out_data,
  output logic        ctl_out_valid,
  output logic        ctl_out_last,
  input  logic        ctl_out_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  larches_bfe #(
    .LANES    (6),
    .REVISION (REVISION)
  ) u_bfe (
    .clk             (clk),
    .rst_n           (rst_n),
    .donor_rx_data   (donor_rx_data),
    .donor_rx_valid  (donor_rx_valid),
    .donor_tx_data   (donor_tx_data),
    .donor_tx_valid  (donor_tx_valid),
    .access_rx_data  (access_rx_data),
    .access_rx_valid (access_rx_valid),
    .access_tx_data  (access_tx_data),
    .access_tx_valid (access_tx_valid),
    .frame_strobe    (frame_strobe),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ctl_in_data     (ctl_in_data),
    .ctl_in_valid    (ctl_in_valid),
    .ctl_in_last     (ctl_in_last),
    .ctl_in_ready    (ctl_in_ready),
    .ctl_out_data    (ctl_out_data),
    .ctl_out_valid   (ctl_out_valid),
    .ctl_out_last    (ctl_out_last),
    .ctl_out_ready   (ctl_out_ready),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
