// Slot allocation: duplicate marks, ranks, the window pointers, batch credit and release records.
module vru_slot #(
    parameter int BATCH          = 16,
    parameter int POSITION_WIDTH = $clog2(BATCH),
    parameter int SORT_STAGES    = 5
) (
    input  logic                            gclk,
    input  logic                            gclk_back,
    input  logic                            reset_n,

    input  logic                            batch_valid,
    input  logic                            batch_last,
    output logic                            batch_credit,
    input  logic [SORT_STAGES-1:0]          sort_stage_valid,
    input  logic [SORT_STAGES-1:0]          sort_stage_last,
    input  logic [7:0]                      dispatch_row,
    input  logic                            queue_spill_empty_next,

    input  logic                            sorted_valid,
    input  logic [BATCH*32-1:0]             sorted_index,
    input  logic [BATCH-1:0]                sorted_no_slot,
    input  logic [BATCH*POSITION_WIDTH-1:0] sorted_position,
    input  logic [BATCH-1:0]                sorted_restart,
    input  logic [4:0]                      sorted_count,
    input  logic                            sorted_last,

    input  logic                            pa_accept,
    input  logic                            pa_release,
    output logic                            release_pending_next,

    output logic                            mark_valid,
    output logic                            alloc_valid,
    output logic [BATCH*32-1:0]             alloc_index,
    output logic [BATCH-1:0]                alloc_distinct,
    output logic [BATCH*POSITION_WIDTH-1:0] alloc_rank,
    output logic [BATCH*POSITION_WIDTH-1:0] alloc_position,
    output logic [BATCH-1:0]                alloc_restart,
    output logic [4:0]                      alloc_count,
    output logic                            alloc_last,
    output logic [10:0]                     alloc_base,
    output logic [4:0]                      alloc_advance,
    output logic [4:0]                      alloc_distinct_count
);

    localparam int LOG_BATCH        = $clog2(BATCH);
    localparam int WINDOW           = 1024;
    localparam int LAST_RESERVATION = BATCH + 8;
    localparam int DESCRIPTOR_WORDS = 256;

    // EQUAL NEIGHBOUR MARKS
    // Lanes that take no slot sort last, so a slot-taking lane only ever
    // follows another slot-taking lane and the index compare is enough.
    logic [BATCH-1:0] distinct;

    assign distinct[0] = !sorted_no_slot[0];

    for (genvar lane = 1; lane < BATCH; lane++) begin : g_mark
        assign distinct[lane] = !sorted_no_slot[lane] && (sorted_index[32*lane +: 32] != sorted_index[32*(lane-1) +: 32]);
    end

    // RANK PREFIX SUM
    // Each lane's rank is the number of distinct lanes in 1..lane, so lanes
    // of one value share the rank of its first lane.
    logic [LOG_BATCH:0][BATCH-1:0][POSITION_WIDTH-1:0] prefix;

    assign prefix[0][0] = '0;

    for (genvar lane = 1; lane < BATCH; lane++) begin : g_prefix_base
        assign prefix[0][lane] = POSITION_WIDTH'(distinct[lane]);
    end

    for (genvar level = 1; level <= LOG_BATCH; level++) begin : g_prefix_level
        for (genvar lane = 0; lane < BATCH; lane++) begin : g_lane
            if (((lane >> (level - 1)) & 1) == 1) begin : g_add
                assign prefix[level][lane] = prefix[level-1][lane] + prefix[level-1][((lane >> (level - 1)) << (level - 1)) - 1];
            end else begin : g_keep
                assign prefix[level][lane] = prefix[level-1][lane];
            end
        end
    end

    logic [4:0] distinct_count;

    assign distinct_count = 5'(distinct[0]) + 5'(prefix[LOG_BATCH][BATCH-1]);

    // MARK REGISTER
    logic [BATCH*32-1:0]             mark_index;
    logic [BATCH-1:0]                mark_distinct;
    logic [BATCH*POSITION_WIDTH-1:0] mark_rank;
    logic [BATCH*POSITION_WIDTH-1:0] mark_position;
    logic [BATCH-1:0]                mark_restart;
    logic [4:0]                      mark_count;
    logic                            mark_last;
    logic [4:0]                      mark_distinct_count;

    always_ff @(posedge gclk_back) begin
        if (!reset_n) begin
            mark_valid <= 1'b0;
        end else begin
            mark_valid <= sorted_valid;
        end
    end

    always_ff @(posedge gclk_back) begin
        if (sorted_valid) begin
            mark_index          <= sorted_index;
            mark_distinct       <= distinct;
            mark_rank           <= prefix[LOG_BATCH];
            mark_position       <= sorted_position;
            mark_restart        <= sorted_restart;
            mark_count          <= sorted_count;
            mark_last           <= sorted_last;
            mark_distinct_count <= distinct_count;
        end
    end

    // WINDOW UPDATE
    // A draw's last batch, and a batch with nothing to allocate, round head
    // up to a half row. A last batch that leaves head on a half row boundary
    // moves it 8 further for the closing beat.
    logic [10:0] head;
    logic [10:0] tail;
    logic [2:0]  fill_end;
    logic        round_up;
    logic        closing;
    logic [2:0]  padding;
    logic [4:0]  advance;

    assign fill_end = head[2:0] + mark_distinct_count[2:0];
    assign round_up = mark_last || (mark_distinct_count == 5'd0);
    assign closing  = mark_last && (mark_distinct_count == 5'd0) && (head[2:0] == 3'd0);
    assign padding  = round_up ? 3'd0 - fill_end : 3'd0;
    assign advance  = closing ? 5'd8 : mark_distinct_count + 5'(padding);

    always_ff @(posedge gclk_back) begin
        if (!reset_n) begin
            head <= '0;
        end else if (mark_valid) begin
            head <= head + 11'(advance);
        end
    end

    // ALLOCATION REGISTER
    always_ff @(posedge gclk_back) begin
        if (!reset_n) begin
            alloc_valid <= 1'b0;
        end else begin
            alloc_valid <= mark_valid;
        end
    end

    always_ff @(posedge gclk_back) begin
        if (mark_valid) begin
            alloc_index          <= mark_index;
            alloc_distinct       <= mark_distinct;
            alloc_rank           <= mark_rank;
            alloc_position       <= mark_position;
            alloc_restart        <= mark_restart;
            alloc_count          <= mark_count;
            alloc_last           <= mark_last;
            alloc_base           <= head;
            alloc_advance        <= advance;
            alloc_distinct_count <= mark_distinct_count;
        end
    end

    // RELEASE RECORD WRITES
    // A record waits one cycle for a partner. Without one the half-filled
    // word is written, so the holding register is always empty again one
    // cycle after it fills, long before the batch can be released.
    logic [15:0] new_record;
    logic        hold_valid;
    logic [15:0] hold_record;
    logic        descriptor_write;
    logic [31:0] descriptor_write_data;
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;

    assign new_record            = {1'b1, 10'd0, alloc_advance};
    assign descriptor_write      = hold_valid;
    assign descriptor_write_data = alloc_valid ? {new_record, hold_record} : {16'd0, hold_record};

    always_ff @(posedge gclk_back) begin
        if (!reset_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= alloc_valid && !hold_valid;
        end
    end

    always_ff @(posedge gclk_back) begin
        if (alloc_valid && !hold_valid) begin
            hold_record <= new_record;
        end
    end

    always_ff @(posedge gclk_back) begin
        if (!reset_n) begin
            write_pointer <= '0;
        end else if (descriptor_write) begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    // RELEASE RECORD READS
    // Read data is used in its own cycle and kept in the word register for
    // the second record, so a word is read only when both halves are spent.
    // The spare record bits are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] descriptor_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]      release_pending;
    logic            read_waiting;
    logic [1:0][4:0] word_advance;
    logic [1:0]      word_left;
    logic [1:0][4:0] current_advance;
    logic [1:0]      current_left;
    logic            consume;
    logic [4:0]      consumed_advance;
    logic [1:0]      left_after;
    logic            descriptor_read;
    logic [8:0]      allocated;

    assign current_advance  = read_waiting ? {descriptor_read_data[20:16], descriptor_read_data[4:0]} : word_advance;
    assign current_left     = read_waiting ? {descriptor_read_data[31], descriptor_read_data[15]} : word_left;
    assign consume          = (release_pending != 9'd0) && (current_left != 2'b00);
    assign consumed_advance = current_left[0] ? current_advance[0] : current_advance[1];

    always_comb begin
        left_after = current_left;
        if (consume && current_left[0]) begin
            left_after[0] = 1'b0;
        end else if (consume) begin
            left_after[1] = 1'b0;
        end
    end

    assign descriptor_read = !descriptor_write
                          && (read_pointer != write_pointer)
                          && (left_after == 2'b00)
                          && (release_pending > 9'(consume));

    always_ff @(posedge gclk_back) begin
        if (!reset_n) begin
            read_waiting <= 1'b0;
            word_left    <= 2'b00;
            read_pointer <= '0;
        end else begin
            read_waiting <= descriptor_read;
            word_left    <= left_after;
            if (descriptor_read) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    always_ff @(posedge gclk_back) begin
        if (read_waiting) begin
            word_advance <= current_advance;
        end
    end

    vru_sram_256x32 descriptors (
        .clock(gclk_back),
        .read(descriptor_read),
        .write(descriptor_write),
        .address(descriptor_write ? write_pointer[7:0] : read_pointer[7:0]),
        .write_data(descriptor_write_data),
        .read_data(descriptor_read_data)
    );

    // TAIL AND ALLOCATED BATCHES
    always_ff @(posedge gclk_back) begin
        if (!reset_n) begin
            tail      <= '0;
            allocated <= '0;
        end else begin
            if (consume) begin
                tail <= tail + 11'(consumed_advance);
            end
            allocated <= allocated + 9'(mark_valid) - 9'(consume);
        end
    end

    // RELEASE COUNTERS
    // Both counters sit on the ungated clock so that a release is never
    // missed while the back unit is gated, and a pulse with no accepted,
    // unreleased batch behind it is dropped.
    // The handshake and the pulse are registered and counted a cycle later,
    // so that the pa_* inputs meet a flop at the port. Both are late by the
    // same cycle, so a pulse is still judged against the batches accepted
    // before it.
    logic       accept_seen;
    logic       release_seen;
    logic [8:0] accepted_unreleased;
    logic       release_taken;
    logic [8:0] release_pending_sum;

    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            accept_seen  <= 1'b0;
            release_seen <= 1'b0;
        end else begin
            accept_seen  <= pa_accept;
            release_seen <= pa_release;
        end
    end

    assign release_taken        = release_seen && (accepted_unreleased != 9'd0);
    assign release_pending_sum  = release_pending + 9'(release_taken) - 9'(consume);
    assign release_pending_next = release_pending_sum != 9'd0;

    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            accepted_unreleased <= '0;
            release_pending     <= '0;
        end else begin
            accepted_unreleased <= accepted_unreleased + 9'(accept_seen) - 9'(release_taken);
            release_pending     <= release_pending_sum;
        end
    end

    // BATCH CREDIT
    // The credit for the next cycle assumes a last batch arrives then, and
    // counts every batch from the input to the window update at its full
    // reservation. The list term keeps undispatched half rows from being
    // overwritten while the vertex stream is stalled.
    logic       accept;
    logic [4:0] flight;
    logic [4:0] flight_last;
    logic [8:0] reserved;
    logic [10:0] window_tail;
    logic [10:0] window_list;
    logic       window_ok;
    logic       records_ok;

    assign accept = batch_valid && batch_credit;

    always_comb begin
        flight      = 5'(accept) + 5'(mark_valid);
        flight_last = 5'(accept && batch_last) + 5'(mark_valid && mark_last);
        for (int stage = 0; stage < SORT_STAGES; stage++) begin
            flight      = flight + 5'(sort_stage_valid[stage]);
            flight_last = flight_last + 5'(sort_stage_valid[stage] && sort_stage_last[stage]);
        end
    end

    assign reserved    = 9'(flight) * 9'(BATCH) + 9'(flight_last) * 9'd8;
    assign window_tail = head - tail;
    assign window_list = head - {dispatch_row, 3'b000};
    assign window_ok   = (12'(window_tail) + 12'(reserved) <= 12'(WINDOW - LAST_RESERVATION))
                      && (12'(window_list) + 12'(reserved) <= 12'(WINDOW - LAST_RESERVATION));
    assign records_ok  = 10'(allocated) + 10'(flight) <= 10'(DESCRIPTOR_WORDS - 1);

    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            batch_credit <= 1'b0;
        end else begin
            batch_credit <= window_ok && records_ok && queue_spill_empty_next;
        end
    end

    // CHECKS
    always_ff @(posedge gclk) begin
        if (reset_n) begin
            assert (window_tail <= 11'(WINDOW))
                else $error("vru_slot: head - tail exceeds the window");
            assert (window_list <= 11'(WINDOW))
                else $error("vru_slot: undispatched half rows exceed the list");
            assert (allocated <= 9'(DESCRIPTOR_WORDS))
                else $error("vru_slot: more allocated batches than descriptor words");
            assert (!(release_pending != 9'd0 && current_left == 2'b00 && !read_waiting && read_pointer == write_pointer))
                else $error("vru_slot: release with no written record");
        end
    end

endmodule
