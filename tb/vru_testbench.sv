`timescale 1ns / 1ps

module vru_testbench (
    output logic          gclk,
    output logic          hclk,
    output logic          grst_n,
    output logic          hrst_n,
    output logic          test_mode,
    output logic          scan_en,
    output logic [15:0]   scan_in,
    input  logic [15:0]   scan_out,
    input  logic          m_axi_arvalid,
    output logic          m_axi_arready,
    input  logic [3:0]    m_axi_arid,
    input  logic [39:0]   m_axi_araddr,
    input  logic [7:0]    m_axi_arlen,
    input  logic [2:0]    m_axi_arsize,
    input  logic [1:0]    m_axi_arburst,
    input  logic          m_axi_arlock,
    input  logic [3:0]    m_axi_arcache,
    input  logic [2:0]    m_axi_arprot,
    input  logic [3:0]    m_axi_arqos,
    output logic          m_axi_rvalid,
    input  logic          m_axi_rready,
    output logic [3:0]    m_axi_rid,
    output logic [255:0]  m_axi_rdata,
    output logic [1:0]    m_axi_rresp,
    output logic          m_axi_rlast,
    input  logic          vd_valid,
    output logic          vd_ready,
    input  logic [255:0]  vd_data,
    input  logic [3:0]    vd_count,
    input  logic [9:0]    vd_slot,
    input  logic          vd_last,
    input  logic          pa_valid,
    output logic          pa_ready,
    input  logic [175:0]  pa_data,
    input  logic [4:0]    pa_count,
    input  logic          pa_last,
    output logic          pa_release,
    output logic          ahb_hsel,
    output logic [11:0]   ahb_haddr,
    output logic [1:0]    ahb_htrans,
    output logic          ahb_hwrite,
    output logic [2:0]    ahb_hsize,
    output logic [2:0]    ahb_hburst,
    output logic [3:0]    ahb_hprot,
    output logic [31:0]   ahb_hwdata,
    output logic          ahb_hready,
    input  logic          ahb_hreadyout,
    input  logic          ahb_hresp,
    input  logic [31:0]   ahb_hrdata,
    input  logic          irq
);

    import vru_reference::*;
    import vru_stimulus::*;

    localparam bit [11:0] REG_BASE_LO    = 12'h000;
    localparam bit [11:0] REG_BASE_HI    = 12'h004;
    localparam bit [11:0] REG_COUNT      = 12'h008;
    localparam bit [11:0] REG_CONFIG     = 12'h00c;
    localparam bit [11:0] REG_DOORBELL   = 12'h010;
    localparam bit [11:0] REG_STATUS     = 12'h014;
    localparam bit [11:0] REG_IRQ_ENABLE = 12'h018;
    localparam bit [11:0] REG_DONE_COUNT = 12'h01c;

    localparam bit [31:0] STATUS_DONE      = 32'h002;
    localparam bit [31:0] STATUS_AXI_ERROR = 32'h004;
    localparam bit [31:0] STATUS_REFUSED   = 32'h008;
    localparam bit [31:0] STATUS_CANCELLED = 32'h010;
    localparam bit [31:0] STATUS_STICKY    = 32'h01e;

    // RUN SETTINGS
    string     test_name;
    int        seed;
    real       period_ns;
    vru_random stimulus;
    vru_random slave_random;
    vru_random consumer_random;

    // FAILURES AND PROGRESS
    int     errors;
    longint cycle;
    longint hcycle;
    longint progress_cycle;
    longint watchdog_cycles;
    longint cycle_limit;

    function automatic void fail(string message);
        errors++;
        $display("MISMATCH %s: gclk cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
        if (errors >= 10) begin
            $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
            $finish;
        end
    endfunction

    function automatic void give_up(string message);
        $display("MISMATCH %s: gclk cycle %0d: %s", test_name, cycle, message);
        $display("BENCH FAIL: %s", message);
        $finish;
    endfunction

    // CLOCKS
    int gclk_high_ps;
    int gclk_low_ps;
    int hclk_phase_ps;

    task automatic run_gclk();
        forever begin
            #(gclk_low_ps / 1000.0) gclk = 1;
            #(gclk_high_ps / 1000.0) gclk = 0;
        end
    endtask

    task automatic run_hclk();
        #(hclk_phase_ps / 1000.0);
        forever begin
            #1.25 hclk = 1;
            #1.25 hclk = 0;
        end
    endtask

    task automatic gclk_cycles(int count);
        repeat (count) @(posedge gclk);
    endtask

    task automatic hclk_cycles(int count);
        repeat (count) @(posedge hclk);
    endtask

    // EDGE TIMES
    // Rising edges of gclk come at gclk_low_ps + k periods and those of hclk
    // at hclk_phase_ps + 1,250 + k x 2,500 ps, all in whole picoseconds.
    function automatic longint time_ps(realtime time_ns);
        return longint'(time_ns * 1000.0);
    endfunction

    function automatic longint edges_upto(longint time_value, longint first, longint period);
        if (time_value < first) return 0;
        return (time_value - first) / period + 1;
    endfunction

    function automatic int hclk_edges_between(realtime from_ns, realtime to_ns);
        longint first = hclk_phase_ps + 1250;
        return int'(edges_upto(time_ps(to_ns), first, 2500) - edges_upto(time_ps(from_ns), first, 2500));
    endfunction

    function automatic int since_edge_ps(realtime time_ns);
        longint offset = time_ps(time_ns) - hclk_phase_ps - 1250;
        return int'(((offset % 2500) + 2500) % 2500);
    endfunction

    function automatic bit near_edge(longint time_value, longint first, longint period);
        longint offset = ((time_value - first) % period + period) % period;
        return offset < 3 || offset > period - 3;
    endfunction

    // A reset pin that moves on a clock edge would leave it to the simulator
    // which side of the edge it lands on, so it is moved 5 ps off the edge.
    task automatic clear_of_edges();
        for (int step = 0; step < 4; step++) begin
            longint now = time_ps($realtime);
            if (!near_edge(now, gclk_low_ps, gclk_high_ps + gclk_low_ps) && !near_edge(now, hclk_phase_ps + 1250, 2500))
                break;
            #0.005;
        end
    endtask

    // DRAW BOOKKEEPING
    vru_model  model;
    vru_draw   draws[int];
    vru_draw   pending[$];         // accepted, no burst seen yet
    vru_draw   current;            // draw whose bursts are being issued
    longint    current_next_beat;
    int        outstanding[$];     // accepted and not yet complete, in doorbell order
    int        orphans[$];         // taken before an hclk reset, so outside BUSY
    int        abandoned[$];       // dropped by a gclk reset
    bit        stale_reported[int];
    int        next_draw_id;
    bit [39:0] region_cursor;
    bit        maybe_dropped;

    int        accepted_total;
    int        started_total;
    int        cancelled_total;
    int        completed_total;    // draws completed since the start of the run
    int        done_possible;      // completions since the last hclk reset
    int        done_uncertain;     // of those, completions close to an hclk reset
    bit        hreset_window;      // completions now may or may not survive the hclk reset
    realtime   greset_fall_time;
    realtime   greset_rise_time;
    realtime   hreset_rise_time;
    realtime   last_completion_time;
    realtime   completion_times[$];

    bit [1:0]  expect_done;        // 2: either
    bit        expect_axi_error;
    bit        expect_refused;
    bit [1:0]  expect_cancelled;
    bit [31:0] irq_enable_shadow;

    // AXI READ SLAVE
    typedef struct {
        int     serial;
        int     id;
        longint beat;
        int     remaining;
        int     beats;
        int     draw;
        longint ready_at;
        bit     deferred;
    } burst_t;

    burst_t     bursts[$];
    bit         id_busy[16];
    int         burst_serial;
    bit [255:0] memory[longint];
    bit [1:0]   beat_response[longint];
    bit         beat_deferred[longint];
    longint     beat_handshake[longint];

    int         arready_percent;
    bit         arready_hold;
    int         arready_delay;     // cycles each AR request waits for arready
    int         latency_min;
    int         latency_max;
    int         order_mode;        // 0 in order, 1 bursts reordered, 2 beats interleaved
    int         gap_percent;
    int         beat_spacing;
    int         active_serial;
    bit         r_holding;
    int         r_serial;
    longint     r_beat;
    longint     last_present_cycle;
    bit         rready_expected;   // no beat next in draw order has arrived

    bit         address_wait;
    bit         address_taken;
    int         address_age;
    longint     last_address_cycle;
    bit [68:0]  address_held;
    bit         rready_before;
    int         rready_falls_held;  // rready fell with a beat shown
    int         rready_rises_taken; // a beat taken in the first cycle of rready

    // STREAMS
    bit         vd_hold;
    bit [270:0] vd_held;
    bit         vd_shown;
    longint     vd_accepted;       // since the last gclk reset
    bit         pa_hold;
    bit [181:0] pa_held;
    bit         pa_shown;
    longint     pa_accepted;
    longint     last_pa_cycle;
    longint     last_alloc_end;
    bit         measure_latency;
    int         latency_worst;
    int         latency_batches;
    longint     pa_times[$];
    realtime    pa_times_ns[$];
    int         near_full_offsets[8];
    bit         expect_quiet;
    bit         requests_barred;   // no AR request until the next doorbell

    // CONSUMERS
    int         ready_mode[2];     // 0 always, 1 random, 2 stall bursts
    int         ready_percent[2];
    int         ready_on_min[2];
    int         ready_on_max[2];
    int         ready_off_min[2];
    int         ready_off_max[2];
    int         ready_left[2];
    bit         ready_state[2];
    bit         pa_ready_pulse;    // pa_ready high for the next cycle only

    typedef struct {
        longint due;
        longint vd_need;
        int     slots;
    } release_t;

    release_t   release_queue[$];
    release_t   release_driven;
    bit         release_is_extra;
    int         release_min;
    int         release_max;
    bit         release_wait_vd;
    bit         release_gate;
    int         release_budget;
    int         extra_pulses;
    longint     tail;
    longint     released;

    bit         probe_armed;
    int         probe_quiet;
    int         probes_done;
    longint     probe_level;       // lowest fill at a stop
    bit         probe_reported;

    int         greset_cycles;
    bit         gclk_reset_taken;   // the gclk logic has taken a reset since power-up
    bit         gclk_released;      // grst_n has been high at a gclk edge since that reset
    int         hreset_cycles;

    initial begin
        errors = 0;
        cycle = 0;
        hcycle = 0;
        progress_cycle = 0;
        watchdog_cycles = 20000;
        cycle_limit = 600000;
        model = new();
        current = null;
        current_next_beat = 0;
        next_draw_id = 1;
        region_cursor = 0;
        maybe_dropped = 0;
        accepted_total = 0;
        started_total = 0;
        cancelled_total = 0;
        completed_total = 0;
        done_possible = 0;
        done_uncertain = 0;
        hreset_window = 0;
        greset_fall_time = -1.0;
        greset_rise_time = -1.0;
        hreset_rise_time = -1.0;
        last_completion_time = -1000.0;
        expect_done = 0;
        expect_axi_error = 0;
        expect_refused = 0;
        expect_cancelled = 0;
        irq_enable_shadow = 0;
        foreach (id_busy[i]) id_busy[i] = 0;
        burst_serial = 0;
        arready_percent = 100;
        arready_hold = 0;
        arready_delay = 0;
        latency_min = 40;
        latency_max = 40;
        order_mode = 0;
        gap_percent = 0;
        beat_spacing = 1;
        active_serial = -1;
        r_holding = 0;
        r_serial = -1;
        r_beat = 0;
        last_present_cycle = -100;
        rready_expected = 0;
        address_wait = 0;
        address_taken = 0;
        address_age = 0;
        last_address_cycle = 0;
        address_held = 0;
        rready_before = 0;
        rready_falls_held = 0;
        rready_rises_taken = 0;
        vd_hold = 0;
        vd_held = 0;
        vd_shown = 0;
        vd_accepted = 0;
        pa_hold = 0;
        pa_held = 0;
        pa_shown = 0;
        pa_accepted = 0;
        last_pa_cycle = 0;
        last_alloc_end = 0;
        measure_latency = 0;
        latency_worst = 0;
        latency_batches = 0;
        foreach (near_full_offsets[i]) near_full_offsets[i] = 0;
        expect_quiet = 0;
        requests_barred = 0;
        pa_ready_pulse = 0;
        foreach (ready_mode[i]) begin
            ready_mode[i] = 0;
            ready_percent[i] = 100;
            ready_on_min[i] = 1;
            ready_on_max[i] = 1;
            ready_off_min[i] = 1;
            ready_off_max[i] = 1;
            ready_left[i] = 0;
            ready_state[i] = 0;
        end
        release_driven = '{0, 0, 0};
        release_is_extra = 0;
        release_min = 1;
        release_max = 1;
        release_wait_vd = 0;
        release_gate = 0;
        release_budget = 0;
        extra_pulses = 0;
        tail = 0;
        released = 0;
        probe_armed = 0;
        probe_quiet = 150;
        probes_done = 0;
        probe_level = 0;
        probe_reported = 0;
        greset_cycles = 0;
        gclk_reset_taken = 0;
        gclk_released = 0;
        hreset_cycles = 0;
    end

    // ADDRESS CHANNEL
    function automatic void start_next_draw(longint beat);
        vru_draw draw;
        current = null;
        while (pending.size() > 0) begin
            draw = pending[0];
            if (draw.count == 0) begin
                void'(pending.pop_front());
                continue;
            end
            if (draw.maybe && draw.first_beat() != beat) begin
                void'(pending.pop_front());
                drop_outstanding(draw.id);
                maybe_dropped = 1;
                continue;
            end
            break;
        end
        if (pending.size() == 0) begin
            fail($sformatf("burst at beat %h with no draw queued (a replayed or invented draw)", beat));
            return;
        end
        draw = pending.pop_front();
        if (draw.maybe && maybe_dropped)
            fail($sformatf("draw %0d ran after a later-queued draw was discarded by the hclk reset", draw.id));
        if (!draw.maybe) maybe_dropped = 0;
        if (draw.first_beat() != beat)
            fail($sformatf("draw %0d: first burst at beat %h, expected the beat of base %h (beat %h)",
                           draw.id, beat, draw.base, draw.first_beat()));
        current = draw;
        current_next_beat = draw.first_beat();
        started_total++;
        model.run_draw(draw);
    endfunction

    function automatic void accept_address();
        longint beat = longint'(m_axi_araddr >> 5);
        int     beats = int'(m_axi_arlen) + 1;
        int     stale;
        burst_t burst;

        if (m_axi_arsize != 3'd5) fail($sformatf("arsize %0d, expected 5", m_axi_arsize));
        if (m_axi_arburst != 2'd1) fail($sformatf("arburst %0d, expected INCR", m_axi_arburst));
        if (m_axi_arlock != 1'b0) fail("arlock set");
        if (m_axi_arcache != 4'b0011) fail($sformatf("arcache %b, expected 0011", m_axi_arcache));
        if (m_axi_arprot != 3'b000) fail($sformatf("arprot %b, expected 000", m_axi_arprot));
        if (m_axi_arqos != 4'd0) fail($sformatf("arqos %0d, expected 0", m_axi_arqos));
        if (beats > 16) fail($sformatf("burst of %0d beats", beats));
        if (int'(m_axi_araddr[8:5]) + beats > 16)
            fail($sformatf("burst at %h of %0d beats crosses a 512-byte boundary", m_axi_araddr, beats));
        if (id_busy[m_axi_arid])
            fail($sformatf("ID %0d issued again while its burst is outstanding", m_axi_arid));

        // Bursts of an abandoned draw are reported once per draw and kept out
        // of the draw order, so that the draw that runs next is still judged.
        stale = abandoned_draw(beat);
        if (stale != 0 && !stale_reported.exists(stale)) begin
            fail($sformatf("burst at beat %h (ID %0d) is beat %0d of draw %0d, which a gclk reset abandoned", beat,
                           m_axi_arid, beat - draws[stale].first_beat(), stale));
            stale_reported[stale] = 1;
        end
        if (stale == 0 && (current == null || current_next_beat > current.last_beat())) start_next_draw(beat);
        if (stale == 0 && current != null) begin
            if (beat != current_next_beat)
                fail($sformatf("draw %0d: burst at beat %h, expected beat %h next", current.id, beat, current_next_beat));
            if (beat + beats - 1 > current.last_beat())
                fail($sformatf("draw %0d: burst at beat %h of %0d beats runs past the last beat %h",
                               current.id, beat, beats, current.last_beat()));
            if (m_axi_araddr[4:0] != 0 && !(beat == current.first_beat() && m_axi_araddr == current.base))
                fail($sformatf("araddr %h is not the start of a beat", m_axi_araddr));
            current_next_beat = beat + beats;
        end

        burst.serial = burst_serial++;
        burst.id = int'(m_axi_arid);
        burst.beat = beat;
        burst.remaining = beats;
        burst.beats = beats;
        burst.draw = (current == null || stale != 0) ? 0 : current.id;
        burst.ready_at = cycle + slave_random.range(latency_min, latency_max);
        burst.deferred = 0;
        for (longint b = beat; b < beat + beats; b++) begin
            if (beat_deferred.exists(b)) burst.deferred = 1;
        end
        bursts.push_back(burst);
        id_busy[m_axi_arid] = 1;
    endfunction

    function automatic int abandoned_draw(longint beat);
        foreach (abandoned[i]) begin
            if (beat >= draws[abandoned[i]].first_beat() && beat <= draws[abandoned[i]].last_beat()) return abandoned[i];
        end
        return 0;
    endfunction

    function automatic void monitor_address();
        bit [68:0] fields = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                             m_axi_arcache, m_axi_arprot, m_axi_arqos};
        if (address_wait && (!m_axi_arvalid || fields != address_held))
            fail("AR request changed or withdrawn before arready");
        if (address_taken && m_axi_arvalid) fail("arvalid high in the cycle after an AR handshake");
        if (m_axi_arvalid && m_axi_arready) begin
            accept_address();
            progress_cycle = cycle;
            last_address_cycle = cycle;
        end
        address_wait = m_axi_arvalid && !m_axi_arready;
        address_taken = m_axi_arvalid && m_axi_arready;
        address_age = address_wait ? address_age + 1 : 0;
        address_held = fields;
    endfunction

    // READ DATA CHANNEL
    function automatic int find_burst(int serial);
        foreach (bursts[i]) begin
            if (bursts[i].serial == serial) return i;
        end
        return -1;
    endfunction

    // A held-back burst waits until its draw has no burst left to issue, or
    // until every ID is open, because the unit can't issue more before it
    // drains that burst.
    function automatic bit draw_issued(int draw);
        if (bursts.size() >= 16) return 1;
        if (current == null || current.id != draw) return 1;
        return current_next_beat > current.last_beat();
    endfunction

    function automatic int pick_burst();
        int  eligible[$];
        bit  others = 0;
        int  index;
        if (bursts.size() == 0) return -1;
        if (order_mode == 0) return bursts[0].ready_at <= cycle ? 0 : -1;
        if (order_mode == 1 && active_serial >= 0) begin
            index = find_burst(active_serial);
            if (index >= 0) return index;
            active_serial = -1;
        end
        foreach (bursts[i]) begin
            if (!bursts[i].deferred) others = 1;
        end
        foreach (bursts[i]) begin
            if (bursts[i].ready_at <= cycle && (!bursts[i].deferred || (!others && draw_issued(bursts[i].draw))))
                eligible.push_back(i);
        end
        if (eligible.size() == 0) return -1;
        index = eligible[slave_random.range(0, eligible.size() - 1)];
        if (order_mode == 1) active_serial = bursts[index].serial;
        return index;
    endfunction

    function automatic void monitor_read_data();
        int index;
        if (rready_expected && m_axi_rvalid && !m_axi_rready)
            fail("rready low while no beat next in draw order has arrived");
        if (m_axi_rvalid && rready_before && !m_axi_rready) rready_falls_held++;
        if (m_axi_rvalid && !rready_before && m_axi_rready) rready_rises_taken++;
        rready_before = m_axi_rready;
        if (!(m_axi_rvalid && m_axi_rready)) return;
        progress_cycle = cycle;
        r_holding = 0;
        beat_handshake[r_beat] = cycle;
        index = find_burst(r_serial);
        if (index < 0) return;
        bursts[index].beat++;
        bursts[index].remaining--;
        if (bursts[index].remaining == 0) begin
            id_busy[bursts[index].id] = 0;
            if (active_serial == bursts[index].serial) active_serial = -1;
            bursts.delete(index);
        end
    endfunction

    function automatic void drive_slave();
        int index;
        m_axi_arready <= !arready_hold && slave_random.chance(arready_percent) && address_age >= arready_delay;
        if (r_holding) return;
        m_axi_rvalid <= 1'b0;
        if (cycle < last_present_cycle + beat_spacing) return;
        if (gap_percent > 0 && slave_random.chance(gap_percent)) return;
        index = pick_burst();
        if (index < 0) return;
        r_beat = bursts[index].beat;
        r_serial = bursts[index].serial;
        r_holding = 1;
        last_present_cycle = cycle;
        if (bursts[index].deferred) rready_expected = 0;
        if (!memory.exists(r_beat)) fail($sformatf("read of beat %h, which no draw holds", r_beat));
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= 4'(bursts[index].id);
        m_axi_rdata <= memory.exists(r_beat) ? memory[r_beat] : {8{slave_random.next()}};
        m_axi_rresp <= beat_response.exists(r_beat) ? beat_response[r_beat] : 2'b00;
        m_axi_rlast <= bursts[index].remaining == 1;
    endfunction

    // COMPLETION
    function automatic void drop_outstanding(int id);
        foreach (orphans[i]) begin
            if (orphans[i] == id) begin
                orphans.delete(i);
                return;
            end
        end
        foreach (outstanding[i]) begin
            if (outstanding[i] == id) begin
                outstanding.delete(i);
                return;
            end
        end
    endfunction

    function automatic void count_completion(int id);
        completed_total++;
        done_possible++;
        if (hreset_window) done_uncertain++;
        expect_done = (expect_done == 2) ? 2'd2 : 2'd1;
        if (draws[id].failing_beat() >= 0) expect_axi_error = 1;
        last_completion_time = $realtime;
        completion_times.push_back($realtime);
        if (completion_times.size() > 16) void'(completion_times.pop_front());
    endfunction

    // Zero-count draws complete in turn, as soon as every earlier draw has
    function automatic void settle_zero_draws();
        while (outstanding.size() > 0 && draws[outstanding[0]].count == 0) begin
            count_completion(outstanding[0]);
            void'(outstanding.pop_front());
        end
    endfunction

    function automatic void complete_draw(int id);
        foreach (orphans[i]) begin
            if (orphans[i] == id) begin
                if (i != 0) fail($sformatf("draw %0d completed ahead of draw %0d", id, orphans[0]));
                orphans.delete(i);
                count_completion(id);
                return;
            end
        end
        settle_zero_draws();
        if (outstanding.size() == 0 || outstanding[0] != id) begin
            fail($sformatf("draw %0d completed out of doorbell order", id));
            drop_outstanding(id);
        end else begin
            void'(outstanding.pop_front());
        end
        count_completion(id);
        settle_zero_draws();
    endfunction

    // VERTEX DISPATCH STREAM
    function automatic void check_vd();
        vd_beat_t expected;
        if (model.vd_expect.size() == 0) begin
            fail($sformatf("vd beat with none expected: slot %0d count %0d last %0d", vd_slot, vd_count, vd_last));
            return;
        end
        expected = model.vd_expect.pop_front();
        if (vd_slot !== expected.slot || vd_count !== expected.count || vd_last !== expected.last ||
            vd_data !== expected.data) begin
            string lanes = "";
            for (int lane = 0; lane < 8; lane++)
                lanes = {lanes, $sformatf(" %h/%h", vd_data[32*lane +: 32], expected.data[32*lane +: 32])};
            fail($sformatf("draw %0d vd beat %0d: slot %0d count %0d last %0d, expected slot %0d count %0d last %0d; lanes seen/expected%s",
                           expected.draw, vd_accepted, vd_slot, vd_count, vd_last, expected.slot, expected.count,
                           expected.last, lanes));
        end
        vd_accepted++;
    endfunction

    function automatic void monitor_vd();
        bit [270:0] fields = {vd_slot, vd_count, vd_last, vd_data};
        if (vd_hold && (!vd_valid || fields != vd_held)) fail("vd beat changed or withdrawn before vd_ready");
        if (vd_valid && !vd_shown && model.vd_expect.size() > 0) begin
            vd_shown = 1;
            if (model.vd_expect[0].row_end - tail > WINDOW_SLOTS)
                fail($sformatf("vd beat for slots up to %0d while the oldest slot in use is %0d: window over-allocated",
                               model.vd_expect[0].row_end, tail));
        end
        if (vd_valid && vd_ready) begin
            check_vd();
            vd_shown = 0;
            progress_cycle = cycle;
        end
        vd_hold = vd_valid && !vd_ready;
        vd_held = fields;
    endfunction

    // PRIMITIVE ASSEMBLY STREAM
    // The list bound is judged against the oldest half row not yet taken on
    // vd_* now, which can only be later than at the allocation. Latency runs
    // from the R handshake of the batch's last beat to its queue write, which
    // is the cycle before pa_valid first shows the batch.
    function automatic void show_pa();
        pa_beat_t expected = model.pa_expect[0];
        longint   latest = -1;
        longint   oldest = model.vd_expect.size() > 0 ? model.vd_expect[0].row_end - 8 : model.head;
        pa_shown = 1;
        if (expected.alloc_end - tail > WINDOW_SLOTS)
            fail($sformatf("draw %0d batch %0d allocated up to slot %0d with tail at %0d: window over-allocated",
                           expected.draw, expected.batch, expected.alloc_end, tail));
        if (expected.alloc_end - oldest > LIST_SLOTS)
            fail($sformatf("draw %0d batch %0d allocated up to slot %0d with slot %0d not yet dispatched: list over-allocated",
                           expected.draw, expected.batch, expected.alloc_end, oldest));
        if (pa_accepted + 1 - released > 256)
            fail($sformatf("%0d batches allocated and not released", pa_accepted + 1 - released));
        if (expected.last && expected.alloc_end - tail >= WINDOW_SLOTS - 48)
            near_full_offsets[expected.end_offset]++;
        if (!(measure_latency && expected.measure)) return;
        for (longint b = expected.first_beat; b <= expected.last_beat; b++) begin
            if (!beat_handshake.exists(b)) begin
                fail($sformatf("draw %0d batch %0d shown before beat %h arrived", expected.draw, expected.batch, b));
                return;
            end
            if (beat_handshake[b] > latest) latest = beat_handshake[b];
        end
        latency_batches++;
        if (int'(cycle - latest) - 1 > latency_worst) latency_worst = int'(cycle - latest) - 1;
    endfunction

    function automatic void check_pa();
        pa_beat_t expected;
        release_t entry;
        if (model.pa_expect.size() == 0) begin
            fail($sformatf("pa beat with none expected: count %0d last %0d", pa_count, pa_last));
            return;
        end
        expected = model.pa_expect.pop_front();
        if (pa_data !== expected.data || pa_count !== expected.count || pa_last !== expected.last) begin
            string lanes = "";
            for (int lane = 0; lane < 16; lane++)
                lanes = {lanes, $sformatf(" %h/%h", pa_data[11*lane +: 11], expected.data[11*lane +: 11])};
            fail($sformatf("draw %0d batch %0d: count %0d last %0d, expected count %0d last %0d; lanes seen/expected%s",
                           expected.draw, expected.batch, pa_count, pa_last, expected.count, expected.last, lanes));
        end
        pa_accepted++;
        last_pa_cycle = cycle;
        last_alloc_end = expected.alloc_end;
        pa_times.push_back(cycle);
        pa_times_ns.push_back($realtime);
        entry.due = cycle + consumer_random.range(release_min, release_max) - 1;
        entry.vd_need = expected.vd_need;
        entry.slots = expected.release_slots;
        release_queue.push_back(entry);
        if (expected.last) complete_draw(expected.draw);
    endfunction

    function automatic void monitor_pa();
        bit [181:0] fields = {pa_count, pa_last, pa_data};
        if (pa_hold && (!pa_valid || fields != pa_held)) fail("pa beat changed or withdrawn before pa_ready");
        if (pa_valid && !pa_shown && model.pa_expect.size() > 0) show_pa();
        if (pa_valid && pa_ready) begin
            check_pa();
            pa_shown = 0;
            progress_cycle = cycle;
        end
        pa_hold = pa_valid && !pa_ready;
        pa_held = fields;
    endfunction

    // CONSUMERS
    function automatic bit next_ready(int which);
        if (which == 1 && pa_ready_pulse) begin
            pa_ready_pulse = 0;
            return 1;
        end
        if (ready_mode[which] == 0) return 1;
        if (ready_mode[which] == 1) return consumer_random.chance(ready_percent[which]);
        if (ready_left[which] <= 0) begin
            ready_state[which] = !ready_state[which];
            ready_left[which] = ready_state[which] ? consumer_random.range(ready_on_min[which], ready_on_max[which])
                                                   : consumer_random.range(ready_off_min[which], ready_off_max[which]);
        end
        ready_left[which]--;
        return ready_state[which];
    endfunction

    // A pulse driven at one edge is seen by the unit at the next, so tail moves then
    function automatic void account_release();
        if (!pa_release) return;
        progress_cycle = cycle;
        if (release_is_extra) return;
        tail += release_driven.slots;
        released++;
    endfunction

    function automatic void drive_release();
        bit allowed = !release_gate || release_budget > 0;
        release_is_extra = 0;
        if (release_queue.size() > 0 && allowed && release_queue[0].due <= cycle &&
            (!release_wait_vd || vd_accepted >= release_queue[0].vd_need)) begin
            release_driven = release_queue.pop_front();
            if (release_gate) release_budget--;
            pa_release <= 1'b1;
        end else if (extra_pulses > 0 && release_queue.size() == 0 && released == pa_accepted) begin
            extra_pulses--;
            release_is_extra = 1;
            pa_release <= 1'b1;
        end else begin
            pa_release <= 1'b0;
        end
    endfunction

    // The unit must have filled the window before it stops for credit. The
    // next batch is judged at 24 slots whether or not it ends its draw.
    function automatic void probe_window();
        bit     next_last;
        longint level;
        int     batches;
        bit     known = 0;
        if (!(probe_armed && release_gate && release_budget == 0)) return;
        if (cycle - last_pa_cycle < probe_quiet || cycle - progress_cycle < probe_quiet) return;
        if (model.pa_expect.size() > 0) begin
            next_last = model.pa_expect[0].last;
            known = 1;
        end else begin
            foreach (pending[i]) begin
                if (!known && pending[i].count > 0) begin
                    next_last = pending[i].count <= 16;
                    known = 1;
                end
            end
        end
        if (!known) return;
        level = last_alloc_end - tail;
        batches = int'(pa_accepted - released);
        if (level + 24 <= WINDOW_SLOTS && batches < 256 && !probe_reported) begin
            fail($sformatf("unit stopped with %0d slots and %0d batches in use, room for the next %0s batch", level,
                           batches, next_last ? "last" : "non-last"));
            probe_reported = 1;
        end
        if (level < probe_level) probe_level = level;
        probes_done++;
        release_budget = consumer_random.range(1, 4);
    endfunction

    function automatic bit work_outstanding();
        return pending.size() > 0 || model.vd_expect.size() > 0 || model.pa_expect.size() > 0 ||
               bursts.size() > 0 || release_queue.size() > 0 || current_next_beat <= (current == null ? -1 : current.last_beat());
    endfunction

    // GCLK RESET
    function automatic void flush_gclk();
        if (outstanding.size() > 0) begin
            bit only_zero = 1;
            foreach (outstanding[i]) begin
                if (draws[outstanding[i]].count > 0) only_zero = 0;
            end
            expect_cancelled = (only_zero || greset_fall_time - last_doorbell_time < 6.0) ? 2'd2 : 2'd1;
            cancelled_total += outstanding.size();
        end else if (greset_fall_time - last_completion_time < 40.0) begin
            expect_cancelled = 2;
        end
        foreach (outstanding[i]) begin
            if (draws[outstanding[i]].count > 0) abandoned.push_back(outstanding[i]);
        end
        foreach (orphans[i]) abandoned.push_back(orphans[i]);
        outstanding.delete();
        orphans.delete();
        pending.delete();
        current = null;
        current_next_beat = 0;
        model.reset();
        bursts.delete();
        foreach (id_busy[i]) id_busy[i] = 0;
        r_holding = 0;
        active_serial = -1;
        release_queue.delete();
        release_budget = 0;
        tail = 0;
        released = 0;
        vd_accepted = 0;
        pa_accepted = 0;
        last_alloc_end = 0;
        address_wait = 0;
        address_taken = 0;
        address_age = 0;
        rready_before = 0;
        vd_hold = 0;
        pa_hold = 0;
        vd_shown = 0;
        pa_shown = 0;
    endfunction

    // The gclk logic takes its reset at the fourth edge after grst_n falls,
    // so handshakes up to that edge still count, a completion among them.
    // Until the first reset has acted the unit may be in any state, so its
    // ports are neither driven nor judged. The L2 model is reset with the pin.
    always @(posedge gclk) begin
        cycle++;
        if (cycle > cycle_limit) give_up($sformatf("run passed its limit of %0d gclk cycles", cycle_limit));
        if (!grst_n) begin
            greset_cycles++;
            if (greset_cycles < 5 && gclk_released) begin
                vd_hold = 0;
                pa_hold = 0;
                address_wait = 0;
                monitor_address();
                monitor_read_data();
                monitor_vd();
                monitor_pa();
                account_release();
            end
            if (greset_cycles == 5) begin
                flush_gclk();
                gclk_reset_taken = 1;
            end
            if (greset_cycles >= 5 && (m_axi_arvalid || m_axi_rready || vd_valid || pa_valid))
                fail($sformatf("gclk port active in reset: arvalid %0d rready %0d vd_valid %0d pa_valid %0d",
                               m_axi_arvalid, m_axi_rready, vd_valid, pa_valid));
            m_axi_arready <= 1'b0;
            m_axi_rvalid <= 1'b0;
            pa_release <= 1'b0;
            release_is_extra = 0;
            vd_ready <= next_ready(0);
            pa_ready <= next_ready(1);
            progress_cycle = cycle;
        end else if (!gclk_reset_taken) begin
            greset_cycles = 0;
            m_axi_arready <= 1'b0;
            m_axi_rvalid <= 1'b0;
            pa_release <= 1'b0;
            vd_ready <= 1'b0;
            pa_ready <= 1'b0;
            progress_cycle = cycle;
        end else begin
            greset_cycles = 0;
            gclk_released = 1;
            if (expect_quiet && (m_axi_arvalid || vd_valid || pa_valid))
                fail($sformatf("activity with no draw: arvalid %0d vd_valid %0d pa_valid %0d", m_axi_arvalid, vd_valid, pa_valid));
            if (requests_barred && m_axi_arvalid) begin
                fail($sformatf("AR request at %h (ID %0d, %0d beats) after the gclk reset with no doorbell since, so a draw from before the reset is still issuing",
                               m_axi_araddr, m_axi_arid, int'(m_axi_arlen) + 1));
                requests_barred = 0;
            end
            monitor_address();
            monitor_read_data();
            monitor_vd();
            monitor_pa();
            account_release();
            probe_window();
            drive_slave();
            drive_release();
            vd_ready <= next_ready(0);
            pa_ready <= next_ready(1);
            if (work_outstanding() && cycle - progress_cycle > watchdog_cycles)
                give_up($sformatf("no progress for %0d gclk cycles: %0d draws queued, %0d vd and %0d pa beats expected, %0d bursts open, %0d releases waiting",
                                  watchdog_cycles, pending.size(), model.vd_expect.size(), model.pa_expect.size(),
                                  bursts.size(), release_queue.size()));
        end
    end

    always @(posedge hclk) begin
        hcycle++;
        if (!hrst_n) begin
            hreset_cycles++;
            if (hreset_cycles >= 4 && !ahb_hreadyout) fail("hreadyout low while the hclk domain is in reset");
            if (hreset_cycles >= 4 && irq) fail("irq high while the hclk domain is in reset");
        end else begin
            hreset_cycles = 0;
        end
    end

    // AHB-LITE MASTER
    typedef struct {
        bit        write;
        bit [11:0] address;
        bit [31:0] data;
        bit [2:0]  size;
        bit [1:0]  trans;
        bit        select;
        bit        must_pass;
        int        okay_waits;     // wait states allowed before OKAY
        bit        compare;
        bit [31:0] expected;
        bit [31:0] mask;
    } ahb_op_t;

    typedef struct {
        bit        error;
        bit [31:0] data;
        int        waits;
        realtime   address_time;
    } ahb_result_t;

    ahb_op_t     ahb_ops[$];
    ahb_result_t ahb_results[$];

    // The master sets its outputs with blocking writes 0.1 ns after the edge.
    // With nonblocking writes from this process, the 5.046 release of Verilator
    // did not re-evaluate the slave's address decode, so transfers were seen a
    // cycle late.
    localparam real AHB_DRIVE_NS = 0.1;

    assign ahb_hready = ahb_hreadyout;

    initial begin
        ahb_hsel = 0;
        ahb_haddr = 0;
        ahb_htrans = 0;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;
        ahb_hburst = 0;
        ahb_hprot = 4'b0011;
        ahb_hwdata = 0;
    end

    function automatic void add_op(bit write, bit [11:0] address, bit [31:0] data,
                                   bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10, bit select = 1);
        ahb_op_t op;
        op.write = write;
        op.address = address;
        op.data = data;
        op.size = size;
        op.trans = trans;
        op.select = select;
        op.must_pass = 0;
        op.okay_waits = 0;
        op.compare = 0;
        op.expected = 0;
        op.mask = 0;
        ahb_ops.push_back(op);
    endfunction

    function automatic void drive_address(ahb_op_t op);
        ahb_hsel = op.select;
        ahb_haddr = op.address;
        ahb_htrans = op.trans;
        ahb_hwrite = op.write;
        ahb_hsize = op.size;
        ahb_hburst = 3'd0;
        ahb_hprot = 4'b0011;
    endfunction

    function automatic void drive_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
    endfunction

    // Callers queue transfers in ahb_ops and wait here, so that the engine
    // below is elaborated once rather than inlined at every call.
    int ahb_requests = 0;
    int ahb_served = 0;
    bit ahb_start_now = 0;

    task automatic ahb_run();
        ahb_requests++;
        wait (ahb_served == ahb_requests);
    endtask

    // Transfers right after hrst_n rises, the first address phase ending at
    // the next edge. Each may take a few OKAY wait states while the hclk
    // logic comes out of reset, but must not be ignored.
    localparam int HRESET_WAITS = 3;

    task automatic ahb_run_now();
        foreach (ahb_ops[i]) ahb_ops[i].okay_waits = HRESET_WAITS;
        ahb_start_now = 1;
        ahb_run();
    endtask

    initial begin
        forever begin
            wait (ahb_served != ahb_requests);
            ahb_execute();
            ahb_served++;
        end
    end

    // Runs ahb_ops back to back, each address phase overlapping the previous
    // data phase. With ahb_start_now the first address is driven at once, so
    // that its phase ends at the next edge.
    task automatic ahb_execute();
        ahb_results.delete();
        if (!ahb_start_now) begin
            @(posedge hclk);
            #(AHB_DRIVE_NS);
        end
        ahb_start_now = 0;
        drive_address(ahb_ops[0]);
        @(posedge hclk);
        for (int i = 0; i < ahb_ops.size(); i++) begin
            ahb_result_t result;
            int waits = 0;
            int error_waits = 0;
            bit active = ahb_ops[i].select && ahb_ops[i].trans[1];
            result.address_time = $realtime;
            #(AHB_DRIVE_NS);
            ahb_hwdata = ahb_ops[i].write ? ahb_ops[i].data : stimulus.next();
            if (i + 1 < ahb_ops.size()) drive_address(ahb_ops[i + 1]);
            else drive_idle();
            forever begin
                @(posedge hclk);
                if (ahb_hreadyout) break;
                waits++;
                if (ahb_hresp) error_waits++;
                else if (error_waits > 0 || waits > ahb_ops[i].okay_waits)
                    fail($sformatf("AHB wait state without ERROR at %h", ahb_ops[i].address));
                if (waits > ahb_ops[i].okay_waits + 1)
                    give_up($sformatf("AHB transfer at %h held for %0d wait states", ahb_ops[i].address, waits));
            end
            result.error = ahb_hresp;
            result.data = ahb_hrdata;
            result.waits = waits;
            if (ahb_hresp && error_waits != 1)
                fail($sformatf("AHB ERROR at %h not given over exactly two cycles", ahb_ops[i].address));
            if (!ahb_hresp && error_waits > 0)
                fail($sformatf("AHB wait state at %h ended with OKAY instead of the second ERROR cycle", ahb_ops[i].address));
            if (!active && (ahb_hresp || waits > 0))
                fail($sformatf("AHB IDLE, BUSY or unselected transfer at %h not given OKAY", ahb_ops[i].address));
            if (ahb_ops[i].must_pass && ahb_hresp)
                fail($sformatf("%s of register %h refused", ahb_ops[i].write ? "write" : "read", ahb_ops[i].address));
            if (ahb_ops[i].compare && (ahb_hrdata & ahb_ops[i].mask) != (ahb_ops[i].expected & ahb_ops[i].mask))
                fail($sformatf("register %h reads %h, expected %h (mask %h)", ahb_ops[i].address, ahb_hrdata,
                               ahb_ops[i].expected, ahb_ops[i].mask));
            ahb_results.push_back(result);
        end
        ahb_ops.delete();
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data);
        add_op(1, address, data);
        ahb_ops[ahb_ops.size() - 1].must_pass = 1;
        ahb_run();
        if (address == REG_IRQ_ENABLE) irq_enable_shadow = data & 32'h1e;
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data);
        add_op(0, address, 0);
        ahb_ops[ahb_ops.size() - 1].must_pass = 1;
        ahb_run();
        data = ahb_results[0].data;
    endtask

    task automatic expect_register(bit [11:0] address, bit [31:0] value, bit [31:0] mask = 32'hffff_ffff);
        add_op(0, address, 0);
        ahb_ops[ahb_ops.size() - 1].must_pass = 1;
        ahb_ops[ahb_ops.size() - 1].compare = 1;
        ahb_ops[ahb_ops.size() - 1].expected = value;
        ahb_ops[ahb_ops.size() - 1].mask = mask;
        ahb_run();
    endtask

    // DRAWS
    bit [39:0] shadow_base;
    bit [31:0] shadow_count;
    bit [31:0] shadow_config;
    bit        shadow_valid;
    bit        allow_full;
    realtime   last_doorbell_time;

    initial begin
        shadow_valid = 0;
        allow_full = 0;
        last_doorbell_time = -1000.0;
    end

    function automatic vru_draw make_draw(int kind, int unsigned count, int offset = 0, bit restart = 0);
        vru_draw   draw;
        int        size = kind == 0 ? 1 : (kind == 1 ? 2 : 4);
        bit [39:0] base = region_cursor + 40'(offset);
        draw = new(next_draw_id, base, count, kind, restart);
        draws[next_draw_id] = draw;
        next_draw_id++;
        region_cursor = ((base + 40'(count * size) + 40'd1023) & ~40'h1ff) + 40'(512 * stimulus.range(0, 2));
        return draw;
    endfunction

    function automatic void load_draw(vru_draw draw);
        if (draw.count == 0 || draw.refused()) return;
        for (longint beat = draw.first_beat(); beat <= draw.last_beat(); beat++) begin
            memory[beat] = {stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next(),
                            stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next()};
            beat_response.delete(beat);
            beat_deferred.delete(beat);
            beat_handshake.delete(beat);
        end
        for (int unsigned index = 0; index < draw.count; index++) begin
            bit [39:0] address = draw.base + 40'(index * draw.size());
            for (int k = 0; k < draw.size(); k++)
                memory[longint'(address >> 5)][8 * (int'(address[4:0]) + k) +: 8] = draw.values[index][8 * k +: 8];
        end
        foreach (draw.response[beat]) beat_response[beat] = draw.response[beat];
        foreach (draw.deferred[beat]) beat_deferred[beat] = 1;
    endfunction

    task automatic read_status(output bit [31:0] status);
        read_register(REG_STATUS, status);
    endtask

    // Waits until fewer than four draws are open, so that a doorbell never meets a full queue
    task automatic wait_for_room();
        int polls = 0;
        bit [31:0] status;
        while (outstanding.size() > 3) begin
            hclk_cycles(8);
            polls++;
            if (polls % 64 == 0) begin
                read_status(status);
                if (!status[0]) finish_outstanding("room");
            end
            if (polls > 20000) give_up("timed out waiting for the draw queue to drain");
        end
    endtask

    function automatic void finish_outstanding(string where);
        settle_zero_draws();
        if (outstanding.size() > 0)
            fail($sformatf("BUSY clear (%s) while draw %0d is incomplete", where, outstanding[0]));
        outstanding.delete();
    endfunction

    // SEQUENCE SERVER
    // The longer sequences run in one process of their own for the same reason.
    localparam int SERVICE_RING = 0;
    localparam int SERVICE_WAIT_IDLE = 1;
    localparam int SERVICE_CHECK_STATUS = 2;
    localparam int SERVICE_SETTLE = 3;
    localparam int SERVICE_NEW_DRAW = 4;
    localparam int SERVICE_FILL = 5;
    localparam int SERVICE_LOAD = 6;
    localparam int SERVICE_MESH = 7;

    localparam int PATTERN_MESH = 0;
    localparam int PATTERN_POOL = 1;
    localparam int PATTERN_UNIQUE = 2;
    localparam int PATTERN_DISTINCT = 3;
    localparam int PATTERN_SCATTER = 4;
    localparam int PATTERN_RESTART_TAIL = 5;

    int      service_requests = 0;
    int      service_served = 0;
    int      service_code;
    vru_draw service_draw;
    bit      service_flag;
    bit      service_accepted;
    int      service_limit;
    string   service_where;
    int      service_kind;
    int      service_count;
    int      service_offset;
    int      service_pattern;
    int      service_first;
    int      service_second;

    task automatic call_service(int code);
        service_code = code;
        service_requests++;
        wait (service_served == service_requests);
    endtask

    task automatic ring(vru_draw draw, output bit accepted, input bit room = 1);
        service_draw = draw;
        service_flag = room;
        call_service(SERVICE_RING);
        accepted = service_accepted;
    endtask

    task automatic wait_idle(int limit = 200000);
        service_limit = limit;
        call_service(SERVICE_WAIT_IDLE);
    endtask

    task automatic check_status(string where, bit clear = 1);
        service_where = where;
        service_flag = clear;
        call_service(SERVICE_CHECK_STATUS);
    endtask

    task automatic settle_orphans();
        call_service(SERVICE_SETTLE);
    endtask

    task automatic new_draw(output vru_draw draw, input int kind, input int unsigned count, input int offset = 0,
                            input bit restart = 0);
        service_kind = kind;
        service_count = count;
        service_offset = offset;
        service_flag = restart;
        call_service(SERVICE_NEW_DRAW);
        draw = service_draw;
    endtask

    task automatic fill(vru_draw draw, int pattern, int first = 0, int second = 0);
        service_draw = draw;
        service_pattern = pattern;
        service_first = first;
        service_second = second;
        call_service(SERVICE_FILL);
    endtask

    task automatic load(vru_draw draw);
        service_draw = draw;
        call_service(SERVICE_LOAD);
    endtask

    task automatic fill_draw(vru_draw draw, int pattern, int first, int second);
        case (pattern)
            PATTERN_MESH: fill_mesh(stimulus, draw, first);
            PATTERN_POOL: fill_pool(stimulus, draw, first, second);
            PATTERN_UNIQUE: fill_unique(stimulus, draw);
            PATTERN_SCATTER: fill_scatter(stimulus, draw, first);
            PATTERN_RESTART_TAIL: fill_restart_tail(stimulus, draw);
            default: fill_distinct(stimulus, draw, first, second);
        endcase
    endtask

    initial begin
        forever begin
            wait (service_served != service_requests);
            case (service_code)
                SERVICE_RING: ring_draw(service_draw, service_accepted, service_flag);
                SERVICE_WAIT_IDLE: wait_idle_sequence(service_limit);
                SERVICE_CHECK_STATUS: check_status_sequence(service_where, service_flag);
                SERVICE_SETTLE: settle_orphans_sequence();
                SERVICE_NEW_DRAW: service_draw = make_draw(service_kind, service_count, service_offset, service_flag);
                SERVICE_FILL: fill_draw(service_draw, service_pattern, service_first, service_second);
                SERVICE_MESH: begin
                    service_draw = make_draw(service_kind, service_count, service_offset, service_flag);
                    fill_mesh(stimulus, service_draw, service_first);
                    load_draw(service_draw);
                end
                default: load_draw(service_draw);
            endcase
            service_served++;
        end
    end

    task automatic ring_draw(vru_draw draw, output bit accepted, input bit room);
        ahb_result_t result;
        if (room) wait_for_room();
        if (!shadow_valid || draw.base[31:0] != shadow_base[31:0]) add_op(1, REG_BASE_LO, draw.base[31:0]);
        if (!shadow_valid || draw.base[39:32] != shadow_base[39:32]) add_op(1, REG_BASE_HI, {24'd0, draw.base[39:32]});
        if (!shadow_valid || draw.count != shadow_count) add_op(1, REG_COUNT, draw.count);
        if (!shadow_valid || {draw.restart_enable, 6'd0, 2'(draw.kind)} != shadow_config[8:0])
            add_op(1, REG_CONFIG, {23'd0, draw.restart_enable, 6'd0, 2'(draw.kind)});
        add_op(1, REG_DOORBELL, stimulus.next());
        ahb_run();
        shadow_base = draw.base;
        shadow_count = draw.count;
        shadow_config = {23'd0, draw.restart_enable, 6'd0, 2'(draw.kind)};
        shadow_valid = 1;
        for (int i = 0; i + 1 < ahb_results.size(); i++) begin
            if (ahb_results[i].error) fail("draw register write refused");
        end
        result = ahb_results[ahb_results.size() - 1];
        judge_doorbell(draw, result, accepted);
    endtask

    // What a gclk reset does to a doorbell whose address phase ended at the
    // given time. The hclk side refuses doorbells from the third hclk edge
    // after grst_n falls to the second after it rises, and the edge after
    // each of those may go either way.
    localparam int DOORBELL_TAKEN = 0;
    localparam int DOORBELL_DISCARDED = 1;       // taken, then dropped by the gclk reset
    localparam int DOORBELL_REFUSED = 2;
    localparam int DOORBELL_REFUSED_OR_DISCARDED = 3;
    localparam int DOORBELL_REFUSED_OR_TAKEN = 4;

    function automatic int greset_doorbell(realtime address_time);
        int after_fall;
        int after_rise;
        if (greset_fall_time < 0) return DOORBELL_TAKEN;
        if (greset_fall_time >= address_time) return DOORBELL_DISCARDED;
        after_fall = hclk_edges_between(greset_fall_time, address_time);
        if (after_fall <= 2) return DOORBELL_DISCARDED;
        if (after_fall == 3) return DOORBELL_REFUSED_OR_DISCARDED;
        if (greset_rise_time < greset_fall_time || greset_rise_time >= address_time) return DOORBELL_REFUSED;
        after_rise = hclk_edges_between(greset_rise_time, address_time);
        if (after_rise <= 2) return DOORBELL_REFUSED;
        if (after_rise == 3) return DOORBELL_REFUSED_OR_TAKEN;
        return DOORBELL_TAKEN;
    endfunction

    function automatic void judge_doorbell(vru_draw draw, ahb_result_t result, output bit accepted);
        int window = greset_doorbell(result.address_time);
        accepted = !result.error;
        if (result.error) begin
            if (!draw.refused() && !allow_full && (window == DOORBELL_TAKEN || window == DOORBELL_DISCARDED))
                fail($sformatf("doorbell for draw %0d refused (base %h, count %0d, type %0d), %0d hclk edges after grst_n fell",
                               draw.id, draw.base, draw.count, draw.kind,
                               greset_fall_time < 0 ? -1 : hclk_edges_between(greset_fall_time, result.address_time)));
            expect_refused = 1;
            return;
        end
        if (draw.refused())
            fail($sformatf("draw %0d accepted with base %h and index type %0d", draw.id, draw.base, draw.kind));
        if (window == DOORBELL_REFUSED)
            fail($sformatf("draw %0d accepted while the gclk domain is in reset, %0d hclk edges after grst_n fell",
                           draw.id, hclk_edges_between(greset_fall_time, result.address_time)));
        accepted_total++;
        last_doorbell_time = $realtime;
        for (int i = abandoned.size() - 1; i >= 0; i--) begin
            if (abandoned[i] == draw.id) abandoned.delete(i);
        end
        if (window == DOORBELL_DISCARDED || window == DOORBELL_REFUSED_OR_DISCARDED || window == DOORBELL_REFUSED) begin
            cancelled_total++;
            expect_cancelled = 1;
            return;
        end
        pending.push_back(draw);
        outstanding.push_back(draw.id);
        progress_cycle = cycle;
        settle_zero_draws();
    endfunction

    task automatic ring_all(vru_draw list[$]);
        bit accepted;
        foreach (list[i]) ring(list[i], accepted);
    endtask

    // Polls until BUSY is clear and both streams have drained
    task automatic wait_idle_sequence(int limit);
        bit [31:0] status;
        int polls = 0;
        forever begin
            read_status(status);
            if (!status[0]) break;
            hclk_cycles(6);
            polls++;
            if (polls * 8 > limit) give_up($sformatf("timed out waiting for BUSY to clear (STATUS %h)", status));
        end
        finish_outstanding("STATUS");
        polls = 0;
        while (model.vd_expect.size() > 0 || model.pa_expect.size() > 0 || bursts.size() > 0) begin
            hclk_cycles(8);
            polls++;
            if (polls * 8 > limit)
                give_up($sformatf("timed out with %0d vd and %0d pa beats still expected", model.vd_expect.size(),
                                  model.pa_expect.size()));
        end
        while (pending.size() > 0 && pending[0].count == 0) void'(pending.pop_front());
    endtask

    task automatic wait_irq(int limit = 200000);
        int waits = 0;
        while (!irq) begin
            @(posedge hclk);
            waits++;
            if (waits > limit) give_up("timed out waiting for irq");
        end
    endtask

    task automatic wait_released(int limit = 200000);
        int waits = 0;
        while (release_queue.size() > 0 || released != pa_accepted) begin
            hclk_cycles(4);
            waits++;
            if (waits * 4 > limit) give_up("timed out waiting for releases");
        end
    endtask

    // Compares STATUS, DONE_COUNT and irq with the draws seen, then clears the sticky bits
    task automatic check_status_sequence(string where, bit clear);
        bit [31:0] status;
        bit [31:0] done_count;
        bit [31:0] enable;
        $display("NOTE %0.1f ns: checking status after %s", $realtime, where);
        read_status(status);
        read_register(REG_DONE_COUNT, done_count);
        read_register(REG_IRQ_ENABLE, enable);
        if (status[0]) fail($sformatf("%s: BUSY set at idle (STATUS %h)", where, status));
        if (status[10:8] != 0) fail($sformatf("%s: QUEUED %0d at idle", where, status[10:8]));
        if (status[31:11] != 0 || status[7:5] != 0) fail($sformatf("%s: reserved STATUS bits set (%h)", where, status));
        if (done_uncertain == 0) begin
            if (done_count[15:0] != 16'(done_possible))
                fail($sformatf("%s: DONE_COUNT %0d, expected %0d", where, done_count[15:0], done_possible));
        end else if (int'(done_count[15:0]) > done_possible || int'(done_count[15:0]) < done_possible - done_uncertain) begin
            fail($sformatf("%s: DONE_COUNT %0d, expected %0d to %0d", where, done_count[15:0],
                           done_possible - done_uncertain, done_possible));
        end
        if (done_count[31:16] != 0) fail($sformatf("%s: reserved DONE_COUNT bits set (%h)", where, done_count));
        if (expect_done == 2) begin
            if (status[1] != (done_count[15:0] != 0))
                fail($sformatf("%s: DONE %0d with DONE_COUNT %0d after an hclk reset", where, status[1], done_count[15:0]));
        end else if (status[1] != expect_done[0]) begin
            fail($sformatf("%s: DONE %0d, expected %0d", where, status[1], expect_done[0]));
        end
        if (status[2] != expect_axi_error) fail($sformatf("%s: AXI_ERROR %0d, expected %0d", where, status[2], expect_axi_error));
        if (status[3] != expect_refused) fail($sformatf("%s: REFUSED %0d, expected %0d", where, status[3], expect_refused));
        if (expect_cancelled != 2 && status[4] != expect_cancelled[0])
            fail($sformatf("%s: CANCELLED %0d, expected %0d", where, status[4], expect_cancelled[0]));
        if (enable != irq_enable_shadow) fail($sformatf("%s: IRQ_ENABLE %h, expected %h", where, enable, irq_enable_shadow));
        hclk_cycles(2);
        if (irq != |(status[4:1] & enable[4:1]))
            fail($sformatf("%s: irq %0d with STATUS %h and IRQ_ENABLE %h", where, irq, status, enable));
        if (!clear) return;
        write_register(REG_STATUS, STATUS_STICKY);
        expect_done = 0;
        expect_axi_error = 0;
        expect_refused = 0;
        expect_cancelled = 0;
        done_uncertain = 0;
        read_status(status);
        if (status[4:1] != 0) fail($sformatf("%s: sticky bits %b remain after a write of ones", where, status[4:1]));
        hclk_cycles(2);
        if (irq) fail($sformatf("%s: irq still high after STATUS was cleared", where));
    endtask

    // SETTINGS
    task automatic set_slave(int ready, int lat_low, int lat_high, int order, int gaps, int spacing);
        arready_percent = ready;
        latency_min = lat_low;
        latency_max = lat_high;
        order_mode = order;
        gap_percent = gaps;
        beat_spacing = spacing;
    endtask

    task automatic set_ready(int which, int mode, int percent = 100, int on_min = 1, int on_max = 1,
                             int off_min = 1, int off_max = 1);
        ready_mode[which] = mode;
        ready_percent[which] = percent;
        ready_on_min[which] = on_min;
        ready_on_max[which] = on_max;
        ready_off_min[which] = off_min;
        ready_off_max[which] = off_max;
        ready_left[which] = 0;
    endtask

    task automatic set_release(int low, int high, bit wait_vd = 0);
        release_min = low;
        release_max = high;
        release_wait_vd = wait_vd;
    endtask

    // RESETS
    task automatic apply_reset(bit gclk_domain, bit hclk_domain, real length_ns, int jitter_ps = 2000);
        #(stimulus.range(0, jitter_ps) / 1000.0);
        clear_of_edges();
        if (gclk_domain) begin_greset();
        if (hclk_domain) begin_hreset();
        #(length_ns);
        if (gclk_domain) end_greset();
        if (hclk_domain) end_hreset();
    endtask

    task automatic begin_greset();
        grst_n = 0;
        greset_fall_time = $realtime;
    endtask

    task automatic end_greset();
        clear_of_edges();
        grst_n = 1;
        greset_rise_time = $realtime;
    endtask

    // The hclk logic takes its reset at the third or fourth edge after the
    // fall. A completion up to then may already sit in DONE_COUNT, which the
    // reset clears, and any later one is counted when the reset ends.
    localparam real HRESET_SEEN_NS = 15.0;
    localparam real HRESET_ENTRY_NS = 10.0;

    task automatic begin_hreset();
        hrst_n = 0;
        hreset_begin();
        fork
            begin
                #(HRESET_ENTRY_NS);
                hreset_window = 0;
            end
        join_none
    endtask

    // AHB-Lite releases HRESETn just after a rising edge of HCLK, here 20 to
    // 300 ps after one, and never before the length asked for.
    task automatic end_hreset();
        int after_ps = stimulus.range(20, 300);
        int since_ps = since_edge_ps($realtime);
        if (since_ps > after_ps) begin
            @(posedge hclk);
            since_ps = 0;
        end
        #((after_ps - since_ps) / 1000.0);
        hrst_n = 1;
        hreset_rise_time = $realtime;
    endtask

    function automatic void hreset_begin();
        int recent = 0;
        foreach (completion_times[i]) begin
            if ($realtime - completion_times[i] < HRESET_SEEN_NS) recent++;
        end
        foreach (pending[i]) pending[i].maybe = 1;
        done_possible = recent;
        done_uncertain = recent;
        hreset_window = 1;
        expect_done = 2;
        expect_axi_error = 0;
        expect_refused = 0;
        expect_cancelled = 0;
        irq_enable_shadow = 0;
        shadow_valid = 0;
        foreach (outstanding[i]) orphans.push_back(outstanding[i]);
        outstanding.delete();
    endfunction

    // FIGURES
    task automatic report_throughput(string where);
        int  total = pa_times.size();
        int  first = 512;
        int  last = total - 512;
        real rate;
        if (last - first < 256) begin
            fail($sformatf("%s: %0d batches are too few for a steady-state window", where, total));
            return;
        end
        rate = real'(last - first) * 1000.0 / real'(pa_times[last] - pa_times[first]);
        $display("FIGURE batches_per_kcycle %0d", int'($floor(rate)));
        if (rate < 950.0) fail($sformatf("%s: %0.1f batches per 1,000 cycles at full load, at least 950 required", where, rate));
        $display("FIGURE steady_from_ns %0d", int'($floor(pa_times_ns[first])));
        $display("FIGURE steady_to_ns %0d", int'($floor(pa_times_ns[last])));
    endtask

    task automatic report_latency(string where);
        if (latency_batches == 0) begin
            fail($sformatf("%s: no batch was measured for latency", where));
            return;
        end
        $display("FIGURE latency_cycles %0d", latency_worst);
        $display("NOTE %s: worst of %0d batches, %0d cycles from the R handshake to the queue write", where,
                 latency_batches, latency_worst);
        if (latency_worst > 24)
            fail($sformatf("%s: latency_cycles %0d, at most 24 allowed", where, latency_worst));
    endtask

    // Batches per 1,000 cycles on pa_* over the given cycles, with the draw still running
    task automatic measure_rate(int cycles, output int rate);
        longint start_count = pa_accepted;
        longint start_cycle = cycle;
        gclk_cycles(cycles);
        if (model.pa_expect.size() == 0 && pending.size() == 0) fail("draws ended inside the rate window");
        rate = int'((pa_accepted - start_count) * 1000 / (cycle - start_cycle));
    endtask

    task automatic mesh_draw(output vru_draw draw, input int kind, input int unsigned count, input int new_percent,
                             input int offset = 0, input bit restart = 0);
        service_kind = kind;
        service_count = count;
        service_offset = offset;
        service_flag = restart;
        service_first = new_percent;
        call_service(SERVICE_MESH);
        draw = service_draw;
    endtask

    // WORKLOAD AND QUARTER LOAD
    task automatic run_mesh(string where, int draws_wanted, int unsigned count, int spacing);
        vru_draw list[$];
        set_slave(100, 40, 40, 0, 0, spacing);
        set_release(1, 1);
        for (int i = 0; i < draws_wanted; i++) begin
            vru_draw draw;
            mesh_draw(draw, 1, count, 45);
            draw.measure = 1;
            list.push_back(draw);
        end
        measure_latency = 1;
        pa_times.delete();
        pa_times_ns.delete();
        ring_all(list);
        wait_idle();
        wait_released();
        measure_latency = 0;
        check_status(where);
    endtask

    task automatic test_workload();
        run_mesh("workload", 4, 16384, 1);
        report_throughput("workload");
        report_latency("workload");
    endtask

    task automatic test_quarter();
        run_mesh("quarter", 2, 8192, 4);
        report_latency("quarter");
        $display("FIGURE steady_from_ns %0d", int'($floor(pa_times_ns[64])));
        $display("FIGURE steady_to_ns %0d", int'($floor(pa_times_ns[pa_times_ns.size() - 64])));
    endtask

    // LATENCY
    // One draw at a time, its bursts returned in order with the beats of each
    // back to back, both consumers ready and every batch released at once.
    // Draws are 256 to 2,048 bytes with under half their indices unique.
    task automatic test_latency();
        int bytes[] = '{256, 2048, 512, 1024, 768, 1536};
        int worst = 0;

        set_slave(100, 40, 40, 0, 0, 1);
        set_ready(0, 0);
        set_ready(1, 0);
        set_release(1, 1);
        measure_latency = 1;
        for (int kind = 0; kind < 3; kind++) begin
            latency_worst = 0;
            foreach (bytes[i]) begin
                vru_draw draw;
                bit      accepted;
                int      offset = i % 2 ? (1 << kind) * stimulus.range(0, (32 >> kind) - 1) : 0;
                int      tries = 0;
                new_draw(draw, kind, bytes[i] >> kind, offset);
                do begin
                    fill(draw, PATTERN_MESH, 35);
                    tries++;
                    if (tries > 20) give_up($sformatf("no mesh for draw %0d with at most half its indices unique", draw.id));
                end while (unique_percent(draw) > 50);
                load(draw);
                draw.measure = 1;
                ring(draw, accepted);
                wait_idle();
            end
            $display("NOTE latency: %0d-bit indices, worst %0d cycles", 8 << kind, latency_worst);
            if (latency_worst > worst) worst = latency_worst;
        end

        queued_latency();
        if (latency_worst > worst) worst = latency_worst;
        latency_worst = worst;
        measure_latency = 0;
        wait_released();
        check_status("latency");
        report_latency("latency");
    endtask

    // Three 32-bit draws and an 8-bit one are queued behind a held arready,
    // so that the fetch unit requests 8-bit beats while the decoder still
    // works on 32-bit ones. L2 answers each burst two cycles after its AR
    // handshake.
    task automatic queued_latency();
        int counts[4] = '{136, 114, 18, 1324};

        if (BATCH == 8) counts = '{153, 132, 22, 898};
        set_slave(100, 1, 1, 0, 0, 1);
        latency_worst = 0;
        arready_hold = 1;
        foreach (counts[i]) begin
            vru_draw draw;
            bit      accepted;
            int      kind = i < 3 ? 2 : 0;
            int      tries = 0;
            new_draw(draw, kind, counts[i], (1 << kind) * stimulus.range(0, (32 >> kind) - 1));
            do begin
                fill(draw, PATTERN_MESH, 35);
                tries++;
                if (tries > 20) give_up($sformatf("no mesh for draw %0d with at most half its indices unique", draw.id));
            end while (unique_percent(draw) > 50);
            load(draw);
            draw.measure = 1;
            ring(draw, accepted);
        end
        hclk_cycles(8);
        arready_hold = 0;
        wait_idle();
        $display("NOTE latency: three 32-bit draws and an 8-bit one queued, worst %0d cycles", latency_worst);
    endtask

    function automatic int unique_percent(vru_draw draw);
        int distinct = 0;
        for (int first = 0; first < int'(draw.count); first += BATCH) begin
            for (int index = first; index < first + BATCH && index < int'(draw.count); index++) begin
                bit seen = 0;
                for (int earlier = first; earlier < index; earlier++) begin
                    if (draw.values[earlier] == draw.values[index]) seen = 1;
                end
                if (!seen) distinct++;
            end
        end
        return distinct * 100 / int'(draw.count);
    endfunction

    // IDLE
    task automatic test_idle();
        bit [31:0] status;
        write_register(REG_BASE_LO, 32'h0004_0000);
        write_register(REG_BASE_HI, 32'h0000_0001);
        write_register(REG_COUNT, 32'd4096);
        write_register(REG_CONFIG, 32'h0000_0101);
        write_register(REG_IRQ_ENABLE, STATUS_STICKY);
        expect_quiet = 1;
        gclk_cycles(64);
        $display("FIGURE idle_from_ns %0d", int'($floor($realtime)));
        gclk_cycles(4000);
        $display("FIGURE idle_to_ns %0d", int'($floor($realtime)));
        read_status(status);
        if (status != 0) fail($sformatf("STATUS %h with no draw", status));
        if (irq) fail("irq high with no draw");
        expect_quiet = 0;
        check_status("idle");
    endtask

    // FORMATS
    task automatic test_formats();
        vru_draw list[$];
        vru_draw draw;
        bit accepted;
        int counts[] = '{1, 7, 16, 17, 33, 100, 255, 517};
        bit [31:0] done_count;

        set_slave(75, 20, 80, 2, 20, 1);
        set_ready(0, 1, 80);
        set_ready(1, 1, 80);
        set_release(1, 60);
        write_register(REG_IRQ_ENABLE, STATUS_DONE | STATUS_REFUSED);

        // index types, unaligned starts, odd counts
        for (int kind = 0; kind < 3; kind++) begin
            int size = 1 << kind;
            foreach (counts[i]) begin
                int offset = size * stimulus.range(0, 32 / size - 1);
                bit restart = stimulus.chance(50);
                new_draw(draw, kind, counts[i], offset, restart);
                if (stimulus.chance(50)) fill(draw, PATTERN_MESH, 50);
                else fill(draw, PATTERN_POOL, 24, restart ? 10 : 0);
                load(draw);
                list.push_back(draw);
            end
            ring_all(list);
            list.delete();
            wait_idle();
            check_status($sformatf("type %0d", kind));
        end

        // all-ones values with restart enabled and disabled
        for (int kind = 0; kind < 3; kind++) begin
            for (int restart = 0; restart < 2; restart++) begin
                new_draw(draw, kind, 16 * stimulus.range(1, 6) + stimulus.range(0, 15), 0, restart[0]);
                fill(draw, PATTERN_POOL, 12, 25);
                load(draw);
                list.push_back(draw);
            end
        end
        new_draw(draw, 2, 64, 8, 1);
        fill(draw, PATTERN_POOL, 20, 0);
        foreach (draw.values[i]) if (i % 5 == 0) draw.values[i] = 32'hffff_ffff;
        foreach (draw.values[i]) if (i % 7 == 0) draw.values[i] = 32'h8000_0000 + i;
        load(draw);
        list.push_back(draw);
        ring_all(list);
        list.delete();
        wait_idle();
        check_status("restart");

        // last batch all restart lanes, with head on and off a multiple of 8
        for (int variant = 0; variant < 4; variant++) begin
            new_draw(draw, 1, 40 + 16 * (variant / 2), 2 * variant, 1);
            fill(draw, PATTERN_DISTINCT, variant % 2 ? 8 : 5, 0);
            load(draw);
            list.push_back(draw);
        end
        new_draw(draw, 0, 20, 3, 1);
        fill(draw, PATTERN_DISTINCT, 0, 0);
        load(draw);
        list.push_back(draw);
        ring_all(list);
        list.delete();
        wait_idle();
        check_status("restart batches");

        // 1 to 15 slot-taking lanes, then restart or padding lanes
        // Each service call costs the scheduler an iteration, and Verilator
        // stops after 100 in one time step, so a cycle passes per draw.
        for (int kind = 0; kind < 3; kind++) begin
            new_draw(draw, kind, 16 * 15 + stimulus.range(1, 15), 0, 1);
            fill(draw, PATTERN_RESTART_TAIL);
            load(draw);
            list.push_back(draw);
            for (int lanes = 1; lanes < 16; lanes++) begin
                new_draw(draw, kind, 16 * stimulus.range(0, 1) + lanes, 0, stimulus.chance(50));
                fill(draw, PATTERN_SCATTER, 16);
                load(draw);
                list.push_back(draw);
                gclk_cycles(1);
            end
        end
        ring_all(list);
        list.delete();
        wait_idle();
        check_status("lanes after the last slot-taking lane");

        // zero-count draws complete in turn
        mesh_draw(draw, 1, 8192, 45);
        ring(draw, accepted);
        new_draw(draw, 1, 0);
        ring(draw, accepted);
        new_draw(draw, 0, 0, 3);
        ring(draw, accepted);
        read_register(REG_DONE_COUNT, done_count);
        if (int'(done_count[15:0]) > done_possible)
            fail($sformatf("DONE_COUNT %0d ahead of the draws completed (%0d)", done_count[15:0], done_possible));
        mesh_draw(draw, 2, 50, 45, 4);
        ring(draw, accepted);
        new_draw(draw, 2, 0);
        ring(draw, accepted);
        wait_idle();
        check_status("zero count");
        new_draw(draw, 1, 0);
        ring(draw, accepted);
        wait_idle();
        check_status("zero count alone");

        // refused doorbells
        new_draw(draw, 1, 64, 1);
        list.push_back(draw);
        new_draw(draw, 2, 64, 2);
        list.push_back(draw);
        new_draw(draw, 2, 64, 3);
        list.push_back(draw);
        new_draw(draw, 2, 64, 1);
        list.push_back(draw);
        new_draw(draw, 3, 64, 0);
        list.push_back(draw);
        new_draw(draw, 3, 0, 0);
        list.push_back(draw);
        foreach (list[i]) begin
            ring(list[i], accepted);
            if (accepted) fail($sformatf("draw %0d with base %h and type %0d accepted", list[i].id, list[i].base, list[i].kind));
        end
        list.delete();
        mesh_draw(draw, 1, 300, 45);
        ring(draw, accepted);
        new_draw(draw, 1, 300, 1);
        ring(draw, accepted);
        mesh_draw(draw, 0, 300, 45, 1);
        ring(draw, accepted);
        wait_idle();
        check_status("refused");

        // boundaries and high addresses
        region_cursor = (region_cursor + 40'h1000) & ~40'hfff;
        region_cursor = region_cursor + 40'h1000 - 40'd64;
        mesh_draw(draw, 1, 200, 45, 26);
        list.push_back(draw);
        region_cursor = (region_cursor + 40'h200) & ~40'h1ff;
        region_cursor = region_cursor + 40'h200 - 40'd32;
        mesh_draw(draw, 0, 100, 50, 31);
        list.push_back(draw);
        region_cursor = 40'hff_ffff_e000;
        mesh_draw(draw, 2, 400, 45, 4);
        list.push_back(draw);
        mesh_draw(draw, 1, 1000, 45, 18);
        list.push_back(draw);
        ring_all(list);
        list.delete();
        wait_idle();
        check_status("boundaries");
        region_cursor = {1'b0, 7'(stimulus.next()), 20'(stimulus.next()), 12'h000};

        // values one byte short of all ones
        // The odd byte moves up one place per batch, so that over four batches
        // every byte of every lane is the odd one, at each start in a beat.
        for (int kind = 1; kind < 3; kind++) begin
            int size = 1 << kind;
            for (int offset = 0; offset < 32; offset += size) begin
                new_draw(draw, kind, 64, offset, 1);
                foreach (draw.values[i]) begin
                    draw.values[i] = draw.all_ones();
                    draw.values[i][8 * ((i / 16) % size) +: 8] = 8'(stimulus.range(0, 254));
                end
                load(draw);
                list.push_back(draw);
                gclk_cycles(1);
            end
        end
        ring_all(list);
        list.delete();
        wait_idle();
        check_status("values one byte short of all ones");

        // latency on in-order beats with nothing older waiting
        set_slave(100, 30, 30, 0, 0, 2);
        set_ready(0, 0);
        set_ready(1, 0);
        set_release(1, 1);
        measure_latency = 1;
        for (int kind = 0; kind < 3; kind++) begin
            beat_spacing = kind == 0 ? 2 : 1;
            mesh_draw(draw, kind, 2048 >> kind, 45);
            draw.measure = 1;
            ring(draw, accepted);
            wait_idle();
        end
        measure_latency = 0;
        wait_released();
        check_status("latency");
        report_latency("formats");
    endtask

    // ERRORS
    task automatic run_error_draw(vru_draw draw, string where);
        bit accepted;
        load(draw);
        ring(draw, accepted);
        wait_irq();
        wait_idle();
        check_status(where);
    endtask

    task automatic test_errors();
        vru_draw draw;
        vru_draw list[$];
        bit accepted;

        set_slave(85, 20, 80, 2, 10, 1);
        set_ready(0, 1, 85);
        set_ready(1, 1, 85);
        set_release(1, 40);
        write_register(REG_IRQ_ENABLE, STATUS_AXI_ERROR);

        new_draw(draw, 1, 2048);
        fill(draw, PATTERN_MESH, 45);
        draw.response[draw.first_beat()] = 2'b10;
        run_error_draw(draw, "error on the first beat");

        new_draw(draw, 1, 2048);
        fill(draw, PATTERN_MESH, 45);
        draw.response[draw.first_beat() + 50] = 2'b11;
        run_error_draw(draw, "error on a middle beat");

        new_draw(draw, 1, 2048, 6);
        fill(draw, PATTERN_MESH, 45);
        draw.response[draw.last_beat()] = 2'b10;
        run_error_draw(draw, "error on the last beat");

        // the failing burst returns after every later burst
        new_draw(draw, 1, 2048);
        fill(draw, PATTERN_MESH, 45);
        draw.response[draw.first_beat() + 47] = 2'b10;
        draw.deferred[draw.first_beat() + 47] = 1;
        run_error_draw(draw, "error burst returned last");

        new_draw(draw, 1, 2048, 2);
        fill(draw, PATTERN_MESH, 45);
        draw.response[draw.first_beat() + 30] = 2'b11;
        draw.deferred[draw.first_beat() + 30] = 1;
        draw.response[draw.first_beat() + 90] = 2'b10;
        run_error_draw(draw, "two errors, the earlier returned last");

        new_draw(draw, 0, 1000, 5);
        fill(draw, PATTERN_MESH, 50);
        draw.response[draw.first_beat()] = 2'b11;
        run_error_draw(draw, "8-bit error on the first beat");

        new_draw(draw, 2, 300, 12);
        fill(draw, PATTERN_MESH, 45);
        draw.response[draw.first_beat() + 20] = 2'b10;
        draw.deferred[draw.first_beat() + 20] = 1;
        run_error_draw(draw, "32-bit error burst returned last");

        new_draw(draw, 1, 10, 4);
        fill(draw, PATTERN_MESH, 60);
        draw.response[draw.first_beat()] = 2'b10;
        run_error_draw(draw, "single-beat draw");

        new_draw(draw, 1, 700, 0, 1);
        fill(draw, PATTERN_POOL, 30, 15);
        draw.response[draw.first_beat() + 17] = 2'b11;
        run_error_draw(draw, "error with restart lanes");

        // a failed draw between clean ones
        mesh_draw(draw, 1, 1500, 45);
        list.push_back(draw);
        new_draw(draw, 1, 1500, 10);
        fill(draw, PATTERN_MESH, 45);
        draw.response[draw.first_beat() + 40] = 2'b10;
        load(draw);
        list.push_back(draw);
        mesh_draw(draw, 0, 3000, 45);
        list.push_back(draw);
        ring_all(list);
        wait_idle();
        check_status("failed draw between clean draws");

        list.delete();
        mesh_draw(draw, 1, 1500, 45);
        list.push_back(draw);
        mesh_draw(draw, 2, 500, 45, 20);
        list.push_back(draw);
        ring_all(list);
        wait_idle();
        if (irq) fail("irq high after clean draws");
        check_status("clean draws after errors");

        // the second burst returns first, with SLVERR on its beat 3
        set_slave(100, 20, 30, 1, 0, 1);
        region_cursor = (region_cursor + 40'h1ff) & ~40'h1ff;
        new_draw(draw, 1, 512);
        fill(draw, PATTERN_MESH, 45);
        for (int beat = 0; beat < 16; beat++) draw.deferred[draw.first_beat() + beat] = 1;
        draw.response[draw.first_beat() + 19] = 2'b10;
        run_error_draw(draw, "second burst first, SLVERR on its beat 3");
        if (beat_handshake[draw.first_beat() + 31] > beat_handshake[draw.first_beat()])
            fail("the first burst did not return after the second");

        // seventeen failed draws, each followed by a clean one
        set_slave(90, 20, 60, 2, 10, 1);
        for (int i = 0; i < 17; i++) begin
            new_draw(draw, i % 3, 48 + 40 * i, 4 * (i % 4));
            fill(draw, PATTERN_MESH, 45);
            draw.response[draw.first_beat() + stimulus.range(0, int'(draw.last_beat() - draw.first_beat()))] =
                i % 2 ? 2'b11 : 2'b10;
            run_error_draw(draw, $sformatf("failed draw %0d of 17", i + 1));
            mesh_draw(draw, 1, 100, 45);
            ring(draw, accepted);
            wait_idle();
            check_status($sformatf("clean draw after failed draw %0d", i + 1));
        end

        // a failing beat in every reorder-buffer entry
        // Each draw is one burst of 16 beats that fails from beat d / 16 on.
        // IDs are issued in turn, so the failing beats cover every pair of ID
        // and beat, and every entry of the ring if entries are taken in turn.
        list.delete();
        for (int d = 0; d < 256; d++) begin
            new_draw(draw, d % 3, 512 >> (d % 3));
            fill(draw, PATTERN_MESH, 45);
            draw.response[draw.first_beat() + d / 16] = d % 2 ? 2'b11 : 2'b10;
            load(draw);
            list.push_back(draw);
            gclk_cycles(1);
        end
        ring_all(list);
        list.delete();
        wait_idle();
        check_status("a failing beat in every reorder-buffer entry");
    endtask

    // STALLS
    // Throughput after the stalls must come back to what the same mesh gave before them
    task automatic stall_phase(string where, int kind, int unsigned count, int draws_wanted, bit pa_side);
        vru_draw list[$];
        vru_draw draw;
        int rate_before;
        int rate_after;
        for (int i = 0; i < draws_wanted; i++) begin
            mesh_draw(draw, kind, count, pa_side ? 45 : 30);
            list.push_back(draw);
        end
        set_ready(0, 0);
        set_ready(1, 0);
        ring_all(list);
        if (pa_side) begin
            gclk_cycles(400);
            measure_rate(1000, rate_before);
            set_ready(1, 2, 100, 100, 400, 20, 200);
        end else begin
            set_ready(0, 2, 100, 100, 400, 50, 400);
        end
        gclk_cycles(2000);
        set_ready(0, 0);
        set_ready(1, 0);
        if (pa_side) begin
            gclk_cycles(300);
            measure_rate(1000, rate_after);
            $display("NOTE %s: %0d batches per 1,000 cycles before the stalls, %0d after", where, rate_before, rate_after);
            if (rate_after * 10 < rate_before * 9)
                fail($sformatf("%s: throughput stays at %0d batches per 1,000 cycles after the stalls, against %0d before",
                               where, rate_after, rate_before));
        end
        wait_idle();
        check_status(where);
    endtask

    task automatic test_stalls();
        vru_draw list[$];
        vru_draw draw;
        bit accepted;
        int rate;
        set_slave(100, 40, 40, 0, 0, 1);
        set_release(1, 4);
        stall_phase("pa_ready stalls, 16-bit", 1, 32768, 4, 1);
        stall_phase("pa_ready stalls, 8-bit", 0, 32768, 3, 1);
        stall_phase("vd_ready stalls, 16-bit", 1, 8192, 2, 0);

        // pa_ready low one cycle in 50 at full load
        set_release(1, 1);
        for (int i = 0; i < 3; i++) begin
            mesh_draw(draw, 1, 16384, 45);
            list.push_back(draw);
        end
        ring_all(list);
        list.delete();
        set_ready(1, 2, 100, 49, 49, 1, 1);
        gclk_cycles(400);
        measure_rate(2000, rate);
        $display("NOTE pa_ready low one cycle in 50: %0d batches per 1,000 cycles", rate);
        if (rate < 650)
            fail($sformatf("pa_ready low one cycle in 50: %0d batches per 1,000 cycles, at least 650 required", rate));
        wait_idle();
        set_ready(1, 0);
        wait_released();
        check_status("pa_ready low one cycle in 50");

        set_slave(90, 20, 60, 2, 10, 1);
        set_ready(0, 1, 50);
        set_ready(1, 1, 50);
        set_release(1, 100);
        for (int i = 0; i < 6; i++) begin
            mesh_draw(draw, i % 2 ? 1 : 0, 1000 + 16 * i, 45, i % 2 ? 2 : 3);
            list.push_back(draw);
        end
        ring_all(list);
        wait_idle();
        wait_released();
        check_status("random stalls");

        // pa_ready low for 400 cycles with the slave answering at once
        set_slave(100, 1, 1, 0, 0, 1);
        set_ready(0, 0);
        set_ready(1, 1, 0);
        set_release(1, 1);
        mesh_draw(draw, 1, 8192, 45);
        ring(draw, accepted);
        gclk_cycles(400);
        set_ready(1, 0);
        wait_idle();
        wait_released();
        check_status("pa_ready low for 400 cycles");

        // burst 0 held back until bursts 1 to 15 are done
        set_slave(100, 1, 1, 1, 0, 1);
        region_cursor = (region_cursor + 40'h1ff) & ~40'h1ff;
        new_draw(draw, 1, 4096);
        fill(draw, PATTERN_MESH, 45);
        for (int beat = 0; beat < 16; beat++) draw.deferred[draw.first_beat() + beat] = 1;
        load(draw);
        rready_expected = 1;
        ring(draw, accepted);
        wait_idle();
        if (rready_expected) fail("burst 0 was never returned");
        rready_expected = 0;
        if (beat_handshake[draw.first_beat()] < beat_handshake[draw.last_beat()])
            fail("burst 0 returned before the last burst");
        check_status("burst 0 returned last");

        test_backpressure();
    endtask

    // UNIQUE AND RESTART RUNS
    task automatic test_unique();
        vru_draw list[$];
        vru_draw draw;
        set_slave(100, 30, 50, 0, 0, 1);
        set_ready(0, 2, 100, 50, 300, 20, 200);
        set_ready(1, 1, 90);
        set_release(1, 20, 1);
        for (int i = 0; i < 3; i++) begin
            new_draw(draw, 1, 2048);
            fill(draw, PATTERN_UNIQUE);
            load(draw);
            list.push_back(draw);
        end
        new_draw(draw, 0, 1024, 7);
        fill(draw, PATTERN_UNIQUE);
        load(draw);
        list.push_back(draw);
        new_draw(draw, 2, 512, 4);
        fill(draw, PATTERN_UNIQUE);
        load(draw);
        list.push_back(draw);
        ring_all(list);
        list.delete();
        wait_idle();
        check_status("all unique");

        // three unique indices, then long runs of restart lanes
        for (int kind = 0; kind < 3; kind++) begin
            for (int variant = 0; variant < 2; variant++) begin
                new_draw(draw, kind, 16 + 16 * 150 + 9 * variant, 0, 1);
                for (int i = 0; i < int'(draw.count); i++) draw.values[i] = draw.all_ones();
                for (int lane = 0; lane < 16; lane++) draw.values[lane] = 32'(100 + 7 * variant + lane % 3);
                if (variant == 1) draw.values[16 * 80 + 5] = 32'd42;
                load(draw);
                list.push_back(draw);
            end
        end
        ring_all(list);
        list.delete();
        wait_idle();
        wait_released();
        check_status("restart runs");

        // head off a half row, so that batches complete two or three half
        // rows while dispatch reads are stalled and resumed. Draws that start
        // off a half row alternate with draws that start with 16 distinct
        // values, and each group starts from an empty list, so that the
        // batches come back to back.
        set_ready(1, 0);
        set_release(1, 4);
        for (int group = 0; group < 36; group++) begin
            int kind = group % 3;
            if (group % 2) set_ready(0, 0);
            else set_ready(0, 2, 100, 2, 40, 1, 12);
            for (int i = 0; i < 4; i++) begin
                int batches = stimulus.range(3, 6);
                int unsigned count = 16 * batches - (i == 3 ? stimulus.range(0, 7) : 0);
                new_draw(draw, kind, count, 0, stimulus.chance(50));
                fill(draw, PATTERN_SCATTER, i % 2 ? 16 : stimulus.range(1, 7));
                load(draw);
                list.push_back(draw);
            end
            ring_all(list);
            list.delete();
            wait_idle();
        end
        wait_released();
        check_status("head off a half row");
    endtask

    // BACK-PRESSURE
    task automatic pattern_phase(string where, int kind, int pattern, int unsigned count, int draws_wanted);
        vru_draw list[$];
        vru_draw draw;
        for (int i = 0; i < draws_wanted; i++) begin
            new_draw(draw, kind, count, i % 2 ? 0 : 5 << kind);
            fill(draw, pattern, 45);
            load(draw);
            list.push_back(draw);
        end
        ring_all(list);
        wait_idle();
        wait_released();
        check_status(where);
    endtask

    task automatic test_backpressure();
        int lows[] = '{1, 2, 3};
        int delays[] = '{0, 1, 3, 7};
        vru_draw draw;
        int falls;
        int rises;

        // vd_ready low for exactly 1, 2 and 3 cycles, for many, and every
        // second cycle, while the list pushes direct half rows and reads
        set_slave(100, 40, 40, 0, 0, 1);
        set_ready(1, 0);
        set_release(1, 1);
        foreach (lows[i]) begin
            set_ready(0, 2, 100, 3, 10, lows[i], lows[i]);
            pattern_phase($sformatf("vd_ready low %0d cycles, mesh", lows[i]), 1, PATTERN_MESH, 4096, 2);
            pattern_phase($sformatf("vd_ready low %0d cycles, all unique", lows[i]), 1, PATTERN_UNIQUE, 1024, 2);
        end
        set_ready(0, 2, 100, 20, 200, 60, 300);
        pattern_phase("vd_ready low many cycles", 1, PATTERN_MESH, 8192, 2);
        set_ready(0, 2, 100, 1, 1, 1, 1);
        pattern_phase("vd_ready every second cycle, mesh", 1, PATTERN_MESH, 4096, 2);
        pattern_phase("vd_ready every second cycle, all unique", 1, PATTERN_UNIQUE, 1024, 2);
        pattern_phase("vd_ready every second cycle, 8-bit", 0, PATTERN_MESH, 4096, 1);
        set_ready(0, 2, 100, 1, 1, 2, 2);
        pattern_phase("vd_ready one cycle in three", 1, PATTERN_MESH, 2048, 1);
        set_ready(0, 2, 100, 2, 2, 1, 1);
        pattern_phase("vd_ready two cycles in three", 1, PATTERN_MESH, 2048, 1);
        set_ready(0, 2, 100, 1, 3, 1, 3);
        pattern_phase("vd_ready in runs of 1 to 3, all unique", 2, PATTERN_UNIQUE, 1024, 2);

        // pa_ready low for exactly 1, 2 and 3 cycles and for many, with
        // vd_ready high and with vd_ready every second cycle
        foreach (lows[i]) begin
            set_ready(0, 0);
            set_ready(1, 2, 100, 3, 10, lows[i], lows[i]);
            pattern_phase($sformatf("pa_ready low %0d cycles", lows[i]), 1, PATTERN_MESH, 4096, 2);
            set_ready(0, 2, 100, 1, 1, 1, 1);
            pattern_phase($sformatf("pa_ready low %0d cycles, vd_ready every second cycle", lows[i]), 1,
                          PATTERN_MESH, 2048, 2);
        end
        set_ready(0, 2, 100, 1, 3, 1, 3);
        set_ready(1, 2, 100, 20, 200, 60, 300);
        pattern_phase("pa_ready low many cycles", 1, PATTERN_MESH, 8192, 2);
        set_ready(0, 0);
        set_ready(1, 0);

        // AR requests held for 0 to 7 cycles, with a slave that answers at once
        // so that the bursts are requested back to back
        foreach (delays[i]) begin
            arready_delay = delays[i];
            set_slave(100, 1, 3, 0, 0, 1);
            pattern_phase($sformatf("arready after %0d cycles", delays[i]), 1, PATTERN_MESH, 4096, 2);
            set_slave(100, 1, 3, 2, 0, 1);
            pattern_phase($sformatf("arready after %0d cycles, 8-bit, interleaved", delays[i]), 0,
                          PATTERN_MESH, 2048, 2);
        end
        arready_delay = 0;

        // R beats every second cycle, with gaps, and with rready paced
        falls = rready_falls_held;
        rises = rready_rises_taken;
        set_slave(100, 2, 20, 2, 0, 2);
        pattern_phase("rvalid every second cycle", 1, PATTERN_MESH, 4096, 2);
        set_slave(100, 1, 1, 2, 50, 1);
        pattern_phase("rvalid with random gaps, 8-bit", 0, PATTERN_MESH, 4096, 2);
        set_slave(100, 1, 1, 0, 0, 1);
        pattern_phase("8-bit beats at one a cycle", 0, PATTERN_MESH, 8192, 1);
        set_ready(1, 2, 100, 20, 60, 100, 200);
        pattern_phase("pa_ready stalls, slave at once", 1, PATTERN_MESH, 8192, 1);
        set_ready(1, 0);
        $display("NOTE rready fell %0d times with a beat shown, and %0d beats were taken as it rose",
                 rready_falls_held - falls, rready_rises_taken - rises);
        if (rready_falls_held == falls) fail("rready never fell with a beat shown");
        if (rready_rises_taken == rises) fail("no beat was taken in the first cycle of rready");

        // vd_ready, pa_ready and arready low through a gclk reset and for 1,
        // 2 or 40 cycles after it, with a doorbell from the first cycle on
        write_register(REG_IRQ_ENABLE, STATUS_STICKY);
        for (int round = 0; round < 3; round++) begin
            int hold = round == 0 ? 1 : round == 1 ? 2 : 40;
            set_slave(90, 20, 60, 2, 10, 1);
            set_ready(0, 1, 90);
            set_ready(1, 1, 90);
            set_release(1, 40);
            start_traffic(3, 2048);
            wait_batches(40);
            mesh_draw(draw, 1, 600, 45);
            stage_registers(draw);
            set_ready(0, 1, 0);
            set_ready(1, 1, 0);
            arready_hold = 1;
            apply_reset(1, 0, 40.0);
            fork
                begin
                    int low_cycles = hold;
                    @(posedge gclk);
                    gclk_cycles(low_cycles);
                    arready_hold = 0;
                    set_ready(0, 2, 100, 1, 1, 1, 1);
                    set_ready(1, 2, 100, 1, 2, 1, 2);
                end
            join_none
            @(posedge hclk);
            doorbell_after_greset(draw);
            wait_idle();
            wait_released();
            check_status($sformatf("ready low %0d cycles after a gclk reset", hold));
        end
        set_ready(0, 0);
        set_ready(1, 0);
    endtask

    // WINDOW
    task automatic short_draw(output vru_draw draw, input int unsigned count, input int last_distinct);
        new_draw(draw, 1, count);
        fill(draw, PATTERN_DISTINCT, stimulus.range(1, 16), last_distinct);
        load(draw);
    endtask

    function automatic bit offsets_covered();
        foreach (near_full_offsets[i]) begin
            if (near_full_offsets[i] == 0) return 0;
        end
        return 1;
    endfunction

    // Holds releases until the unit stops for credit, checks that it filled the
    // window, then frees a few batches at a time for the given number of stops.

    task automatic fill_window(string where, int stops, bit cover_offsets = 0);
        vru_draw draw;
        bit accepted;
        int start = probes_done;
        int rings = 0;
        release_gate = 1;
        release_budget = 0;
        probe_level = WINDOW_SLOTS;
        probe_reported = 0;
        probe_armed = 1;
        while (probes_done - start < stops || (cover_offsets && !offsets_covered() && probes_done - start < 4 * stops)) begin
            int batches = stimulus.range(1, 5);
            int unsigned count = 16 * (batches - 1) + stimulus.range(1, 16);
            short_draw(draw, count, stimulus.range(1, 16));
            ring(draw, accepted);
            rings++;
            if (rings > 4000) give_up($sformatf("%s: window never filled", where));
        end
        probe_armed = 0;
        release_gate = 0;
        $display("NOTE %s: %0d stops at a full window, the lowest at %0d slots", where, probes_done - start, probe_level);
        wait_idle();
        wait_released();
    endtask

    task automatic wait_pa_quiet(longint start, int quiet, string where);
        int waits = 0;
        while (pa_accepted == start || cycle - last_pa_cycle < quiet) begin
            @(posedge gclk);
            waits++;
            if (waits > 40000) give_up($sformatf("%s: pa_* never went quiet", where));
        end
    endtask

    // With the window empty, 62 batches of 16 slots leave room for a 24-slot
    // reservation and 63 don't, so the unit must stop at exactly 63.
    localparam int FULL_BATCHES = 63;

    // Prompt releases move tail past vertices that vd_* has not taken, so
    // only the bound against the list stops the unit.
    task automatic list_credit_case();
        vru_draw draw;
        bit accepted;
        longint pa_start = pa_accepted;
        longint vd_start = vd_accepted;
        set_slave(100, 20, 40, 0, 0, 1);
        set_ready(1, 0);
        set_release(1, 1);
        new_draw(draw, 1, 1280);
        foreach (draw.values[i]) draw.values[i] = i;
        load(draw);
        ring(draw, accepted);
        wait_pa_quiet(pa_start, 200, "list credit");
        $display("NOTE list credit: %0d batches taken with vd_ready low", pa_accepted - pa_start);
        // The dispatch registers take two half rows off the list, so the
        // bound against the list admits up to 1,040 slots, or 65 batches.
        if (pa_accepted - pa_start < FULL_BATCHES || pa_accepted - pa_start > LIST_SLOTS / 16)
            fail($sformatf("list credit: %0d batches taken with vd_ready low from reset, expected %0d to %0d",
                           pa_accepted - pa_start, FULL_BATCHES, LIST_SLOTS / 16));
        if (vd_accepted != vd_start) fail("list credit: vd beat taken with vd_ready low");
        set_ready(0, 0);
        wait_idle();
        wait_released();
        if (vd_accepted - vd_start != 160 || pa_accepted - pa_start != 80)
            fail($sformatf("list credit: %0d vd and %0d pa beats, expected 160 and 80", vd_accepted - vd_start,
                           pa_accepted - pa_start));
        check_status("list credit");
    endtask

    // Batches of restart lanes take no slot, so only the limit of 256
    // batches stops the unit. Then an empty window must take 63 batches.
    task automatic batch_limit_case();
        vru_draw first;
        vru_draw second;
        vru_draw probe;
        bit accepted;
        longint pa_start = pa_accepted;
        set_slave(100, 20, 40, 0, 0, 1);
        set_ready(0, 0);
        set_ready(1, 0);
        set_release(1, 1);
        release_gate = 1;
        release_budget = 0;
        new_draw(first, 2, 16, 0, 1);
        foreach (first.values[i]) first.values[i] = i;
        load(first);
        new_draw(second, 2, 16 * 300, 0, 1);
        foreach (second.values[i]) second.values[i] = 32'hffff_ffff;
        load(second);
        ring(first, accepted);
        ring(second, accepted);
        wait_pa_quiet(pa_start, 300, "batch limit");
        $display("NOTE batch limit: %0d batches taken with releases withheld", pa_accepted - pa_start);
        if (pa_accepted - pa_start != 256)
            fail($sformatf("batch limit: %0d batches taken with releases withheld, expected 256", pa_accepted - pa_start));
        release_gate = 0;
        wait_idle();
        wait_released();
        gclk_cycles(50);

        // window-empty probe
        release_gate = 1;
        pa_start = pa_accepted;
        new_draw(probe, 1, 1040);
        fill(probe, PATTERN_SCATTER, 16);
        load(probe);
        ring(probe, accepted);
        wait_pa_quiet(pa_start, 300, "empty window");
        if (pa_accepted - pa_start != FULL_BATCHES)
            fail($sformatf("empty window: %0d batches taken with releases withheld, expected %0d",
                           pa_accepted - pa_start, FULL_BATCHES));
        release_gate = 0;
        wait_idle();
        wait_released();
        check_status("batch limit");
    endtask

    task automatic test_window();
        vru_draw list[$];
        vru_draw draw;
        bit accepted;
        list_credit_case();
        batch_limit_case();
        set_slave(100, 20, 40, 2, 0, 1);
        set_ready(0, 0);
        set_ready(1, 0);
        set_release(1, 30);

        // full window, draws ending at every head offset
        fill_window("full window", 40, 1);
        foreach (near_full_offsets[i]) begin
            if (near_full_offsets[i] == 0) fail($sformatf("no draw ended at head offset %0d with the window full", i));
        end
        check_status("full window");

        // releases long after the last draw
        set_release(2500, 3500);
        for (int i = 0; i < 12; i++) begin
            short_draw(draw, 16 * (i % 3) + 1 + i, 1 + i % 16);
            list.push_back(draw);
        end
        ring_all(list);
        list.delete();
        wait_idle();
        gclk_cycles(400);
        wait_released();
        gclk_cycles(400);
        set_release(1, 30);
        fill_window("after late releases", 4);
        check_status("late releases");

        // single-batch and odd-batch draws with gaps longer than the release delay
        set_release(20, 80);
        for (int i = 0; i < 16; i++) begin
            int unsigned count = i % 2 ? 16 * 2 + 1 + i : 1 + i;
            short_draw(draw, count, stimulus.range(1, 16));
            ring(draw, accepted);
            gclk_cycles(200);
        end
        wait_idle();
        wait_released();
        set_release(1, 30);
        fill_window("after separated draws", 4);
        check_status("separated draws");

        // last batch all restart lanes
        for (int variant = 0; variant < 6; variant++) begin
            new_draw(draw, 1, 16 * (1 + variant % 3) + 1 + variant, 0, 1);
            fill(draw, PATTERN_DISTINCT, variant < 3 ? 8 : 3, 0);
            load(draw);
            list.push_back(draw);
        end
        ring_all(list);
        list.delete();
        wait_idle();
        wait_released();

        // pulses with nothing to release are ignored
        gclk_cycles(200);
        extra_pulses = 6;
        gclk_cycles(100);
        if (extra_pulses != 0) fail("extra release pulses were not sent");
        fill_window("after stray pulses", 4);
        check_status("stray pulses");
    endtask

    // RESETS
    task automatic start_traffic(int draws_wanted, int unsigned count);
        vru_draw list[$];
        vru_draw draw;
        for (int i = 0; i < draws_wanted; i++) begin
            mesh_draw(draw, i % 3, count >> (i % 3), 45, 0);
            list.push_back(draw);
        end
        ring_all(list);
    endtask

    task automatic wait_batches(int batches);
        longint target = pa_accepted + batches;
        int waits = 0;
        while (pa_accepted < target) begin
            @(posedge gclk);
            waits++;
            if (waits > 100000) give_up("timed out waiting for traffic");
        end
    endtask

    // Waits for the streams to drain after an hclk reset. A draw that was
    // queued and has shown no burst by then was discarded.
    task automatic settle_orphans_sequence();
        int waits = 0;
        hclk_cycles(100);
        forever begin
            bit busy = model.vd_expect.size() > 0 || model.pa_expect.size() > 0 || bursts.size() > 0 ||
                       (current != null && current_next_beat <= current.last_beat());
            if (!busy && orphans.size() == 0) break;
            if (!busy && cycle - last_address_cycle > 800) break;
            hclk_cycles(8);
            waits++;
            if (waits > 20000) give_up("timed out draining draws taken before the hclk reset");
        end
        while (pending.size() > 0 && pending[0].maybe) begin
            drop_outstanding(pending[0].id);
            void'(pending.pop_front());
        end
        if (orphans.size() > 0) fail($sformatf("draw %0d was taken before the hclk reset and never completed", orphans[0]));
        orphans.delete();
    endtask

    // Rings the same draw back to back from the end of a gclk reset until one
    // is taken. Each answer is judged by its edge after the reset.
    task automatic doorbell_after_greset(vru_draw draw);
        int errors_seen = 0;
        bit accepted = 0;
        for (int attempt = 0; attempt < 16 && !accepted; attempt++) begin
            add_op(1, REG_DOORBELL, 32'h1);
            ahb_run();
            judge_doorbell(draw, ahb_results[0], accepted);
            if (!accepted) errors_seen++;
        end
        if (!accepted) fail("16 doorbells refused after the gclk reset ended");
        $display("NOTE doorbell refused %0d times after the gclk reset ended", errors_seen);
    endtask

    task automatic stage_registers(vru_draw draw);
        write_register(REG_BASE_LO, draw.base[31:0]);
        write_register(REG_BASE_HI, {24'd0, draw.base[39:32]});
        write_register(REG_COUNT, draw.count);
        write_register(REG_CONFIG, {23'd0, draw.restart_enable, 6'd0, 2'(draw.kind)});
        shadow_valid = 0;
    endtask

    task automatic test_resets();
        vru_draw draw;
        bit [31:0] status;
        bit [31:0] data;
        bit accepted;

        set_slave(90, 20, 60, 2, 10, 1);
        set_ready(0, 1, 90);
        set_ready(1, 1, 90);
        set_release(1, 40);
        write_register(REG_IRQ_ENABLE, STATUS_STICKY);

        // gclk reset alone in mid-traffic, then doorbells from the first cycle after it
        start_traffic(4, 4096);
        wait_batches(60);
        mesh_draw(draw, 1, 500, 45);
        stage_registers(draw);
        apply_reset(1, 0, 40.0);
        @(posedge hclk);
        extra_pulses = 2;
        doorbell_after_greset(draw);
        wait_idle();
        check_status("gclk reset in traffic");

        // hclk reset alone in mid-traffic, the running draw completing
        start_traffic(3, 8192);
        wait_batches(40);
        @(posedge hclk);
        #0.7;
        begin_hreset();
        hclk_cycles(4);
        add_op(1, REG_COUNT, 32'h00ab_cdef);
        ahb_run();
        hclk_cycles(2);
        #0.9;
        end_hreset();
        add_op(1, REG_BASE_LO, 32'h1357_9bdf);
        add_op(0, REG_BASE_LO, 0);
        add_op(0, REG_STATUS, 0);
        add_op(0, REG_COUNT, 0);
        ahb_run_now();
        if (ahb_results[0].error || ahb_results[1].data != 32'h1357_9bdf)
            fail($sformatf("first transfer after the hclk reset not taken: BASE_LO reads %h", ahb_results[1].data));
        if (ahb_results[2].data[0]) fail("BUSY set after an hclk reset, with only draws taken before it");
        if (ahb_results[2].data[10:8] != 0) fail("QUEUED not zero after an hclk reset");
        if (ahb_results[3].data != 0) fail($sformatf("COUNT reads %h after an hclk reset", ahb_results[3].data));
        settle_orphans();
        write_register(REG_IRQ_ENABLE, STATUS_STICKY);
        check_status("hclk reset in traffic");
        mesh_draw(draw, 1, 777, 45, 6);
        ring(draw, accepted);
        wait_idle();
        check_status("draw after the hclk reset");

        // hclk reset with the fetch unit held, so that QUEUED is exact
        arready_hold = 1;
        begin
            int queued;
            int started = started_total;
            start_traffic(4, 1024);
            hclk_cycles(40);
            read_status(status);
            queued = int'(status[10:8]);
            apply_reset(0, 1, 24.0);
            arready_hold = 0;
            settle_orphans();
            $display("NOTE hclk reset with %0d of 4 draws queued, %0d ran", queued, started_total - started);
            if (started_total - started != 4 - queued)
                fail($sformatf("%0d of 4 draws ran after an hclk reset with QUEUED at %0d", started_total - started, queued));
        end
        write_register(REG_IRQ_ENABLE, STATUS_STICKY);
        check_status("hclk reset with the fetch unit held");

        // both resets at their minimum length, from random points in traffic
        for (int round = 0; round < 3; round++) begin
            start_traffic(3, 2048);
            wait_batches(stimulus.range(1, 80));
            apply_reset(1, 1, 20.0, 3000);
            hclk_cycles(2);
            settle_orphans();
            write_register(REG_IRQ_ENABLE, STATUS_STICKY);
            expect_cancelled = 0;
            check_status($sformatf("both resets, round %0d", round));
            mesh_draw(draw, round, 300, 45);
            ring(draw, accepted);
            wait_idle();
            check_status($sformatf("draw after both resets, round %0d", round));
        end

        // each reset alone at its minimum length
        start_traffic(3, 2048);
        wait_batches(30);
        apply_reset(1, 0, 20.0, 3000);
        hclk_cycles(12);
        wait_idle();
        check_status("gclk reset at minimum length");
        start_traffic(3, 2048);
        wait_batches(30);
        apply_reset(0, 1, 20.0, 3000);
        add_op(1, REG_IRQ_ENABLE, STATUS_STICKY);
        add_op(0, REG_IRQ_ENABLE, 0);
        ahb_run_now();
        irq_enable_shadow = ahb_results[1].data & STATUS_STICKY;
        if (ahb_results[1].data != STATUS_STICKY) fail("first transfer after a minimum hclk reset not taken");
        settle_orphans();
        check_status("hclk reset at minimum length");

        // a gclk reset in each cycle of a doorbell's transfer between the clocks
        for (int delay = 0; delay < 12; delay++) begin
            mesh_draw(draw, 1, 64, 45);
            ring(draw, accepted);
            repeat (delay) @(posedge gclk);
            apply_reset(1, 0, 20.0, 0);
            hclk_cycles(12);
            wait_idle();
            check_status($sformatf("gclk reset %0d cycles after a doorbell", delay));
        end
        mesh_draw(draw, 1, 400, 45);
        ring(draw, accepted);
        wait_idle();
        check_status("draw after the doorbell resets");

        // an hclk reset in each cycle of the transfer, with and without a draw running
        for (int delay = 0; delay < 8; delay++) begin
            if (delay % 2) start_traffic(1, 3000);
            mesh_draw(draw, 1, 64, 45);
            ring(draw, accepted);
            repeat (delay) @(posedge hclk);
            apply_reset(0, 1, 20.0, 0);
            hclk_cycles(2);
            settle_orphans();
            write_register(REG_IRQ_ENABLE, STATUS_STICKY);
            check_status($sformatf("hclk reset %0d cycles after a doorbell", delay));
        end
        mesh_draw(draw, 0, 400, 45);
        ring(draw, accepted);
        wait_idle();
        check_status("draw after the hclk doorbell resets");

        // gclk reset with 16 bursts open, one of them part returned
        set_slave(100, 60, 120, 2, 0, 1);
        mesh_draw(draw, 1, 8192, 45);
        ring(draw, accepted);
        begin
            int waits = 0;
            while (!(bursts.size() == 16 && part_returned())) begin
                @(posedge gclk);
                waits++;
                if (waits > 20000) give_up("16 bursts never open with one part returned");
            end
        end
        apply_reset(1, 0, 20.0, 0);
        hclk_cycles(16);
        set_slave(90, 20, 60, 2, 10, 1);
        mesh_draw(draw, 1, 3000, 45);
        ring(draw, accepted);
        wait_idle();
        check_status("gclk reset with 16 bursts open");

        // gclk reset with most of a draw still to request
        // The draw holds 128 bursts, far more than the fetch unit could step
        // through in the 22 gclk cycles of a minimum reset, so draw state that
        // survives the reset would still have requests to make after it.
        set_slave(100, 20, 60, 2, 0, 1);
        mesh_draw(draw, 1, 32768, 45);
        begin
            int first_serial = burst_serial;
            int waits = 0;
            ring(draw, accepted);
            while (burst_serial - first_serial < 4) begin
                @(posedge gclk);
                waits++;
                if (waits > 20000) give_up("the first four bursts of a 64 KB draw never requested");
            end
            arready_hold = 1;
            gclk_cycles(20);
            if (!m_axi_arvalid) fail("no AR request waiting with the draw stalled on arready");
            $display("NOTE gclk reset with %0d of %0d beats of draw %0d requested", current_next_beat - draw.first_beat(),
                     draw.last_beat() - draw.first_beat() + 1, draw.id);
        end
        apply_reset(1, 0, 20.0);
        arready_hold = 0;
        requests_barred = 1;
        hclk_cycles(100);
        mesh_draw(draw, 1, 3000, 45);
        stage_registers(draw);
        requests_barred = 0;
        add_op(1, REG_DOORBELL, 32'h1);
        ahb_run();
        judge_doorbell(draw, ahb_results[0], accepted);
        if (!accepted) fail("doorbell refused 100 hclk cycles after a gclk reset");
        wait_idle();
        check_status("gclk reset with bursts left to request");

        hreset_transfers();
        greset_completion();
    endtask

    // FIRST TRANSFERS AFTER HRST_N
    // hrst_n low over exactly eight hclk edges, falling 5 ps to the release
    // delay after an edge so that the pulse is never under 20 ns
    task automatic hreset_pulse(output realtime release_time);
        int release_ps = stimulus.range(20, 300);
        int fall_ps = stimulus.range(5, release_ps);
        @(posedge hclk);
        #(fall_ps / 1000.0);
        begin_hreset();
        hclk_cycles(8);
        #(release_ps / 1000.0);
        hrst_n = 1;
        release_time = $realtime;
    endtask

    function automatic vru_draw reset_value_draw();
        vru_draw draw = new(next_draw_id, 40'd0, 0, 0, 0);
        draws[next_draw_id] = draw;
        next_draw_id++;
        return draw;
    endfunction

    task automatic hreset_transfers();
        realtime   release_time;
        vru_draw   draw;
        bit        accepted;
        int        edge_seen;

        set_slave(100, 20, 40, 0, 0, 1);
        set_ready(0, 0);
        set_ready(1, 0);
        set_release(1, 1);

        // a write and a read of IRQ_ENABLE from the first, second and third edge
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
            hreset_pulse(release_time);
            if (edge_number == 3) hclk_cycles(1);
            add_op(1, REG_IRQ_ENABLE, STATUS_STICKY);
            add_op(0, REG_IRQ_ENABLE, 0);
            if (edge_number == 1) begin
                ahb_run_now();
            end else begin
                foreach (ahb_ops[i]) ahb_ops[i].okay_waits = HRESET_WAITS;
                ahb_run();
            end
            edge_seen = hclk_edges_between(release_time, ahb_results[0].address_time);
            if (edge_seen != edge_number) give_up($sformatf("write placed at hclk edge %0d after hrst_n rose, not %0d",
                                                            edge_seen, edge_number));
            $display("NOTE hrst_n released %0d ps after an hclk edge, write at edge %0d: hresp %0d after %0d wait states, IRQ_ENABLE reads %h",
                     since_edge_ps(release_time), edge_number, ahb_results[0].error, ahb_results[0].waits,
                     ahb_results[1].data);
            if (ahb_results[0].error || ahb_results[1].error)
                fail($sformatf("transfer at hclk edge %0d after hrst_n rose answered ERROR", edge_number));
            if (ahb_results[1].data != STATUS_STICKY)
                fail($sformatf("write of IRQ_ENABLE at hclk edge %0d after hrst_n rose was ignored: it reads %h, expected %h",
                               edge_number, ahb_results[1].data, STATUS_STICKY));
            irq_enable_shadow = ahb_results[1].data & STATUS_STICKY;
            check_status($sformatf("IRQ_ENABLE written at hclk edge %0d after hrst_n", edge_number));
        end

        // a doorbell at the first edge, of the empty draw that the reset values describe
        draw = reset_value_draw();
        hreset_pulse(release_time);
        add_op(1, REG_DOORBELL, stimulus.next());
        ahb_run_now();
        if (ahb_results[0].error) fail("doorbell at the first hclk edge after hrst_n rose answered ERROR");
        judge_doorbell(draw, ahb_results[0], accepted);
        wait_idle();
        check_status("doorbell at the first hclk edge after hrst_n");

        // a draw written from the first edge on, its doorbell right behind
        mesh_draw(draw, 1, 40, 45, 6);
        hreset_pulse(release_time);
        add_op(1, REG_COUNT, draw.count);
        add_op(1, REG_BASE_LO, draw.base[31:0]);
        add_op(1, REG_BASE_HI, {24'd0, draw.base[39:32]});
        add_op(1, REG_CONFIG, {23'd0, draw.restart_enable, 6'd0, 2'(draw.kind)});
        add_op(1, REG_DOORBELL, stimulus.next());
        ahb_run_now();
        for (int i = 0; i < 4; i++) begin
            if (ahb_results[i].error) fail($sformatf("draw register write %0d after hrst_n rose answered ERROR", i + 1));
        end
        judge_doorbell(draw, ahb_results[4], accepted);
        wait_idle();
        if (pending.size() > 0) begin
            fail($sformatf("draw %0d, written from the first hclk edge after hrst_n, was never fetched", pending[0].id));
            pending.delete();
        end
        check_status("draw written from the first hclk edge after hrst_n");

        // a draw completing while the hclk logic is in reset
        begin
            realtime fall_time;
            int      waits = 0;
            new_draw(draw, 1, 12, 4);
            fill(draw, PATTERN_MESH, 50);
            load(draw);
            set_ready(1, 1, 0);
            ring(draw, accepted);
            while (!(pa_shown && model.vd_expect.size() == 0)) begin
                @(posedge gclk);
                waits++;
                if (waits > 5000) give_up($sformatf("draw %0d never showed its batch on pa_*", draw.id));
            end
            @(posedge hclk);
            #(stimulus.range(5, 300) / 1000.0);
            begin_hreset();
            fall_time = $realtime;
            #(HRESET_ENTRY_NS + stimulus.range(0, 6000) / 1000.0);
            pa_ready_pulse = 1;
            waits = 0;
            do begin
                @(posedge gclk);
                waits++;
                if (waits > 8) give_up("pa_ready pulse gave no handshake");
            end while (!(pa_valid && pa_ready));
            $display("NOTE draw %0d completed %0.3f ns after hrst_n fell", draw.id, $realtime - fall_time);
            if ($realtime < fall_time + 24.0) #(fall_time + 24.0 - $realtime);
            end_hreset();
            set_ready(1, 0);
            settle_orphans();
            write_register(REG_IRQ_ENABLE, STATUS_DONE);
            check_status("draw completed while the hclk logic was in reset");
        end
    endtask

    // COMPLETION JUST BEFORE GRST_N
    // A one-batch draw waits on pa_ready, which rises for one cycle, and
    // grst_n falls 0.1 to 11 ns after that handshake. The completion must
    // reach DONE_COUNT and STATUS whatever the gap.
    task automatic greset_completion();
        real offsets[] = '{0.1, 0.3, 0.6, 0.85, 0.95, 1.2, 1.7, 1.85, 2.2, 2.6, 2.75, 3.3, 4.2, 5.0, 6.0, 7.0, 8.0,
                           9.0, 10.0, 11.0};
        int lost = 0;

        set_slave(100, 20, 30, 0, 0, 1);
        set_ready(0, 0);
        set_release(1, 1);
        write_register(REG_IRQ_ENABLE, STATUS_STICKY);

        foreach (offsets[i]) begin
            vru_draw   draw;
            bit        accepted;
            int        kind = i % 3;
            bit        failed = i % 9 == 4;
            bit [31:0] count_before;
            bit [31:0] count_after;
            bit [31:0] status;
            realtime   handshake;
            int        waits = 0;
            string     where;
            string     error_note = "";

            new_draw(draw, kind, stimulus.range(1, BATCH), (1 << kind) * stimulus.range(0, (32 >> kind) - 1),
                     stimulus.chance(50));
            fill(draw, PATTERN_MESH, 50);
            if (failed) begin
                draw.response[draw.first_beat()] = 2'b10;
                error_note = ", AXI error";
            end
            load(draw);
            set_ready(1, 1, 0);
            ring(draw, accepted);
            read_register(REG_DONE_COUNT, count_before);

            while (!(pa_shown && model.vd_expect.size() == 0)) begin
                @(posedge gclk);
                waits++;
                if (waits > 5000) give_up($sformatf("draw %0d never showed its batch on pa_*", draw.id));
            end
            gclk_cycles(stimulus.range(1, 8));
            pa_ready_pulse = 1;
            waits = 0;
            do begin
                @(posedge gclk);
                waits++;
                if (waits > 8) give_up("pa_ready pulse gave no handshake");
            end while (!(pa_valid && pa_ready));
            handshake = $realtime;
            #(offsets[i]);
            apply_reset(1, 0, 20.0, 0);
            hclk_cycles(12);

            read_status(status);
            read_register(REG_DONE_COUNT, count_after);
            where = $sformatf("completion %0.3f ns before grst_n fell (type %0d%s, %0d ps after an hclk edge)",
                              greset_fall_time - handshake, kind, error_note, since_edge_ps(handshake));
            $display("NOTE %s: DONE_COUNT %0d to %0d, STATUS %h", where, count_before[15:0], count_after[15:0], status);
            if (count_after[15:0] != count_before[15:0] + 16'd1) lost++;
            if (count_after[15:0] != count_before[15:0] + 16'd1 || !status[1] || status[2] != failed || status[0] ||
                status[10:8] != 0)
                fail($sformatf("%s: DONE_COUNT %0d (expected %0d), DONE %0d, AXI_ERROR %0d (expected %0d), STATUS %h",
                               where, count_after[15:0], count_before[15:0] + 16'd1, status[1], status[2], failed, status));

            // Carry on from what was read, so that a lost completion fails only its own point
            done_possible = int'(count_after[15:0]);
            done_uncertain = 0;
            write_register(REG_STATUS, STATUS_STICKY);
            expect_done = 0;
            expect_axi_error = 0;
            expect_refused = 0;
            expect_cancelled = 0;
        end
        set_ready(1, 0);
        $display("NOTE %0d of %0d completions before grst_n lost", lost, offsets.size());
        check_status("completions before grst_n");

        held_completion();
    endtask

    // COMPLETION HELD BY HRST_N, THEN GRST_N
    // A one-batch draw waits on pa_ready while hrst_n is low for 30 ns. The
    // handshake comes 10.0 to 10.9 ns after the fall, with the hclk logic in
    // reset, and grst_n falls 0.1 to 25 ns after the handshake, from well
    // before hrst_n rises to a few ns after. The hclk reset clears
    // DONE_COUNT, which then reads 1 if the held completion is counted and 0
    // if the gclk reset gives it up.
    localparam int HELD_CLEARED = 0;
    localparam int HELD_COUNTED = 1;
    localparam int HELD_EITHER = 2;

    // The gclk side sees hrst_n rise at the second gclk edge after the first
    // hclk edge after the rise, and the held completion is counted if that
    // edge is no later than the fifth gclk edge after grst_n falls. An hclk
    // edge within 3 ps of a gclk edge leaves the order to the simulator, so
    // either outcome passes there.
    function automatic int held_outcome(realtime hrst_rise, realtime grst_fall, output int seen_edge);
        longint gclk_first = gclk_low_ps;
        longint gclk_period = gclk_low_ps + gclk_high_ps;
        longint hclk_first = hclk_phase_ps + 1250;
        longint release_edge = hclk_first + 2500 * edges_upto(time_ps(hrst_rise), hclk_first, 2500);
        longint fifth = edges_upto(time_ps(grst_fall), gclk_first, gclk_period) + 4;
        longint seen_early = edges_upto(release_edge - 3, gclk_first, gclk_period) + 1;
        longint seen_late = edges_upto(release_edge + 3, gclk_first, gclk_period) + 1;
        seen_edge = int'(seen_late - fifth) + 5;
        if (seen_late <= fifth) return HELD_COUNTED;
        if (seen_early > fifth) return HELD_CLEARED;
        return HELD_EITHER;
    endfunction

    task automatic held_completion();
        real offsets[] = '{0.1, 0.4, 0.9, 1.5, 2.3, 3.2, 4.4, 5.6, 7.0, 8.5, 10.0, 11.6, 13.2, 14.8, 16.3, 17.5, 18.6,
                           19.2, 19.8, 20.4, 21.0, 21.6, 22.2, 22.8, 23.4, 24.0, 25.0};
        int counted = 0;
        int cleared = 0;
        int expect_counted = 0;
        int expect_cleared = 0;

        set_slave(100, 20, 30, 0, 0, 1);
        set_ready(0, 0);
        set_release(1, 1);

        foreach (offsets[i]) begin
            vru_draw   draw;
            bit        accepted;
            int        kind = i % 3;
            bit        failed = i % 4 == 1;
            bit [31:0] count_before;
            bit [31:0] count_after;
            bit [31:0] status;
            realtime   fall_time;
            realtime   handshake;
            int        waits = 0;
            int        outcome;
            int        seen_edge;
            bit        is_counted;
            string     where;
            string     error_note = "";

            read_register(REG_DONE_COUNT, count_before);
            new_draw(draw, kind, stimulus.range(1, BATCH), (1 << kind) * stimulus.range(0, (32 >> kind) - 1),
                     stimulus.chance(50));
            fill(draw, PATTERN_MESH, 50);
            if (failed) begin
                draw.response[draw.first_beat()] = 2'b10;
                error_note = ", AXI error";
            end
            load(draw);
            set_ready(1, 1, 0);
            ring(draw, accepted);
            while (!(pa_shown && model.vd_expect.size() == 0)) begin
                @(posedge gclk);
                waits++;
                if (waits > 5000) give_up($sformatf("draw %0d never showed its batch on pa_*", draw.id));
            end

            #(stimulus.range(0, 2500) / 1000.0);
            clear_of_edges();
            begin_hreset();
            fall_time = $realtime;
            fork
                begin
                    #(30.0);
                    end_hreset();
                end
                begin
                    // pa_ready rises in the last gclk cycle before 10 ns, so
                    // that the handshake comes after the time in which a
                    // completion may or may not survive the hclk reset
                    #(HRESET_ENTRY_NS - period_ns + 0.01);
                    pa_ready_pulse = 1;
                    waits = 0;
                    do begin
                        @(posedge gclk);
                        waits++;
                        if (waits > 8) give_up("pa_ready pulse gave no handshake");
                    end while (!(pa_valid && pa_ready));
                    handshake = $realtime;
                    #(offsets[i]);
                    clear_of_edges();
                    begin_greset();
                    #(20.0);
                    end_greset();
                end
            join
            hclk_cycles(12);

            read_status(status);
            read_register(REG_DONE_COUNT, count_after);
            outcome = held_outcome(hreset_rise_time, greset_fall_time, seen_edge);
            is_counted = count_after[15:0] == 16'd1;
            where = $sformatf("completion %0.3f ns after hrst_n fell and %0.3f ns before grst_n fell, %0.3f ns %s hrst_n rose (type %0d%s)",
                              handshake - fall_time, greset_fall_time - handshake,
                              greset_fall_time < hreset_rise_time ? hreset_rise_time - greset_fall_time
                                                                  : greset_fall_time - hreset_rise_time,
                              greset_fall_time < hreset_rise_time ? "before" : "after", kind, error_note);
            $display("NOTE %s: hrst_n rise seen at gclk edge %0d after grst_n fell, DONE_COUNT %0d to %0d, STATUS %h",
                     where, seen_edge, count_before[15:0], count_after[15:0], status);
            if (is_counted) counted++;
            else cleared++;
            if (outcome == HELD_COUNTED) expect_counted++;
            if (outcome == HELD_CLEARED) expect_cleared++;
            if (outcome != HELD_EITHER && is_counted != (outcome == HELD_COUNTED))
                fail($sformatf("%s: DONE_COUNT %0d, expected %0d, with hrst_n rising seen at gclk edge %0d after grst_n fell",
                               where, count_after[15:0], outcome, seen_edge));
            if (count_after[15:0] > 16'd1 || status[1] != is_counted || status[2] != (is_counted && failed) || status[3] ||
                status[0] || status[10:8] != 0)
                fail($sformatf("%s: DONE_COUNT %0d, DONE %0d, AXI_ERROR %0d (expected %0d), STATUS %h",
                               where, count_after[15:0], status[1], status[2], is_counted && failed, status));

            done_possible = int'(count_after[15:0]);
            done_uncertain = 0;
            write_register(REG_STATUS, STATUS_STICKY);
            expect_done = 0;
            expect_axi_error = 0;
            expect_refused = 0;
            expect_cancelled = 0;
        end
        set_ready(1, 0);
        $display("NOTE held completions over both resets: %0d counted and %0d cleared, where %0d were to be counted and %0d cleared",
                 counted, cleared, expect_counted, expect_cleared);
        if (expect_counted == 0 || expect_cleared == 0) fail("held completions did not reach both sides of the boundary");
        check_status("completions held over both resets");
    endtask

    function automatic bit part_returned();
        foreach (bursts[i]) begin
            if (bursts[i].remaining < bursts[i].beats) return 1;
        end
        return 0;
    endfunction

    // REGISTERS
    task automatic test_registers();
        bit [11:0] writable[] = '{REG_BASE_LO, REG_BASE_HI, REG_COUNT, REG_CONFIG, REG_IRQ_ENABLE};
        bit [31:0] masks[] = '{32'hffff_ffff, 32'h0000_00ff, 32'h00ff_ffff, 32'h0000_0103, 32'h0000_001e};
        bit [31:0] patterns[] = '{32'hffff_ffff, 32'h5555_5555, 32'haaaa_aaaa, 32'h0000_0000};
        bit [11:0] unmapped[] = '{12'h020, 12'h024, 12'h03c, 12'h100, 12'h800, 12'hffc};
        bit [31:0] status;
        vru_draw   draw;
        vru_draw   list[$];
        bit        accepted;
        int        taken;

        set_slave(100, 20, 40, 1, 0, 1);
        set_release(1, 10);

        // reset values
        for (int address = 0; address < 12'h020; address += 4) expect_register(12'(address), 0);
        if (irq) fail("irq high after reset");

        // read and write
        foreach (writable[i]) begin
            foreach (patterns[j]) begin
                write_register(writable[i], patterns[j]);
                expect_register(writable[i], patterns[j] & masks[i]);
            end
        end
        irq_enable_shadow = 0;
        expect_register(REG_DOORBELL, 0);

        // read-only fields
        write_register(REG_STATUS, 32'hffff_ffe1);
        write_register(REG_DONE_COUNT, 32'hffff_ffff);
        expect_register(REG_STATUS, 0);
        expect_register(REG_DONE_COUNT, 0);

        // unmapped addresses
        write_register(REG_BASE_LO, 32'h0badc0de);
        foreach (unmapped[i]) begin
            write_register(unmapped[i], 32'hffff_ffff);
            expect_register(unmapped[i], 0);
        end
        for (int address = 0; address < 12'h020; address += 4) begin
            if (12'(address) == REG_BASE_LO) expect_register(REG_BASE_LO, 32'h0badc0de);
            else expect_register(12'(address), 0);
        end

        // non-word accesses, idle, busy and unselected transfers
        for (int size = 0; size < 2; size++) begin
            add_op(1, REG_BASE_LO, 32'h1111_1111, 3'(size));
            add_op(0, REG_BASE_LO, 0, 3'(size));
            add_op(1, REG_COUNT, 32'h22, 3'd2, 2'b00);
            add_op(1, REG_COUNT, 32'h33, 3'd2, 2'b01);
            add_op(1, REG_COUNT, 32'h44, 3'd2, 2'b10, 0);
            ahb_run();
            if (!ahb_results[0].error || !ahb_results[1].error)
                fail($sformatf("access of hsize %0d not refused with ERROR", size));
            expect_register(REG_BASE_LO, 32'h0badc0de);
            expect_register(REG_COUNT, 0);
        end
        expect_register(REG_STATUS, 0);

        // back-to-back writes and reads
        add_op(1, REG_BASE_LO, 32'h0000_1000);
        add_op(1, REG_COUNT, 32'd48);
        add_op(0, REG_BASE_LO, 0);
        add_op(1, REG_CONFIG, 32'h1);
        add_op(0, REG_COUNT, 0);
        add_op(0, REG_CONFIG, 0);
        ahb_run();
        if (ahb_results[2].data != 32'h1000 || ahb_results[4].data != 48 || ahb_results[5].data != 1)
            fail("back-to-back register transfers read wrong values");
        shadow_valid = 0;

        // DONE, W1C and IRQ_ENABLE masking
        mesh_draw(draw, 1, 160, 45);
        ring(draw, accepted);
        read_status(status);
        if (!status[0]) fail("BUSY clear just after an accepted doorbell");
        wait_idle();
        hclk_cycles(2);
        if (irq) fail("irq high with IRQ_ENABLE clear");
        write_register(REG_STATUS, STATUS_AXI_ERROR | STATUS_REFUSED | STATUS_CANCELLED);
        expect_register(REG_STATUS, STATUS_DONE);
        write_register(REG_IRQ_ENABLE, STATUS_AXI_ERROR | STATUS_REFUSED | STATUS_CANCELLED);
        hclk_cycles(2);
        if (irq) fail("irq high for a masked DONE");
        write_register(REG_IRQ_ENABLE, STATUS_DONE);
        hclk_cycles(2);
        if (!irq) fail("irq low with DONE set and enabled");
        write_register(REG_STATUS, 0);
        expect_register(REG_STATUS, STATUS_DONE);
        write_register(REG_STATUS, STATUS_DONE);
        expect_register(REG_STATUS, 0);
        hclk_cycles(2);
        if (irq) fail("irq high after DONE was cleared");
        expect_done = 0;

        // REFUSED and its enable
        new_draw(draw, 1, 32, 1);
        ring(draw, accepted);
        expect_register(REG_STATUS, STATUS_REFUSED);
        hclk_cycles(2);
        if (irq) fail("irq high for REFUSED with only DONE enabled");
        write_register(REG_IRQ_ENABLE, STATUS_REFUSED);
        hclk_cycles(2);
        if (!irq) fail("irq low with REFUSED set and enabled");
        check_status("refused");

        // AXI_ERROR and its enable
        write_register(REG_IRQ_ENABLE, STATUS_AXI_ERROR);
        new_draw(draw, 0, 200, 0);
        fill(draw, PATTERN_MESH, 45);
        draw.response[draw.first_beat() + 3] = 2'b10;
        load(draw);
        ring(draw, accepted);
        wait_irq();
        wait_idle();
        check_status("axi error");

        // CANCELLED and its enable
        write_register(REG_IRQ_ENABLE, STATUS_CANCELLED);
        start_traffic(2, 4096);
        wait_batches(20);
        apply_reset(1, 0, 30.0);
        hclk_cycles(12);
        wait_irq(400);
        wait_idle();
        check_status("cancelled");

        // DONE_COUNT over several draws, zero-count ones among them
        for (int i = 0; i < 9; i++) begin
            if (i % 4 == 3) new_draw(draw, 1, 0);
            else mesh_draw(draw, i % 3, 40 + 30 * i, 45, i % 3 == 2 ? 4 : 1 - i % 2);
            list.push_back(draw);
        end
        ring_all(list);
        list.delete();
        wait_idle();
        check_status("done count");

        // a draw is captured whole at the doorbell
        mesh_draw(draw, 1, 3000, 45);
        ring(draw, accepted);
        write_register(REG_BASE_LO, 32'hffff_ff00);
        write_register(REG_COUNT, 32'd5);
        write_register(REG_CONFIG, 32'h2);
        shadow_valid = 0;
        wait_idle();
        check_status("registers written during a draw");

        // doorbells against a full queue
        arready_hold = 1;
        allow_full = 1;
        taken = 0;
        for (int i = 0; i < 8; i++) begin
            mesh_draw(draw, 1, 96, 45);
            ring(draw, accepted, 0);
            if (!accepted) break;
            taken++;
        end
        read_status(status);
        $display("NOTE %0d doorbells taken with the fetch unit held, QUEUED %0d", taken, status[10:8]);
        if (taken == 8) fail("eight doorbells taken with the fetch unit held");
        if (status[10:8] != 4) fail($sformatf("QUEUED %0d when a doorbell was refused, expected 4", status[10:8]));
        if (!status[3]) fail("REFUSED clear after a doorbell against a full queue");
        if (!status[0]) fail("BUSY clear with draws queued");
        arready_hold = 0;
        allow_full = 0;
        wait_idle();
        check_status("full queue");
    endtask

    // ONE DRAW AFTER POWER-UP
    task automatic test_powerup();
        vru_draw draw;
        bit      accepted;
        set_slave(100, 20, 40, 0, 0, 1);
        set_release(1, 4);
        mesh_draw(draw, stimulus.range(0, 2), stimulus.range(1, 600), 45);
        ring(draw, accepted);
        wait_idle();
        check_status("one draw after power-up");
    endtask

    // POWER-UP
    int        power_up_case;
    vru_random power_random;
    realtime   power_up_hrst_fall;
    realtime   power_up_grst_fall;
    realtime   power_up_hrst_rise;
    realtime   power_up_grst_rise;
    longint    power_up_cycle;

    // Each reset rises 20 to 300 ps after the first edge of its own clock
    // once it has been low for the time asked. Both rise times are worked out
    // from the clock phases and taken in turn.
    function automatic realtime release_time(realtime earliest, bit hclk_domain, int after_ps);
        longint first = hclk_domain ? hclk_phase_ps + 1250 : longint'(gclk_low_ps);
        longint period = hclk_domain ? 2500 : gclk_low_ps + gclk_high_ps;
        longint edge_ps = first + period * edges_upto(time_ps(earliest), first, period);
        return (edge_ps + after_ps) / 1000.0;
    endfunction

    // Case 1 holds both resets low from time zero. Cases 2 and 3 start with
    // both high and the unit in any state, and pull them low after 2 to 8
    // gclk cycles: within 2.5 ns of each other in case 2, grst_n 2 to 15 ns
    // after hrst_n in case 3.
    task automatic power_up();
        int hrst_low_ps = power_random.range(20000, 35000);
        int grst_low_ps = power_random.range(20000, 35000);
        int hrst_after_ps = power_random.range(20, 300);
        int grst_after_ps = power_random.range(20, 300);
        int cycles_high = power_random.range(2, 8);
        int into_cycle_ps = power_random.range(0, gclk_low_ps + gclk_high_ps - 1);
        int gap_ps = power_up_case == 3 ? power_random.range(2000, 14980) : power_random.range(0, 2480);
        bit hrst_first = power_up_case == 3 || power_random.chance(50);
        realtime hrst_at;
        realtime grst_at;

        if (power_up_case < 1 || power_up_case > 3) give_up($sformatf("no power-up case %0d", power_up_case));
        grst_n = power_up_case != 1;
        hrst_n = power_up_case != 1;
        power_up_hrst_fall = 0.0;
        power_up_grst_fall = 0.0;
        if (power_up_case != 1) begin
            gclk_cycles(cycles_high);
            #(into_cycle_ps / 1000.0);
            clear_of_edges();
            if (hrst_first) begin
                hrst_n = 0;
                power_up_hrst_fall = $realtime;
            end else begin
                grst_n = 0;
                power_up_grst_fall = $realtime;
            end
            #(gap_ps / 1000.0);
            clear_of_edges();
            if (hrst_first) begin
                grst_n = 0;
                power_up_grst_fall = $realtime;
            end else begin
                hrst_n = 0;
                power_up_hrst_fall = $realtime;
            end
        end

        hrst_at = release_time(power_up_hrst_fall + hrst_low_ps / 1000.0, 1, hrst_after_ps);
        grst_at = release_time(power_up_grst_fall + grst_low_ps / 1000.0, 0, grst_after_ps);
        for (int turn = 0; turn < 2; turn++) begin
            bit      hclk_turn = (turn == 0) == (hrst_at <= grst_at);
            realtime at = hclk_turn ? hrst_at : grst_at;
            if ($realtime < at) #(at - $realtime);
            clear_of_edges();
            if (hclk_turn) begin
                hrst_n = 1;
                power_up_hrst_rise = $realtime;
            end else begin
                grst_n = 1;
                power_up_grst_rise = $realtime;
            end
        end
        power_up_cycle = cycle;
        $display("NOTE power-up %0d: hrst_n low from %0.3f to %0.3f ns, grst_n low from %0.3f to %0.3f ns",
                 power_up_case, power_up_hrst_fall, power_up_hrst_rise, power_up_grst_fall, power_up_grst_rise);
    endtask

    // DONE_COUNT and STATUS are read in turn for 50 to 300 gclk cycles after
    // the later release, and must read zero throughout
    task automatic check_power_up();
        int        window = power_random.range(50, 300);
        int        reads = 0;
        bit        reported = 0;
        bit [31:0] done_count;
        bit [31:0] status;

        hclk_cycles(4);
        while (cycle < power_up_cycle + window) begin
            read_register(REG_DONE_COUNT, done_count);
            read_status(status);
            reads++;
            if (!reported && (done_count != 0 || status != 0)) begin
                fail($sformatf("power-up %0d: DONE_COUNT %0d, STATUS %h (DONE %0d, AXI_ERROR %0d) %0d gclk cycles after the resets, expected both zero",
                               power_up_case, done_count, status, status[1], status[2], cycle - power_up_cycle));
                reported = 1;
            end
        end
        $display("NOTE power-up %0d: %0d reads of DONE_COUNT and STATUS over %0d gclk cycles, last DONE_COUNT %0d, STATUS %h",
                 power_up_case, reads, cycle - power_up_cycle, done_count, status);
    endtask

    // MAIN
    initial begin
        // The design's assertions read state that is random until the
        // resets have acted, so they are held off over power-up.
        $assertoff;
        test_name = "workload";
        seed = 1;
        period_ns = 0.889;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        power_up_case = 1;
        void'($value$plusargs("powerup=%d", power_up_case));
        power_random = new(64'(seed) * 7 + 3);
        stimulus = new(64'(seed));
        slave_random = new(64'(seed) * 3 + 1);
        consumer_random = new(64'(seed) * 5 + 2);
        gclk_high_ps = int'(period_ns * 1000.0) / 2;
        gclk_low_ps = int'(period_ns * 1000.0) - gclk_high_ps;
        hclk_phase_ps = int'(stimulus.next() % 2500);
        region_cursor = {1'b0, 7'(stimulus.next()), 20'(stimulus.next()), 12'h000};

        gclk = 0;
        hclk = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = 0;
        m_axi_arready = 0;
        m_axi_rvalid = 0;
        m_axi_rid = 0;
        m_axi_rdata = 0;
        m_axi_rresp = 0;
        m_axi_rlast = 0;
        vd_ready = 0;
        pa_ready = 0;
        pa_release = 0;
        $display("NOTE test %s, seed %0d, gclk %0d ps, hclk phase %0d ps", test_name, seed,
                 gclk_high_ps + gclk_low_ps, hclk_phase_ps);

        if (test_name == "window") set_ready(0, 1, 0);
        fork
            run_gclk();
            run_hclk();
        join_none
        power_up();
        $asserton;
        check_power_up();

        case (test_name)
            "workload": test_workload();
            "quarter": test_quarter();
            "idle": test_idle();
            "formats": test_formats();
            "errors": test_errors();
            "stalls": test_stalls();
            "unique": test_unique();
            "backpressure": test_backpressure();
            "window": test_window();
            "resets": test_resets();
            "hreset_transfers": hreset_transfers();
            "greset_completion": greset_completion();
            "latency": test_latency();
            "registers": test_registers();
            "powerup": test_powerup();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        wait_released();
        if (work_outstanding()) fail("work left at the end of the run");
        if (pending.size() > 0) fail($sformatf("%0d draws never started", pending.size()));
        $display("NOTE %0d draws accepted, %0d completed, %0d cancelled, %0d gclk cycles", accepted_total,
                 completed_total, cancelled_total, cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
        $finish;
    end

endmodule
