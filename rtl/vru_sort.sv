// Bitonic sort of one batch by {takes no slot, index}, carrying each lane's original position.
module vru_sort #(
    parameter int          BATCH                = 16,
    parameter int          POSITION_WIDTH       = $clog2(BATCH),
    parameter logic [31:0] REGISTER_AFTER_LAYER = 32'h0000_02EE,
    parameter int          STAGES               = 7
) (
    input  logic                            clock,
    input  logic                            reset_n,

    input  logic                            in_valid,
    input  logic [BATCH*32-1:0]             in_index,
    input  logic [BATCH-1:0]                in_restart,
    input  logic [4:0]                      in_count,
    input  logic                            in_last,

    output logic [STAGES-1:0]               stage_valid,
    output logic [STAGES-1:0]               stage_last,

    output logic                            out_valid,
    output logic [BATCH*32-1:0]             out_index,
    output logic [BATCH-1:0]                out_no_slot,
    output logic [BATCH*POSITION_WIDTH-1:0] out_position,
    output logic [BATCH-1:0]                out_restart,
    output logic [4:0]                      out_count,
    output logic                            out_last
);

    localparam int LOG_BATCH = $clog2(BATCH);
    localparam int LAYERS    = LOG_BATCH * (LOG_BATCH + 1) / 2;
    localparam int KEY_WIDTH = 33;

    // LAYER ORDER
    // Layers run merge by merge (block sizes 2, 4, ..., BATCH), each merge
    // from its longest distance down to 1.
    function automatic int merge_of(int layer);
        int merge;
        int remaining;
        merge = 1;
        remaining = layer;
        while (remaining >= merge) begin
            remaining = remaining - merge;
            merge = merge + 1;
        end
        return merge;
    endfunction

    function automatic int step_of(int layer);
        int merge;
        int remaining;
        merge = 1;
        remaining = layer;
        while (remaining >= merge) begin
            remaining = remaining - merge;
            merge = merge + 1;
        end
        return merge - 1 - remaining;
    endfunction

    function automatic int stages_of_mask();
        int registers;
        registers = 1;
        for (int layer = 0; layer < LAYERS - 1; layer++) begin
            registers = registers + int'(REGISTER_AFTER_LAYER[layer]);
        end
        return registers;
    endfunction

    if (stages_of_mask() != STAGES) begin : g_stage_mismatch
        $error("vru_sort: STAGES does not match REGISTER_AFTER_LAYER");
    end

    // INPUT KEYS
    // Padding lanes carry the no-slot bit like restart lanes, so they sort
    // after every slot-taking lane whatever their index.
    logic [BATCH-1:0][KEY_WIDTH-1:0]      input_key;
    logic [BATCH-1:0][POSITION_WIDTH-1:0] input_position;

    for (genvar lane = 0; lane < BATCH; lane++) begin : g_input
        assign input_key[lane]      = {in_restart[lane] | (5'(lane) >= in_count), in_index[32*lane +: 32]};
        assign input_position[lane] = POSITION_WIDTH'(lane);
    end

    // STAGES
    function automatic int first_layer(int stage);
        int layer;
        int registers;
        layer = 0;
        registers = 0;
        while (registers < stage) begin
            registers = registers + int'(REGISTER_AFTER_LAYER[layer]);
            layer = layer + 1;
        end
        return layer;
    endfunction

    function automatic int layer_count(int stage);
        return (stage == STAGES - 1) ? LAYERS - first_layer(stage) : first_layer(stage + 1) - first_layer(stage);
    endfunction

    // NETWORK
    // A stage of two layers is built from groups of four lanes that the two
    // layers only exchange among themselves. The six key compares of a group
    // are made at once from the stage inputs, and the second layer's swaps
    // are chosen from them, so the stage costs one compare and two muxes
    // rather than two compare-exchanges in series. Layers that exchange over
    // a distance of 4 or more are wire-bound and should have a stage each.
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        localparam int LAYER_A    = first_layer(stage);
        localparam int MERGE_A    = merge_of(LAYER_A);
        localparam int DISTANCE_A = 1 << step_of(LAYER_A);
        localparam int MERGE_B    = merge_of(LAYER_A + 1);
        localparam int DISTANCE_B = 1 << step_of(LAYER_A + 1);

        logic [BATCH-1:0][KEY_WIDTH-1:0]      key_in;
        logic [BATCH-1:0][POSITION_WIDTH-1:0] position_in;
        logic                                 valid_in;
        logic [BATCH-1:0]                     restart_in;
        logic [4:0]                           count_in;
        logic                                 last_in;

        logic [BATCH-1:0][KEY_WIDTH-1:0]      key_exchanged;
        logic [BATCH-1:0][POSITION_WIDTH-1:0] position_exchanged;

        logic [BATCH-1:0][KEY_WIDTH-1:0]      key_out;
        logic [BATCH-1:0][POSITION_WIDTH-1:0] position_out;
        logic                                 valid_out;
        logic [BATCH-1:0]                     restart_out;
        logic [4:0]                           count_out;
        logic                                 last_out;

        if (layer_count(stage) > 2) begin : g_too_deep
            $error("vru_sort: more than two layers in one stage");
        end

        if (stage == 0) begin : g_first
            assign key_in      = input_key;
            assign position_in = input_position;
            assign valid_in    = in_valid;
            assign restart_in  = in_restart;
            assign count_in    = in_count;
            assign last_in     = in_last;
        end else begin : g_next
            assign key_in      = g_stage[stage-1].key_out;
            assign position_in = g_stage[stage-1].position_out;
            assign valid_in    = g_stage[stage-1].valid_out;
            assign restart_in  = g_stage[stage-1].restart_out;
            assign count_in    = g_stage[stage-1].count_out;
            assign last_in     = g_stage[stage-1].last_out;
        end

        if (layer_count(stage) == 1) begin : g_single
            for (genvar lane = 0; lane < BATCH; lane++) begin : g_lane
                if ((lane & DISTANCE_A) == 0) begin : g_pair
                    vru_compare_exchange #(
                        .KEY_WIDTH(KEY_WIDTH),
                        .PAYLOAD_WIDTH(POSITION_WIDTH),
                        .ASCENDING((lane & (1 << MERGE_A)) == 0)
                    ) exchange (
                        .first_key(key_in[lane]),
                        .first_payload(position_in[lane]),
                        .second_key(key_in[lane + DISTANCE_A]),
                        .second_payload(position_in[lane + DISTANCE_A]),
                        .lower_key(key_exchanged[lane]),
                        .lower_payload(position_exchanged[lane]),
                        .upper_key(key_exchanged[lane + DISTANCE_A]),
                        .upper_payload(position_exchanged[lane + DISTANCE_A])
                    );
                end
            end
        end else begin : g_double
            for (genvar lane = 0; lane < BATCH; lane++) begin : g_lane
                if ((lane & DISTANCE_A) == 0 && (lane & DISTANCE_B) == 0) begin : g_group
                    localparam int LANE_1 = lane + DISTANCE_A;
                    localparam int LANE_2 = lane + DISTANCE_B;
                    localparam int LANE_3 = lane + DISTANCE_A + DISTANCE_B;
                    localparam bit ASCENDING_A0 = (lane & (1 << MERGE_A)) == 0;
                    localparam bit ASCENDING_A1 = (LANE_2 & (1 << MERGE_A)) == 0;
                    localparam bit ASCENDING_B0 = (lane & (1 << MERGE_B)) == 0;
                    localparam bit ASCENDING_B1 = (LANE_1 & (1 << MERGE_B)) == 0;

                    logic [3:0][KEY_WIDTH-1:0]      key;
                    logic [3:0][POSITION_WIDTH-1:0] position;
                    logic [3:0][3:0]                greater;
                    logic                           swap_a0;
                    logic                           swap_a1;
                    logic                           swap_b0;
                    logic                           swap_b1;
                    logic                           lower_greater;
                    logic                           lower_less;
                    logic                           upper_greater;
                    logic                           upper_less;

                    assign key      = {key_in[LANE_3], key_in[LANE_2], key_in[LANE_1], key_in[lane]};
                    assign position = {position_in[LANE_3], position_in[LANE_2], position_in[LANE_1], position_in[lane]};

                    // greater[a][b] is key a > key b. The directions leave six of
                    // these in use, so six comparators remain after synthesis.
                    for (genvar first = 0; first < 4; first++) begin : g_first_key
                        for (genvar second = 0; second < 4; second++) begin : g_second_key
                            if (first == second) begin : g_same
                                assign greater[first][second] = 1'b0;
                            end else begin : g_compare
                                assign greater[first][second] = key[first] > key[second];
                            end
                        end
                    end

                    // First layer: lanes 0 and 1, lanes 2 and 3.
                    assign swap_a0 = ASCENDING_A0 ? greater[0][1] : greater[1][0];
                    assign swap_a1 = ASCENDING_A1 ? greater[2][3] : greater[3][2];

                    // Second layer: the lower outputs of both pairs, then the upper ones.
                    assign lower_greater = swap_a0 ? (swap_a1 ? greater[1][3] : greater[1][2]) : (swap_a1 ? greater[0][3] : greater[0][2]);
                    assign lower_less    = swap_a0 ? (swap_a1 ? greater[3][1] : greater[2][1]) : (swap_a1 ? greater[3][0] : greater[2][0]);
                    assign upper_greater = swap_a0 ? (swap_a1 ? greater[0][2] : greater[0][3]) : (swap_a1 ? greater[1][2] : greater[1][3]);
                    assign upper_less    = swap_a0 ? (swap_a1 ? greater[2][0] : greater[3][0]) : (swap_a1 ? greater[2][1] : greater[3][1]);
                    assign swap_b0       = ASCENDING_B0 ? lower_greater : lower_less;
                    assign swap_b1       = ASCENDING_B1 ? upper_greater : upper_less;

                    assign key_exchanged[lane]        = swap_b0 ? (swap_a1 ? key[3] : key[2]) : (swap_a0 ? key[1] : key[0]);
                    assign key_exchanged[LANE_2]      = swap_b0 ? (swap_a0 ? key[1] : key[0]) : (swap_a1 ? key[3] : key[2]);
                    assign key_exchanged[LANE_1]      = swap_b1 ? (swap_a1 ? key[2] : key[3]) : (swap_a0 ? key[0] : key[1]);
                    assign key_exchanged[LANE_3]      = swap_b1 ? (swap_a0 ? key[0] : key[1]) : (swap_a1 ? key[2] : key[3]);
                    assign position_exchanged[lane]   = swap_b0 ? (swap_a1 ? position[3] : position[2]) : (swap_a0 ? position[1] : position[0]);
                    assign position_exchanged[LANE_2] = swap_b0 ? (swap_a0 ? position[1] : position[0]) : (swap_a1 ? position[3] : position[2]);
                    assign position_exchanged[LANE_1] = swap_b1 ? (swap_a1 ? position[2] : position[3]) : (swap_a0 ? position[0] : position[1]);
                    assign position_exchanged[LANE_3] = swap_b1 ? (swap_a0 ? position[0] : position[1]) : (swap_a1 ? position[2] : position[3]);
                end
            end
        end

        // STAGE REGISTER
        always_ff @(posedge clock) begin
            if (!reset_n) begin
                valid_out <= 1'b0;
            end else begin
                valid_out <= valid_in;
            end
        end

        always_ff @(posedge clock) begin
            if (valid_in) begin
                key_out      <= key_exchanged;
                position_out <= position_exchanged;
                restart_out  <= restart_in;
                count_out    <= count_in;
                last_out     <= last_in;
            end
        end

        assign stage_valid[stage] = valid_out;
        assign stage_last[stage]  = last_out;
    end

    // OUTPUTS
    assign out_valid   = g_stage[STAGES-1].valid_out;
    assign out_restart = g_stage[STAGES-1].restart_out;
    assign out_count   = g_stage[STAGES-1].count_out;
    assign out_last    = g_stage[STAGES-1].last_out;

    for (genvar lane = 0; lane < BATCH; lane++) begin : g_output
        assign out_index[32*lane +: 32]                            = g_stage[STAGES-1].key_out[lane][31:0];
        assign out_no_slot[lane]                                   = g_stage[STAGES-1].key_out[lane][32];
        assign out_position[POSITION_WIDTH*lane +: POSITION_WIDTH] = g_stage[STAGES-1].position_out[lane];
    end

endmodule
