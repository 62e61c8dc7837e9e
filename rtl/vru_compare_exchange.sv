// Compare-exchange cell of the bitonic sort network.
module vru_compare_exchange #(
    parameter int KEY_WIDTH     = 33,
    parameter int PAYLOAD_WIDTH = 4,
    parameter bit ASCENDING     = 1'b1
) (
    input  logic [KEY_WIDTH-1:0]     first_key,
    input  logic [PAYLOAD_WIDTH-1:0] first_payload,
    input  logic [KEY_WIDTH-1:0]     second_key,
    input  logic [PAYLOAD_WIDTH-1:0] second_payload,
    output logic [KEY_WIDTH-1:0]     lower_key,
    output logic [PAYLOAD_WIDTH-1:0] lower_payload,
    output logic [KEY_WIDTH-1:0]     upper_key,
    output logic [PAYLOAD_WIDTH-1:0] upper_payload
);

    logic swap;

    if (ASCENDING) begin : g_ascending
        assign swap = first_key > second_key;
    end else begin : g_descending
        assign swap = first_key < second_key;
    end

    assign lower_key     = swap ? second_key : first_key;
    assign lower_payload = swap ? second_payload : first_payload;
    assign upper_key     = swap ? first_key : second_key;
    assign upper_payload = swap ? first_payload : second_payload;

endmodule
