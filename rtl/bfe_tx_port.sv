// tx port registers, with zeros on the bus that is not sending
module bfe_tx_port (
  input  logic        clk,
  input  logic        reset,
  input  logic [23:0] chain_out,
  input  logic [1:0]  send_donor,
  input  logic [1:0]  send_access,
  output logic [23:0] donor_tx_data,
  output logic        donor_tx_valid,
  output logic [23:0] access_tx_data,
  output logic        access_tx_valid
);

  logic [23:0] tx_donor_data_q;
  logic        tx_donor_valid_q;
  logic [23:0] tx_access_data_q;
  logic        tx_access_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_donor_data_q <= '0;
      tx_donor_valid_q <= 1'b0;
      tx_access_data_q <= '0;
      tx_access_valid_q <= 1'b0;
    end else begin
      tx_donor_data_q <= {chain_out[23:12] & {12{send_donor[0]}}, chain_out[11:0] & {12{send_donor[1]}}};
      tx_donor_valid_q <= send_donor[0];
      tx_access_data_q <= {chain_out[23:12] & {12{send_access[0]}}, chain_out[11:0] & {12{send_access[1]}}};
      tx_access_valid_q <= send_access[0];
    end
  end

  assign donor_tx_data = tx_donor_data_q;
  assign donor_tx_valid = tx_donor_valid_q;
  assign access_tx_data = tx_access_data_q;
  assign access_tx_valid = tx_access_valid_q;

endmodule
