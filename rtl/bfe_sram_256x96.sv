// Codebook bank of six lanes: one fakeram_256x64 holds lanes 0 to 3 and one fakeram7_256x32
// lanes 4 and 5, with one address, chip enable and clock. test_mode holds the chip enable low.
module bfe_sram_256x96 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [95:0] write_data,
  output logic [95:0] read_data
);

  logic chip_enable;

  assign chip_enable = enable & ~test_mode;

  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram7_256x32 u_high (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[95:64]),
    .rd_out  (read_data[95:64])
  );

endmodule
