// Chain registers at the west and east edges, with the copy for ingest.
module csi_chain (
  input  logic        clk,
  input  logic [63:0] chain_in_data,
  input  logic        chain_in_valid,
  input  logic        chain_in_last,
  input  logic [3:0]  chain_in_tag,
  output logic [63:0] chain_out_data,
  output logic        chain_out_valid,
  output logic        chain_out_last,
  output logic [3:0]  chain_out_tag,
  output logic [63:0] copy_data,
  output logic        copy_valid,
  output logic        copy_last,
  output logic [3:0]  copy_tag
);

  // WEST BANK
  logic [63:0] chain_west_data;
  logic        chain_west_valid;
  logic        chain_west_last;
  logic [3:0]  chain_west_tag;

  always_ff @(posedge clk) begin
    chain_west_data  <= chain_in_data;
    chain_west_valid <= chain_in_valid;
    chain_west_last  <= chain_in_last;
    chain_west_tag   <= chain_in_tag;
  end

  // EAST BANK
  // The west bank drives the east bank across the whole block with nothing
  // in between, so both banks keep their own always block and names.
  logic [63:0] chain_east_data;
  logic        chain_east_valid;
  logic        chain_east_last;
  logic [3:0]  chain_east_tag;

  always_ff @(posedge clk) begin
    chain_east_data  <= chain_west_data;
    chain_east_valid <= chain_west_valid;
    chain_east_last  <= chain_west_last;
    chain_east_tag   <= chain_west_tag;
  end

  assign chain_out_data  = chain_east_data;
  assign chain_out_valid = chain_east_valid;
  assign chain_out_last  = chain_east_last;
  assign chain_out_tag   = chain_east_tag;

  // INGEST COPY
  logic [63:0] chain_copy_data;
  logic        chain_copy_valid;
  logic        chain_copy_last;
  logic [3:0]  chain_copy_tag;

  always_ff @(posedge clk) begin
    chain_copy_data  <= chain_west_data;
    chain_copy_valid <= chain_west_valid;
    chain_copy_last  <= chain_west_last;
    chain_copy_tag   <= chain_west_tag;
  end

  assign copy_data  = chain_copy_data;
  assign copy_valid = chain_copy_valid;
  assign copy_last  = chain_copy_last;
  assign copy_tag   = chain_copy_tag;

endmodule
