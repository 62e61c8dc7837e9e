// Simulation model of the fakeram7_128x64 macro.
module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]   addr_in,
    input  logic         we_in,
    input  logic [63:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    fakeram7_single_port #(
        .WIDTH(64),
        .DEPTH(128),
        .ADDRESS_WIDTH(7)
    ) array (
        .clk(clk),
        .ce_in(ce_in),
        .we_in(we_in),
        .addr_in(addr_in),
        .wd_in(wd_in),
        .rd_out(rd_out)
    );

endmodule
