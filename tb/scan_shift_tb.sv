`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 16384;
    localparam real HALF_PERIOD = 5.0;       // shift mode, 100 MHz on both clocks

    logic              gclk = 1'b0;
    logic              hclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [MAX_CYCLES];
    string             pattern_file;
    string             output_file;
    int                cycles;
    int                output_handle;

    // The functional pins are left open, as the tester leaves them during
    // shift, so that nothing in a chain can depend on them.
    grunion_vru dut (
        .gclk(gclk),
        .hclk(hclk),
        .grst_n(1'b1),
        .hrst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // SHIFT
    // scan_out is strobed just before each rising edge, so cycle N shows the
    // chain after N edges.
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", output_file)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "SCAN SHIFT TB: +pattern, +out and +cycles are required");
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "SCAN SHIFT TB: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        output_handle = $fopen(output_file, "w");
        if (output_handle == 0) begin
            $fatal(1, "SCAN SHIFT TB: cannot write %s", output_file);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = pattern[cycle];
            #(HALF_PERIOD - 1.0);
            $fdisplay(output_handle, "%b", scan_out);
            #1.0;
            gclk = 1'b1;
            hclk = 1'b1;
            #(HALF_PERIOD);
            gclk = 1'b0;
            hclk = 1'b0;
        end

        $fclose(output_handle);
        $display("SCAN SHIFT TB DONE %0d", cycles);
        $finish;
    end

endmodule
