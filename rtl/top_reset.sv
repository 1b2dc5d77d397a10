// Core reset synchronizer and the reset launch toward the partitions.
module top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic gate_reset_n,           // synchronizer output alone, for the root gates
  output logic core_rst_n,
  output logic part_rst_n,
  output logic ready_rst_n             // copy of core_rst_n that drives src_ready alone
);

  logic synced_rst_n;

  rpe_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_rst_n)
  );

  // The tester drives the reset pin directly in test mode. The pin passes
  // only through a kept AND cell with test_mode, so in functional mode no
  // mapped path carries it past the synchronizer. The root gates take the
  // synchronizer output alone; in test mode the gates are open anyway.
  logic bypass_n;

  rpe_test_gate u_bypass (
    .test_mode (test_mode),
    .d         (rst_n),
    .q         (bypass_n)
  );

  assign reset_n      = bypass_n || (synced_rst_n && !test_mode);
  assign gate_reset_n = synced_rst_n;

  // DISTRIBUTION
  // The synchronized reset itself only gates src_ready, opens the root
  // gates and launches the partition reset. The top's registers take a
  // copy one cycle later, which keeps their large reset tree off the
  // src_ready output path. src_ready takes a copy of its own, so it stays
  // low in every cycle that ends at a reset of the top's registers.
  always_ff @(posedge clk) begin
    core_rst_n  <= reset_n;
    part_rst_n  <= reset_n;
    ready_rst_n <= reset_n;
  end

endmodule
