// Wrapper for one 128-word by 64-bit single-port SRAM macro.
module vru_sram_128x64 (
    input  logic        clock,
    input  logic        read,
    input  logic        write,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    fakeram7_128x64 macro (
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
            else $error("vru_sram_128x64: read and write in the same cycle");
    end

endmodule
