// Index decoder: byte alignment, unpacking, restart detection and batch forming.
module vru_decode #(
    parameter int BATCH = 16
) (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               clock_on,

    // DRAWS
    input  logic               draw_valid,
    input  logic [53:0]        draw_parameters,   // {beats, restart enable, type, count, base[4:0]}
    output logic               draw_take,

    // BEATS
    input  logic               beat_valid,
    input  logic [255:0]       beat_data,
    input  logic               beat_error,
    output logic               beat_accept,

    // BATCHES
    input  logic               batch_credit,
    output logic               batch_valid,
    output logic               batch_valid_next,
    output logic [BATCH*32-1:0] batch_index,
    output logic [BATCH-1:0]   batch_restart,
    output logic [4:0]         batch_count,
    output logic               batch_last,
    output logic               busy
);

    // DRAW STATE
    // The window holds the beat at the input over two carried beats, oldest at
    // byte 0, and position is the first byte of the next batch in it. A beat is
    // carried only once the oldest carried beat is used up.
    logic         active;
    logic [23:0]  remaining;                    // indices not yet in a batch
    logic [21:0]  beats_left;                   // beats of the draw not yet accepted
    logic [7:0]   position;
    logic [1:0]   index_type;
    logic         restart_enable;
    logic         error_latched;
    logic [255:0] carry_old;
    logic [255:0] carry_new;
    logic         error_old;
    logic         error_new;
    logic         stage_valid;

    // Comparisons of the counters are kept in flops beside them, so the batch
    // and accept decisions start from flops instead of 24-bit compares.
    logic         has_indices;                  // remaining != 0
    logic         full_batch;                   // remaining >= BATCH
    logic         beyond_batch;                 // remaining > BATCH
    logic         two_batches;                  // remaining >= 2 BATCH
    logic         three_batches;                // remaining >= 3 BATCH
    logic         beats_pending;                // beats_left != 0
    logic         beats_last;                   // beats_left == 1

    // The byte sums of the batch rules are kept as limits on the position, so
    // that each rule is a single compare of the position with a register.
    logic [6:0]   after_bytes;                  // bytes of the batch after the next
    logic [6:0]   carry_limit;                  // 64 less the next batch's bytes
    logic [6:0]   input_limit;                  // 96 less the next batch's bytes
    logic [6:0]   complete_limit;               // 96 less both batches' bytes
    logic         complete_possible;            // that difference is not negative
    logic [5:0]   accept_floor;                 // 32 less a full batch's bytes, or 0

    function automatic logic [6:0] lane_bytes(input logic [4:0] lanes, input logic [1:0] size);
        return 7'({2'd0, lanes} << size);
    endfunction

    // DRAW LOAD
    logic [23:0] draw_count;
    logic [1:0]  draw_type;
    logic [4:0]  draw_offset;
    logic [21:0] draw_beats;
    logic        load;

    assign draw_count = draw_parameters[28:5];
    assign draw_type = draw_parameters[30:29];
    assign draw_offset = draw_parameters[4:0];
    assign draw_beats = draw_parameters[53:32];

    // BATCH LIMITS
    logic [6:0] draw_batch_bytes;
    logic [6:0] draw_first_bytes;
    logic [6:0] draw_second_bytes;
    logic [7:0] draw_complete;
    logic [6:0] batch_bytes;
    logic [6:0] third_bytes;
    logic [7:0] third_complete;

    assign draw_batch_bytes = lane_bytes(5'(BATCH), draw_type);
    assign draw_first_bytes = lane_bytes(draw_count >= 24'(BATCH) ? 5'(BATCH) : draw_count[4:0], draw_type);
    assign draw_second_bytes = lane_bytes(draw_count >= 24'(2 * BATCH) ? 5'(BATCH)
                                                                       : draw_count[4:0] - 5'(BATCH), draw_type);
    assign draw_complete = 8'd96 - {1'b0, draw_batch_bytes} - {1'b0, draw_second_bytes};

    assign batch_bytes = lane_bytes(5'(BATCH), index_type);
    assign third_bytes = lane_bytes(three_batches ? 5'(BATCH) : remaining[4:0] - 5'(2 * BATCH), index_type);
    assign third_complete = 8'd96 - {1'b0, batch_bytes} - {1'b0, third_bytes};

    // BATCH CONTROL
    logic       stall;
    logic       input_present;
    logic       input_error;
    logic [4:0] lanes_needed;
    logic [7:0] position_batch;
    logic       fits_carry;
    logic       fits_input;
    logic       emit;
    logic       complete_after_emit;
    logic       accept_after_emit;
    logic       accept_without_emit;
    logic       accept;
    logic       has_indices_after;
    logic       beats_pending_after;

    assign stall = batch_valid & !batch_credit;

    assign load = !active & draw_valid;
    assign draw_take = load & clock_on;

    assign input_present = active & beat_valid & beats_pending;
    assign input_error = beat_error | error_latched;

    assign lanes_needed = full_batch ? 5'(BATCH) : remaining[4:0];
    assign position_batch = position + {1'b0, batch_bytes};
    assign fits_carry = position <= {1'b0, carry_limit};
    assign fits_input = position <= {1'b0, input_limit};
    assign emit = active & has_indices & batch_credit & (fits_carry | (input_present & fits_input));

    // A beat that completes a batch is accepted only in the cycle that batch
    // goes out, so the latency bound counts from its accept. An 8-bit beat
    // therefore stays at the input for the first of its two batches.
    assign complete_after_emit = beyond_batch & complete_possible & (position <= {1'b0, complete_limit});
    assign accept_after_emit = (position >= {2'd0, accept_floor}) & !complete_after_emit;
    assign accept_without_emit = (position >= 8'd32) & !(has_indices & fits_input);
    assign accept = input_present & (emit ? accept_after_emit : accept_without_emit);
    assign beat_accept = accept & clock_on;

    assign has_indices_after = emit ? beyond_batch : has_indices;
    assign beats_pending_after = accept ? !beats_last : beats_pending;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            active <= 1'b0;
            remaining <= 24'd0;
            beats_left <= 22'd0;
            position <= 8'd0;
            index_type <= 2'd0;
            restart_enable <= 1'b0;
            error_latched <= 1'b0;
            error_old <= 1'b0;
            error_new <= 1'b0;
            has_indices <= 1'b0;
            full_batch <= 1'b0;
            beyond_batch <= 1'b0;
            two_batches <= 1'b0;
            three_batches <= 1'b0;
            beats_pending <= 1'b0;
            beats_last <= 1'b0;
            after_bytes <= 7'd0;
            carry_limit <= 7'd0;
            input_limit <= 7'd0;
            complete_limit <= 7'd0;
            complete_possible <= 1'b0;
            accept_floor <= 6'd0;
        end else if (load) begin
            active <= 1'b1;
            remaining <= draw_count;
            beats_left <= draw_beats;
            position <= 8'd64 + {3'd0, draw_offset};
            index_type <= draw_type;
            restart_enable <= draw_parameters[31];
            error_latched <= 1'b0;
            has_indices <= draw_count != 24'd0;
            full_batch <= draw_count >= 24'(BATCH);
            beyond_batch <= draw_count > 24'(BATCH);
            two_batches <= draw_count >= 24'(2 * BATCH);
            three_batches <= draw_count >= 24'(3 * BATCH);
            beats_pending <= draw_beats != 22'd0;
            beats_last <= draw_beats == 22'd1;
            after_bytes <= draw_second_bytes;
            carry_limit <= 7'd64 - draw_first_bytes;
            input_limit <= 7'd96 - draw_first_bytes;
            complete_limit <= draw_complete[6:0];
            complete_possible <= !draw_complete[7];
            accept_floor <= (draw_batch_bytes >= 7'd32) ? 6'd0 : 6'd32 - draw_batch_bytes[5:0];
        end else begin
            active <= has_indices_after | beats_pending_after;
            if (emit) begin
                remaining <= full_batch ? remaining - 24'(BATCH) : 24'd0;
                has_indices <= beyond_batch;
                full_batch <= two_batches;
                beyond_batch <= remaining > 24'(2 * BATCH);
                two_batches <= three_batches;
                three_batches <= remaining >= 24'(4 * BATCH);
                after_bytes <= third_bytes;
                carry_limit <= 7'd64 - after_bytes;
                input_limit <= 7'd96 - after_bytes;
                complete_limit <= third_complete[6:0];
                complete_possible <= !third_complete[7];
            end
            if (accept) begin
                beats_left <= beats_left - 22'd1;
                beats_pending <= !beats_last;
                beats_last <= beats_left == 22'd2;
                position <= (emit ? position_batch : position) - 8'd32;
                error_latched <= input_error;
                error_old <= error_new;
                error_new <= input_error;
            end else if (emit) begin
                position <= position_batch;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (accept) begin
            carry_old <= carry_new;
            carry_new <= beat_data;
        end
    end

    // SELECT COPIES
    // The shift is split between the two stages. Stage 1 shifts by the
    // position's upper bits, which move with every batch, and stage 2 by its
    // lower bits, which stay as loaded for the whole draw because a batch
    // always spans a multiple of BATCH bytes. Each shift and the unpacking
    // take their select lines from copies of the position and the index type,
    // so that no select line spreads over the whole width. Each copy is
    // updated from its neighbour in a ring of equal registers, which keeps
    // synthesis from merging them into one.
    //
    // The stage 2 copies follow the draw registers a cycle late and hold while
    // a batch waits in stage 1, so a batch of the last draw is still unpacked
    // with its own values after the next draw loads.
    localparam int FINE_BITS     = $clog2(BATCH);
    localparam int COARSE_BYTES  = 64 + (1 << FINE_BITS) - 1;
    localparam int COARSE_COPIES = 12;
    localparam int FINE_COPIES   = 24;
    localparam int TYPE_COPIES   = 16;

    logic [6:0]           coarse_position [COARSE_COPIES];
    logic [FINE_BITS-1:0] fine_position [FINE_COPIES];
    logic [1:0]           unpack_type [TYPE_COPIES];

    // Each copy is written as one expression. As an if chain with the reset
    // it would get an enable that is always true, and with it a clock gate
    // that is tied open.
    logic [6:0] position_step;
    logic       stage_held;

    assign position_step = (emit ? batch_bytes : 7'd0) - (accept ? 7'd32 : 7'd0);
    assign stage_held = stage_valid & stall;

    always_ff @(posedge clock) begin
        for (int copy = 0; copy < COARSE_COPIES; copy++) begin
            coarse_position[copy] <= !reset_n ? 7'd0
                                   : load ? 7'd64 + {2'd0, draw_offset}
                                   : coarse_position[(copy + 1) % COARSE_COPIES] + position_step;
        end
        for (int copy = 0; copy < FINE_COPIES; copy++) begin
            fine_position[copy] <= !reset_n ? '0
                                 : stage_held ? fine_position[(copy + 1) % FINE_COPIES]
                                 : position[FINE_BITS-1:0];
        end
        for (int copy = 0; copy < TYPE_COPIES; copy++) begin
            unpack_type[copy] <= !reset_n ? 2'd0
                               : stage_held ? unpack_type[(copy + 1) % TYPE_COPIES]
                               : index_type;
        end
    end

    // COARSE ALIGN
    // The window is shifted right by whole bytes, the largest step first, and
    // each step keeps only the bytes that the smaller steps after it can
    // still reach. Every byte of the result is also checked for all ones.
    logic [767:0]              window;
    logic [COARSE_BYTES*8-1:0] coarse_bytes;
    logic [COARSE_BYTES-1:0]   coarse_ones;
    logic [BATCH-1:0]          lane_error;

    assign window = {beat_data, carry_new, carry_old};

    for (genvar level = 0; level < 7 - FINE_BITS; level++) begin : coarse_steps
        localparam int STEP = 1 << (6 - level);
        localparam int IN_BYTES = (level == 0 || 64 + 2 * STEP - 1 > 96) ? 96 : 64 + 2 * STEP - 1;
        localparam int OUT_BYTES = (64 + STEP - 1 > 96) ? 96 : 64 + STEP - 1;

        logic [IN_BYTES*8-1:0]  step_in;
        logic [OUT_BYTES*8-1:0] step_out;

        if (level == 0) begin : first
            assign step_in = window;
        end else begin : next
            assign step_in = coarse_steps[level - 1].step_out;
        end

        for (genvar byte_index = 0; byte_index < OUT_BYTES; byte_index++) begin : bytes
            logic select;

            assign select = coarse_position[byte_index * COARSE_COPIES / 96][6 - level];

            if (byte_index + STEP < IN_BYTES) begin : from_window
                assign step_out[byte_index*8 +: 8] = select ? step_in[(byte_index + STEP)*8 +: 8]
                                                            : step_in[byte_index*8 +: 8];
            end else begin : past_end
                assign step_out[byte_index*8 +: 8] = select ? 8'd0 : step_in[byte_index*8 +: 8];
            end
        end
    end

    assign coarse_bytes = coarse_steps[6 - FINE_BITS].step_out;

    for (genvar byte_index = 0; byte_index < COARSE_BYTES; byte_index++) begin : byte_ones
        assign coarse_ones[byte_index] = &coarse_bytes[byte_index*8 +: 8];
    end

    // Every index from a failed beat on is an error lane, so a lane takes the
    // error flag of the beat that holds its first byte.
    for (genvar lane = 0; lane < BATCH; lane++) begin : lane_errors
        logic [7:0] lane_position;

        assign lane_position = position + (8'(lane) << index_type);

        always_comb begin
            case (lane_position[6:5])
                2'd0: lane_error[lane] = error_old;
                2'd1: lane_error[lane] = error_new;
                default: lane_error[lane] = input_error;
            endcase
        end
    end

    // STAGE 1
    logic [COARSE_BYTES*8-1:0] stage_bytes;
    logic [COARSE_BYTES-1:0]   stage_ones;
    logic [BATCH-1:0]          stage_error;
    logic [4:0]                stage_count;
    logic                      stage_last;
    logic                      stage_restart_enable;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end else if (!stall) begin
            stage_valid <= emit;
        end
    end

    always_ff @(posedge clock) begin
        if (emit) begin
            stage_bytes <= coarse_bytes;
            stage_ones <= coarse_ones;
            stage_error <= lane_error;
            stage_count <= lanes_needed;
            stage_last <= !beyond_batch;
            stage_restart_enable <= restart_enable;
        end
    end

    // FINE ALIGN
    // The byte flags are shifted with their bytes.
    logic [511:0] shifted;
    logic [63:0]  shifted_ones;

    for (genvar level = 0; level < FINE_BITS; level++) begin : fine_steps
        localparam int STEP = 1 << (FINE_BITS - 1 - level);
        localparam int IN_BYTES = 64 + 2 * STEP - 1;
        localparam int OUT_BYTES = 64 + STEP - 1;

        logic [IN_BYTES*8-1:0]  step_in;
        logic [IN_BYTES-1:0]    ones_in;
        logic [OUT_BYTES*8-1:0] step_out;
        logic [OUT_BYTES-1:0]   ones_out;

        if (level == 0) begin : first
            assign step_in = stage_bytes;
            assign ones_in = stage_ones;
        end else begin : next
            assign step_in = fine_steps[level - 1].step_out;
            assign ones_in = fine_steps[level - 1].ones_out;
        end

        for (genvar byte_index = 0; byte_index < OUT_BYTES; byte_index++) begin : bytes
            logic select;

            assign select = fine_position[byte_index * FINE_COPIES / COARSE_BYTES][FINE_BITS - 1 - level];
            assign step_out[byte_index*8 +: 8] = select ? step_in[(byte_index + STEP)*8 +: 8]
                                                        : step_in[byte_index*8 +: 8];
            assign ones_out[byte_index] = select ? ones_in[byte_index + STEP] : ones_in[byte_index];
        end
    end

    assign shifted = fine_steps[FINE_BITS - 1].step_out;
    assign shifted_ones = fine_steps[FINE_BITS - 1].ones_out;

    // UNPACK, RESTART AND PADDING
    logic [BATCH*32-1:0] index_next;
    logic [BATCH-1:0]    restart_next;

    for (genvar lane = 0; lane < BATCH; lane++) begin : lane_flags
        logic [31:0] value;
        logic        all_ones;
        logic        used;

        always_comb begin
            case (unpack_type[lane * TYPE_COPIES / BATCH])
                2'd0: begin
                    value = {24'd0, shifted[lane*8 +: 8]};
                    all_ones = shifted_ones[lane];
                end
                2'd1: begin
                    value = {16'd0, shifted[lane*16 +: 16]};
                    all_ones = &shifted_ones[lane*2 +: 2];
                end
                default: begin
                    value = shifted[lane*32 +: 32];
                    all_ones = &shifted_ones[lane*4 +: 4];
                end
            endcase
        end

        assign used = lane < stage_count;
        assign index_next[lane*32 +: 32] = used ? value : 32'd0;
        assign restart_next[lane] = used & (stage_error[lane] | (stage_restart_enable & all_ones));
    end

    // STAGE 2
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            batch_valid <= 1'b0;
        end else if (!stall) begin
            batch_valid <= stage_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (!stall && stage_valid) begin
            batch_index <= index_next;
            batch_restart <= restart_next;
            batch_count <= stage_count;
            batch_last <= stage_last;
        end
    end

    assign batch_valid_next = (clock_on & !stall) ? stage_valid : batch_valid;
    assign busy = active | draw_valid | stage_valid | batch_valid;

    // SELECT COPY CHECK
    always_ff @(posedge clock) begin
        if (reset_n) begin
            for (int copy = 0; copy < COARSE_COPIES; copy++) begin
                assert (coarse_position[copy] == position[6:0])
                    else $error("vru_decode: a position copy differs from the position");
            end
            for (int copy = 0; copy < FINE_COPIES; copy++) begin
                assert (fine_position[copy] == fine_position[0])
                    else $error("vru_decode: the stage 2 position copies differ");
            end
            for (int copy = 0; copy < TYPE_COPIES; copy++) begin
                assert (unpack_type[copy] == unpack_type[0])
                    else $error("vru_decode: the index type copies differ");
            end
        end
    end

    // DEPTH CHECK
    // A beat that completes a batch must see batch_valid within two cycles.
    logic       emitted_before_accept;
    logic [1:0] watch;
    logic       batch_valid_before;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            emitted_before_accept <= 1'b0;
            watch <= 2'b00;
            batch_valid_before <= 1'b0;
        end else begin
            if (accept) begin
                emitted_before_accept <= 1'b0;
            end else if (emit) begin
                emitted_before_accept <= 1'b1;
            end
            watch <= {watch[0], accept & (emit | emitted_before_accept)};
            batch_valid_before <= batch_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!watch[1] | batch_valid | batch_valid_before)
                else $error("vru_decode: batch later than two cycles after its last beat");
        end
    end

endmodule
