// Index fetch: draw table, burst split, AXI read address and read data capture.
module vru_fetch (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         completion_reset_n,   // two edges after reset_n
    input  logic         hclk_reset_in_gclk_n,
    input  logic         clock_on,

    // COMMAND QUEUE
    input  logic         command_valid,
    input  logic [88:0]  command,              // {beats, restart enable, type, count, base}
    output logic         command_take,

    // AXI READ
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [3:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [3:0]   m_axi_rid,
    input  logic [255:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,

    // REORDER BUFFER
    output logic         write_valid,
    output logic [7:0]   write_address,
    output logic [255:0] write_data,
    output logic         write_error,
    input  logic [1:0]   write_buffer_next,    // write-buffer entries after this cycle
    input  logic         rready_stop,          // enough beats wait for the decoder
    input  logic         burst_free,
    output logic [4:0]   oldest_length,

    // DRAWS TO THE DECODER
    output logic         draw_valid,
    output logic [53:0]  draw_parameters,      // {beats, restart enable, type, count, base[4:0]}
    input  logic         draw_take,
    output logic [3:0]   queued_types,         // index types of the draws waiting for the decoder

    // COMPLETION
    input  logic         draw_done,
    output logic         completion,
    output logic         completion_error,
    output logic         completion_stale,
    output logic         busy
);

    // COMMAND FIELDS
    logic [39:0] command_base;
    logic [23:0] command_count;
    logic [1:0]  command_type;
    logic        command_restart;
    logic        command_zero;
    logic [21:0] command_beats;

    assign command_base = command[39:0];
    assign command_count = command[63:40];
    assign command_type = command[65:64];
    assign command_restart = command[66];
    assign command_beats = command[88:67];
    assign command_zero = command_count == 24'd0;

    // DRAW TABLE
    // One entry per draw from its take to its completion, in doorbell order.
    // The entry index is the draw tag carried by each burst.
    logic [3:0] table_write;
    logic [3:0] table_read;
    logic [3:0] table_count;
    logic [7:0] table_zero;
    logic [7:0] table_error;
    logic [7:0] table_stale;
    logic       table_full;
    logic       table_empty;
    logic [2:0] table_head;

    assign table_count = table_write - table_read;
    assign table_full = table_count[3];
    assign table_empty = table_count == 4'd0;
    assign table_head = table_read[2:0];

    // TAKE
    logic draw_active;
    logic take;

    assign take = command_valid & clock_on & !draw_active & !table_full;
    assign command_take = take;

    // DRAW PARAMETER QUEUE
    logic [53:0] parameter_entry [8];
    logic [3:0]  parameter_write;
    logic [3:0]  parameter_read;

    always_ff @(posedge clock) begin
        if (take & !command_zero) begin
            parameter_entry[parameter_write[2:0]] <= {command_beats, command_restart, command_type, command_count,
                                                      command_base[4:0]};
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            parameter_write <= 4'd0;
            parameter_read <= 4'd0;
        end else begin
            if (take & !command_zero) begin
                parameter_write <= parameter_write + 4'd1;
            end
            if (draw_take & draw_valid) begin
                parameter_read <= parameter_read + 4'd1;
            end
        end
    end

    assign draw_valid = parameter_write != parameter_read;
    assign draw_parameters = parameter_entry[parameter_read[2:0]];

    // QUEUED INDEX TYPES
    logic [7:0] parameter_valid;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            parameter_valid <= 8'd0;
        end else begin
            if (take & !command_zero) begin
                parameter_valid[parameter_write[2:0]] <= 1'b1;
            end
            if (draw_take & draw_valid) begin
                parameter_valid[parameter_read[2:0]] <= 1'b0;
            end
        end
    end

    always_comb begin
        queued_types = 4'd0;
        for (int entry = 0; entry < 8; entry++) begin
            if (parameter_valid[entry]) begin
                queued_types[parameter_entry[entry][30:29]] = 1'b1;
            end
        end
    end

    // BURST SPLIT
    logic [34:0] draw_address;                 // beat address of the next burst
    logic [21:0] draw_beats;                   // beats left to request
    logic [2:0]  draw_tag;
    logic [4:0]  issued;
    logic [4:0]  freed;
    logic [7:0]  allocate;
    logic [4:0]  room;
    logic        to_boundary;
    logic [4:0]  length;
    logic [34:0] address_after;
    logic        id_available;
    logic        issue;

    // A burst either runs to the next 512-byte boundary or ends the draw short
    // of it, so the next address is an increment above bit 4 or a short add.
    assign room = 5'd16 - {1'b0, draw_address[3:0]};
    assign to_boundary = (draw_beats[21:5] != 17'd0) | (draw_beats[4:0] >= room);
    assign length = to_boundary ? room : draw_beats[4:0];
    assign address_after = to_boundary ? {draw_address[34:4] + 31'd1, 4'd0}
                                       : {draw_address[34:4], draw_address[3:0] + length[3:0]};
    assign id_available = !(issued - freed == 5'd16);

    // A burst is issued only while arvalid is low, so that m_axi_arready
    // reaches the arvalid flop alone. The idle cycle after each handshake
    // costs nothing, because a 16-beat burst takes 16 cycles to return.
    assign issue = draw_active & !m_axi_arvalid & id_available;

    // BURSTS BY ID
    logic [7:0] burst_next [16];               // reorder-buffer place of the next beat
    logic [4:0] burst_length [16];
    logic [2:0] burst_tag [16];

    // READ DATA CAPTURE
    logic         handshake;
    logic         capture_valid;
    logic [3:0]   capture_id;
    logic [255:0] capture_data;
    logic         capture_error;

    assign handshake = m_axi_rvalid & m_axi_rready;

    // The capture register loads whenever rready is high, beat or not, so
    // that m_axi_rvalid reaches capture_valid alone. Its contents are used
    // only where capture_valid is high.
    always_ff @(posedge clock) begin
        if (m_axi_rready) begin
            capture_id <= m_axi_rid;
            capture_data <= m_axi_rdata;
            capture_error <= m_axi_rresp != 2'b00;
        end
    end

    assign write_valid = capture_valid;
    assign write_address = burst_next[capture_id];
    assign write_data = capture_data;
    assign write_error = capture_error;
    assign oldest_length = burst_length[freed[3:0]];

    always_ff @(posedge clock) begin
        if (issue) begin
            burst_length[issued[3:0]] <= length;
            burst_tag[issued[3:0]] <= draw_tag;
        end
    end

    // The next place of each ID moves on at every capture, so the beat's
    // address is a lookup with no add after the capture register. An ID is
    // issued again only after its last beat has left the reorder buffer, so
    // the load at issue never meets a capture on the same ID.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            for (int id = 0; id < 16; id++) begin
                burst_next[id] <= 8'd0;
            end
        end else begin
            if (issue) begin
                burst_next[issued[3:0]] <= allocate;
            end
            if (capture_valid) begin
                burst_next[capture_id] <= burst_next[capture_id] + 8'd1;
            end
        end
    end

    // DRAW AND ADDRESS CHANNEL
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            draw_active <= 1'b0;
            draw_address <= 35'd0;
            draw_beats <= 22'd0;
            draw_tag <= 3'd0;
            issued <= 5'd0;
            freed <= 5'd0;
            allocate <= 8'd0;
            m_axi_arvalid <= 1'b0;
            m_axi_arid <= 4'd0;
            m_axi_araddr <= 40'd0;
            m_axi_arlen <= 8'd0;
        end else begin
            if (take & !command_zero) begin
                draw_active <= 1'b1;
                draw_address <= command_base[39:5];
                draw_beats <= command_beats;
                draw_tag <= table_write[2:0];
            end else if (issue) begin
                draw_active <= draw_beats != {17'd0, length};
                draw_address <= address_after;
                draw_beats <= draw_beats - {17'd0, length};
            end
            if (issue) begin
                m_axi_arvalid <= 1'b1;
                m_axi_arid <= issued[3:0];
                m_axi_araddr <= {draw_address, 5'd0};
                m_axi_arlen <= {3'd0, length - 5'd1};
                issued <= issued + 5'd1;
                allocate <= allocate + {3'd0, length};
            end else if (m_axi_arready) begin
                m_axi_arvalid <= 1'b0;
            end
            if (burst_free) begin
                freed <= freed + 5'd1;
            end
        end
    end

    // READY PACING
    // Ready falls while the write buffer is full, and while the reorder buffer
    // holds enough beats for the decoder. Two entries are enough with the beat in the
    // capture register as well: the buffer fills only when two beats meet a
    // read on their bank, and the next read is on another bank, so the older
    // of them is written in the next cycle.
    logic buffer_room;

    assign buffer_room = write_buffer_next != 2'd2;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            capture_valid <= 1'b0;
            m_axi_rready <= 1'b0;
        end else begin
            capture_valid <= handshake;
            m_axi_rready <= buffer_room & !rready_stop;
        end
    end

    // COMPLETION
    // The draw table and the completion pop take the later reset, so a draw
    // whose last batch was taken just before a gclk reset still completes.
    logic [3:0] done_pending;
    logic       done_available;
    logic       pop;
    logic       pop_done;

    assign done_available = draw_done | (done_pending != 4'd0);
    assign pop = !table_empty & (table_zero[table_head] | done_available);
    assign pop_done = pop & !table_zero[table_head];
    assign completion = pop & clock_on;
    assign completion_error = table_error[table_head];
    assign completion_stale = table_stale[table_head];
    assign busy = !table_empty;

    always_ff @(posedge clock) begin
        if (!completion_reset_n) begin
            table_write <= 4'd0;
            table_read <= 4'd0;
            table_zero <= 8'd0;
            table_error <= 8'd0;
            table_stale <= 8'd0;
            done_pending <= 4'd0;
        end else begin
            if (take) begin
                table_write <= table_write + 4'd1;
                table_zero[table_write[2:0]] <= command_zero;
                table_error[table_write[2:0]] <= 1'b0;
                table_stale[table_write[2:0]] <= 1'b0;
            end
            if (capture_valid & capture_error) begin
                table_error[burst_tag[capture_id]] <= 1'b1;
            end
            if (!hclk_reset_in_gclk_n) begin
                table_stale <= 8'hff;
            end
            if (pop) begin
                table_read <= table_read + 4'd1;
            end
            done_pending <= done_pending + {3'd0, draw_done} - {3'd0, pop_done};
        end
    end

endmodule
