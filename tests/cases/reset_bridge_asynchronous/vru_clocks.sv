// Unit clock gates on gclk and their enable flops.
module vru_clocks (
    input  logic gclk,
    input  logic reset_n,
    input  logic scan_en,
    input  logic fetch_request,      // fetch or reorder-buffer work next cycle
    input  logic front_request,      // reorder-buffer read or decoder work next cycle
    input  logic sort_work,          // sort work next cycle
    input  logic back_work,          // slot stage, crossbar or release work next cycle
    input  logic out_work,           // list or slot-reference queue work next cycle
    output logic fetch_clock_on,     // the fetch clock has an edge at the end of this cycle
    output logic front_clock_on,     // the front clock has an edge at the end of this cycle
    output logic gclk_fetch,
    output logic gclk_front,
    output logic gclk_sort,
    output logic gclk_back,
    output logic gclk_out
);

    // CLOCK-ON FLAGS
    // The flags and the gate enables reset to 1 so that every gate is open
    // while the domain is in reset and the gated flops see their synchronous
    // reset.
    (* keep *)
    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            fetch_clock_on <= 1'b1;
            front_clock_on <= 1'b1;
        end else begin
            fetch_clock_on <= fetch_request;
            front_clock_on <= front_request;
        end
    end

    // GATE ENABLE FLOPS
    // The fetch and front flops repeat the clock-on flags and stay separate,
    // because the flow places these flops by their gates, clocked from the
    // ungated root, so that each enable has a whole cycle. Synthesis merges
    // equal flops unless both carry keep, so both blocks do. Keep on the
    // declarations names the flops after them rather than the gates' pins.
    (* keep *) logic fetch_gate_enable;
    (* keep *) logic front_gate_enable;
    (* keep *) logic sort_gate_enable;
    (* keep *) logic back_gate_enable;
    (* keep *) logic out_gate_enable;

    (* keep *)
    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            fetch_gate_enable <= 1'b1;
            front_gate_enable <= 1'b1;
            sort_gate_enable <= 1'b1;
            back_gate_enable <= 1'b1;
            out_gate_enable <= 1'b1;
        end else begin
            fetch_gate_enable <= fetch_request;
            front_gate_enable <= front_request;
            sort_gate_enable <= sort_work;
            back_gate_enable <= back_work;
            out_gate_enable <= out_work;
        end
    end

    // UNIT GATES
    vru_clock_gate fetch_gate (
        .clock(gclk),
        .enable(fetch_gate_enable),
        .test_enable(scan_en),
        .gated_clock(gclk_fetch)
    );

    vru_clock_gate front_gate (
        .clock(gclk),
        .enable(front_gate_enable),
        .test_enable(scan_en),
        .gated_clock(gclk_front)
    );

    vru_clock_gate sort_gate (
        .clock(gclk),
        .enable(sort_gate_enable),
        .test_enable(scan_en),
        .gated_clock(gclk_sort)
    );

    vru_clock_gate back_gate (
        .clock(gclk),
        .enable(back_gate_enable),
        .test_enable(scan_en),
        .gated_clock(gclk_back)
    );

    vru_clock_gate out_gate (
        .clock(gclk),
        .enable(out_gate_enable),
        .test_enable(scan_en),
        .gated_clock(gclk_out)
    );

endmodule
