// Integrated clock gate wrapper around the kit's latch-based gate cell.
module vru_clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    ICGx4DC_ASAP7_75t_R gate (
        .CLK(clock),
        .ENA(enable),
        .SE(test_enable),
        .GCLK(gated_clock)
    );

endmodule
