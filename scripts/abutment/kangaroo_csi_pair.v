// Two instances abutted end to end, for the abutment timing check.
module kangaroo_csi_pair (
    clk,
    rst_n,
    test_mode,
    scan_en,
    west_instance_id,
    instance_id,
    west_scan_in,
    scan_in,
    west_scan_out,
    scan_out,
    chain_in_data,
    chain_in_valid,
    chain_in_last,
    chain_in_tag,
    chain_out_data,
    chain_out_valid,
    chain_out_last,
    chain_out_tag,
    west_rpt_tdata,
    west_rpt_tvalid,
    west_rpt_tlast,
    west_rpt_tready,
    rpt_tdata,
    rpt_tvalid,
    rpt_tlast,
    rpt_tready
);
    input clk;
    input rst_n;
    input test_mode;
    input scan_en;
    input [1:0] west_instance_id;
    input [1:0] instance_id;
    input [7:0] west_scan_in;
    input [7:0] scan_in;
    output [7:0] west_scan_out;
    output [7:0] scan_out;
    input [63:0] chain_in_data;
    input chain_in_valid;
    input chain_in_last;
    input [3:0] chain_in_tag;
    output [63:0] chain_out_data;
    output chain_out_valid;
    output chain_out_last;
    output [3:0] chain_out_tag;
    output [31:0] west_rpt_tdata;
    output west_rpt_tvalid;
    output west_rpt_tlast;
    input west_rpt_tready;
    output [31:0] rpt_tdata;
    output rpt_tvalid;
    output rpt_tlast;
    input rpt_tready;

    // ABUTMENT
    wire [63:0] link_data;
    wire link_valid;
    wire link_last;
    wire [3:0] link_tag;

    // The position straps and scan inputs stay ports, since a tie would let
    // the flat netlists drop conditional arcs that the models keep. The east
    // instance's own ports keep the macro's names, so that the hand-off SDC
    // reads on the pair unchanged.
    kangaroo_csi west (
        .clk(clk),
        .rst_n(rst_n),
        .instance_id(west_instance_id),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(west_scan_in),
        .scan_out(west_scan_out),
        .chain_in_data(chain_in_data),
        .chain_in_valid(chain_in_valid),
        .chain_in_last(chain_in_last),
        .chain_in_tag(chain_in_tag),
        .chain_out_data(link_data),
        .chain_out_valid(link_valid),
        .chain_out_last(link_last),
        .chain_out_tag(link_tag),
        .rpt_tdata(west_rpt_tdata),
        .rpt_tvalid(west_rpt_tvalid),
        .rpt_tlast(west_rpt_tlast),
        .rpt_tready(west_rpt_tready)
    );

    kangaroo_csi east (
        .clk(clk),
        .rst_n(rst_n),
        .instance_id(instance_id),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .chain_in_data(link_data),
        .chain_in_valid(link_valid),
        .chain_in_last(link_last),
        .chain_in_tag(link_tag),
        .chain_out_data(chain_out_data),
        .chain_out_valid(chain_out_valid),
        .chain_out_last(chain_out_last),
        .chain_out_tag(chain_out_tag),
        .rpt_tdata(rpt_tdata),
        .rpt_tvalid(rpt_tvalid),
        .rpt_tlast(rpt_tlast),
        .rpt_tready(rpt_tready)
    );
endmodule
