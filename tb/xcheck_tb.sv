`timescale 1ns / 1ps

module xcheck_tb;

    logic         gclk;
    logic         hclk;
    logic         grst_n;
    logic         hrst_n;
    logic [15:0]  scan_out;
    logic         m_axi_arvalid;
    logic         m_axi_arready;
    logic [3:0]   m_axi_arid;
    logic [39:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic         m_axi_arlock;
    logic [3:0]   m_axi_arcache;
    logic [2:0]   m_axi_arprot;
    logic [3:0]   m_axi_arqos;
    logic         m_axi_rvalid;
    logic         m_axi_rready;
    logic [3:0]   m_axi_rid;
    logic [255:0] m_axi_rdata;
    logic [1:0]   m_axi_rresp;
    logic         m_axi_rlast;
    logic         vd_valid;
    logic [255:0] vd_data;
    logic [3:0]   vd_count;
    logic [9:0]   vd_slot;
    logic         vd_last;
    logic         pa_valid;
    logic [175:0] pa_data;
    logic [4:0]   pa_count;
    logic         pa_last;
    logic         pa_release;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         irq;

    grunion_vru dut (
        .gclk          (gclk),
        .hclk          (hclk),
        .grst_n        (grst_n),
        .hrst_n        (hrst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arlock  (m_axi_arlock),
        .m_axi_arcache (m_axi_arcache),
        .m_axi_arprot  (m_axi_arprot),
        .m_axi_arqos   (m_axi_arqos),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .vd_valid      (vd_valid),
        .vd_ready      (1'b1),
        .vd_data       (vd_data),
        .vd_count      (vd_count),
        .vd_slot       (vd_slot),
        .vd_last       (vd_last),
        .pa_valid      (pa_valid),
        .pa_ready      (1'b1),
        .pa_data       (pa_data),
        .pa_count      (pa_count),
        .pa_last       (pa_last),
        .pa_release    (pa_release),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'b0011),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .irq           (irq)
    );

    // CLOCKS AND RESETS
    initial begin
        gclk = 0;
        forever begin
            #0.445 gclk = 1;
            #0.444 gclk = 0;
        end
    end

    initial begin
        hclk = 0;
        #0.3;
        forever begin
            #1.25 hclk = 1;
            #1.25 hclk = 0;
        end
    end

    // Both resets low from time zero for their minimum of 8 hclk cycles. The
    // no_reset option leaves both pins high, which must fail.
    bit skip_reset;

    initial begin
        skip_reset = $test$plusargs("no_reset");
        grst_n = skip_reset;
        hrst_n = skip_reset;
        #20.0;
        grst_n = 1;
        hrst_n = 1;
    end

    // UNKNOWN CHECKS
    // Each domain enters reset at the third edge of its clock after its reset
    // falls, the last of them (hclk) at 6.55 ns. From 7 ns every control
    // output must be 0 or 1.
    int unknowns = 0;
    bit checking = 0;

    initial #7.0 checking = 1;

    int draws_done = 0;
    int vd_beats = 0;

    always @(posedge gclk) begin
        if (grst_n && pa_valid === 1'b1 && pa_last === 1'b1) draws_done++;
        if (grst_n && vd_valid === 1'b1) vd_beats++;
    end

    realtime last_unknown = 0.0;

    task automatic report(string name, realtime at);
        unknowns++;
        last_unknown = at;
        if (unknowns <= 10) $display("XCHECK unknown %s at %0.3f ns", name, at);
    endtask

    always @(posedge gclk) begin
        if (checking) begin
            if ($isunknown(m_axi_arvalid)) report("m_axi_arvalid", $realtime);
            if ($isunknown(m_axi_rready)) report("m_axi_rready", $realtime);
            if ($isunknown(vd_valid)) report("vd_valid", $realtime);
            if ($isunknown(pa_valid)) report("pa_valid", $realtime);
            if ($isunknown(vd_last)) report("vd_last", $realtime);
            if ($isunknown(pa_last)) report("pa_last", $realtime);
            if ($isunknown({m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
                            m_axi_arprot, m_axi_arqos}))
                report("AR control (arid, arlen, arsize, arburst, arlock, arcache, arprot, arqos)", $realtime);
            if (m_axi_arvalid === 1'b1 && $isunknown(m_axi_araddr)) report("m_axi_araddr", $realtime);
            if (vd_valid === 1'b1 && $isunknown({vd_count, vd_slot})) report("vd_count, vd_slot", $realtime);
            if (pa_valid === 1'b1 && $isunknown(pa_count)) report("pa_count", $realtime);
        end
    end

    always @(posedge hclk) begin
        if (checking) begin
            if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $realtime);
            if ($isunknown(ahb_hresp)) report("ahb_hresp", $realtime);
            if ($isunknown(irq)) report("irq", $realtime);
        end
    end

    // AXI READ SLAVE
    // In order, eight cycles after the address, one beat per cycle.
    logic [39:0] burst_address[16];
    int          burst_beats[16];
    int          burst_due[16];
    int          burst_id[16];
    int          write_slot = 0;
    int          read_slot = 0;
    int          beat = 0;
    int          cycle = 0;

    initial begin
        m_axi_arready = 0;
        m_axi_rvalid = 0;
        m_axi_rid = 0;
        m_axi_rdata = 0;
        m_axi_rresp = 0;
        m_axi_rlast = 0;
        pa_release = 0;
    end

    always @(posedge gclk) begin
        cycle <= cycle + 1;
        pa_release <= grst_n && pa_valid === 1'b1;
        m_axi_arready <= grst_n;
        if (!grst_n) begin
            write_slot <= 0;
            read_slot <= 0;
            beat <= 0;
            m_axi_rvalid <= 0;
        end else begin
            if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
                burst_address[write_slot % 16] <= m_axi_araddr;
                burst_beats[write_slot % 16] <= int'(m_axi_arlen) + 1;
                burst_due[write_slot % 16] <= cycle + 8;
                burst_id[write_slot % 16] <= int'(m_axi_arid);
                write_slot <= write_slot + 1;
            end
            if (m_axi_rvalid && m_axi_rready === 1'b1) begin
                m_axi_rvalid <= 0;
                if (m_axi_rlast) begin
                    read_slot <= read_slot + 1;
                    beat <= 0;
                end else begin
                    beat <= beat + 1;
                end
            end else if (!m_axi_rvalid && read_slot != write_slot && burst_due[read_slot % 16] <= cycle) begin
                m_axi_rvalid <= 1;
                m_axi_rid <= 4'(burst_id[read_slot % 16]);
                m_axi_rdata <= {8{burst_address[read_slot % 16][31:0] + 32'(beat) * 32'h0101_0101}};
                m_axi_rresp <= 2'b00;
                m_axi_rlast <= beat + 1 == burst_beats[read_slot % 16];
            end
        end
    end

    // AHB-LITE WRITES
    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        @(posedge hclk);
        #0.1;
        ahb_hsel = 1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1;
        @(posedge hclk);
        #0.1;
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
        ahb_hwdata = data;
        @(posedge hclk);
        for (int wait_cycles = 0; wait_cycles < 4 && ahb_hreadyout !== 1'b1; wait_cycles++) @(posedge hclk);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        @(posedge hclk);
        #0.1;
        ahb_hsel = 1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 0;
        @(posedge hclk);
        #0.1;
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        @(posedge hclk);
        for (int wait_cycles = 0; wait_cycles < 4 && ahb_hreadyout !== 1'b1; wait_cycles++) @(posedge hclk);
        data = ahb_hrdata;
    endtask

    task automatic draw(input logic [31:0] base, input logic [31:0] count, input logic [31:0] config_value);
        write_register(12'h000, base);
        write_register(12'h004, 32'h0000_0002);
        write_register(12'h008, count);
        write_register(12'h00c, config_value);
        write_register(12'h010, 32'h1);
    endtask

    // TRAFFIC
    // Icarus takes the else branch of an if whose condition is unknown, so
    // unknown held completion counts never step DONE_COUNT here. They are
    // read from the command queue directly.
    logic [31:0] done_count;
    logic [7:0]  held_counts;
    logic [31:0] done_final;

    initial begin
        ahb_hsel = 0;
        ahb_haddr = 0;
        ahb_htrans = 0;
        ahb_hwrite = 0;
        ahb_hwdata = 0;
        #40.0;
        read_register(12'h01c, done_count);
        held_counts = {dut.command_queue.held_done, dut.command_queue.held_error};
        $display("XCHECK DONE_COUNT reads %b after the resets", done_count[15:0]);
        $display("XCHECK held completion counts read %b after the resets", held_counts);
        #12.0;
        write_register(12'h018, 32'h0000_001e);
        draw(32'h0001_0000, 32'd300, 32'h0000_0001);
        draw(32'h0002_0004, 32'd77, 32'h0000_0100);
        draw(32'h0003_0008, 32'd40, 32'h0000_0002);
        #1500.0;
        read_register(12'h01c, done_final);
        $display("XCHECK %0d draws completed, %0d vd beats, DONE_COUNT %0d", draws_done, vd_beats, done_final[15:0]);
        if (unknowns != 0) begin
            $display("XCHECK FAIL: %0d unknown control outputs, the last at %0.3f ns", unknowns, last_unknown);
        end else if (done_count !== 32'd0) begin
            $display("XCHECK FAIL: DONE_COUNT read %b after the resets, expected zero", done_count[15:0]);
        end else if (held_counts !== 8'd0) begin
            $display("XCHECK FAIL: held completion counts read %b after the resets, expected zero", held_counts);
        end else if (done_final !== 32'd3) begin
            $display("XCHECK FAIL: DONE_COUNT read %0d after three draws", done_final[15:0]);
        end else if (draws_done != 3 || vd_beats == 0) begin
            $display("XCHECK FAIL: the traffic did not complete");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
