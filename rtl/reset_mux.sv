// Test-mode select terms of the reset synchronizer's bypass.
module reset_mux (
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_n_sync,
  output logic pin_term,
  output logic sync_term
);

  // The two terms leave this module apart and are ORed outside it, which it
  // keeps apart in synthesis. A conditional in one place lets synthesis add
  // the term rst_n & rst_n_sync for its unknown-select rule, and that term
  // keeps the pin on a path to the tree with test_mode held at 0.
  assign pin_term = test_mode & rst_n;
  assign sync_term = !test_mode & rst_n_sync;

endmodule
