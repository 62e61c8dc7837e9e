// VRU_BATCH follows the design's BATCH, which the specification sets at 16
`ifndef VRU_BATCH
`define VRU_BATCH 16
`endif

package vru_reference;

    localparam int WINDOW_SLOTS = 1024;
    localparam int LIST_SLOTS   = 1040;       // list plus two half rows in the dispatch registers
    localparam int BATCH = `VRU_BATCH;

    typedef struct {
        bit [9:0]   slot;
        bit [3:0]   count;
        bit [255:0] data;
        bit         last;
        int         draw;
        longint     row_end;        // head once this half row is passed, not wrapped
    } vd_beat_t;

    typedef struct {
        bit [175:0] data;
        bit [4:0]   count;
        bit         last;
        int         draw;
        int         batch;
        longint     alloc_end;      // head after this batch, not wrapped
        int         release_slots;  // slots freed by its release, padding included
        longint     vd_need;        // dispatch beats since reset that carry its vertices
        longint     first_beat;
        longint     last_beat;
        int         end_offset;     // head modulo 8 after allocation, before rounding
        bit         measure;
    } pa_beat_t;

    // DRAW DESCRIPTOR
    class vru_draw;
        int          id;
        bit [39:0]   base;
        int unsigned count;
        int          kind;            // CONFIG index type
        bit          restart_enable;
        bit [31:0]   values[];        // as stored in memory, zero-extended
        bit [1:0]    response[longint];  // beat number to a non-OKAY rresp
        bit          deferred[longint];  // beat numbers whose burst returns last
        bit          measure;
        bit          maybe;           // may be discarded by an hclk reset

        function new(int id_value, bit [39:0] base_value, int unsigned count_value,
                     int kind_value, bit restart_value);
            id = id_value;
            base = base_value;
            count = count_value;
            kind = kind_value;
            restart_enable = restart_value;
            values = new[count_value];
            measure = 0;
            maybe = 0;
        endfunction

        function int size();
            if (kind == 0) return 1;
            if (kind == 1) return 2;
            return 4;
        endfunction

        function bit refused();
            if (kind == 3) return 1;
            return (base % size()) != 0;
        endfunction

        function longint first_beat();
            return longint'(base >> 5);
        endfunction

        function longint beat_of(int unsigned index);
            return longint'((base + 40'(index) * 40'(size())) >> 5);
        endfunction

        function longint last_beat();
            return beat_of(count - 1);
        endfunction

        function bit [31:0] all_ones();
            if (kind == 0) return 32'h0000_00ff;
            if (kind == 1) return 32'h0000_ffff;
            return 32'hffff_ffff;
        endfunction

        // First beat, in address order, that carries an error response
        function longint failing_beat();
            longint first = -1;
            foreach (response[beat]) begin
                if (first < 0 || beat < first) first = beat;
            end
            return first;
        endfunction
    endclass

    // REFERENCE MODEL
    class vru_model;
        longint   head;
        bit [31:0] row_values[8];
        int        row_fill;
        vd_beat_t  vd_expect[$];
        pa_beat_t  pa_expect[$];
        int        head_offsets[8];  // last batches by head offset before rounding

        function new();
            reset();
            foreach (head_offsets[i]) head_offsets[i] = 0;
        endfunction

        function void reset();
            head = 0;
            row_fill = 0;
            foreach (row_values[i]) row_values[i] = 0;
            vd_expect.delete();
            pa_expect.delete();
        endfunction

        local function vd_beat_t close_row(int draw);
            vd_beat_t beat;
            beat.slot = 10'((head - 1) & ~longint'(7));
            beat.count = 4'(row_fill);
            beat.data = '0;
            for (int lane = 0; lane < row_fill; lane++) beat.data[32*lane +: 32] = row_values[lane];
            beat.last = 0;
            beat.draw = draw;
            beat.row_end = head;
            row_fill = 0;
            return beat;
        endfunction

        local function bit is_restart(vru_draw draw, int unsigned index, longint fail);
            if (fail >= 0 && draw.beat_of(index) >= fail) return 1;
            return draw.restart_enable && draw.values[index] == draw.all_ones();
        endfunction

        function void run_draw(vru_draw draw);
            int batches;
            longint fail;
            vd_beat_t rows[$];

            if (draw.count == 0) return;
            batches = (draw.count + BATCH - 1) / BATCH;
            fail = draw.failing_beat();

            for (int k = 0; k < batches; k++) begin
                int lanes;
                bit last_batch;
                bit restart[BATCH];
                bit [31:0] distinct[$];
                longint head_before;
                pa_beat_t batch;

                last_batch = (k == batches - 1);
                lanes = last_batch ? int'(draw.count) - BATCH * k : BATCH;
                head_before = head;

                // distinct values in ascending order
                for (int lane = 0; lane < lanes; lane++) begin
                    int unsigned index = BATCH * k + lane;
                    restart[lane] = is_restart(draw, index, fail);
                    if (!restart[lane]) begin
                        int place = distinct.size();
                        bit seen = 0;
                        foreach (distinct[i]) begin
                            if (distinct[i] == draw.values[index]) seen = 1;
                        end
                        if (!seen) begin
                            for (int i = 0; i < distinct.size(); i++) begin
                                if (distinct[i] > draw.values[index]) begin
                                    place = i;
                                    break;
                                end
                            end
                            distinct.insert(place, draw.values[index]);
                        end
                    end
                end

                // slot references in primitive order
                batch.data = '0;
                for (int lane = 0; lane < lanes; lane++) begin
                    int unsigned index = BATCH * k + lane;
                    if (restart[lane]) begin
                        batch.data[11*lane +: 11] = 11'h400;
                    end else begin
                        foreach (distinct[i]) begin
                            if (distinct[i] == draw.values[index])
                                batch.data[11*lane +: 11] = {1'b0, 10'(head_before + i)};
                        end
                    end
                end

                // allocation and half rows
                foreach (distinct[i]) begin
                    row_values[head % 8] = distinct[i];
                    row_fill++;
                    head++;
                    if (head % 8 == 0) rows.push_back(close_row(draw.id));
                end
                batch.end_offset = int'(head % 8);
                if (last_batch) head_offsets[head % 8]++;
                if (last_batch || distinct.size() == 0) begin
                    if (head % 8 != 0) begin
                        head = (head + 7) & ~longint'(7);
                        rows.push_back(close_row(draw.id));
                    end else if (last_batch && distinct.size() == 0) begin
                        head = head + 8;
                        rows.push_back(close_row(draw.id));
                    end
                end

                batch.count = 5'(lanes);
                batch.last = last_batch;
                batch.draw = draw.id;
                batch.batch = k;
                batch.alloc_end = head;
                batch.release_slots = int'(head - head_before);
                batch.vd_need = distinct.size() > 0 ? (head_before + distinct.size() - 1) / 8 + 1 : 0;
                batch.first_beat = draw.beat_of(BATCH * k);
                batch.last_beat = draw.beat_of(BATCH * k + lanes - 1);
                batch.measure = draw.measure;
                pa_expect.push_back(batch);
            end

            rows[rows.size() - 1].last = 1;
            foreach (rows[i]) vd_expect.push_back(rows[i]);
        endfunction
    endclass

endpackage
