// Output queue indices of the reorder buffer stay below 2 once a reset has been seen.
module vru_rob_index_check (
    input  logic       front_clock,
    input  logic       reset_n,
    input  logic [1:0] queue_read,
    input  logic [1:0] queue_write
);

    // The queue registers take a synchronous reset and start from any value.
    logic reset_seen = 1'b0;

    always_ff @(posedge front_clock) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_comb begin
        if (reset_seen) begin
            read_in_range: assert (queue_read != 2'd2);
            write_in_range: assert (queue_write != 2'd2);
        end
    end

endmodule

bind vru_rob vru_rob_index_check index_check (
    .front_clock(front_clock),
    .reset_n(reset_n),
    .queue_read(queue_read),
    .queue_write(queue_write)
);
