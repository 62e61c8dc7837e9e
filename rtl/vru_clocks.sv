// Unit clock gates on gclk and their enable flops.
module vru_clocks (
    input  logic gclk,
    input  logic reset_n,
    input  logic scan_en,
    input  logic fetch_request,      // fetch or reorder-buffer work next cycle
    input  logic front_request,      // reorder-buffer read or decoder work next cycle
    input  logic sort_clock_enable,
    input  logic back_clock_enable,
    input  logic out_clock_enable,
    output logic fetch_clock_on,     // the fetch clock has an edge at the end of this cycle
    output logic front_clock_on,     // the front clock has an edge at the end of this cycle
    output logic gclk_fetch,
    output logic gclk_front,
    output logic gclk_sort,
    output logic gclk_back,
    output logic gclk_out
);

    // ENABLE FLOPS
    // The enables reset to 1 so that every gate is open while the domain is in
    // reset and the gated flops see their synchronous reset.
    logic reset_hold;

    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            reset_hold <= 1'b1;
            fetch_clock_on <= 1'b1;
            front_clock_on <= 1'b1;
        end else begin
            reset_hold <= 1'b0;
            fetch_clock_on <= fetch_request;
            front_clock_on <= front_request;
        end
    end

    // UNIT GATES
    vru_clock_gate fetch_gate (
        .clock(gclk),
        .enable(fetch_clock_on),
        .test_enable(scan_en),
        .gated_clock(gclk_fetch)
    );

    vru_clock_gate front_gate (
        .clock(gclk),
        .enable(front_clock_on),
        .test_enable(scan_en),
        .gated_clock(gclk_front)
    );

    vru_clock_gate sort_gate (
        .clock(gclk),
        .enable(sort_clock_enable | reset_hold),
        .test_enable(scan_en),
        .gated_clock(gclk_sort)
    );

    vru_clock_gate back_gate (
        .clock(gclk),
        .enable(back_clock_enable | reset_hold),
        .test_enable(scan_en),
        .gated_clock(gclk_back)
    );

    vru_clock_gate out_gate (
        .clock(gclk),
        .enable(out_clock_enable | reset_hold),
        .test_enable(scan_en),
        .gated_clock(gclk_out)
    );

endmodule
