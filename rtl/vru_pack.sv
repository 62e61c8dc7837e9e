// Packing crossbar: a batch's distinct values in slot order, rotated to their places in the staging row.
module vru_pack #(
    parameter int BATCH          = 16,
    parameter int POSITION_WIDTH = $clog2(BATCH)
) (
    input  logic                            clock,
    input  logic                            reset_n,

    input  logic                            alloc_valid,
    input  logic [BATCH*32-1:0]             alloc_index,
    input  logic [BATCH-1:0]                alloc_distinct,
    input  logic [BATCH*POSITION_WIDTH-1:0] alloc_rank,
    input  logic                            alloc_last,
    input  logic [10:0]                     alloc_base,
    input  logic [4:0]                      alloc_advance,
    input  logic [4:0]                      alloc_distinct_count,

    output logic                            compact_valid,
    output logic                            row_valid,
    output logic [511:0]                    row_data,
    output logic                            row_last,
    output logic [7:0]                      row_first,          // half row that holds head
    output logic [4:0]                      row_advance,
    output logic [4:0]                      row_distinct_count,
    output logic [1:0]                      row_completed,      // half rows that the batch completes
    output logic [7:0]                      row_filled          // places below head in its half row
);

    // COMPACTION
    // Rank r goes to the distinct lane of that rank. A lane's rank never
    // exceeds its own number, so only lanes r and above are searched.
    logic [15:0][31:0] compact_next;

    always_comb begin
        compact_next = '0;
        for (int rank = 0; rank < BATCH; rank++) begin
            for (int lane = 0; lane < BATCH; lane++) begin
                if (lane >= rank) begin
                    compact_next[rank] = compact_next[rank]
                                       | (alloc_index[32*lane +: 32] & {32{alloc_distinct[lane] && alloc_rank[POSITION_WIDTH*lane +: POSITION_WIDTH] == POSITION_WIDTH'(rank)}});
                end
            end
        end
    end

    // COMPACT REGISTER
    logic [15:0][31:0] compact;
    logic              compact_last;
    logic [10:0]       compact_base;
    logic [4:0]        compact_advance;
    logic [4:0]        compact_distinct_count;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            compact_valid <= 1'b0;
        end else begin
            compact_valid <= alloc_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (alloc_valid) begin
            compact                <= compact_next;
            compact_last           <= alloc_last;
            compact_base           <= alloc_base;
            compact_advance        <= alloc_advance;
            compact_distinct_count <= alloc_distinct_count;
        end
    end

    // ROTATION
    // Slot s of the window sits at place s mod 16 of the staging row.
    logic [4:0][15:0][31:0] rotated;

    assign rotated[0] = compact;

    for (genvar level = 0; level < 4; level++) begin : g_rotate
        for (genvar place = 0; place < 16; place++) begin : g_place
            assign rotated[level+1][place] = compact_base[level] ? rotated[level][(place - (1 << level)) & 15] : rotated[level][place];
        end
    end

    // HALF ROW FILL
    // The list's write choice starts from these, so they are found a cycle
    // ahead and registered with the row.
    logic [1:0] completed;
    logic [7:0] filled;

    assign completed = 2'((5'(compact_base[2:0]) + compact_advance) >> 3);
    assign filled    = (8'd1 << compact_base[2:0]) - 8'd1;

    // ROW REGISTER
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= compact_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (compact_valid) begin
            row_data           <= rotated[4];
            row_last           <= compact_last;
            row_first          <= compact_base[10:3];
            row_advance        <= compact_advance;
            row_distinct_count <= compact_distinct_count;
            row_completed      <= completed;
            row_filled         <= filled;
        end
    end

endmodule
