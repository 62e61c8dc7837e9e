// AHB-Lite slave holding the draw, status and interrupt registers.
module vru_regs (
    input  logic        hclk,
    input  logic        reset_n,
    input  logic        gclk_in_reset,     // gclk domain in reset, as seen in hclk

    // AHB-LITE SLAVE
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        irq,

    // COMMAND QUEUE
    output logic        command_push,
    output logic [88:0] command,           // {beats, restart enable, type, count, base}
    input  logic        queue_full,
    input  logic [2:0]  queued,
    input  logic        busy,
    input  logic [3:0]  done_increment,
    input  logic        error_event,
    input  logic        cancel_event
);

    localparam logic [2:0] WORD_BASE_LO = 3'd0;
    localparam logic [2:0] WORD_BASE_HI = 3'd1;
    localparam logic [2:0] WORD_COUNT = 3'd2;
    localparam logic [2:0] WORD_CONFIG = 3'd3;
    localparam logic [2:0] WORD_DOORBELL = 3'd4;
    localparam logic [2:0] WORD_STATUS = 3'd5;
    localparam logic [2:0] WORD_IRQ_ENABLE = 3'd6;
    localparam logic [2:0] WORD_DONE_COUNT = 3'd7;

    logic [31:0] base_lo;
    logic [7:0]  base_hi;
    logic [23:0] count;
    logic [1:0]  index_type;
    logic        restart_enable;
    logic [4:1]  status;                   // CANCELLED, REFUSED, AXI_ERROR, DONE
    logic [4:1]  irq_enable;
    logic [15:0] done_count;

    // ADDRESS PHASE
    logic       transfer;
    logic       mapped;
    logic [2:0] word;
    logic       size_error;

    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign mapped = ahb_haddr[11:5] == 7'd0;
    assign word = ahb_haddr[4:2];
    assign size_error = ahb_hsize != 3'd2;

    // DATA PHASE WRITE
    logic        write_pending;
    logic [2:0]  write_word;

    // Register values after this cycle's data-phase write. The address phase in
    // the same cycle reads and queues these, so a doorbell or read that follows a
    // write back to back sees the written value.
    logic [31:0] base_lo_next;
    logic [7:0]  base_hi_next;
    logic [23:0] count_next;
    logic [1:0]  index_type_next;
    logic        restart_enable_next;
    logic [4:1]  irq_enable_next;
    logic [4:1]  status_clear;

    always_comb begin
        base_lo_next = base_lo;
        base_hi_next = base_hi;
        count_next = count;
        index_type_next = index_type;
        restart_enable_next = restart_enable;
        irq_enable_next = irq_enable;
        status_clear = 4'd0;
        if (write_pending) begin
            case (write_word)
                WORD_BASE_LO: base_lo_next = ahb_hwdata;
                WORD_BASE_HI: base_hi_next = ahb_hwdata[7:0];
                WORD_COUNT: count_next = ahb_hwdata[23:0];
                WORD_CONFIG: begin
                    index_type_next = ahb_hwdata[1:0];
                    restart_enable_next = ahb_hwdata[8];
                end
                WORD_STATUS: status_clear = ahb_hwdata[4:1];
                WORD_IRQ_ENABLE: irq_enable_next = ahb_hwdata[4:1];
                default: ;
            endcase
        end
    end

    // DOORBELL
    logic doorbell;
    logic misaligned;
    logic refuse;
    logic transfer_error;

    assign doorbell = transfer & ahb_hwrite & mapped & (word == WORD_DOORBELL) & !size_error;
    assign misaligned = ((index_type_next == 2'd1) & base_lo_next[0])
                      | ((index_type_next == 2'd2) & (base_lo_next[1:0] != 2'd0))
                      | (index_type_next == 2'd3);
    assign refuse = doorbell & (queue_full | misaligned | gclk_in_reset);
    assign transfer_error = transfer & (size_error | refuse);

    // The draw's beat count is worked out here, where the clock is slow, so
    // that the gclk side takes it from a register.
    logic [25:0] draw_bytes;
    logic [21:0] draw_beats;

    assign draw_bytes = {2'd0, count_next} << index_type_next;
    assign draw_beats = 22'((27'(base_lo_next[4:0]) + 27'(draw_bytes) + 27'd31) >> 5);

    assign command_push = doorbell & !refuse;
    assign command = {draw_beats, restart_enable_next, index_type_next, count_next, base_hi_next, base_lo_next};

    // STATUS
    logic [4:1] status_set;
    logic [4:1] status_next;
    logic [15:0] done_count_next;

    assign status_set = {cancel_event, refuse, error_event, done_increment != 4'd0};
    assign status_next = (status & ~status_clear) | status_set;
    assign done_count_next = done_count + {12'd0, done_increment};

    // REGISTERS
    always_ff @(posedge hclk) begin
        if (!reset_n) begin
            base_lo <= 32'd0;
            base_hi <= 8'd0;
            count <= 24'd0;
            index_type <= 2'd0;
            restart_enable <= 1'b0;
            irq_enable <= 4'd0;
            status <= 4'd0;
            done_count <= 16'd0;
            irq <= 1'b0;
        end else begin
            base_lo <= base_lo_next;
            base_hi <= base_hi_next;
            count <= count_next;
            index_type <= index_type_next;
            restart_enable <= restart_enable_next;
            irq_enable <= irq_enable_next;
            status <= status_next;
            done_count <= done_count_next;
            irq <= |(status & irq_enable);
        end
    end

    // BUS RESPONSE
    // An error answer holds hreadyout low for one cycle with hresp high, then
    // raises hreadyout with hresp still high.
    always_ff @(posedge hclk) begin
        if (!reset_n) begin
            write_pending <= 1'b0;
            write_word <= 3'd0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else begin
            write_pending <= transfer & ahb_hwrite & mapped & !size_error & (word != WORD_DOORBELL);
            write_word <= word;
            if (transfer_error) begin
                ahb_hreadyout <= 1'b0;
                ahb_hresp <= 1'b1;
            end else if (!ahb_hreadyout) begin
                ahb_hreadyout <= 1'b1;
                ahb_hresp <= 1'b1;
            end else begin
                ahb_hresp <= 1'b0;
            end
        end
    end

    // READ DATA
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (mapped) begin
            case (word)
                WORD_BASE_LO: read_value = base_lo_next;
                WORD_BASE_HI: read_value = {24'd0, base_hi_next};
                WORD_COUNT: read_value = {8'd0, count_next};
                WORD_CONFIG: read_value = {23'd0, restart_enable_next, 6'd0, index_type_next};
                WORD_STATUS: read_value = {21'd0, queued, 3'd0, status_next, busy};
                WORD_IRQ_ENABLE: read_value = {27'd0, irq_enable_next, 1'b0};
                WORD_DONE_COUNT: read_value = {16'd0, done_count_next};
                default: read_value = 32'd0;
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        if (!reset_n) begin
            ahb_hrdata <= 32'd0;
        end else if (transfer & !ahb_hwrite) begin
            ahb_hrdata <= size_error ? 32'd0 : read_value;
        end
    end

endmodule
