package vru_stimulus;

    import vru_reference::*;

    // Own generator rather than $urandom, so that a run repeats exactly on any
    // simulator and from any start state of the bench's variables.
    class vru_random;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9e37_79b9_7f4a_7c15;
            if (state == 0) state = 64'h1;
            void'(next());
        endfunction

        function bit [31:0] next();
            state ^= state >> 12;
            state ^= state << 25;
            state ^= state >> 27;
            return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
        endfunction

        function int range(int low, int high);
            return low + int'(next() % 32'(high - low + 1));
        endfunction

        function bit chance(int percent);
            return (next() % 100) < 32'(percent);
        endfunction
    endclass

    // INDEX PATTERNS
    // In a mesh-like batch each lane repeats a value seen earlier in the batch
    // or takes the next fresh vertex, so reuse stays inside the batch.
    // 32-bit meshes take a fresh base in every batch, so that every bit of
    // an index lane toggles within one draw.
    function automatic void fill_mesh(vru_random random, vru_draw draw, int new_percent);
        bit [31:0] mask = draw.all_ones();
        bit [31:0] fresh = random.next() & mask;
        for (int i = 0; i < int'(draw.count); i++) begin
            int lane = i % 16;
            if (lane == 0 && draw.kind == 2) fresh = random.next();
            if (lane == 0 || random.chance(new_percent)) begin
                fresh = (fresh + 32'(random.range(1, 3))) & mask;
                if (draw.restart_enable && fresh == mask) fresh = 0;
                draw.values[i] = fresh;
            end else begin
                draw.values[i] = draw.values[i - 1 - random.range(0, lane - 1)];
            end
        end
    endfunction

    // Sixteen distinct values in every batch, from a random base in each.
    // Steps of 9 stay distinct modulo 256, and the value 16 steps on is used
    // in place of an all-ones value.
    function automatic void fill_unique(vru_random random, vru_draw draw);
        bit [31:0] mask = draw.all_ones();
        bit [31:0] start = 0;
        for (int i = 0; i < int'(draw.count); i++) begin
            if (i % 16 == 0) start = random.next();
            draw.values[i] = (start + 32'(i % 16) * 32'h9) & mask;
            if (draw.restart_enable && draw.values[i] == mask) draw.values[i] = (start + 32'd144) & mask;
        end
    endfunction

    // Random values over the whole index width, distinct within each batch.
    // The first batch holds only the given number of distinct values, which
    // moves head off a half row for the rest of the draw.
    function automatic void fill_scatter(vru_random random, vru_draw draw, int first_distinct);
        bit [31:0] mask = draw.all_ones();
        int        batches = (int'(draw.count) + 15) / 16;
        bit [31:0] taken[16];
        int        lanes;
        int        distinct;
        int        found;
        bit [31:0] value;
        bit        seen;
        for (int k = 0; k < batches; k++) begin
            lanes = (k == batches - 1) ? int'(draw.count) - 16 * k : 16;
            distinct = (k == 0) ? first_distinct : 16;
            if (distinct > lanes) distinct = lanes;
            found = 0;
            while (found < distinct) begin
                value = random.next() & mask;
                seen = draw.restart_enable && value == mask;
                for (int i = 0; i < found; i++) if (taken[i] == value) seen = 1;
                if (!seen) begin
                    taken[found] = value;
                    found++;
                end
            end
            for (int lane = 0; lane < lanes; lane++)
                draw.values[16 * k + lane] = lane < distinct ? taken[lane] : taken[random.range(0, distinct - 1)];
        end
    endfunction

    // Batch k holds 1 + k % 15 lanes that take a slot, at random places, and
    // all-ones values everywhere else. With restart enabled every other lane
    // is a restart lane, which sorts just above the slot-taking lanes.
    function automatic void fill_restart_tail(vru_random random, vru_draw draw);
        bit [31:0] mask = draw.all_ones();
        int        batches = (int'(draw.count) + 15) / 16;
        int        order[16];
        int        lanes;
        int        wanted;
        int        pick;
        int        swap;
        bit [31:0] value;
        for (int k = 0; k < batches; k++) begin
            lanes = (k == batches - 1) ? int'(draw.count) - 16 * k : 16;
            wanted = 1 + k % 15;
            for (int i = 0; i < 16; i++) order[i] = i;
            for (int i = 15; i > 0; i--) begin
                pick = random.range(0, i);
                swap = order[i];
                order[i] = order[pick];
                order[pick] = swap;
            end
            for (int lane = 0; lane < lanes; lane++) draw.values[16 * k + lane] = mask;
            for (int i = 0; i < wanted; i++) begin
                value = random.next() & mask;
                if (value == mask) value = mask - 32'd2;
                if (order[i] < lanes) draw.values[16 * k + order[i]] = value;
            end
        end
    endfunction

    // Values from a small pool, with the all-ones value mixed in
    function automatic void fill_pool(vru_random random, vru_draw draw, int pool, int ones_percent);
        bit [31:0] mask = draw.all_ones();
        bit [31:0] offset = random.next() & mask;
        for (int i = 0; i < int'(draw.count); i++) begin
            if (random.chance(ones_percent)) draw.values[i] = mask;
            else draw.values[i] = (offset + 32'(random.range(0, pool - 1)) * 32'h9e37_79b1) & mask;
        end
    endfunction

    // A given number of distinct values in each batch, none of them all ones
    function automatic void fill_distinct(vru_random random, vru_draw draw, int first_distinct, int last_distinct);
        bit [31:0] mask = draw.all_ones();
        int batches = (int'(draw.count) + 15) / 16;
        for (int k = 0; k < batches; k++) begin
            int lanes = (k == batches - 1) ? int'(draw.count) - 16 * k : 16;
            int distinct = (k == batches - 1) ? last_distinct : first_distinct;
            bit [31:0] base = random.next() & mask;
            if (base > mask - 32'd80) base = base - 32'd80;
            if (distinct > lanes) distinct = lanes;
            for (int lane = 0; lane < lanes; lane++) begin
                int pick = lane < distinct ? lane : random.range(0, distinct - 1);
                if (distinct == 0) draw.values[16 * k + lane] = mask;
                else draw.values[16 * k + lane] = base + 32'(pick) * 32'd5;
            end
        end
    endfunction

endpackage
