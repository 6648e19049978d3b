// Memory read data reaching the outputs only through registers.
module memory_to_register (clk, chip_enable, address, read_data, registered_data);
    input clk;
    input chip_enable;
    input [7:0] address;
    output read_data;
    output registered_data;

    wire [63:0] memory_data;
    wire captured;

    fakeram_256x64 memory (
        .clk(clk),
        .ce_in(chip_enable),
        .we_in(1'b0),
        .addr_in(address),
        .rd_out(memory_data)
    );

    DFFHQNx1_ASAP7_75t_R read_register (.CLK(clk), .D(memory_data[0]), .QN(read_data));

    DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(memory_data[1]), .QN(captured));
    INVx1_ASAP7_75t_R output_inverter (.A(captured), .Y(registered_data));
endmodule
