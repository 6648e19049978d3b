// Test-mode bypass of the reset synchronizer, built from kit cells.
module reset_mux (
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_n_sync,
  output logic rst_n_tree
);

  // Kit cells keep the select visible in the netlist, so that with test_mode
  // held at 0 the pin's path is cut at one gate and only the synchronizer
  // feeds the tree.
  logic functional;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (rst_n_sync),
    .Y  (rst_n_tree)
  );

endmodule
