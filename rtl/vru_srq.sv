// Slot-reference queue: a three-entry register queue on pa_* with a spill into three 128x64 macros.
module vru_srq (
    input  logic         clock,
    input  logic         reset_n,

    input  logic         entry_valid,
    input  logic [175:0] entry_data,
    input  logic [4:0]   entry_count,
    input  logic         entry_last,

    output logic         pa_valid,
    input  logic         pa_ready,
    output logic [175:0] pa_data,
    output logic [4:0]   pa_count,
    output logic         pa_last,

    output logic         spill_empty_next,
    output logic         busy
);

    localparam int SPILL_DEPTH = 128;
    localparam int ENTRY_WIDTH = 182;

    // REGISTER QUEUE STATE
    logic [2:0]                    queue_valid;
    logic [2:0][ENTRY_WIDTH-1:0]   queue_entry;
    logic                          pop;
    logic [1:0]                    stored;
    logic [1:0]                    held;

    assign pop    = queue_valid[0] && pa_ready;
    assign stored = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
    assign held   = stored - 2'(pop);

    // SPILL SCHEDULE
    // Arriving entries are written first and go to the macros while anything
    // older is there, so order is kept. Reads then refill the register queue,
    // issued only when the entry will find room.
    // Both decisions count the entries stored at the start of the cycle and
    // ignore a pop in it, so that pa_ready reaches only the register queue.
    // The third register covers the pop that is not counted, so an entry
    // spills only behind three held entries and the drain reads every cycle.
    logic [7:0] spill_count;
    logic [6:0] spill_write_pointer;
    logic [6:0] spill_read_pointer;
    logic       read_waiting;
    logic       to_queue;
    logic       spill_write;
    logic       spill_read;
    logic [7:0] spill_count_next;

    assign to_queue         = entry_valid && (spill_count == 8'd0) && !read_waiting && !queue_valid[2];
    assign spill_write      = entry_valid && !to_queue;
    assign spill_read       = !spill_write && (spill_count != 8'd0) && (3'(stored) + 3'(read_waiting) <= 3'd2);
    assign spill_count_next = spill_count + 8'(spill_write) - 8'(spill_read);
    assign spill_empty_next = spill_count_next == 8'd0;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            spill_count         <= '0;
            spill_write_pointer <= '0;
            spill_read_pointer  <= '0;
            read_waiting        <= 1'b0;
        end else begin
            spill_count  <= spill_count_next;
            read_waiting <= spill_read;
            if (spill_write) begin
                spill_write_pointer <= spill_write_pointer + 7'd1;
            end
            if (spill_read) begin
                spill_read_pointer <= spill_read_pointer + 7'd1;
            end
        end
    end

    // SPILL MACROS
    // The three macros sit on the out clock and always work in step. The top
    // ten bits of an entry are written as zero and never read.
    logic [191:0] spill_write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [191:0] spill_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]   spill_address;

    assign spill_write_data = {10'd0, entry_last, entry_count, entry_data};
    assign spill_address    = spill_write ? spill_write_pointer : spill_read_pointer;

    for (genvar part = 0; part < 3; part++) begin : g_spill
        vru_sram_128x64 spill (
            .clock(clock),
            .read(spill_read),
            .write(spill_write),
            .address(spill_address),
            .write_data(spill_write_data[64*part +: 64]),
            .read_data(spill_read_data[64*part +: 64])
        );
    end

    // REGISTER QUEUE
    logic                   push;
    logic [ENTRY_WIDTH-1:0] push_entry;

    assign push       = to_queue || read_waiting;
    assign push_entry = read_waiting ? spill_read_data[ENTRY_WIDTH-1:0] : {entry_last, entry_count, entry_data};

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_valid <= 3'b000;
        end else begin
            for (int unsigned e = 0; e < 3; e++) begin
                queue_valid[e] <= (2'(e) < held) || (push && 2'(e) == held);
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int unsigned e = 0; e < 3; e++) begin
            if (push && 2'(e) == held) begin
                queue_entry[e] <= push_entry;
            end else if (pop && e < 2) begin
                queue_entry[e] <= queue_entry[e + 1];
            end
        end
    end

    // The last flag is reset on its own, so pa_last is known from reset on
    // while the wide entry needs no reset.
    logic [2:0] queue_last;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_last <= 3'b000;
        end else begin
            for (int unsigned e = 0; e < 3; e++) begin
                if (push && 2'(e) == held) begin
                    queue_last[e] <= push_entry[181];
                end else if (pop && e < 2) begin
                    queue_last[e] <= queue_last[e + 1];
                end
            end
        end
    end

    assign pa_valid = queue_valid[0];
    assign pa_data  = queue_entry[0][175:0];
    assign pa_count = queue_entry[0][180:176];
    assign pa_last  = queue_last[0];
    assign busy     = queue_valid[0] || (spill_count != 8'd0) || read_waiting;

    // CHECKS
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!(spill_write && spill_count == 8'(SPILL_DEPTH)))
                else $error("vru_srq: spill full");
            assert (!(push && held == 2'd3))
                else $error("vru_srq: register queue overflow");
        end
    end

endmodule
