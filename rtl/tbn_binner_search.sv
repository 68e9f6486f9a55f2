// Binner start search

module tbn_binner_search (
    input  logic                    clk,
    input  logic                    restart,
    input  logic                    scan_en,

    // a triangle with no vertex in the grid, with request high from the
    // cycle it waits for the search and start high in the cycle it is taken
    input  logic                    request,
    input  logic                    start,
    input  logic [2:0]              levels,
    input  logic [2:0][40:0]        value_origin,
    input  logic [2:0][40:0]        far_x,
    input  logic [2:0][40:0]        far_y,

    // the triangle's box and steps, held from the cycle after start
    input  logic [4:0]              box_last_qx,
    input  logic [4:0]              box_last_qy,
    input  logic                    box_row_odd,
    input  logic [2:0][27:0]        step_x,
    input  logic [2:0][27:0]        step_y,

    // result
    output logic                    busy,
    output logic                    done,
    output logic                    found,
    output logic [4:0]              start_qx,
    output logic [4:0]              start_qy,
    output logic [2:0][40:0]        value_start,
    output logic                    upper_untouched,
    input  logic                    take
);

    localparam int EDGES = 3;
    localparam int VALUE_WIDTH = 41;

    // The steps are at most 2^27 in size and a corner lies at most 63 tiles
    // from the box's first tile, so the values relative to V are less than
    // 2^33 in size. V is clamped to CLAMPED_WIDTH bits for the tests, and a
    // test's sum of three fits in TEST_WIDTH bits.
    localparam int RELATIVE_WIDTH = 34;
    localparam int CLAMPED_WIDTH = RELATIVE_WIDTH + 1;
    localparam int TEST_WIDTH = RELATIVE_WIDTH + 2;

    // add three values as sum and carry rows
    function automatic logic [2*VALUE_WIDTH-1:0] carry_save(input logic [VALUE_WIDTH-1:0] a,
                                                          input logic [VALUE_WIDTH-1:0] b,
                                                          input logic [VALUE_WIDTH-1:0] c);
        logic [VALUE_WIDTH-1:0] sum;
        logic [VALUE_WIDTH-1:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {sum, carry};
    endfunction

    // Take the triangle in one cycle, form the widths, corners and box
    // values in the next, then run one level a cycle.
    logic [2:0] level;
    logic [2:0] top_level;
    logic       prepare;
    logic       searching;
    logic       first_level;

    assign searching = level != 3'd0;
    assign first_level = level == top_level;
    assign busy = prepare || searching || done;

    // step the search's state only while it can change
    logic state_clk;

    tbn_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (restart || start || prepare || searching || take),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (restart) begin
            prepare <= 1'b0;
            level <= 3'd0;
            done <= 1'b0;
        end else if (start) begin
            prepare <= 1'b1;
            level <= 3'd0;
            done <= 1'b0;
        end else if (prepare) begin
            prepare <= 1'b0;
            level <= top_level;
        end else if (searching) begin
            level <= level - 3'd1;
            done <= level == 3'd1;
        end else if (take) begin
            done <= 1'b0;
        end
    end

    logic search_clk;

    // The start settles late, after the walker's state, so the clock runs
    // from the request on and the registers select the start themselves.
    tbn_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (request || prepare || searching),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    // test the four quadrants of each edge
    logic [EDGES-1:0][3:0] edge_inside;
    logic [3:0]            touched;

    // The choice of quadrant selects the next value of every corner
    // register, 105 registers an edge and axis. Each edge has a choice of its
    // own, and the square's origin one more, each an instance that synthesis
    // keeps apart, so that no one net drives the registers of all three
    // edges through a long chain of buffers at the end of the level's tests.
    logic [EDGES-1:0][1:0] edge_choice;
    logic [1:0]            choice;

    for (genvar e = 0; e < EDGES; e++) begin : g_choice
        tbn_binner_search_choice u_choice (
            .touched (touched[2:0]),
            .choice  (edge_choice[e])
        );
    end

    tbn_binner_search_choice u_origin_choice (
        .touched (touched[2:0]),
        .choice  (choice)
    );

    // Each axis keeps the square's first quad as an offset from the box's
    // first quad, the half width in quads, the box's last quad, and, for the
    // present level, which quadrants start inside the box and which reach
    // past its last quad. The next level's flags are formed with the choice,
    // so the tests read them from registers.
    logic [1:0][4:0]      origin;
    logic [1:0][4:0]      last_quad;
    logic [4:0]           half;
    logic [1:0][1:0]      exists;
    logic [1:0][1:0]      clip;
    logic                 first_row_odd;
    logic [1:0][1:0][1:0][5:0] next_near;
    logic [1:0][4:0]      next_origin;
    logic [4:0]           next_half;
    logic                 last_level;

    assign next_half = half >> 1;
    assign last_level = level == 3'd1;

    // Note whether the found quad is at the box's last column. Both compares
    // are made from registers, so the choice only selects between them.
    logic stay_at_last;
    logic move_to_last;

    assign stay_at_last = origin[0] == last_quad[0];
    assign move_to_last = origin[0] + half == last_quad[0];

    // The next level's flags are formed for both halves of each axis from
    // registers, so the choice only selects between them, as for the last
    // column.
    logic [1:0][1:0][1:0] next_exists;
    logic [1:0][1:0][1:0] next_clip;

    for (genvar a = 0; a < 2; a++) begin : g_square
        assign next_origin[a] = choice[a] ? origin[a] + half : origin[a];
        for (genvar c = 0; c < 2; c++) begin : g_half
            for (genvar i = 0; i < 2; i++) begin : g_child
                logic [4:0] child_origin;

                assign child_origin = c == 1 ? origin[a] + half : origin[a];
                assign next_near[c][a][i] = {1'b0, child_origin} + (i == 1 ? {1'b0, next_half} : 6'd0);
                assign next_exists[c][a][i] = next_near[c][a][i] <= {1'b0, last_quad[a]};
                assign next_clip[c][a][i] = next_near[c][a][i] + {1'b0, next_half} > {1'b0, last_quad[a]};
            end
        end

        always_ff @(posedge search_clk) begin
            if (start) begin
                origin[a] <= 5'd0;
            end else if (prepare) begin
                last_quad[a] <= a == 0 ? box_last_qx : box_last_qy;
                for (int i = 0; i < 2; i++) begin
                    exists[a][i] <= (i == 1 ? 6'd1 << (top_level - 3'd1) : 6'd0) <= {1'b0, a == 0 ? box_last_qx : box_last_qy};
                    clip[a][i] <= 6'(i + 1) << (top_level - 3'd1) > {1'b0, a == 0 ? box_last_qx : box_last_qy};
                end
            end else if (searching) begin
                origin[a] <= next_origin[a];
                exists[a] <= choice[a] ? next_exists[1][a] : next_exists[0][a];
                clip[a] <= choice[a] ? next_clip[1][a] : next_clip[0][a];
            end
        end
    end

    always_ff @(posedge search_clk) begin
        if (start) begin
            top_level <= levels;
        end else if (prepare) begin
            half <= 5'd1 << (top_level - 3'd1);
            first_row_odd <= box_row_odd;
        end else if (searching) begin
            half <= next_half;
        end
    end

    // Each edge keeps V, whether V lies outside the tests' range, and for
    // each axis the values relative to V at the most inside corners of the
    // two quadrants of that axis and half the quadrant width. Where the edge
    // rises along the axis, a quadrant's corner is its last tile, otherwise
    // its first.
    logic [EDGES-1:0][VALUE_WIDTH-1:0]          value;
    logic [EDGES-1:0][CLAMPED_WIDTH-1:0]        value_clamped;
    logic [EDGES-1:0]                           saturated;
    logic [EDGES-1:0][1:0][RELATIVE_WIDTH-1:0]  corner_near;
    logic [EDGES-1:0][1:0][RELATIVE_WIDTH-1:0]  corner_far;
    logic [EDGES-1:0][1:0][RELATIVE_WIDTH-1:0]  half_width;
    logic [EDGES-1:0][1:0][RELATIVE_WIDTH-1:0]  box_offset;
    logic [EDGES-1:0][1:0]                      rising;

    for (genvar e = 0; e < EDGES; e++) begin : g_test
        logic [1:0][TEST_WIDTH-1:0] corner [2];

        // A quadrant that reaches past the box is tested at the box's last
        // column or row where the edge rises.
        for (genvar a = 0; a < 2; a++) begin : g_axis
            assign corner[0][a] = TEST_WIDTH'($signed(rising[e][a] && clip[a][0] ? box_offset[e][a] : corner_near[e][a]));
            assign corner[1][a] = TEST_WIDTH'($signed(rising[e][a] && clip[a][1] ? box_offset[e][a] : corner_far[e][a]));
        end

        for (genvar q = 0; q < 4; q++) begin : g_quadrant
            logic negative;

            tbn_binner_search_sign #(.WIDTH(TEST_WIDTH)) u_sign (
                .a        (TEST_WIDTH'($signed(value_clamped[e]))),
                .b        (corner[q % 2][0]),
                .c        (corner[q / 2][1]),
                .negative (negative)
            );

            assign edge_inside[e][q] = !negative;
        end
    end

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            touched[q] = exists[0][q % 2] && exists[1][q / 2] && edge_inside[0][q] && edge_inside[1][q] && edge_inside[2][q];
        end
    end

    // A triangle that touches no quadrant of the whole square touches no tile.
    always_ff @(posedge search_clk) begin
        if (start) begin
            found <= 1'b1;
        end else if (searching && first_level) begin
            found <= touched != 4'd0;
        end
    end

    for (genvar e = 0; e < EDGES; e++) begin : g_edge
        // Hold the triangle's origin value and box offsets in every cycle
        // outside a search, so that they do not wait for the start, which
        // settles late. While a found start waits for the walker, the clock
        // runs for the next triangle, whose values are the ones held when it
        // starts.
        logic [VALUE_WIDTH-1:0] held_value;

        always_ff @(posedge search_clk) begin
            if (!prepare && !searching) begin
                held_value <= value_origin[e];
            end
        end

        // Clamp V to the range of CLAMPED_WIDTH bits. The two offsets of a
        // test add up to less than 2^34 in size, so they cannot change the
        // sign of a value outside that range. The clamp selects at the tests,
        // beside the box selects of the corners, so it adds no delay to the
        // level loop and needs one register an edge instead of one a bit.
        always_ff @(posedge search_clk) begin
            if (prepare) begin
                value[e] <= held_value;
                saturated[e] <= held_value[VALUE_WIDTH-1:CLAMPED_WIDTH-1] != '0 && held_value[VALUE_WIDTH-1:CLAMPED_WIDTH-1] != '1;
            end
        end

        assign value_clamped[e] = saturated[e] ? {value[e][VALUE_WIDTH-1], {(CLAMPED_WIDTH - 1){!value[e][VALUE_WIDTH-1]}}} : value[e][CLAMPED_WIDTH-1:0];

        for (genvar a = 0; a < 2; a++) begin : g_axis
            logic [RELATIVE_WIDTH-1:0] unit;
            logic [RELATIVE_WIDTH-1:0] first_width;
            logic [RELATIVE_WIDTH-1:0] first_near;
            logic [RELATIVE_WIDTH-1:0] first_far;
            logic [RELATIVE_WIDTH-1:0] near_sum;
            logic [RELATIVE_WIDTH-1:0] other_sum;
            logic [RELATIVE_WIDTH-1:0] near_kept;
            logic [RELATIVE_WIDTH-1:0] far_kept;
            logic                      step_rising;
            logic                      chosen;

            always_ff @(posedge search_clk) begin
                if (!prepare && !searching) begin
                    box_offset[e][a] <= RELATIVE_WIDTH'(a == 0 ? far_x[e] : far_y[e]);
                end
            end

            // A quadrant of the first level is 2^(levels - 1) quads wide, so
            // 2^levels tiles.
            assign unit = RELATIVE_WIDTH'($signed(a == 0 ? step_x[e] : step_y[e]));
            assign step_rising = !unit[RELATIVE_WIDTH-1] && unit != '0;
            assign first_width = unit << top_level;
            assign first_near = step_rising ? first_width - unit : '0;
            assign first_far = step_rising ? (first_width << 1) - unit : first_width;

            // Form both candidates for the next corner ahead of the choice.
            // Where the edge rises, the next near corner is the present one
            // less or plus half a width. Otherwise the next far corner is
            // either present corner plus half a width.
            assign near_sum = corner_near[e][a] + half_width[e][a];
            assign other_sum = rising[e][a] ? corner_near[e][a] - half_width[e][a] : corner_far[e][a] + half_width[e][a];
            assign chosen = edge_choice[e][a];

            // After the last level the far x corner of a rising edge holds
            // the upper pair's test value, the box's last column where the
            // found quad is the box's last.
            if (a == 0) begin : g_last_column
                assign near_kept = last_level && stay_at_last ? box_offset[e][a] : corner_near[e][a];
                assign far_kept = last_level && move_to_last ? box_offset[e][a] : corner_far[e][a];
            end else begin : g_other_axis
                assign near_kept = corner_near[e][a];
                assign far_kept = corner_far[e][a];
            end

            always_ff @(posedge search_clk) begin
                if (prepare) begin
                    rising[e][a] <= step_rising;
                    corner_near[e][a] <= first_near;
                    corner_far[e][a] <= first_far;
                    half_width[e][a] <= $signed(first_width) >>> 1;
                end else if (searching) begin
                    if (rising[e][a]) begin
                        corner_near[e][a] <= chosen ? near_sum : other_sum;
                        corner_far[e][a] <= chosen ? far_kept : near_kept;
                    end else begin
                        corner_near[e][a] <= chosen ? corner_far[e][a] : corner_near[e][a];
                        corner_far[e][a] <= chosen ? other_sum : near_sum;
                    end
                    half_width[e][a] <= $signed(half_width[e][a]) >>> 1;
                end
            end
        end

        // the start quad's value, at its upper left tile
        logic [VALUE_WIDTH-1:0]   start_x;
        logic [VALUE_WIDTH-1:0]   start_y;
        logic [2*VALUE_WIDTH-1:0] start_rows;

        assign start_x = VALUE_WIDTH'($signed(corner_near[e][0]));
        assign start_y = VALUE_WIDTH'($signed(corner_near[e][1]));
        assign start_rows = carry_save(value[e], start_x, start_y);
        tbn_binner_search_add #(.WIDTH(VALUE_WIDTH)) u_start_sum (
            .a   (start_rows[2*VALUE_WIDTH-1:VALUE_WIDTH]),
            .b   (start_rows[VALUE_WIDTH-1:0]),
            .sum (value_start[e])
        );
    end

    assign start_qx = origin[0];
    assign start_qy = origin[1];

    // Test the upper pair of the start quad, so that two lanes can start at
    // its lower pair when the upper one holds no touched tile.
    logic [EDGES-1:0] upper_inside;
    logic             upper_in_box;

    for (genvar e = 0; e < EDGES; e++) begin : g_upper
        logic [TEST_WIDTH-1:0] upper_x;
        logic [TEST_WIDTH-1:0] upper_y;
        logic                  upper_negative;

        // The pair's x corner is its second tile where the edge rises, or
        // the box's last column when the quad is the box's last, as the last
        // level left it in the far corner.
        assign upper_x = TEST_WIDTH'($signed(rising[e][0] ? corner_far[e][0] : corner_near[e][0]));
        assign upper_y = TEST_WIDTH'($signed(corner_near[e][1]));
        tbn_binner_search_sign #(.WIDTH(TEST_WIDTH)) u_upper_sign (
            .a        (TEST_WIDTH'($signed(value_clamped[e]))),
            .b        (upper_x),
            .c        (upper_y),
            .negative (upper_negative)
        );

        assign upper_inside[e] = !upper_negative;
    end

    assign upper_in_box = !(origin[1] == 5'd0 && first_row_odd);
    assign upper_untouched = !upper_in_box || upper_inside != '1;

endmodule
