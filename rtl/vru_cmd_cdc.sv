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
    input  logic        completion_reset_n,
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

    // FLUSH
    // Each side flushes while its own domain or the other is in reset: it
    // takes nothing from the queue and reads the other side's pointer as zero.
    // A side clears its own pointer only once the other side's flush has come
    // back through a synchronizer, so that the far side never sees the jump.
    // The reset is long enough for the cleared pointers to cross before either
    // flush ends.
    logic hclk_flush;
    logic gclk_flush;
    logic hclk_flushing;
    logic gclk_flushing;
    logic hclk_flushing_in_gclk;
    logic gclk_flushing_in_hclk;

    assign hclk_flush = !hclk_reset_n | !gclk_reset_in_hclk_n;
    assign gclk_flush = !gclk_reset_n | !completion_reset_n | !hclk_reset_in_gclk_n;

    always_ff @(posedge hclk) begin
        hclk_flushing <= hclk_flush;
    end

    always_ff @(posedge gclk) begin
        gclk_flushing <= gclk_flush;
    end

    vru_sync hclk_flush_sync (
        .clock(gclk),
        .data_in(hclk_flushing),
        .data_out(hclk_flushing_in_gclk)
    );

    vru_sync gclk_flush_sync (
        .clock(hclk),
        .data_in(gclk_flushing),
        .data_out(gclk_flushing_in_hclk)
    );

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
        if (hclk_flush & gclk_flushing_in_hclk) begin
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
    assign queued = hclk_flush ? 3'd0 : write_pointer - read_pointer_seen;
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
        if (gclk_flush & hclk_flushing_in_gclk) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (command_take & command_valid) begin
            read_pointer <= read_pointer + 3'd1;
            read_gray <= gray3(read_pointer + 3'd1);
        end
    end

    // COMPLETION COUNTERS
    // Three Gray counters cross to hclk: every completion, completions that
    // count against BUSY, and completions with an error response. They step
    // at most once per gclk cycle, and hclk reads them at least every three
    // gclk cycles, so four bits never alias. The gclk reset leaves them alone,
    // so that a completion just before it still reaches hclk. They clear only
    // while the hclk logic is in reset.
    logic [3:0] done_binary;
    logic [3:0] busy_done_binary;
    logic [3:0] error_binary;
    logic [3:0] done_gray;
    logic [3:0] busy_done_gray;
    logic [3:0] error_gray;

    // HELD COMPLETIONS
    // A completion while the hclk logic is in reset waits in a count of its
    // own until that reset ends, and then steps the counters one a cycle.
    // The counts clear where the gclk side sees an hclk reset begin, and
    // while the completion path is in reset within an hclk reset. The second
    // clear gives up a held completion when a gclk reset follows, because a
    // power-up state of the draw table can look just like one, and after a
    // reset of both domains nothing may be counted.
    logic       hclk_reset_was_seen_n;
    logic       hclk_reset_entry;
    logic [3:0] held_done;
    logic [3:0] held_error;
    logic       drain;
    logic       step;
    logic       step_busy;
    logic       step_error;

    always_ff @(posedge gclk) begin
        hclk_reset_was_seen_n <= hclk_reset_in_gclk_n;
    end

    assign hclk_reset_entry = hclk_reset_was_seen_n & !hclk_reset_in_gclk_n;
    assign drain = hclk_reset_in_gclk_n & !completion & (held_done != 4'd0);
    assign step = completion | drain;
    assign step_busy = completion & !completion_stale;
    assign step_error = completion ? completion_error : drain & (held_error != 4'd0);

    always_ff @(posedge gclk) begin
        if (!completion_reset_n & !hclk_reset_in_gclk_n) begin
            held_done <= 4'd0;
            held_error <= 4'd0;
        end else if (hclk_reset_entry) begin
            held_done <= {3'd0, completion};
            held_error <= {3'd0, completion & completion_error};
        end else if (!hclk_reset_in_gclk_n) begin
            held_done <= held_done + {3'd0, completion};
            held_error <= held_error + {3'd0, completion & completion_error};
        end else if (drain) begin
            held_done <= held_done - 4'd1;
            if (held_error != 4'd0) begin
                held_error <= held_error - 4'd1;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (!hclk_reset_in_gclk_n) begin
            done_binary <= 4'd0;
            busy_done_binary <= 4'd0;
            error_binary <= 4'd0;
            done_gray <= 4'd0;
            busy_done_gray <= 4'd0;
            error_gray <= 4'd0;
        end else if (step) begin
            done_binary <= done_binary + 4'd1;
            done_gray <= gray4(done_binary + 4'd1);
            if (step_busy) begin
                busy_done_binary <= busy_done_binary + 4'd1;
                busy_done_gray <= gray4(busy_done_binary + 4'd1);
            end
            if (step_error) begin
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

    // The seen copies follow the synchronized counters in every cycle. Counts
    // are dropped only while the hclk logic itself is in reset, and a gclk
    // reset alone stops none of them.
    always_ff @(posedge hclk) begin
        done_seen <= done_now;
        busy_done_seen <= busy_done_now;
        error_seen <= error_now;
    end

    assign done_increment = hclk_reset_n ? done_now - done_seen : 4'd0;
    assign busy_done_increment = hclk_reset_n ? busy_done_now - busy_done_seen : 4'd0;
    assign error_event = hclk_reset_n & (error_now != error_seen);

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
