// Reset synchronizer and registered distribution tree.
module csi_reset #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [LEAVES-1:0] rst
);

  // SYNCHRONIZER
  logic rst_n_sync;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Scan shift takes reset straight from the pin, so that the tree is
  // controllable while the synchronizer flops are part of a chain.
  logic pin_term;
  logic sync_term;
  logic rst_n_tree;

  reset_mux u_bypass (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync),
    .pin_term   (pin_term),
    .sync_term  (sync_term)
  );

  assign rst_n_tree = pin_term | sync_term;

  // DISTRIBUTION TREE
  logic              rst_root;
  logic [LEAVES-1:0] rst_leaf;

  always_ff @(posedge clk)
    rst_root <= !rst_n_tree;

  always_ff @(posedge clk)
    rst_leaf <= {LEAVES{rst_root}};

  assign rst = rst_leaf;

endmodule
