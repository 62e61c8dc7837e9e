// Unique-vertex list: half rows of the staging row to vd_*, with a 1,024-slot backlog in two 64x256 macros.
module vru_uvl (
    input  logic         clock,
    input  logic         reset_n,

    input  logic         row_valid,
    input  logic [511:0] row_data,
    input  logic         row_last,
    input  logic [7:0]   row_first,
    input  logic [4:0]   row_advance,
    input  logic [4:0]   row_distinct_count,
    input  logic [1:0]   row_completed,
    input  logic [7:0]   row_filled,

    output logic         vd_valid,
    input  logic         vd_ready,
    output logic [255:0] vd_data,
    output logic [3:0]   vd_count,
    output logic [9:0]   vd_slot,
    output logic         vd_last,

    output logic [7:0]   dispatch_row,
    output logic         busy
);

    // HALF ROWS OF THE BATCH
    // A batch completes up to three half rows: the partly filled one at
    // head (first), the next (second) and, after rounding, the one after
    // (third). The third shares staging places with the first.
    logic [15:0][31:0] row;
    logic              half;
    logic [7:0]        first_row;
    logic [1:0]        completed;
    logic [3:0]        padding;
    logic              special;
    logic [3:0]        special_count;

    assign row           = row_data;
    assign half          = row_first[0];
    assign first_row     = row_first;
    assign completed     = row_completed;
    assign padding       = 4'(row_advance - row_distinct_count);
    assign special       = row_last || (row_distinct_count == 5'd0);
    assign special_count = 4'd8 - padding;

    // STAGING ROW
    // Places below the fill of the first half row hold earlier batches'
    // values. They are kept unless the batch reaches the third half row,
    // whose values then take those places.
    logic [15:0][31:0] staging;
    logic [7:0]        filled;
    logic [15:0]       keep_old;
    logic [15:0][31:0] merged;

    assign filled = row_filled;

    for (genvar place = 0; place < 16; place++) begin : g_merge
        assign keep_old[place] = (place / 8 == int'(half)) && filled[place % 8];
        assign merged[place]   = keep_old[place] ? staging[place] : row[place];

        always_ff @(posedge clock) begin
            if (row_valid && !(keep_old[place] && completed != 2'd2)) begin
                staging[place] <= row[place];
            end
        end
    end

    logic [7:0][31:0] first_data;
    logic [7:0][31:0] second_data;
    logic [7:0][31:0] third_data;

    assign first_data  = half ? merged[15:8] : merged[7:0];
    assign second_data = half ? row[7:0] : row[15:8];

    for (genvar lane = 0; lane < 8; lane++) begin : g_third
        assign third_data[lane] = filled[lane] ? (half ? row[8 + lane] : row[lane]) : 32'd0;
    end

    // DISPATCH ORDER
    // A completed half row goes straight to the vertex queue when nothing
    // older is waiting, and the macro is skipped. Otherwise the oldest half
    // row is read from the list, ahead of writes to the same macro, but only
    // while at most one half row is then left over for the holding register.
    // That rule keeps the holding register within its two entries for any
    // sequence of batches. The oldest half row is always written before it
    // is read, because it wins its macro whenever that macro is not read.
    logic [7:0]        row_head;
    logic [1:0]        holding_valid;
    logic [1:0][6:0]   holding_row;
    logic [1:0][255:0] holding_data;
    logic [1:0]        queue_count;
    logic              read_waiting;
    logic              backlog;
    logic              queue_room;
    logic              direct;

    assign backlog     = dispatch_row != row_head;
    assign queue_room  = 3'(queue_count) + 3'(read_waiting) <= 3'd2;
    assign direct      = !holding_valid[0] && !backlog && row_valid && (completed != 2'd0) && queue_room;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            row_head <= '0;
        end else if (row_valid) begin
            row_head <= first_row + 8'(completed);
        end
    end

    // WRITE CANDIDATES
    // Oldest first: the two holding entries, then the batch's half rows.
    // Each macro takes the oldest candidate of its parity unless it is
    // being read, and the rest wait in the holding register.
    logic [4:0]        candidate_valid;
    logic [4:0][6:0]   candidate_row;
    logic [4:0][255:0] candidate_data;

    assign candidate_valid[0] = holding_valid[0];
    assign candidate_valid[1] = holding_valid[1];
    assign candidate_valid[2] = row_valid && (completed != 2'd0) && !direct;
    assign candidate_valid[3] = row_valid && (completed >= 2'd2);
    assign candidate_valid[4] = row_valid && (completed == 2'd3);

    assign candidate_row[0] = holding_row[0];
    assign candidate_row[1] = holding_row[1];
    assign candidate_row[2] = first_row[6:0];
    assign candidate_row[3] = first_row[6:0] + 7'd1;
    assign candidate_row[4] = first_row[6:0] + 7'd2;

    assign candidate_data[0] = holding_data[0];
    assign candidate_data[1] = holding_data[1];
    assign candidate_data[2] = first_data;
    assign candidate_data[3] = second_data;
    assign candidate_data[4] = third_data;

    logic [4:0]        candidate_parity;
    logic [1:0][4:0]   chosen;
    logic [4:0]        waiting;
    logic [2:0]        candidate_count;
    logic              free_candidate;
    logic [2:0]        left_with_read;
    logic              read_issue;
    logic              read_blocked;
    logic [1:0]        list_write;
    logic [1:0][6:0]   list_write_row;
    logic [1:0][255:0] list_write_data;
    logic [4:0]        leftover;

    for (genvar candidate = 0; candidate < 5; candidate++) begin : g_parity
        assign candidate_parity[candidate] = candidate_row[candidate][0];
    end

    for (genvar macro = 0; macro < 2; macro++) begin : g_choose
        logic [4:0] match;

        assign match         = candidate_valid & (macro == 1 ? candidate_parity : ~candidate_parity);
        assign chosen[macro] = match & (~match + 5'd1);
    end

    // With a read, only the macro that is not read takes a candidate, so
    // the count left over comes without waiting for the choice itself. A
    // read needs a backlog and a direct half row needs none, so the count
    // leaves out the direct term, which would only make it later.
    assign waiting = {candidate_valid[4:3], row_valid && (completed != 2'd0), candidate_valid[1:0]};

    always_comb begin
        candidate_count = '0;
        for (int candidate = 0; candidate < 5; candidate++) begin
            candidate_count = candidate_count + 3'(waiting[candidate]);
        end
    end

    assign free_candidate = (waiting & (dispatch_row[0] ? ~candidate_parity : candidate_parity)) != 5'd0;
    assign left_with_read = candidate_count - 3'(free_candidate);
    assign read_issue     = backlog && queue_room && (left_with_read <= 3'd1);

    // WRITE DATA
    // A read only takes its macro away from the candidate chosen for it, so
    // the write data is chosen before the read is known and the read gates
    // the write enable alone.
    for (genvar macro = 0; macro < 2; macro++) begin : g_write
        logic [4:0] select;

        assign select            = chosen[macro];
        assign list_write[macro] = (select != 5'd0) && !(read_issue && dispatch_row[0] == 1'(macro));

        always_comb begin
            list_write_row[macro]  = '0;
            list_write_data[macro] = '0;
            for (int candidate = 0; candidate < 5; candidate++) begin
                list_write_row[macro]  = list_write_row[macro] | (candidate_row[candidate] & {7{select[candidate]}});
                list_write_data[macro] = list_write_data[macro] | (candidate_data[candidate] & {256{select[candidate]}});
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            dispatch_row <= '0;
        end else if (read_issue || direct) begin
            dispatch_row <= dispatch_row + 8'd1;
        end
    end

    // HOLDING REGISTER
    // The leftovers are placed as if there were no read. A read is issued
    // only while it leaves at most one half row over, so when its macro had
    // a candidate, that candidate is the only leftover and goes to entry 0.
    logic [1:0]        holding_valid_next;
    logic [1:0][6:0]   holding_row_next;
    logic [1:0][255:0] holding_data_next;
    logic [2:0]        leftover_count;

    assign leftover     = candidate_valid & ~chosen[0] & ~chosen[1];
    assign read_blocked = read_issue && (chosen[dispatch_row[0]] != 5'd0);

    always_comb begin
        holding_valid_next = '0;
        holding_row_next   = holding_row;
        holding_data_next  = holding_data;
        leftover_count     = '0;
        for (int candidate = 0; candidate < 5; candidate++) begin
            if (leftover[candidate] && leftover_count < 3'd2) begin
                holding_valid_next[leftover_count[0]] = 1'b1;
                holding_row_next[leftover_count[0]]   = candidate_row[candidate];
                holding_data_next[leftover_count[0]]  = candidate_data[candidate];
            end
            leftover_count = leftover_count + 3'(leftover[candidate]);
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            holding_valid <= 2'b00;
        end else if (read_blocked) begin
            holding_valid <= 2'b01;
        end else begin
            holding_valid <= holding_valid_next;
        end
    end

    always_ff @(posedge clock) begin
        if (read_blocked) begin
            holding_row[0]  <= list_write_row[dispatch_row[0]];
            holding_data[0] <= list_write_data[dispatch_row[0]];
        end else if (leftover != 5'd0) begin
            holding_row  <= holding_row_next;
            holding_data <= holding_data_next;
        end
    end

    // LIST MACROS
    // Macro 0 holds places 0 to 7 of each row and macro 1 places 8 to 15.
    // Both sit on the out clock with the dispatch logic.
    logic [1:0][255:0] list_read_data;

    for (genvar macro = 0; macro < 2; macro++) begin : g_list
        logic list_read;

        assign list_read = read_issue && dispatch_row[0] == 1'(macro);

        vru_sram_64x256 list (
            .clock(clock),
            .read(list_read),
            .write(list_write[macro]),
            .address(list_write[macro] ? list_write_row[macro][6:1] : dispatch_row[6:1]),
            .write_data(list_write_data[macro]),
            .read_data(list_read_data[macro])
        );
    end

    // HALF ROW COUNTS
    // Only the last half row a rounding batch completes can be short or
    // carry vd_last, so only that one is recorded. Its flag clears when the
    // row is read.
    logic [127:0]      short_flag;
    logic [127:0][3:0] short_count;
    logic [127:0]      short_last;
    logic              short_set;
    logic [6:0]        special_row;

    assign special_row = first_row[6:0] + 7'(completed) - 7'd1;
    assign short_set   = row_valid && special && (completed != 2'd0) && !(direct && completed == 2'd1);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            short_flag <= '0;
        end else begin
            if (read_issue) begin
                short_flag[dispatch_row[6:0]] <= 1'b0;
            end
            if (short_set) begin
                short_flag[special_row] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (short_set) begin
            short_count[special_row] <= special_count;
            short_last[special_row]  <= row_last;
        end
    end

    // READ IN FLIGHT
    logic       read_half;
    logic [6:0] read_row;
    logic [3:0] read_count;
    logic       read_last;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_waiting <= 1'b0;
        end else begin
            read_waiting <= read_issue;
        end
    end

    always_ff @(posedge clock) begin
        if (read_issue) begin
            read_half  <= dispatch_row[0];
            read_row   <= dispatch_row[6:0];
            read_count <= short_flag[dispatch_row[6:0]] ? short_count[dispatch_row[6:0]] : 4'd8;
            read_last  <= short_flag[dispatch_row[6:0]] && short_last[dispatch_row[6:0]];
        end
    end

    // VERTEX QUEUE
    // Three entries in a ring, so that reads and direct half rows are issued
    // without looking at vd_ready. An entry is written at the write pointer
    // and stays in place until the read pointer has passed it, so vd_ready
    // reaches only the read pointer and the occupancy flags, never the wide
    // entries or their load enables.
    localparam int ENTRY_WIDTH = 256 + 4 + 7;

    logic [2:0]                  queue_valid;       // occupancy, entry k valid while more than k are held
    logic [2:0][ENTRY_WIDTH-1:0] queue_entry;
    logic [2:0]                  queue_last;
    logic [2:0]                  write_pointer;     // one-hot
    logic [2:0]                  read_pointer;      // one-hot
    logic [2:0]                  second_pointer;
    logic [ENTRY_WIDTH-1:0]      read_entry;
    logic [ENTRY_WIDTH-1:0]      direct_entry;
    logic [3:0]                  direct_count;
    logic                        direct_last;
    logic                        pop;
    logic [1:0]                  kept;
    logic [1:0][ENTRY_WIDTH-1:0] push_entry;
    logic [1:0]                  push_last;
    logic [1:0]                  push_valid;
    logic [2:0]                  load_first;
    logic [2:0]                  load_second;
    logic [ENTRY_WIDTH-1:0]      output_entry;

    assign direct_count = (special && completed == 2'd1) ? special_count : 4'd8;
    assign direct_last  = special && completed == 2'd1 && row_last;
    assign read_entry   = {read_row, read_count, list_read_data[read_half]};
    assign direct_entry = {first_row[6:0], direct_count, first_data};

    assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
    assign pop         = queue_valid[0] && vd_ready;
    assign kept        = queue_count - 2'(pop);

    assign push_valid[0] = read_waiting || direct;
    assign push_valid[1] = read_waiting && direct;
    assign push_entry[0] = read_waiting ? read_entry : direct_entry;
    assign push_entry[1] = direct_entry;
    assign push_last[0]  = read_waiting ? read_last : direct_last;
    assign push_last[1]  = direct_last;

    // The first push goes to the write pointer and the second to the entry
    // after it.
    assign second_pointer = {write_pointer[1:0], write_pointer[2]};
    assign load_first     = write_pointer & {3{push_valid[0]}};
    assign load_second    = second_pointer & {3{push_valid[1]}};

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_valid   <= 3'b000;
            write_pointer <= 3'b001;
            read_pointer  <= 3'b001;
        end else begin
            for (int entry = 0; entry < 3; entry++) begin
                queue_valid[entry] <= 3'(entry) < 3'(kept) + 3'(push_valid[0]) + 3'(push_valid[1]);
            end
            if (push_valid[1]) begin
                write_pointer <= {second_pointer[1:0], second_pointer[2]};
            end else if (push_valid[0]) begin
                write_pointer <= second_pointer;
            end
            if (pop) begin
                read_pointer <= {read_pointer[1:0], read_pointer[2]};
            end
        end
    end

    // The last flags take a reset, so that vd_last is known from reset on
    // while the wide entries take none.
    for (genvar entry = 0; entry < 3; entry++) begin : g_queue
        always_ff @(posedge clock) begin
            if (load_second[entry]) begin
                queue_entry[entry] <= push_entry[1];
            end else if (load_first[entry]) begin
                queue_entry[entry] <= push_entry[0];
            end
        end

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                queue_last[entry] <= 1'b0;
            end else if (load_second[entry]) begin
                queue_last[entry] <= push_last[1];
            end else if (load_first[entry]) begin
                queue_last[entry] <= push_last[0];
            end
        end
    end

    // OUTPUT SELECT
    always_comb begin
        output_entry = '0;
        for (int entry = 0; entry < 3; entry++) begin
            output_entry = output_entry | (queue_entry[entry] & {ENTRY_WIDTH{read_pointer[entry]}});
        end
    end

    assign vd_valid = queue_valid[0];
    assign vd_data  = output_entry[255:0];
    assign vd_count = output_entry[259:256];
    assign vd_slot  = {output_entry[266:260], 3'b000};
    assign vd_last  = (queue_last & read_pointer) != 3'b000;
    assign busy     = holding_valid[0] || backlog || read_waiting || queue_valid[0];

    // CHECKS
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!(row_valid && first_row != row_head))
                else $error("vru_uvl: batch does not start at the list head");
            assert (!(backlog && ((holding_valid[0] && holding_row[0] == dispatch_row[6:0])
                               || (holding_valid[1] && holding_row[1] == dispatch_row[6:0]))))
                else $error("vru_uvl: oldest half row still in the holding register");
            assert (leftover_count <= 3'd2)
                else $error("vru_uvl: holding register overflow");
            assert (!(read_blocked && leftover != 5'd0))
                else $error("vru_uvl: read leaves two half rows over");
            assert (3'(kept) + 3'(push_valid[0]) + 3'(push_valid[1]) <= 3'd3)
                else $error("vru_uvl: vertex queue overflow");
            assert (write_pointer == (queue_count == 2'd1 ? {read_pointer[1:0], read_pointer[2]}
                                    : queue_count == 2'd2 ? {read_pointer[0], read_pointer[2:1]}
                                    : read_pointer))
                else $error("vru_uvl: vertex queue pointers out of step");
        end
    end

endmodule
