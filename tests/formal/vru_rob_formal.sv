// Reorder buffer behind the unit gates, with every input left free for the proof.
module vru_rob_formal (
    input  logic         gclk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         fetch_request,
    input  logic         front_request,

    // FETCH SIDE
    input  logic         write_valid,
    input  logic [7:0]   write_address,
    input  logic [255:0] write_data,
    input  logic         write_error,
    input  logic [4:0]   oldest_length,
    input  logic         rready,
    input  logic [1:0]   pace_level_next,

    // DECODER SIDE
    input  logic         beat_accept
);

    logic fetch_clock_on;
    logic front_clock_on;
    logic gclk_fetch;
    logic gclk_front;

    vru_clocks clocks (
        .gclk(gclk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .fetch_request(fetch_request),
        .front_request(front_request),
        .sort_work(1'b0),
        .back_work(1'b0),
        .out_work(1'b0),
        .fetch_clock_on(fetch_clock_on),
        .front_clock_on(front_clock_on),
        .gclk_fetch(gclk_fetch),
        .gclk_front(gclk_front),
        .gclk_sort(),
        .gclk_back(),
        .gclk_out()
    );

    vru_rob rob (
        .fetch_clock(gclk_fetch),
        .front_clock(gclk_front),
        .reset_n(reset_n),
        .fetch_clock_on(fetch_clock_on),
        .front_clock_on(front_clock_on),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_data(write_data),
        .write_error(write_error),
        .write_buffer_next(),
        .rready(rready),
        .pace_level_next(pace_level_next),
        .rready_stop(),
        .oldest_length(oldest_length),
        .burst_free(),
        .beat_valid(),
        .beat_data(),
        .beat_error(),
        .beat_accept(beat_accept),
        .fetch_busy(),
        .front_busy()
    );

endmodule
