// Bitonic sort of one batch by {takes no slot, index}, carrying each lane's original position.
module vru_sort #(
    parameter int          BATCH                = 16,
    parameter int          POSITION_WIDTH       = $clog2(BATCH),
    parameter logic [31:0] REGISTER_AFTER_LAYER = 32'h0000_02AA,
    parameter int          STAGES               = 5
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

    function automatic int registers_before(int layer);
        int registers;
        registers = 0;
        for (int earlier = 0; earlier < layer; earlier++) begin
            registers = registers + int'(REGISTER_AFTER_LAYER[earlier]);
        end
        return registers;
    endfunction

    if (registers_before(LAYERS - 1) + 1 != STAGES) begin : g_stage_mismatch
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

    // NETWORK
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
        localparam int MERGE    = merge_of(layer);
        localparam int DISTANCE = 1 << step_of(layer);
        localparam bit REGISTER = REGISTER_AFTER_LAYER[layer] || (layer == LAYERS - 1);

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

        if (layer == 0) begin : g_first
            assign key_in      = input_key;
            assign position_in = input_position;
            assign valid_in    = in_valid;
            assign restart_in  = in_restart;
            assign count_in    = in_count;
            assign last_in     = in_last;
        end else begin : g_next
            assign key_in      = g_layer[layer-1].key_out;
            assign position_in = g_layer[layer-1].position_out;
            assign valid_in    = g_layer[layer-1].valid_out;
            assign restart_in  = g_layer[layer-1].restart_out;
            assign count_in    = g_layer[layer-1].count_out;
            assign last_in     = g_layer[layer-1].last_out;
        end

        for (genvar lane = 0; lane < BATCH; lane++) begin : g_lane
            if ((lane & DISTANCE) == 0) begin : g_pair
                vru_compare_exchange #(
                    .KEY_WIDTH(KEY_WIDTH),
                    .PAYLOAD_WIDTH(POSITION_WIDTH),
                    .ASCENDING((lane & (1 << MERGE)) == 0)
                ) exchange (
                    .first_key(key_in[lane]),
                    .first_payload(position_in[lane]),
                    .second_key(key_in[lane + DISTANCE]),
                    .second_payload(position_in[lane + DISTANCE]),
                    .lower_key(key_exchanged[lane]),
                    .lower_payload(position_exchanged[lane]),
                    .upper_key(key_exchanged[lane + DISTANCE]),
                    .upper_payload(position_exchanged[lane + DISTANCE])
                );
            end
        end

        if (REGISTER) begin : g_register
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

            assign stage_valid[registers_before(layer)] = valid_out;
            assign stage_last[registers_before(layer)]  = last_out;
        end else begin : g_pass
            assign key_out      = key_exchanged;
            assign position_out = position_exchanged;
            assign valid_out    = valid_in;
            assign restart_out  = restart_in;
            assign count_out    = count_in;
            assign last_out     = last_in;
        end
    end

    // OUTPUTS
    assign out_valid   = g_layer[LAYERS-1].valid_out;
    assign out_restart = g_layer[LAYERS-1].restart_out;
    assign out_count   = g_layer[LAYERS-1].count_out;
    assign out_last    = g_layer[LAYERS-1].last_out;

    for (genvar lane = 0; lane < BATCH; lane++) begin : g_output
        assign out_index[32*lane +: 32]                            = g_layer[LAYERS-1].key_out[lane][31:0];
        assign out_no_slot[lane]                                   = g_layer[LAYERS-1].key_out[lane][32];
        assign out_position[POSITION_WIDTH*lane +: POSITION_WIDTH] = g_layer[LAYERS-1].position_out[lane];
    end

endmodule
