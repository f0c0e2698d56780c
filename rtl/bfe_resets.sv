// Reset distribution for the compute and fabric domains
module bfe_resets (
  input  logic clk,
  input  logic fabric_clk,
  input  logic rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,
  output logic clk_reset,
  output logic clk_link_reset,
  output logic fabric_reset,
  output logic fabric_link_reset,
  output logic fabric_compute_reset
);

  logic clk_fabric_reset;

  // clk domain
  bfe_reset_sync #(.STAGES(3)) u_clk_compute (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (clk_reset)
  );

  bfe_reset_sync #(.STAGES(3)) u_clk_fabric (
    .clk           (clk),
    .reset_n_async (fabric_rst_n),
    .test_mode     (test_mode),
    .reset         (clk_fabric_reset)
  );

  assign clk_link_reset = clk_reset | clk_fabric_reset;

  // fabric_clk domain
  bfe_reset_sync #(.STAGES(2)) u_fabric_fabric (
    .clk           (fabric_clk),
    .reset_n_async (fabric_rst_n),
    .test_mode     (test_mode),
    .reset         (fabric_reset)
  );

  bfe_reset_sync #(.STAGES(2)) u_fabric_compute (
    .clk           (fabric_clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (fabric_compute_reset)
  );

  assign fabric_link_reset = fabric_reset | fabric_compute_reset;

endmodule
