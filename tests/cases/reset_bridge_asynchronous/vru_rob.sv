// Reorder buffer of 256 beats in four single-port banks, drained in draw order.
module vru_rob (
    input  logic         fetch_clock,
    input  logic         front_clock,
    input  logic         reset_n,
    input  logic         fetch_clock_on,
    input  logic         front_clock_on,

    // BEATS FROM FETCH
    input  logic         write_valid,
    input  logic [7:0]   write_address,
    input  logic [255:0] write_data,
    input  logic         write_error,
    output logic [1:0]   write_buffer_next,
    output logic         head_waiting,

    // BURST RELEASE
    input  logic [4:0]   oldest_length,
    output logic         burst_free,

    // BEATS TO THE DECODER
    output logic         beat_valid,
    output logic [255:0] beat_data,
    output logic         beat_error,
    input  logic         beat_accept,

    // CLOCK REQUESTS
    output logic         fetch_busy,
    output logic         front_busy
);

    // BEAT FLAGS
    logic [255:0] present;
    logic [255:0] failed;
    logic [255:0] in_order;
    logic [255:0] waiting;
    logic [7:0]   frontier;

    // READ POINTERS
    // The pointer's three successors are registers of their own, so the
    // lookups of the four beats at the head do not share select lines, and
    // the head's flag is kept in a register so that the read decision starts
    // from flops.
    logic [7:0]   read_pointer;
    logic [7:0]   read_ahead [1:3];
    logic [3:0]   read_beat;                  // beat within the oldest burst
    logic         head_present;               // present[read_pointer]

    // READ ISSUE
    // Read data reaches the output queue three edges after the issue, so a
    // read takes one of four credits and the decoder's take from the queue
    // gives it back. A flag beside the count tells whether a credit is free,
    // so the issue starts from flops.
    logic [2:0] read_credits;
    logic       credit_free;
    logic       read_stage;                   // bank inputs hold a read
    logic       data_stage;                   // bank outputs hold read data
    logic [1:0] read_bank;
    logic [3:0] read_hit;
    logic       read_issue;
    logic       last_of_burst;

    assign read_bank = read_pointer[1:0];
    assign read_issue = head_present & credit_free & fetch_clock_on & front_clock_on;
    assign read_hit = read_issue ? (4'b0001 << read_bank) : 4'b0000;
    assign last_of_burst = {1'b0, read_beat} == oldest_length - 5'd1;
    assign burst_free = read_issue & last_of_burst;

    // IN-ORDER ARRIVALS
    // Only beats that arrive at the frontier, the first missing beat in draw
    // order, count toward the four-beat pacing limit. A run completed by a
    // late burst does not count, so the buffer keeps taking other bursts while
    // the decoder drains it.
    assign waiting = present & in_order;
    assign head_waiting = waiting[read_pointer] & waiting[read_ahead[1]]
                        & waiting[read_ahead[2]] & waiting[read_ahead[3]];

    // WRITE BUFFER
    // One beat a cycle goes to the banks, the oldest of those whose bank is
    // not being read, and the others wait here.
    logic [1:0]   buffer_valid;
    logic [7:0]   buffer_address [2];
    logic [255:0] buffer_data [2];
    logic [1:0]   buffer_error;
    logic [1:0]   bank_first;
    logic [1:0]   bank_second;
    logic [1:0]   bank_incoming;
    logic         go_first;
    logic         go_second;
    logic         go_incoming;
    logic         write_go;
    logic         keep_first;
    logic         keep_second;
    logic         keep_incoming;
    logic [7:0]   chosen_address;
    logic [255:0] chosen_data;
    logic         chosen_error;
    logic [1:0]   chosen_bank;

    assign bank_first = buffer_address[0][1:0];
    assign bank_second = buffer_address[1][1:0];
    assign bank_incoming = write_address[1:0];

    assign go_first = buffer_valid[0] & !read_hit[bank_first];
    assign go_second = buffer_valid[1] & !go_first & !read_hit[bank_second];
    assign go_incoming = write_valid & !go_first & !go_second & !read_hit[bank_incoming];
    assign write_go = go_first | go_second | go_incoming;

    assign keep_first = buffer_valid[0] & !go_first;
    assign keep_second = buffer_valid[1] & !go_second;
    assign keep_incoming = write_valid & !go_incoming;
    assign write_buffer_next = {1'b0, keep_first} + {1'b0, keep_second} + {1'b0, keep_incoming};

    always_comb begin
        if (go_first) begin
            chosen_address = buffer_address[0];
            chosen_data = buffer_data[0];
            chosen_error = buffer_error[0];
        end else if (go_second) begin
            chosen_address = buffer_address[1];
            chosen_data = buffer_data[1];
            chosen_error = buffer_error[1];
        end else begin
            chosen_address = write_address;
            chosen_data = write_data;
            chosen_error = write_error;
        end
    end

    assign chosen_bank = chosen_address[1:0];

    always_ff @(posedge fetch_clock) begin
        if (!reset_n) begin
            buffer_valid <= 2'b00;
        end else begin
            buffer_valid[0] <= keep_first | keep_second | keep_incoming;
            buffer_valid[1] <= (keep_first & keep_second) | ((keep_first | keep_second) & keep_incoming);
        end
    end

    always_ff @(posedge fetch_clock) begin
        if (!keep_first & keep_second) begin
            buffer_address[0] <= buffer_address[1];
            buffer_data[0] <= buffer_data[1];
            buffer_error[0] <= buffer_error[1];
        end else if (!keep_first) begin
            buffer_address[0] <= write_address;
            buffer_data[0] <= write_data;
            buffer_error[0] <= write_error;
        end
        if (!(keep_first & keep_second)) begin
            buffer_address[1] <= write_address;
            buffer_data[1] <= write_data;
            buffer_error[1] <= write_error;
        end
    end

    // BANKS
    // Every macro input comes straight from a register, so each access is
    // chosen a cycle ahead of the edge that performs it. The banks share one
    // write data register because one beat is written a cycle.
    logic [3:0]   bank_read;
    logic [3:0]   bank_write;
    logic [255:0] bank_write_data;
    logic [255:0] bank_read_data [4];

    always_ff @(posedge fetch_clock) begin
        if (!reset_n) begin
            bank_read <= 4'b0000;
            bank_write <= 4'b0000;
        end else begin
            bank_read <= read_hit;
            bank_write <= write_go ? (4'b0001 << chosen_bank) : 4'b0000;
        end
    end

    always_ff @(posedge fetch_clock) begin
        if (write_go) begin
            bank_write_data <= chosen_data;
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : banks
        logic [5:0] bank_address;

        always_ff @(posedge fetch_clock) begin
            if (read_hit[bank]) begin
                bank_address <= read_pointer[7:2];
            end else if (write_go && chosen_bank == 2'(bank)) begin
                bank_address <= chosen_address[7:2];
            end
        end

        vru_sram_64x256 sram (
            .clock(fetch_clock),
            .read(bank_read[bank]),
            .write(bank_write[bank]),
            .address(bank_address),
            .write_data(bank_write_data),
            .read_data(bank_read_data[bank])
        );
    end

    // READ PIPELINE
    logic [1:0] read_stage_bank;
    logic       read_stage_error;
    logic [1:0] data_stage_bank;
    logic       data_stage_error;

    always_ff @(posedge fetch_clock) begin
        if (!reset_n) begin
            read_stage <= 1'b0;
            data_stage <= 1'b0;
            read_stage_bank <= 2'd0;
            read_stage_error <= 1'b0;
            data_stage_bank <= 2'd0;
            data_stage_error <= 1'b0;
        end else begin
            read_stage <= read_issue;
            data_stage <= read_stage;
            read_stage_bank <= read_bank;
            read_stage_error <= failed[read_pointer];
            data_stage_bank <= read_stage_bank;
            data_stage_error <= read_stage_error;
        end
    end

    // FLAGS AND READ POINTERS
    // Each candidate's address is compared on its own, so the flag updates
    // wait only for the choice between the candidates.
    logic [255:0] write_select;
    logic [255:0] clear_select;
    logic         chosen_at_frontier;
    logic         frontier_filled;
    logic         write_at_head;
    logic         write_at_next;

    for (genvar index = 0; index < 256; index++) begin : flag_writes
        assign write_select[index] = (go_first & (buffer_address[0] == 8'(index)))
                                   | (go_second & (buffer_address[1] == 8'(index)))
                                   | (go_incoming & (write_address == 8'(index)));
        assign clear_select[index] = read_issue & (read_pointer == 8'(index));
    end

    always_comb begin
        if (go_first) begin
            chosen_at_frontier = buffer_address[0] == frontier;
        end else if (go_second) begin
            chosen_at_frontier = buffer_address[1] == frontier;
        end else begin
            chosen_at_frontier = write_address == frontier;
        end
    end

    assign frontier_filled = present[frontier]
                           | (go_first & (buffer_address[0] == frontier))
                           | (go_second & (buffer_address[1] == frontier))
                           | (go_incoming & (write_address == frontier));
    assign write_at_head = (go_first & (buffer_address[0] == read_pointer))
                         | (go_second & (buffer_address[1] == read_pointer))
                         | (go_incoming & (write_address == read_pointer));
    assign write_at_next = (go_first & (buffer_address[0] == read_ahead[1]))
                         | (go_second & (buffer_address[1] == read_ahead[1]))
                         | (go_incoming & (write_address == read_ahead[1]));

    always_ff @(posedge fetch_clock) begin
        if (!reset_n) begin
            frontier <= 8'd0;
            read_pointer <= 8'd0;
            read_ahead[1] <= 8'd1;
            read_ahead[2] <= 8'd2;
            read_ahead[3] <= 8'd3;
            read_beat <= 4'd0;
            head_present <= 1'b0;
        end else begin
            if (frontier_filled) begin
                frontier <= frontier + 8'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 8'd1;
                for (int ahead = 1; ahead <= 3; ahead++) begin
                    read_ahead[ahead] <= read_ahead[ahead] + 8'd1;
                end
                read_beat <= last_of_burst ? 4'd0 : read_beat + 4'd1;
                head_present <= present[read_ahead[1]] | write_at_next;
            end else begin
                head_present <= head_present | write_at_head;
            end
        end
    end

    // FLAG GROUPS
    // Each group of 16 beats has its flags behind a leaf gate that opens only
    // for a write or a read in the group, or for reset. The test enables are
    // tied low here and moved to scan_en by scan insertion, like those of the
    // inferred gates.
    for (genvar group = 0; group < 16; group++) begin : flag_groups
        logic        group_write;
        logic        group_read;
        logic        flag_clock;
        logic [15:0] group_present;
        logic [15:0] group_failed;
        logic [15:0] group_in_order;

        assign group_write = (go_first & (buffer_address[0][7:4] == 4'(group)))
                           | (go_second & (buffer_address[1][7:4] == 4'(group)))
                           | (go_incoming & (write_address[7:4] == 4'(group)));
        assign group_read = read_issue & (read_pointer[7:4] == 4'(group));

        vru_clock_gate flag_gate (
            .clock(fetch_clock),
            .enable(group_write | group_read | !reset_n),
            .test_enable(1'b0),
            .gated_clock(flag_clock)
        );

        always_ff @(posedge flag_clock) begin
            if (!reset_n) begin
                group_present <= 16'd0;
                group_failed <= 16'd0;
                group_in_order <= 16'd0;
            end else begin
                for (int entry = 0; entry < 16; entry++) begin
                    if (write_select[group * 16 + entry] | clear_select[group * 16 + entry]) begin
                        group_present[entry] <= !clear_select[group * 16 + entry];
                    end
                    if (write_select[group * 16 + entry]) begin
                        group_failed[entry] <= chosen_error;
                        group_in_order[entry] <= chosen_at_frontier;
                    end
                end
            end
        end

        assign present[group * 16 +: 16] = group_present;
        assign failed[group * 16 +: 16] = group_failed;
        assign in_order[group * 16 +: 16] = group_in_order;
    end

    // OUTPUT QUEUE
    // The head register drives the decoder and three entries behind it hold
    // what the head can't take. Read data is written into the next free entry
    // whether or not it goes to the head, so the decoder's accept reaches only
    // the head register and the counters.
    logic [255:0] queue_data [3];
    logic [2:0]   queue_error;
    logic [1:0]   queue_read;
    logic [1:0]   queue_write;
    logic [1:0]   queue_count;
    logic [255:0] arrival_data;
    logic         pop;
    logic         head_load;
    logic         queue_take;
    logic         queue_push;

    assign arrival_data = bank_read_data[data_stage_bank];
    assign pop = beat_accept & beat_valid;
    assign head_load = pop | !beat_valid;
    assign queue_take = head_load & (queue_count != 2'd0);
    assign queue_push = data_stage & !(head_load & (queue_count == 2'd0));

    always_ff @(posedge front_clock) begin
        for (int entry = 0; entry < 3; entry++) begin
            if (data_stage && queue_write == 2'(entry)) begin
                queue_data[entry] <= arrival_data;
                queue_error[entry] <= data_stage_error;
            end
        end
    end

    always_ff @(posedge front_clock) begin
        if (head_load && (queue_count != 2'd0 || data_stage)) begin
            if (queue_count != 2'd0) begin
                beat_data <= queue_data[queue_read];
                beat_error <= queue_error[queue_read];
            end else begin
                beat_data <= arrival_data;
                beat_error <= data_stage_error;
            end
        end
    end

    always_ff @(posedge front_clock) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 2'd0;
            read_credits <= 3'd4;
            credit_free <= 1'b1;
        end else begin
            if (head_load) begin
                beat_valid <= (queue_count != 2'd0) | data_stage;
            end
            if (queue_take) begin
                queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
            end
            if (queue_push) begin
                queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
            end
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_take};
            read_credits <= read_credits - {2'd0, read_issue} + {2'd0, pop};
            credit_free <= pop | (read_issue ? read_credits > 3'd1 : read_credits != 3'd0);
        end
    end

    // CLOCK REQUESTS
    // An access chosen in a cycle needs two more fetch edges, one to perform
    // it and one to clear the bank inputs.
    assign fetch_busy = write_valid | (buffer_valid != 2'b00) | head_present | read_stage | data_stage;
    assign front_busy = head_present | read_stage | data_stage | beat_valid;

    // CHECKS
    always_ff @(posedge fetch_clock) begin
        if (reset_n) begin
            assert (!(keep_first & keep_second & keep_incoming))
                else $error("vru_rob: write buffer overflow");
            assert (!(write_go & present[chosen_address]))
                else $error("vru_rob: beat written over a beat not yet read");
            assert (head_present == present[read_pointer])
                else $error("vru_rob: head flag differs from the beat flags");
            assert (!data_stage | front_clock_on)
                else $error("vru_rob: read data arrives with the front clock stopped");
        end
    end

    always_ff @(posedge front_clock) begin
        if (reset_n) begin
            assert (!(queue_push & !queue_take & (queue_count == 2'd3)))
                else $error("vru_rob: output queue overflow");
            assert (read_credits <= 3'd4 && credit_free == (read_credits != 3'd0))
                else $error("vru_rob: read credits out of range");
        end
    end

endmodule
