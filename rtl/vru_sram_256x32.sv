// Wrapper for one 256-word by 32-bit single-port SRAM macro.
module vru_sram_256x32 (
    input  logic        clock,
    input  logic        read,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    fakeram7_256x32 macro (
        .clk(clock),
        .ce_in(read | write),
        .we_in(write),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
    );

    // ONE ACCESS PER CYCLE
    always_ff @(posedge clock) begin
        assert (!(read === 1'b1 && write === 1'b1))
            else $error("vru_sram_256x32: read and write in the same cycle");
    end

endmodule
