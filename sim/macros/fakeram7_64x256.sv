// Simulation model of the fakeram7_64x256 macro.
module fakeram7_64x256 (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    fakeram7_single_port #(
        .WIDTH(256),
        .DEPTH(64),
        .ADDRESS_WIDTH(6)
    ) array (
        .clk(clk),
        .ce_in(ce_in),
        .we_in(we_in),
        .addr_in(addr_in),
        .wd_in(wd_in),
        .rd_out(rd_out)
    );

endmodule
