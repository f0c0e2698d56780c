// rx port registers for both sample buses and the frame strobe
module bfe_rx_port (
  input  logic        clk,
  input  logic        reset,
  input  logic [23:0] donor_rx_data,
  input  logic        donor_rx_valid,
  input  logic [23:0] access_rx_data,
  input  logic        access_rx_valid,
  input  logic        frame_strobe,
  output logic [23:0] rx_donor_data,
  output logic [23:0] rx_access_data,
  output logic [3:0]  rx_donor_valid,
  output logic [3:0]  rx_access_valid,
  output logic        rx_donor_beat,
  output logic        rx_access_beat,
  output logic        rx_strobe,
  output logic [23:0] donor_sample
);

  logic [23:0] rx_donor_data_q;
  logic [23:0] rx_access_data_q;
  logic [6:0]  rx_donor_valid_q;
  logic [4:0]  rx_access_valid_q;
  logic        rx_strobe_q;

  always_ff @(posedge clk) begin
    rx_donor_data_q <= donor_rx_data;
    rx_access_data_q <= access_rx_data;
  end

  // Valid copies for the trunk selects (four), the donor sample (two) and the checks
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_donor_valid_q <= '0;
      rx_access_valid_q <= '0;
      rx_strobe_q <= 1'b0;
    end else begin
      rx_donor_valid_q <= {7{donor_rx_valid}};
      rx_access_valid_q <= {5{access_rx_valid}};
      rx_strobe_q <= frame_strobe;
    end
  end

  assign rx_donor_data = rx_donor_data_q;
  assign rx_access_data = rx_access_data_q;
  assign rx_donor_valid = rx_donor_valid_q[3:0];
  assign rx_access_valid = rx_access_valid_q[3:0];
  assign rx_donor_beat = rx_donor_valid_q[6];
  assign rx_access_beat = rx_access_valid_q[4];
  assign rx_strobe = rx_strobe_q;
  assign donor_sample = {rx_donor_data_q[23:12] & {12{rx_donor_valid_q[4]}},
                         rx_donor_data_q[11:0] & {12{rx_donor_valid_q[5]}}};

endmodule
