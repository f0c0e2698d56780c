// Hardware revision for the ID register, one tie cell a bit
//
// Each bit has a tie cell of each value, and the bit's net leaves the one that its parameter names. The other
// stands beside it unconnected, so that a metal-only change can move the net over to it and change the revision
// without a base layer.
module bfe_revision #(
  parameter logic [7:0] REVISION = 8'd2
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
      .L (low)
    );

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
