// Behavioral single-port SRAM shared by the fakeram7 macro models.
module fakeram7_single_port #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 256,
    parameter int ADDRESS_WIDTH = 8
) (
    input  logic                     clk,
    input  logic                     ce_in,
    input  logic                     we_in,
    input  logic [ADDRESS_WIDTH-1:0] addr_in,
    input  logic [WIDTH-1:0]         wd_in,
    output logic [WIDTH-1:0]         rd_out
);

    logic [WIDTH-1:0] memory [DEPTH];

    // Read data is only defined in the cycle after a read, so it goes unknown
    // after a write or an idle cycle to catch a reader that relies on hold.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= 'x;
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
