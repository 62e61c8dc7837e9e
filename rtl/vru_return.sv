// Return crossbar: slot references back to primitive order.
module vru_return #(
    parameter int BATCH          = 16,
    parameter int POSITION_WIDTH = $clog2(BATCH)
) (
    input  logic                            clock,
    input  logic                            reset_n,

    input  logic                            alloc_valid,
    input  logic [BATCH*POSITION_WIDTH-1:0] alloc_rank,
    input  logic [BATCH*POSITION_WIDTH-1:0] alloc_position,
    input  logic [BATCH-1:0]                alloc_restart,
    input  logic [4:0]                      alloc_count,
    input  logic                            alloc_last,
    input  logic [9:0]                      alloc_base,

    output logic                            reorder_valid,
    output logic                            entry_valid,
    output logic [175:0]                    entry_data,
    output logic [4:0]                      entry_count,
    output logic                            entry_last
);

    // RANKS TO PRIMITIVE ORDER
    logic [BATCH-1:0][POSITION_WIDTH-1:0] reorder_next;

    always_comb begin
        reorder_next = '0;
        for (int lane = 0; lane < BATCH; lane++) begin
            for (int sorted = 0; sorted < BATCH; sorted++) begin
                reorder_next[lane] = reorder_next[lane]
                                   | (alloc_rank[POSITION_WIDTH*sorted +: POSITION_WIDTH]
                                      & {POSITION_WIDTH{alloc_position[POSITION_WIDTH*sorted +: POSITION_WIDTH] == POSITION_WIDTH'(lane)}});
            end
        end
    end

    // REORDER REGISTER
    logic [BATCH-1:0][POSITION_WIDTH-1:0] reorder_rank;
    logic [BATCH-1:0]                     reorder_restart;
    logic [4:0]                           reorder_count;
    logic                                 reorder_last;
    logic [9:0]                           reorder_base;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            reorder_valid <= 1'b0;
        end else begin
            reorder_valid <= alloc_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (alloc_valid) begin
            reorder_rank    <= reorder_next;
            reorder_restart <= alloc_restart;
            reorder_count   <= alloc_count;
            reorder_last    <= alloc_last;
            reorder_base    <= alloc_base;
        end
    end

    // SLOT REFERENCES
    logic [15:0][10:0] reference;

    always_comb begin
        reference = '0;
        for (int lane = 0; lane < BATCH; lane++) begin
            if (5'(lane) >= reorder_count) begin
                reference[lane] = 11'd0;
            end else if (reorder_restart[lane]) begin
                reference[lane] = {1'b1, 10'd0};
            end else begin
                reference[lane] = {1'b0, reorder_base + 10'(reorder_rank[lane])};
            end
        end
    end

    // ENTRY REGISTER
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= reorder_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (reorder_valid) begin
            entry_data  <= reference;
            entry_count <= reorder_count;
            entry_last  <= reorder_last;
        end
    end

endmodule
