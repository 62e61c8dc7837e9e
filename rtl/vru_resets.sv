// Reset synchronizers for both clock domains and the reset bridge between them.
module vru_resets (
    input  logic gclk,
    input  logic hclk,
    input  logic grst_n,
    input  logic hrst_n,
    input  logic test_mode,
    output logic gate_reset_n,          // gclk unit gates, one edge ahead of gclk_reset_n
    output logic gclk_reset_n,          // gclk logic
    output logic completion_reset_n,    // gclk completion path, two edges after gclk_reset_n
    output logic hclk_reset_n,          // hclk logic
    output logic gclk_reset_in_hclk_n,  // grst_n as seen in hclk
    output logic hclk_reset_in_gclk_n   // hrst_n as seen in gclk
);

    // RESET SYNCHRONIZERS
    // Plain flops take both edges of each reset, so every flop behind a
    // synchronizer sees the assertion and the release at the same edge of its
    // own clock. Every one of them matches *reset_sync* and stays out of the
    // scan chains. The gclk chain runs on past its two synchronizing stages:
    // the unit gates open one edge before the gclk logic takes its reset, and
    // the completion path takes it two edges after.
    logic [4:0] gclk_reset_sync;
    logic [1:0] hclk_reset_sync;
    logic [1:0] grst_hclk_reset_sync;
    logic [1:0] hrst_gclk_reset_sync;

    always_ff @(posedge gclk) begin
        gclk_reset_sync <= {gclk_reset_sync[3:0], grst_n};
    end

    always_ff @(posedge hclk) begin
        hclk_reset_sync <= {hclk_reset_sync[0], hrst_n};
    end

    // RESET BRIDGE
    // The gclk side follows the first stage of the hclk chain, which already
    // holds hrst_n as an hclk register.
    always_ff @(posedge hclk) begin
        grst_hclk_reset_sync <= {grst_hclk_reset_sync[0], grst_n};
    end

    always_ff @(posedge gclk) begin
        hrst_gclk_reset_sync <= {hrst_gclk_reset_sync[0], hclk_reset_sync[0]};
    end

    // HCLK RELEASE
    // AHB-Lite releases HRESETn just after a rising HCLK edge, and a master may
    // start a transfer at the next edge. hrst_n is timed as an hclk input, so
    // the pin itself releases the hclk logic at the first edge after it rises,
    // while its assertion still waits for the synchronizer.
    logic hclk_reset_release;

    assign hclk_reset_release = hrst_n | hclk_reset_sync[1];

    // TEST BYPASS
    assign gate_reset_n = test_mode ? grst_n : gclk_reset_sync[1];
    assign gclk_reset_n = test_mode ? grst_n : gclk_reset_sync[2];
    assign completion_reset_n = test_mode ? grst_n : gclk_reset_sync[4];
    assign hclk_reset_n = test_mode ? hrst_n : hclk_reset_release;
    assign gclk_reset_in_hclk_n = test_mode ? grst_n : grst_hclk_reset_sync[1];
    assign hclk_reset_in_gclk_n = test_mode ? hrst_n : hrst_gclk_reset_sync[1];

endmodule
