// Two-flop synchronizer for Gray-coded or level signals.
module vru_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] meta;

    always_ff @(posedge clock) begin
        meta <= data_in;
        data_out <= meta;
    end

endmodule
