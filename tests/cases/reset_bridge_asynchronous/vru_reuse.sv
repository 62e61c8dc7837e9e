// Vertex reuse path from decoded batches to the vd_* and pa_* streams.
module vru_reuse #(
    parameter int          BATCH                     = 16,
    parameter logic [31:0] SORT_REGISTER_AFTER_LAYER = 32'h0000_02EE   // sort stage ends after layers 1, 2, 3, 5, 6, 7 and 9
) (
    input  logic                gclk,
    input  logic                gclk_sort,
    input  logic                gclk_back,
    input  logic                gclk_out,
    input  logic                reset_n,

    input  logic                batch_valid,
    input  logic                batch_valid_next,
    input  logic [BATCH*32-1:0] batch_index,
    input  logic [BATCH-1:0]    batch_restart,
    input  logic [4:0]          batch_count,
    input  logic                batch_last,
    output logic                batch_credit,
    output logic                draw_done,

    output logic                sort_work,
    output logic                back_work,
    output logic                out_work,

    output logic                vd_valid,
    input  logic                vd_ready,
    output logic [255:0]        vd_data,
    output logic [3:0]          vd_count,
    output logic [9:0]          vd_slot,
    output logic                vd_last,

    output logic                pa_valid,
    input  logic                pa_ready,
    output logic [175:0]        pa_data,
    output logic [4:0]          pa_count,
    output logic                pa_last,
    input  logic                pa_release
);

    localparam int POSITION_WIDTH = $clog2(BATCH);
    localparam int LOG_BATCH      = $clog2(BATCH);
    localparam int SORT_LAYERS    = LOG_BATCH * (LOG_BATCH + 1) / 2;

    function automatic int count_sort_stages();
        int stages;
        stages = 1;
        for (int layer = 0; layer < SORT_LAYERS - 1; layer++) begin
            stages = stages + int'(SORT_REGISTER_AFTER_LAYER[layer]);
        end
        return stages;
    endfunction

    localparam int SORT_STAGES = count_sort_stages();

    // Cycles from a batch taken at the input to its write into the
    // slot-reference queue: the sort, the mark and allocation registers and
    // the two registers of the return crossbar.
    localparam int QUEUE_LATENCY = SORT_STAGES + 4;

    if (BATCH != 8 && BATCH != 16) begin : g_batch_check
        $error("vru_reuse: BATCH must be 8 or 16");
    end

    if (QUEUE_LATENCY > 22) begin : g_latency_check
        $error("vru_reuse: batch to queue write latency exceeds 22 cycles");
    end

    logic accept;

    assign accept = batch_valid && batch_credit;

    // SORT
    logic [SORT_STAGES-1:0]          sort_stage_valid;
    logic [SORT_STAGES-1:0]          sort_stage_last;
    logic                            sorted_valid;
    logic [BATCH*32-1:0]             sorted_index;
    logic [BATCH-1:0]                sorted_no_slot;
    logic [BATCH*POSITION_WIDTH-1:0] sorted_position;
    logic [BATCH-1:0]                sorted_restart;
    logic [4:0]                      sorted_count;
    logic                            sorted_last;

    vru_sort #(
        .BATCH(BATCH),
        .POSITION_WIDTH(POSITION_WIDTH),
        .REGISTER_AFTER_LAYER(SORT_REGISTER_AFTER_LAYER),
        .STAGES(SORT_STAGES)
    ) sort (
        .clock(gclk_sort),
        .reset_n(reset_n),
        .in_valid(accept),
        .in_index(batch_index),
        .in_restart(batch_restart),
        .in_count(batch_count),
        .in_last(batch_last),
        .stage_valid(sort_stage_valid),
        .stage_last(sort_stage_last),
        .out_valid(sorted_valid),
        .out_index(sorted_index),
        .out_no_slot(sorted_no_slot),
        .out_position(sorted_position),
        .out_restart(sorted_restart),
        .out_count(sorted_count),
        .out_last(sorted_last)
    );

    // SLOT STAGE
    logic                            pa_accept;
    logic                            release_pending_next;
    logic                            mark_valid;
    logic                            alloc_valid;
    logic [BATCH*32-1:0]             alloc_index;
    logic [BATCH-1:0]                alloc_distinct;
    logic [BATCH*POSITION_WIDTH-1:0] alloc_rank;
    logic [BATCH*POSITION_WIDTH-1:0] alloc_position;
    logic [BATCH-1:0]                alloc_restart;
    logic [4:0]                      alloc_count;
    logic                            alloc_last;
    logic [10:0]                     alloc_base;
    logic [4:0]                      alloc_advance;
    logic [4:0]                      alloc_distinct_count;
    logic [7:0]                      dispatch_row;
    logic                            spill_empty_next;

    assign pa_accept = pa_valid && pa_ready;

    vru_slot #(
        .BATCH(BATCH),
        .POSITION_WIDTH(POSITION_WIDTH),
        .SORT_STAGES(SORT_STAGES)
    ) slot (
        .gclk(gclk),
        .gclk_back(gclk_back),
        .reset_n(reset_n),
        .batch_valid(batch_valid),
        .batch_last(batch_last),
        .batch_credit(batch_credit),
        .sort_stage_valid(sort_stage_valid),
        .sort_stage_last(sort_stage_last),
        .dispatch_row(dispatch_row),
        .queue_spill_empty_next(spill_empty_next),
        .sorted_valid(sorted_valid),
        .sorted_index(sorted_index),
        .sorted_no_slot(sorted_no_slot),
        .sorted_position(sorted_position),
        .sorted_restart(sorted_restart),
        .sorted_count(sorted_count),
        .sorted_last(sorted_last),
        .pa_accept(pa_accept),
        .pa_release(pa_release),
        .release_pending_next(release_pending_next),
        .mark_valid(mark_valid),
        .alloc_valid(alloc_valid),
        .alloc_index(alloc_index),
        .alloc_distinct(alloc_distinct),
        .alloc_rank(alloc_rank),
        .alloc_position(alloc_position),
        .alloc_restart(alloc_restart),
        .alloc_count(alloc_count),
        .alloc_last(alloc_last),
        .alloc_base(alloc_base),
        .alloc_advance(alloc_advance),
        .alloc_distinct_count(alloc_distinct_count)
    );

    // PACKING CROSSBAR
    logic         compact_valid;
    logic         row_valid;
    logic [511:0] row_data;
    logic         row_last;
    logic [7:0]   row_first;
    logic [4:0]   row_advance;
    logic [4:0]   row_distinct_count;
    logic [1:0]   row_completed;
    logic [7:0]   row_filled;

    vru_pack #(
        .BATCH(BATCH),
        .POSITION_WIDTH(POSITION_WIDTH)
    ) pack (
        .clock(gclk_back),
        .reset_n(reset_n),
        .alloc_valid(alloc_valid),
        .alloc_index(alloc_index),
        .alloc_distinct(alloc_distinct),
        .alloc_rank(alloc_rank),
        .alloc_last(alloc_last),
        .alloc_base(alloc_base),
        .alloc_advance(alloc_advance),
        .alloc_distinct_count(alloc_distinct_count),
        .compact_valid(compact_valid),
        .row_valid(row_valid),
        .row_data(row_data),
        .row_last(row_last),
        .row_first(row_first),
        .row_advance(row_advance),
        .row_distinct_count(row_distinct_count),
        .row_completed(row_completed),
        .row_filled(row_filled)
    );

    // RETURN CROSSBAR
    logic         reorder_valid;
    logic         entry_valid;
    logic [175:0] entry_data;
    logic [4:0]   entry_count;
    logic         entry_last;

    vru_return #(
        .BATCH(BATCH),
        .POSITION_WIDTH(POSITION_WIDTH)
    ) return_crossbar (
        .clock(gclk_back),
        .reset_n(reset_n),
        .alloc_valid(alloc_valid),
        .alloc_rank(alloc_rank),
        .alloc_position(alloc_position),
        .alloc_restart(alloc_restart),
        .alloc_count(alloc_count),
        .alloc_last(alloc_last),
        .alloc_base(alloc_base[9:0]),
        .reorder_valid(reorder_valid),
        .entry_valid(entry_valid),
        .entry_data(entry_data),
        .entry_count(entry_count),
        .entry_last(entry_last)
    );

    // UNIQUE-VERTEX LIST
    logic list_busy;

    vru_uvl list (
        .clock(gclk_out),
        .reset_n(reset_n),
        .row_valid(row_valid),
        .row_data(row_data),
        .row_last(row_last),
        .row_first(row_first),
        .row_advance(row_advance),
        .row_distinct_count(row_distinct_count),
        .row_completed(row_completed),
        .row_filled(row_filled),
        .vd_valid(vd_valid),
        .vd_ready(vd_ready),
        .vd_data(vd_data),
        .vd_count(vd_count),
        .vd_slot(vd_slot),
        .vd_last(vd_last),
        .dispatch_row(dispatch_row),
        .busy(list_busy)
    );

    // SLOT-REFERENCE QUEUE
    logic queue_busy;

    vru_srq queue (
        .clock(gclk_out),
        .reset_n(reset_n),
        .entry_valid(entry_valid),
        .entry_data(entry_data),
        .entry_count(entry_count),
        .entry_last(entry_last),
        .pa_valid(pa_valid),
        .pa_ready(pa_ready),
        .pa_data(pa_data),
        .pa_count(pa_count),
        .pa_last(pa_last),
        .spill_empty_next(spill_empty_next),
        .busy(queue_busy)
    );

    // UNIT WORK
    // Each request is high in the cycle before any register of its unit may
    // change: work arriving from the unit before, or work still held in the
    // unit. The gate enable flops in vru_clocks register them.
    assign sort_work = batch_valid_next || accept || (sort_stage_valid[SORT_STAGES-2:0] != '0);
    assign back_work = sort_stage_valid[SORT_STAGES-2] || sort_stage_valid[SORT_STAGES-1]
                    || mark_valid || alloc_valid || compact_valid || reorder_valid
                    || release_pending_next;
    assign out_work  = compact_valid || row_valid || reorder_valid || entry_valid
                    || list_busy || queue_busy;

    // DRAW COMPLETION
    // Completion is registered once more, so that pa_ready meets a flop that
    // can sit by its pin rather than one by the fetch unit.
    logic last_accepted;

    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            last_accepted <= 1'b0;
            draw_done     <= 1'b0;
        end else begin
            last_accepted <= pa_accept && pa_last;
            draw_done     <= last_accepted;
        end
    end

    // LATENCY CHECK
    // The path from the input to the queue never stalls, so every batch taken
    // is written exactly QUEUE_LATENCY cycles later.
    logic [QUEUE_LATENCY-1:0] accept_history;

    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            accept_history <= '0;
        end else begin
            accept_history <= {accept_history[QUEUE_LATENCY-2:0], accept};
        end
    end

    always_ff @(posedge gclk) begin
        if (reset_n) begin
            assert (entry_valid == accept_history[QUEUE_LATENCY-1])
                else $error("vru_reuse: batch not written to the queue %0d cycles after it was taken", QUEUE_LATENCY);
        end
    end

endmodule
