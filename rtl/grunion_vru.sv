// Grunion-VRU index fetch and vertex reuse unit.
module grunion_vru #(
    parameter int BATCH = 16
) (
    // AXI4 READ MASTER
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [3:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arlock,
    output logic [3:0]   m_axi_arcache,
    output logic [2:0]   m_axi_arprot,
    output logic [3:0]   m_axi_arqos,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [3:0]   m_axi_rid,
    input  logic [255:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,        // unused, the beat count gives the end of a burst

    // VERTEX DISPATCH
    output logic         vd_valid,
    input  logic         vd_ready,
    output logic [255:0] vd_data,
    output logic [3:0]   vd_count,
    output logic [9:0]   vd_slot,
    output logic         vd_last,

    // PRIMITIVE ASSEMBLY
    output logic         pa_valid,
    input  logic         pa_ready,
    output logic [175:0] pa_data,
    output logic [4:0]   pa_count,
    output logic         pa_last,
    input  logic         pa_release,

    // AHB-LITE SLAVE
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,
    output logic         irq,

    // CLOCKS, RESETS AND TEST
    input  logic         gclk,
    input  logic         hclk,
    input  logic         grst_n,
    input  logic         hrst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,            // stitched by the flow
    output logic [15:0]  scan_out
);

    // FIXED AXI ATTRIBUTES
    assign m_axi_arsize = 3'd5;
    assign m_axi_arburst = 2'b01;
    assign m_axi_arlock = 1'b0;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot = 3'b000;
    assign m_axi_arqos = 4'd0;

    assign scan_out = 16'd0;

    // RESETS
    logic gate_reset_n;
    logic gclk_reset_n;
    logic completion_reset_n;
    logic hclk_reset_n;
    logic gclk_reset_in_hclk_n;
    logic hclk_reset_in_gclk_n;

    vru_resets resets (
        .gclk(gclk),
        .hclk(hclk),
        .grst_n(grst_n),
        .hrst_n(hrst_n),
        .test_mode(test_mode),
        .gate_reset_n(gate_reset_n),
        .gclk_reset_n(gclk_reset_n),
        .completion_reset_n(completion_reset_n),
        .hclk_reset_n(hclk_reset_n),
        .gclk_reset_in_hclk_n(gclk_reset_in_hclk_n),
        .hclk_reset_in_gclk_n(hclk_reset_in_gclk_n)
    );

    // CLOCKS
    logic fetch_request;
    logic front_request;
    logic fetch_clock_on;
    logic front_clock_on;
    logic gclk_fetch;
    logic gclk_front;
    logic gclk_sort;
    logic gclk_back;
    logic gclk_out;
    logic sort_work;
    logic back_work;
    logic out_work;

    vru_clocks clocks (
        .gclk(gclk),
        .reset_n(gate_reset_n),
        .scan_en(scan_en),
        .fetch_request(fetch_request),
        .front_request(front_request),
        .sort_work(sort_work),
        .back_work(back_work),
        .out_work(out_work),
        .fetch_clock_on(fetch_clock_on),
        .front_clock_on(front_clock_on),
        .gclk_fetch(gclk_fetch),
        .gclk_front(gclk_front),
        .gclk_sort(gclk_sort),
        .gclk_back(gclk_back),
        .gclk_out(gclk_out)
    );

    // REGISTERS
    logic        command_push;
    logic [88:0] push_command;
    logic        queue_full;
    logic [2:0]  queued;
    logic        busy;
    logic [3:0]  done_increment;
    logic        error_event;
    logic        cancel_event;

    vru_regs regs (
        .hclk(hclk),
        .reset_n(hclk_reset_n),
        .gclk_in_reset(!gclk_reset_in_hclk_n),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hburst(ahb_hburst),
        .ahb_hprot(ahb_hprot),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .irq(irq),
        .command_push(command_push),
        .command(push_command),
        .queue_full(queue_full),
        .queued(queued),
        .busy(busy),
        .done_increment(done_increment),
        .error_event(error_event),
        .cancel_event(cancel_event)
    );

    // COMMAND QUEUE
    logic        command_valid;
    logic [88:0] command;
    logic        command_take;
    logic        completion;
    logic        completion_error;
    logic        completion_stale;

    vru_cmd_cdc command_queue (
        .hclk(hclk),
        .hclk_reset_n(hclk_reset_n),
        .gclk_reset_in_hclk_n(gclk_reset_in_hclk_n),
        .push(command_push),
        .push_command(push_command),
        .queue_full(queue_full),
        .queued(queued),
        .busy(busy),
        .done_increment(done_increment),
        .error_event(error_event),
        .cancel_event(cancel_event),
        .gclk(gclk),
        .gclk_reset_n(gclk_reset_n),
        .completion_reset_n(completion_reset_n),
        .hclk_reset_in_gclk_n(hclk_reset_in_gclk_n),
        .command_valid(command_valid),
        .command(command),
        .command_take(command_take),
        .completion(completion),
        .completion_error(completion_error),
        .completion_stale(completion_stale)
    );

    // FETCH
    logic         write_valid;
    logic [7:0]   write_address;
    logic [255:0] write_data;
    logic         write_error;
    logic [1:0]   write_buffer_next;
    logic         rready_stop;
    logic [1:0]   pace_level_next;
    logic         burst_free;
    logic [4:0]   oldest_length;
    logic         draw_valid;
    logic [53:0]  draw_parameters;
    logic         draw_take;
    logic [3:0]   queued_types;
    logic         draw_done;
    logic         fetch_busy;

    vru_fetch fetch (
        .clock(gclk_fetch),
        .reset_n(gclk_reset_n),
        .completion_reset_n(completion_reset_n),
        .hclk_reset_in_gclk_n(hclk_reset_in_gclk_n),
        .clock_on(fetch_clock_on),
        .command_valid(command_valid),
        .command(command),
        .command_take(command_take),
        .m_axi_arvalid(m_axi_arvalid),
        .m_axi_arready(m_axi_arready),
        .m_axi_arid(m_axi_arid),
        .m_axi_araddr(m_axi_araddr),
        .m_axi_arlen(m_axi_arlen),
        .m_axi_rvalid(m_axi_rvalid),
        .m_axi_rready(m_axi_rready),
        .m_axi_rid(m_axi_rid),
        .m_axi_rdata(m_axi_rdata),
        .m_axi_rresp(m_axi_rresp),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_data(write_data),
        .write_error(write_error),
        .write_buffer_next(write_buffer_next),
        .rready_stop(rready_stop),
        .burst_free(burst_free),
        .oldest_length(oldest_length),
        .draw_valid(draw_valid),
        .draw_parameters(draw_parameters),
        .draw_take(draw_take),
        .queued_types(queued_types),
        .draw_done(draw_done),
        .completion(completion),
        .completion_error(completion_error),
        .completion_stale(completion_stale),
        .busy(fetch_busy)
    );

    // REORDER BUFFER
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_error;
    logic         beat_accept;
    logic         rob_fetch_busy;
    logic         rob_front_busy;

    vru_rob rob (
        .fetch_clock(gclk_fetch),
        .front_clock(gclk_front),
        .reset_n(gclk_reset_n),
        .fetch_clock_on(fetch_clock_on),
        .front_clock_on(front_clock_on),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_data(write_data),
        .write_error(write_error),
        .write_buffer_next(write_buffer_next),
        .rready(m_axi_rready),
        .pace_level_next(pace_level_next),
        .rready_stop(rready_stop),
        .oldest_length(oldest_length),
        .burst_free(burst_free),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_error(beat_error),
        .beat_accept(beat_accept),
        .fetch_busy(rob_fetch_busy),
        .front_busy(rob_front_busy)
    );

    assign fetch_request = command_valid | fetch_busy | rob_fetch_busy;

    // DECODER
    logic                batch_credit;
    logic                batch_valid;
    logic                batch_valid_next;
    logic [BATCH*32-1:0] batch_index;
    logic [BATCH-1:0]    batch_restart;
    logic [4:0]          batch_count;
    logic                batch_last;
    logic                decode_busy;
    logic [1:0]          decode_type;

    vru_decode #(.BATCH(BATCH)) decode (
        .clock(gclk_front),
        .reset_n(gclk_reset_n),
        .clock_on(front_clock_on),
        .draw_valid(draw_valid),
        .draw_parameters(draw_parameters),
        .draw_take(draw_take),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_error(beat_error),
        .beat_accept(beat_accept),
        .batch_credit(batch_credit),
        .batch_valid(batch_valid),
        .batch_valid_next(batch_valid_next),
        .batch_index(batch_index),
        .batch_restart(batch_restart),
        .batch_count(batch_count),
        .batch_last(batch_last),
        .active_type(decode_type),
        .busy(decode_busy)
    );

    // READY PACING LEVEL
    // Decoding cycles per beat, taken from the draw in the decoder and every
    // draw that the fetch unit has taken ahead of it, whichever is slowest,
    // since the fetch unit requests a later draw's beats long before the
    // decoder reaches them. An 8-bit beat fills two batches of 16 or four of
    // 8, a 16-bit beat two batches of 8.
    function automatic logic [1:0] pace_level(input logic [1:0] index_type);
        if (BATCH == 8) begin
            return (index_type == 2'd0) ? 2'd2 : (index_type == 2'd1) ? 2'd1 : 2'd0;
        end
        return (index_type == 2'd0) ? 2'd1 : 2'd0;
    endfunction

    logic [1:0] active_level;
    logic [1:0] queued_level;

    assign active_level = pace_level(decode_type);

    always_comb begin
        queued_level = 2'd0;
        for (int index_type = 0; index_type < 4; index_type++) begin
            if (queued_types[index_type] && pace_level(2'(index_type)) > queued_level) begin
                queued_level = pace_level(2'(index_type));
            end
        end
    end

    assign pace_level_next = (queued_level > active_level) ? queued_level : active_level;

    assign front_request = rob_front_busy | decode_busy;

    // VERTEX REUSE
    vru_reuse #(.BATCH(BATCH)) reuse (
        .gclk(gclk),
        .gclk_sort(gclk_sort),
        .gclk_back(gclk_back),
        .gclk_out(gclk_out),
        .reset_n(gclk_reset_n),
        .completion_reset_n(completion_reset_n),
        .batch_valid(batch_valid),
        .batch_valid_next(batch_valid_next),
        .batch_index(batch_index),
        .batch_restart(batch_restart),
        .batch_count(batch_count),
        .batch_last(batch_last),
        .batch_credit(batch_credit),
        .draw_done(draw_done),
        .sort_work(sort_work),
        .back_work(back_work),
        .out_work(out_work),
        .vd_valid(vd_valid),
        .vd_ready(vd_ready),
        .vd_data(vd_data),
        .vd_count(vd_count),
        .vd_slot(vd_slot),
        .vd_last(vd_last),
        .pa_valid(pa_valid),
        .pa_ready(pa_ready),
        .pa_data(pa_data),
        .pa_count(pa_count),
        .pa_last(pa_last),
        .pa_release(pa_release)
    );

endmodule
