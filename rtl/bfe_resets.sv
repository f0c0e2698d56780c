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
  output logic fabric_compute_reset,
  output logic [1:0] fabric_running
);

  logic clk_fabric_reset;

  // clk domain
  bfe_reset_sync #(.STAGES(3)) u_clk_compute (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (clk_reset),
    .running       ()
  );

  bfe_reset_sync #(.STAGES(3)) u_clk_fabric (
    .clk           (clk),
    .reset_n_async (fabric_rst_n),
    .test_mode     (test_mode),
    .reset         (clk_fabric_reset),
    .running       ()
  );

  assign clk_link_reset = clk_reset | clk_fabric_reset;

  // fabric_clk domain
  bfe_reset_sync #(.STAGES(2)) u_fabric_fabric (
    .clk           (fabric_clk),
    .reset_n_async (fabric_rst_n),
    .test_mode     (test_mode),
    .reset         (fabric_reset),
    .running       (fabric_running[0])
  );

  bfe_reset_sync #(.STAGES(2)) u_fabric_compute (
    .clk           (fabric_clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (fabric_compute_reset),
    .running       (fabric_running[1])
  );

  assign fabric_link_reset = fabric_reset | fabric_compute_reset;

endmodule
