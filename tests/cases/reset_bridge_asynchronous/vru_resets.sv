// Reset synchronizers for both clock domains and the reset bridge between them.
module vru_resets (
    input  logic gclk,
    input  logic hclk,
    input  logic grst_n,
    input  logic hrst_n,
    input  logic test_mode,
    output logic gclk_reset_n,          // gclk logic
    output logic hclk_reset_n,          // hclk logic
    output logic gclk_reset_in_hclk_n,  // grst_n as seen in hclk
    output logic hclk_reset_in_gclk_n   // hrst_n as seen in gclk
);

    // RESET SYNCHRONIZERS
    // These are the only flops with an asynchronous reset and the only ones
    // left out of the scan chains. Every one of them matches *reset_sync*.
    logic [1:0] gclk_reset_sync;
    logic [1:0] hclk_reset_sync;
    logic [1:0] grst_hclk_reset_sync;
    logic [1:0] hrst_gclk_reset_sync;

    always_ff @(posedge gclk or negedge grst_n) begin
        if (!grst_n) begin
            gclk_reset_sync <= 2'b00;
        end else begin
            gclk_reset_sync <= {gclk_reset_sync[0], 1'b1};
        end
    end

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            hclk_reset_sync <= 2'b00;
        end else begin
            hclk_reset_sync <= {hclk_reset_sync[0], 1'b1};
        end
    end

    // RESET BRIDGE
    always_ff @(posedge hclk or negedge grst_n) begin
        if (!grst_n) begin
            grst_hclk_reset_sync <= 2'b00;
        end else begin
            grst_hclk_reset_sync <= {grst_hclk_reset_sync[0], 1'b1};
        end
    end

    always_ff @(posedge gclk or negedge hrst_n) begin
        if (!hrst_n) begin
            hrst_gclk_reset_sync <= 2'b00;
        end else begin
            hrst_gclk_reset_sync <= {hrst_gclk_reset_sync[0], 1'b1};
        end
    end

    // TEST BYPASS
    assign gclk_reset_n = test_mode ? grst_n : gclk_reset_sync[1];
    assign hclk_reset_n = test_mode ? hrst_n : hclk_reset_sync[1];
    assign gclk_reset_in_hclk_n = test_mode ? grst_n : grst_hclk_reset_sync[1];
    assign hclk_reset_in_gclk_n = test_mode ? hrst_n : hrst_gclk_reset_sync[1];

endmodule
