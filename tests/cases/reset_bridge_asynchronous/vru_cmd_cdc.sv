// Draw command queue from hclk to gclk, with completion counts back to hclk.
module vru_cmd_cdc (
    // HCLK SIDE
    input  logic        hclk,
    input  logic        hclk_reset_n,
    input  logic        gclk_reset_in_hclk_n,
    input  logic        push,
    input  logic [88:0] push_command,
    output logic        queue_full,
    output logic [2:0]  queued,
    output logic        busy,
    output logic [3:0]  done_increment,
    output logic        error_event,
    output logic        cancel_event,

    // GCLK SIDE
    input  logic        gclk,
    input  logic        gclk_reset_n,
    input  logic        hclk_reset_in_gclk_n,
    output logic        command_valid,
    output logic [88:0] command,
    input  logic        command_take,
    input  logic        completion,
    input  logic        completion_error,
    input  logic        completion_stale   // taken before the last hclk reset
);

    function automatic logic [2:0] gray3(input logic [2:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [2:0] binary3(input logic [2:0] value);
        return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
    endfunction

    function automatic logic [3:0] gray4(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] binary4(input logic [3:0] value);
        return {value[3],
                value[3] ^ value[2],
                value[3] ^ value[2] ^ value[1],
                value[3] ^ value[2] ^ value[1] ^ value[0]};
    endfunction

    // Each side clears its own pointer and its copy of the other side's pointer
    // while either domain is in reset. The reset is at least as long as both
    // synchronizer chains, so the copies read zero once the flush ends and no
    // stale entry is replayed or lost.
    logic hclk_flush;
    logic gclk_flush;

    assign hclk_flush = !hclk_reset_n | !gclk_reset_in_hclk_n;
    assign gclk_flush = !gclk_reset_n | !hclk_reset_in_gclk_n;

    // QUEUE STORAGE
    // Entries are written in hclk and read in gclk only after the synchronized
    // write pointer covers them, so they need no synchronizer of their own.
    logic [88:0] entry [4];
    logic [2:0]  write_pointer;
    logic [2:0]  write_gray;
    logic [2:0]  read_gray_synced;
    logic [2:0]  read_pointer_seen;
    logic [2:0]  read_pointer;
    logic [2:0]  read_gray;

    always_ff @(posedge hclk) begin
        if (push) begin
            entry[write_pointer[1:0]] <= push_command;
        end
    end

    // HCLK WRITE POINTER
    always_ff @(posedge hclk) begin
        if (hclk_flush) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (push) begin
            write_pointer <= write_pointer + 3'd1;
            write_gray <= gray3(write_pointer + 3'd1);
        end
    end

    vru_sync #(.WIDTH(3)) read_pointer_sync (
        .clock(hclk),
        .data_in(read_gray),
        .data_out(read_gray_synced)
    );

    assign read_pointer_seen = hclk_flush ? 3'd0 : binary3(read_gray_synced);
    assign queued = write_pointer - read_pointer_seen;
    assign queue_full = queued[2];

    // GCLK READ POINTER
    logic [2:0] write_gray_synced;
    logic [2:0] write_pointer_seen;

    vru_sync #(.WIDTH(3)) write_pointer_sync (
        .clock(gclk),
        .data_in(write_gray),
        .data_out(write_gray_synced)
    );

    assign write_pointer_seen = gclk_flush ? 3'd0 : binary3(write_gray_synced);
    assign command_valid = !gclk_flush & (read_pointer != write_pointer_seen);
    assign command = entry[read_pointer[1:0]];

    always_ff @(posedge gclk) begin
        if (gclk_flush) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (command_take & command_valid) begin
            read_pointer <= read_pointer + 3'd1;
            read_gray <= gray3(read_pointer + 3'd1);
        end
    end

    // COMPLETION COUNTERS
    // Three Gray counters cross to hclk: every completion, completions that
    // count against BUSY, and completions with an error response. A
    // completion increments them at most once per gclk cycle, and hclk reads
    // them at least every three gclk cycles, so four bits never alias.
    logic [3:0] done_binary;
    logic [3:0] busy_done_binary;
    logic [3:0] error_binary;
    logic [3:0] done_gray;
    logic [3:0] busy_done_gray;
    logic [3:0] error_gray;

    always_ff @(posedge gclk) begin
        if (!gclk_reset_n) begin
            done_binary <= 4'd0;
            busy_done_binary <= 4'd0;
            error_binary <= 4'd0;
            done_gray <= 4'd0;
            busy_done_gray <= 4'd0;
            error_gray <= 4'd0;
        end else if (completion) begin
            done_binary <= done_binary + 4'd1;
            done_gray <= gray4(done_binary + 4'd1);
            if (!completion_stale) begin
                busy_done_binary <= busy_done_binary + 4'd1;
                busy_done_gray <= gray4(busy_done_binary + 4'd1);
            end
            if (completion_error) begin
                error_binary <= error_binary + 4'd1;
                error_gray <= gray4(error_binary + 4'd1);
            end
        end
    end

    // HCLK COMPLETION TRACKING
    logic [3:0] done_synced;
    logic [3:0] busy_done_synced;
    logic [3:0] error_synced;
    logic [3:0] done_seen;
    logic [3:0] busy_done_seen;
    logic [3:0] error_seen;
    logic [3:0] done_now;
    logic [3:0] busy_done_now;
    logic [3:0] error_now;
    logic [3:0] busy_done_increment;
    logic [3:0] outstanding;

    vru_sync #(.WIDTH(12)) completion_sync (
        .clock(hclk),
        .data_in({done_gray, busy_done_gray, error_gray}),
        .data_out({done_synced, busy_done_synced, error_synced})
    );

    assign done_now = binary4(done_synced);
    assign busy_done_now = binary4(busy_done_synced);
    assign error_now = binary4(error_synced);

    // The seen copies follow the synchronized counters in every cycle, in reset
    // too, so a completion that lands while either domain is in reset is never
    // counted later, and one after an hclk reset alone is counted once.
    always_ff @(posedge hclk) begin
        done_seen <= done_now;
        busy_done_seen <= busy_done_now;
        error_seen <= error_now;
    end

    assign done_increment = hclk_flush ? 4'd0 : done_now - done_seen;
    assign busy_done_increment = hclk_flush ? 4'd0 : busy_done_now - busy_done_seen;
    assign error_event = !hclk_flush & (error_now != error_seen);

    // BUSY
    always_ff @(posedge hclk) begin
        if (hclk_flush) begin
            outstanding <= 4'd0;
        end else begin
            outstanding <= outstanding + {3'd0, push} - busy_done_increment;
        end
    end

    assign busy = outstanding != 4'd0;
    assign cancel_event = hclk_reset_n & !gclk_reset_in_hclk_n & busy;

endmodule
