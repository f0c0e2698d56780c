// Configuration registers; each writable row has its own clock gate
module bfe_registers #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        write,
  input  logic [3:0]  address,
  input  logic [19:0] write_data,
  output logic [31:0] read_data,

  input  logic        locked,
  input  logic        frame_parity,
  input  logic [10:0] current_symbol,

  output logic [10:0] sym_periods,
  output logic [10:0] sym_long_periods,
  output logic [6:0]  half_subframe_syms,
  output logic [10:0] frame_syms,
  output logic        ssb_enable,
  output logic [2:0]  ssb_pol0,
  output logic [2:0]  ssb_pol1,
  output logic [1:0]  ssb_nid2,
  output logic [3:0]  ssb_alpha,
  output logic [15:0] ssb_offset,
  output logic        ssb_clear
);

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_SYM_PERIODS = 4'h1;
  localparam logic [3:0] ADDRESS_SYM_LONG_PERIODS = 4'h2;
  localparam logic [3:0] ADDRESS_HALF_SUBFRAME_SYMS = 4'h3;
  localparam logic [3:0] ADDRESS_FRAME_SYMS = 4'h4;
  localparam logic [3:0] ADDRESS_SSB_CONTROL = 4'h5;
  localparam logic [3:0] ADDRESS_SSB_OFFSET = 4'h6;
  localparam logic [3:0] ADDRESS_SSB_CLEAR = 4'h7;
  localparam logic [3:0] ADDRESS_TIME = 4'h8;

  localparam int ROWS = 6;

  logic [ROWS-1:0] row_enable;
  logic [ROWS-1:0] row_clk;

  // row clock gates, opened by reset so the defaults load
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_enable[row] = reset | (write & (address == 4'(row + 1)));
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : gen_row_gate
    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[row]),
      .scan_enable (scan_enable),
      .gated_clk   (row_clk[row])
    );
  end

  // rows
  always_ff @(posedge row_clk[0]) begin
    if (reset) begin
      sym_periods <= 11'd1096;
    end else begin
      sym_periods <= write_data[10:0];
    end
  end

  always_ff @(posedge row_clk[1]) begin
    if (reset) begin
      sym_long_periods <= 11'd1160;
    end else begin
      sym_long_periods <= write_data[10:0];
    end
  end

  always_ff @(posedge row_clk[2]) begin
    if (reset) begin
      half_subframe_syms <= 7'd56;
    end else begin
      half_subframe_syms <= write_data[6:0];
    end
  end

  always_ff @(posedge row_clk[3]) begin
    if (reset) begin
      frame_syms <= 11'd1120;
    end else begin
      frame_syms <= write_data[10:0];
    end
  end

  always_ff @(posedge row_clk[4]) begin
    if (reset) begin
      ssb_enable <= 1'b0;
      ssb_pol0 <= 3'd0;
      ssb_pol1 <= 3'd1;
      ssb_nid2 <= 2'd0;
      ssb_alpha <= 4'd0;
    end else begin
      ssb_enable <= write_data[0];
      ssb_pol0 <= write_data[6:4];
      ssb_pol1 <= write_data[10:8];
      ssb_nid2 <= write_data[13:12];
      ssb_alpha <= write_data[19:16];
    end
  end

  always_ff @(posedge row_clk[5]) begin
    if (reset) begin
      ssb_offset <= 16'd0;
    end else begin
      ssb_offset <= write_data[15:0];
    end
  end

  // SSB_CLEAR write pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      ssb_clear <= 1'b0;
    end else begin
      ssb_clear <= write & (address == ADDRESS_SSB_CLEAR);
    end
  end

  // read mux
  always_comb begin
    case (address)
      ADDRESS_ID: read_data = {16'h4C42, 8'd1, 4'd0, 4'(LANES)};
      ADDRESS_SYM_PERIODS: read_data = {21'd0, sym_periods};
      ADDRESS_SYM_LONG_PERIODS: read_data = {21'd0, sym_long_periods};
      ADDRESS_HALF_SUBFRAME_SYMS: read_data = {25'd0, half_subframe_syms};
      ADDRESS_FRAME_SYMS: read_data = {21'd0, frame_syms};
      ADDRESS_SSB_CONTROL: read_data = {12'd0, ssb_alpha, 2'd0, ssb_nid2, 1'b0, ssb_pol1, 1'b0, ssb_pol0, 3'd0, ssb_enable};
      ADDRESS_SSB_OFFSET: read_data = {16'd0, ssb_offset};
      ADDRESS_TIME: read_data = {19'd0, locked, frame_parity, current_symbol};
      default: read_data = 32'd0;
    endcase
  end

endmodule
