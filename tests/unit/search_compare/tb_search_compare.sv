// Start search comparison bench

module tb_search_compare;

    localparam int EDGES = 3;

    logic clk = 1'b0;

    always #1 clk = !clk;

    // inputs, driven as the binner drives them
    logic                   restart;
    logic                   request;
    logic                   start;
    logic [2:0]             levels;
    logic [2:0][40:0]       value_origin;
    logic [2:0][40:0]       far_x;
    logic [2:0][40:0]       far_y;
    logic [4:0]             box_last_qx;
    logic [4:0]             box_last_qy;
    logic                   box_row_odd;
    logic [2:0][27:0]       step_x;
    logic [2:0][27:0]       step_y;
    logic                   take;

    // outputs of both modules
    logic                   busy;
    logic                   done;
    logic                   found;
    logic [4:0]             start_qx;
    logic [4:0]             start_qy;
    logic [2:0][40:0]       value_start;
    logic                   upper_untouched;
    logic                   old_busy;
    logic                   old_done;
    logic                   old_found;
    logic [4:0]             old_start_qx;
    logic [4:0]             old_start_qy;
    logic [2:0][40:0]       old_value_start;
    logic                   old_upper_untouched;

    tbn_binner_search u_new (
        .clk             (clk),
        .restart         (restart),
        .scan_en         (1'b0),
        .request         (request),
        .start           (start),
        .levels          (levels),
        .value_origin    (value_origin),
        .far_x           (far_x),
        .far_y           (far_y),
        .box_last_qx     (box_last_qx),
        .box_last_qy     (box_last_qy),
        .box_row_odd     (box_row_odd),
        .step_x          (step_x),
        .step_y          (step_y),
        .busy            (busy),
        .done            (done),
        .found           (found),
        .start_qx        (start_qx),
        .start_qy        (start_qy),
        .value_start     (value_start),
        .upper_untouched (upper_untouched),
        .take            (take)
    );

    tbn_binner_search_old u_old (
        .clk             (clk),
        .restart         (restart),
        .scan_en         (1'b0),
        .request         (request),
        .start           (start),
        .levels          (levels),
        .value_origin    (value_origin),
        .far_x           (far_x),
        .far_y           (far_y),
        .box_last_qx     (box_last_qx),
        .box_last_qy     (box_last_qy),
        .box_row_odd     (box_row_odd),
        .step_x          (step_x),
        .step_y          (step_y),
        .busy            (old_busy),
        .done            (old_done),
        .found           (old_found),
        .start_qx        (old_start_qx),
        .start_qy        (old_start_qy),
        .value_start     (old_value_start),
        .upper_untouched (old_upper_untouched),
        .take            (take)
    );

    // random numbers from a fixed seed
    longint unsigned state;

    function automatic longint unsigned random64();
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    endfunction

    function automatic longint below(input longint limit);
        return longint'(random64() % longint'(limit));
    endfunction

    function automatic longint between(input longint low, input longint high);
        return low + below(high - low + 1);
    endfunction

    function automatic bit chance(input int percent);
        return below(100) < longint'(percent);
    endfunction

    // The setup's values stay below 2^40 - 2^35 in size, so the old module's
    // 41-bit sums never wrap, and its box offsets below 2^33. The stimulus
    // keeps to those ranges.
    localparam longint VALUE_LIMIT = (64'sd1 <<< 40) - (64'sd1 <<< 35);
    localparam longint OFFSET_LIMIT = 64'sd1 <<< 33;
    localparam longint STEP_MIN = -(64'sd1 <<< 27);
    localparam longint STEP_MAX = (64'sd1 <<< 27) - 1;

    // one triangle for the search
    typedef struct {
        logic [2:0]       levels;
        logic [4:0]       box_last_qx;
        logic [4:0]       box_last_qy;
        logic             box_row_odd;
        logic [2:0][40:0] value_origin;
        logic [2:0][40:0] far_x;
        logic [2:0][40:0] far_y;
        logic [2:0][27:0] step_x;
        logic [2:0][27:0] step_y;
    } triangle_t;

    function automatic longint random_step();
        longint magnitude;
        case (below(10))
            0: return 0;
            1: return chance(50) ? 1 : -1;
            2: return STEP_MIN;
            3: return STEP_MAX;
            4: return chance(50) ? STEP_MIN + below(4) : STEP_MAX - below(4);
            5, 6: begin
                magnitude = below(64'sd1 <<< below(28));
                return chance(50) ? magnitude : -magnitude;
            end
            default: return between(STEP_MIN, STEP_MAX);
        endcase
    endfunction

    function automatic longint clamp_value(input longint value);
        if (value > VALUE_LIMIT) begin
            return VALUE_LIMIT;
        end else if (value < -VALUE_LIMIT) begin
            return -VALUE_LIMIT;
        end
        return value;
    endfunction

    // Place V so that the edge crosses the square at a random tile, or pick
    // it near zero, near the clamp, at the limits or anywhere.
    function automatic longint random_value(input longint step_x, input longint step_y, input int level_count);
        longint span;
        longint noise;
        longint clamp_edge;
        span = 64'sd2 <<< level_count;
        noise = (step_x < 0 ? -step_x : step_x) + (step_y < 0 ? -step_y : step_y) + 1;
        clamp_edge = 64'sd1 <<< 35;
        case (below(10))
            0, 1, 2, 3: return clamp_value(-(below(span) * step_x + below(span) * step_y) + between(-noise, noise));
            4: return between(-64, 64);
            5: return chance(50) ? clamp_edge + between(-(64'sd1 <<< 34), 64'sd1 <<< 34) : -clamp_edge + between(-(64'sd1 <<< 34), 64'sd1 <<< 34);
            6: return chance(50) ? clamp_edge + between(-4, 4) : -clamp_edge + between(-4, 4);
            7: return chance(50) ? VALUE_LIMIT - below(4) : -VALUE_LIMIT + below(4);
            default: return between(-VALUE_LIMIT, VALUE_LIMIT);
        endcase
    endfunction

    function automatic triangle_t random_triangle();
        triangle_t triangle;
        int        level_count;
        longint    columns;
        longint    rows;
        longint    step_x;
        longint    step_y;
        longint    value;
        level_count = int'(between(1, 5));
        triangle.levels = 3'(level_count);
        triangle.box_last_qx = 5'(below(64'sd1 <<< level_count));
        triangle.box_last_qy = 5'(below(64'sd1 <<< level_count));
        // Make the square the smallest that holds the box, as the binner does,
        // in most triangles.
        if (chance(80)) begin
            if (chance(50)) begin
                triangle.box_last_qx = triangle.box_last_qx | 5'(64'sd1 <<< (level_count - 1));
            end else begin
                triangle.box_last_qy = triangle.box_last_qy | 5'(64'sd1 <<< (level_count - 1));
            end
        end
        triangle.box_row_odd = chance(50);
        columns = 2 * longint'(triangle.box_last_qx) + below(2);
        rows = 2 * longint'(triangle.box_last_qy) + below(2);
        for (int e = 0; e < EDGES; e++) begin
            step_x = random_step();
            step_y = random_step();
            value = random_value(step_x, step_y, level_count);
            triangle.step_x[e] = 28'(step_x);
            triangle.step_y[e] = 28'(step_y);
            triangle.value_origin[e] = 41'(value);
            triangle.far_x[e] = chance(90) ? 41'(step_x * columns) : 41'(between(-OFFSET_LIMIT, OFFSET_LIMIT - 1));
            triangle.far_y[e] = chance(90) ? 41'(step_y * rows) : 41'(between(-OFFSET_LIMIT, OFFSET_LIMIT - 1));
        end
        return triangle;
    endfunction

    // Form the edges of a triangle of three random vertices as the binner's
    // setup does, at the most inside corner of the box's first tile.
    function automatic triangle_t real_triangle();
        triangle_t triangle;
        int        level_count;
        int        tile_code;
        longint    tile_units;
        longint    corner_x;
        longint    corner_y;
        longint    window;
        longint    vertex_x [3];
        longint    vertex_y [3];
        longint    columns;
        longint    rows;
        longint    area;
        bit        facing;
        triangle = random_triangle();
        level_count = int'(triangle.levels);
        tile_code = int'(below(4));
        tile_units = 64'sd1 <<< (11 + tile_code);
        corner_x = below(32 - (64'sd1 <<< level_count) + 1) <<< (12 + tile_code);
        corner_y = below(32 - (64'sd1 <<< level_count) + 1) <<< (12 + tile_code);
        window = chance(20) ? (64'sd1 <<< 23) : (tile_units <<< (level_count + 1 + below(4)));
        for (int v = 0; v < 3; v++) begin
            vertex_x[v] = corner_x + between(-window, 2 * window);
            vertex_y[v] = corner_y + between(-window, 2 * window);
            vertex_x[v] = vertex_x[v] < -(64'sd1 <<< 23) ? -(64'sd1 <<< 23) : vertex_x[v] >= (64'sd1 <<< 23) ? (64'sd1 <<< 23) - 1 : vertex_x[v];
            vertex_y[v] = vertex_y[v] < -(64'sd1 <<< 23) ? -(64'sd1 <<< 23) : vertex_y[v] >= (64'sd1 <<< 23) ? (64'sd1 <<< 23) - 1 : vertex_y[v];
        end
        area = (vertex_x[1] - vertex_x[0]) * (vertex_y[2] - vertex_y[0]) - (vertex_x[2] - vertex_x[0]) * (vertex_y[1] - vertex_y[0]);
        facing = area < 0;
        columns = 2 * longint'(triangle.box_last_qx) + below(2);
        rows = 2 * longint'(triangle.box_last_qy) + below(2);
        for (int e = 0; e < EDGES; e++) begin
            int     next;
            longint gradient_x;
            longint gradient_y;
            longint edge_value;
            next = (e + 1) % EDGES;
            gradient_x = facing ? vertex_y[next] - vertex_y[e] : vertex_y[e] - vertex_y[next];
            gradient_y = facing ? vertex_x[e] - vertex_x[next] : vertex_x[next] - vertex_x[e];
            edge_value = gradient_x * (corner_x - vertex_x[e]) + gradient_y * (corner_y - vertex_y[e]);
            if (gradient_x > 0) begin
                edge_value += gradient_x * tile_units;
            end
            if (gradient_y > 0) begin
                edge_value += gradient_y * tile_units;
            end
            triangle.value_origin[e] = 41'(edge_value >>> 11);
            triangle.step_x[e] = 28'(gradient_x <<< tile_code);
            triangle.step_y[e] = 28'(gradient_y <<< tile_code);
            triangle.far_x[e] = 41'((gradient_x <<< tile_code) * columns);
            triangle.far_y[e] = 41'((gradient_y <<< tile_code) * rows);
        end
        return triangle;
    endfunction

    // compare the outputs in each cycle
    longint cycles;
    longint compared;
    longint searches;
    longint found_count;
    longint lower_count;
    longint mismatches;
    bit     started;

    task automatic mismatch(input string what);
        mismatches++;
        if (mismatches <= 10) begin
            $display("MISMATCH cycle %0d search %0d: %s", cycles, searches, what);
        end
    endtask

    task automatic compare();
        compared++;
        if (busy !== old_busy) begin
            mismatch($sformatf("busy %b against %b", busy, old_busy));
        end
        if (done !== old_done) begin
            mismatch($sformatf("done %b against %b", done, old_done));
        end
        if (started && found !== old_found) begin
            mismatch($sformatf("found %b against %b", found, old_found));
        end
        if (old_done) begin
            if (start_qx !== old_start_qx || start_qy !== old_start_qy) begin
                mismatch($sformatf("start quad %0d,%0d against %0d,%0d", start_qx, start_qy, old_start_qx, old_start_qy));
            end
            for (int e = 0; e < EDGES; e++) begin
                if (value_start[e] !== old_value_start[e]) begin
                    mismatch($sformatf("edge %0d start value %h against %h", e, value_start[e], old_value_start[e]));
                end
            end
            if (upper_untouched !== old_upper_untouched) begin
                mismatch($sformatf("upper untouched %b against %b", upper_untouched, old_upper_untouched));
            end
        end
    endtask

    // drive the stimulus
    triangle_t pending;
    triangle_t searched;
    bit        pending_valid;
    int        take_percent;
    int        arrive_percent;
    int        restart_per_mille;
    int        real_percent;
    longint    search_count;
    longint    report_every;
    longint    seed;

    function automatic triangle_t next_triangle();
        return chance(real_percent) ? real_triangle() : random_triangle();
    endfunction

    initial begin
        if (!$value$plusargs("searches=%d", search_count)) begin
            search_count = 200000;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
        report_every = search_count / 10;
        cycles = 0;
        compared = 0;
        searches = 0;
        found_count = 0;
        lower_count = 0;
        mismatches = 0;
        started = 1'b0;
        pending_valid = 1'b0;
        searched = random_triangle();
        pending = random_triangle();
        take_percent = 100;
        arrive_percent = 100;
        restart_per_mille = 1;
        real_percent = 30;
        $display("comparing %0d searches, seed %0d", search_count, seed);

        // start from a restart
        restart = 1'b1;
        request = 1'b0;
        start = 1'b0;
        take = 1'b0;
        repeat (2) @(negedge clk);

        while (searches < search_count) begin
            // Change the timing of the stream every thousand searches: takes
            // in the cycle of done or later, triangles back to back or apart.
            if (searches % 1000 == 0 && start) begin
                take_percent = int'(below(4) == 0 ? 100 : between(5, 100));
                arrive_percent = int'(below(3) == 0 ? 100 : between(5, 100));
                restart_per_mille = int'(below(4) == 0 ? 20 : 1);
            end

            // compare the outputs of the cycle that ends at the next edge
            @(negedge clk);
            cycles++;
            compare();

            // pick the next cycle's inputs
            if (start) begin
                searched = pending;
                pending_valid = 1'b0;
                started = 1'b1;
                searches++;
                if (searches % report_every == 0) begin
                    $display("%0d searches, %0d cycles, %0d found, %0d lower starts, %0d mismatches",
                             searches, cycles, found_count, lower_count, mismatches);
                end
            end
            if (!pending_valid && chance(arrive_percent)) begin
                pending = next_triangle();
                pending_valid = 1'b1;
            end
            restart = below(1000) < longint'(restart_per_mille);
            request = pending_valid;
            take = old_done && (!old_found || chance(take_percent));
            start = request && (!old_busy || take);
            if (take) begin
                found_count += longint'(old_found);
                lower_count += longint'(old_found && old_upper_untouched);
            end
            levels = request ? pending.levels : 3'(random64());
            value_origin = request ? pending.value_origin : {3{41'(random64())}};
            far_x = request ? pending.far_x : {3{41'(random64())}};
            far_y = request ? pending.far_y : {3{41'(random64())}};
            // The binner loads the box and steps when the search starts, so
            // they change only after a start, and may be anything while the
            // search is idle.
            if (old_busy) begin
                box_last_qx = searched.box_last_qx;
                box_last_qy = searched.box_last_qy;
                box_row_odd = searched.box_row_odd;
                step_x = searched.step_x;
                step_y = searched.step_y;
            end else begin
                box_last_qx = 5'(random64());
                box_last_qy = 5'(random64());
                box_row_odd = 1'(random64());
                step_x = {3{28'(random64())}};
                step_y = {3{28'(random64())}};
            end
        end

        $display("compared %0d searches in %0d cycles: %0d found, %0d lower starts, %0d mismatches",
                 searches, compared, found_count, lower_count, mismatches);
        if (mismatches == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
