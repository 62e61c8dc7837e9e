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
    output logic         front_busy
);

    // BEAT FLAGS
    logic [255:0] present;
    logic [255:0] failed;
    logic [7:0]   read_pointer;
    logic [3:0]   read_beat;                  // beat within the oldest burst

    // READ ISSUE
    // A read is issued only when the output queue can take its data, counting
    // the read already in flight, because macro data is valid for one cycle only.
    logic [1:0] output_count;
    logic       read_in_flight;
    logic [1:0] read_bank;
    logic [3:0] read_hit;
    logic       read_issue;
    logic       last_of_burst;

    assign read_bank = read_pointer[1:0];
    assign read_issue = present[read_pointer] & fetch_clock_on & front_clock_on
                      & ({1'b0, output_count} + {2'd0, read_in_flight} < 3'd3);
    assign read_hit = read_issue ? (4'b0001 << read_bank) : 4'b0000;
    assign last_of_burst = {1'b0, read_beat} == oldest_length - 5'd1;
    assign burst_free = read_issue & last_of_burst;

    // IN-ORDER ARRIVALS
    // Only beats that arrive at the frontier, the first missing beat in draw
    // order, count toward the four-beat pacing limit. A run completed by a
    // late burst does not count, so the buffer keeps taking other bursts while
    // the decoder drains it.
    logic [255:0] in_order;
    logic [7:0]   frontier;
    logic         frontier_filled;
    logic [255:0] waiting;

    assign waiting = present & in_order;
    assign head_waiting = waiting[read_pointer] & waiting[read_pointer + 8'd1]
                        & waiting[read_pointer + 8'd2] & waiting[read_pointer + 8'd3];

    // WRITE BUFFER
    // Beats that meet a read on their bank wait here, oldest first, and go to
    // the macros in a later cycle. Different banks take writes in the same cycle.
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
    logic         keep_first;
    logic         keep_second;
    logic         keep_incoming;

    assign bank_first = buffer_address[0][1:0];
    assign bank_second = buffer_address[1][1:0];
    assign bank_incoming = write_address[1:0];

    assign go_first = buffer_valid[0] & !read_hit[bank_first];
    assign go_second = buffer_valid[1] & !read_hit[bank_second]
                     & !(go_first & (bank_first == bank_second));
    assign go_incoming = write_valid & !read_hit[bank_incoming]
                       & !(go_first & (bank_first == bank_incoming))
                       & !(go_second & (bank_second == bank_incoming));

    assign keep_first = buffer_valid[0] & !go_first;
    assign keep_second = buffer_valid[1] & !go_second;
    assign keep_incoming = write_valid & !go_incoming;
    assign write_buffer_next = {1'b0, keep_first} + {1'b0, keep_second} + {1'b0, keep_incoming};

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
    logic [255:0] bank_read_data [4];

    for (genvar bank = 0; bank < 4; bank++) begin : banks
        logic         select_first;
        logic         select_second;
        logic         select_incoming;
        logic         bank_write;
        logic [5:0]   bank_address;
        logic [255:0] bank_write_data;

        assign select_first = go_first & (bank_first == bank);
        assign select_second = go_second & (bank_second == bank);
        assign select_incoming = go_incoming & (bank_incoming == bank);
        assign bank_write = select_first | select_second | select_incoming;

        always_comb begin
            if (read_hit[bank]) begin
                bank_address = read_pointer[7:2];
            end else if (select_first) begin
                bank_address = buffer_address[0][7:2];
            end else if (select_second) begin
                bank_address = buffer_address[1][7:2];
            end else begin
                bank_address = write_address[7:2];
            end
            if (select_first) begin
                bank_write_data = buffer_data[0];
            end else if (select_second) begin
                bank_write_data = buffer_data[1];
            end else begin
                bank_write_data = write_data;
            end
        end

        vru_sram_64x256 sram (
            .clock(fetch_clock),
            .read(read_hit[bank]),
            .write(bank_write),
            .address(bank_address),
            .write_data(bank_write_data),
            .read_data(bank_read_data[bank])
        );
    end

    // FLAGS AND READ POINTER
    assign frontier_filled = present[frontier]
                           | (go_first & (buffer_address[0] == frontier))
                           | (go_second & (buffer_address[1] == frontier))
                           | (go_incoming & (write_address == frontier));

    logic [1:0] flight_bank;
    logic       flight_error;

    always_ff @(posedge fetch_clock) begin
        if (!reset_n) begin
            present <= 256'd0;
            failed <= 256'd0;
            in_order <= 256'd0;
            frontier <= 8'd0;
            read_pointer <= 8'd0;
            read_beat <= 4'd0;
            read_in_flight <= 1'b0;
            flight_bank <= 2'd0;
            flight_error <= 1'b0;
        end else begin
            if (go_first) begin
                present[buffer_address[0]] <= 1'b1;
                failed[buffer_address[0]] <= buffer_error[0];
                in_order[buffer_address[0]] <= buffer_address[0] == frontier;
            end
            if (go_second) begin
                present[buffer_address[1]] <= 1'b1;
                failed[buffer_address[1]] <= buffer_error[1];
                in_order[buffer_address[1]] <= buffer_address[1] == frontier;
            end
            if (go_incoming) begin
                present[write_address] <= 1'b1;
                failed[write_address] <= write_error;
                in_order[write_address] <= write_address == frontier;
            end
            if (frontier_filled) begin
                frontier <= frontier + 8'd1;
            end
            if (read_issue) begin
                present[read_pointer] <= 1'b0;
                read_pointer <= read_pointer + 8'd1;
                read_beat <= last_of_burst ? 4'd0 : read_beat + 4'd1;
            end
            read_in_flight <= read_issue;
            flight_bank <= read_bank;
            flight_error <= failed[read_pointer];
        end
    end

    // OUTPUT QUEUE
    logic [255:0] output_data [3];
    logic [2:0]   output_error;
    logic         pop;
    logic [1:0]   push_slot;

    assign pop = beat_accept & beat_valid;
    assign push_slot = output_count - {1'b0, pop};

    always_ff @(posedge front_clock) begin
        for (int slot = 0; slot < 3; slot++) begin
            if (read_in_flight && push_slot == 2'(slot)) begin
                output_data[slot] <= bank_read_data[flight_bank];
                output_error[slot] <= flight_error;
            end else if (pop && slot < 2) begin
                output_data[slot] <= output_data[slot + 1];
                output_error[slot] <= output_error[slot + 1];
            end
        end
    end

    always_ff @(posedge front_clock) begin
        if (!reset_n) begin
            output_count <= 2'd0;
        end else begin
            output_count <= output_count - {1'b0, pop} + {1'b0, read_in_flight};
        end
    end

    assign beat_valid = output_count != 2'd0;
    assign beat_data = output_data[0];
    assign beat_error = output_error[0];
    assign front_busy = present[read_pointer] | read_in_flight | beat_valid;

    // CHECKS
    always_ff @(posedge fetch_clock) begin
        if (reset_n) begin
            assert (!(keep_first & keep_second & keep_incoming))
                else $error("vru_rob: write buffer overflow");
            assert (!(write_valid & present[write_address]))
                else $error("vru_rob: beat written over a beat not yet read");
            assert (!read_in_flight | front_clock_on)
                else $error("vru_rob: read data arrives with the front clock stopped");
        end
    end

endmodule
