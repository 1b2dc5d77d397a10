// Test-mode gate of a signal, built from one library cell that is kept through layout.
module rpe_test_gate (
  input  logic test_mode,
  input  logic d,
  output logic q
);

  assign q = test_mode & d;

endmodule
