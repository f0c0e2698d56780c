// Shift table of 128 four-bit entries in flip-flops, one clock-gated row per entry
module bfe_shift_table (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_enable,
  input  logic       shift_write,
  input  logic [6:0] shift_write_config,
  input  logic [3:0] shift_write_value,
  input  logic [6:0] read_config,
  output logic [3:0] read_value
);

  logic [127:0][3:0] entry;
  logic [127:0]      row_write;
  logic [127:0]      row_clk;

  // The table keeps its contents through reset. Its rows are still clocked while reset
  // is held, like every gated register, so each row loads its old value unless written.
  for (genvar r = 0; r < 128; r++) begin : g_row
    assign row_write[r] = shift_write & (shift_write_config == 7'(r));

    bfe_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write[r] | reset),
      .scan_enable (scan_enable),
      .gated_clk   (row_clk[r])
    );

    logic [3:0] entry_q;

    always_ff @(posedge row_clk[r]) begin
      entry_q <= row_write[r] ? shift_write_value : entry_q;
    end

    assign entry[r] = entry_q;
  end

  assign read_value = entry[read_config];

endmodule
