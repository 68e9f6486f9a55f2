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
    localparam int STEP_WIDTH = 28;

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

    always_ff @(posedge clk) begin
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

    // The choice of quadrant selects the next value of every base and corner
    // register, 123 registers an edge and axis. Each edge has a choice of its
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
    logic [EDGES-1:0]     last_column;
    logic [1:0][1:0][1:0][5:0] next_near;
    logic [1:0][4:0]      next_origin;
    logic [4:0]           next_half;

    assign next_half = half >> 1;

    // Note whether the origin is at the box's last column. Both compares
    // are made from registers, so the choice only selects between them.
    // Each edge has its own copy, because one register fed 123 selects
    // through a chain of buffers, and each copy follows its edge's choice.
    logic stay_at_last;
    logic move_to_last;

    assign stay_at_last = origin[0] == last_quad[0];
    assign move_to_last = origin[0] + half == last_quad[0];

    for (genvar e = 0; e < EDGES; e++) begin : g_last_column
        always_ff @(posedge search_clk) begin
            if (prepare) begin
                last_column[e] <= box_last_qx == 5'd0;
            end else if (searching) begin
                last_column[e] <= edge_choice[e][0] ? move_to_last : stay_at_last;
            end
        end
    end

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

    // Each edge keeps, for each axis, a base value, the values at the most
    // inside corners of the two quadrants of that axis, and the quadrant
    // width, with the value at the box's last column or row. The x values
    // hold the origin value and the y values are offsets from it. Where the
    // edge rises along the axis, the base is the square's first tile less
    // one step, and a quadrant's corner is its last tile. Otherwise the base
    // is the first tile and a corner is a quadrant's first tile. The next
    // level's corners are the present ones, or the base plus a half or one
    // and a half widths, so a level's test path holds one carry chain.
    logic [EDGES-1:0][1:0][VALUE_WIDTH-1:0] base;
    logic [EDGES-1:0][1:0][VALUE_WIDTH-1:0] corner_near;
    logic [EDGES-1:0][1:0][VALUE_WIDTH-1:0] corner_far;
    logic [EDGES-1:0][1:0][VALUE_WIDTH-1:0] width;
    logic [EDGES-1:0][1:0][VALUE_WIDTH-1:0] box_value;
    logic [EDGES-1:0][1:0]                  rising;
    logic [EDGES-1:0][1:0][VALUE_WIDTH-1:0] unit;

    for (genvar e = 0; e < EDGES; e++) begin : g_corner
        logic [1:0][VALUE_WIDTH-1:0] corner [2];

        assign unit[e][0] = {{(VALUE_WIDTH - STEP_WIDTH){step_x[e][STEP_WIDTH-1]}}, step_x[e]};
        assign unit[e][1] = {{(VALUE_WIDTH - STEP_WIDTH){step_y[e][STEP_WIDTH-1]}}, step_y[e]};

        // A quadrant that reaches past the box is tested at the box's last
        // column or row where the edge rises.
        for (genvar a = 0; a < 2; a++) begin : g_axis
            assign corner[0][a] = rising[e][a] && clip[a][0] ? box_value[e][a] : corner_near[e][a];
            assign corner[1][a] = rising[e][a] && clip[a][1] ? box_value[e][a] : corner_far[e][a];
        end

        for (genvar q = 0; q < 4; q++) begin : g_quadrant
            logic negative;

            tbn_binner_search_sign #(.WIDTH(VALUE_WIDTH)) u_sign (
                .a        (corner[q % 2][0]),
                .b        (corner[q / 2][1]),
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

    // A quadrant of the first level is 2^(levels - 1) quads wide, so
    // 2^levels tiles. The widths are the step times a power of two, so the
    // right shifts are exact.
    for (genvar e = 0; e < EDGES; e++) begin : g_edge
        for (genvar a = 0; a < 2; a++) begin : g_axis
            logic [VALUE_WIDTH-1:0] first_width;
            logic [VALUE_WIDTH-1:0] origin_value;
            logic [VALUE_WIDTH-1:0] first_base;
            logic [VALUE_WIDTH-1:0] half_width;
            logic [VALUE_WIDTH-1:0] half_step;
            logic [VALUE_WIDTH-1:0] width_and_half_step;
            logic [VALUE_WIDTH-1:0] box_offset;
            logic                   step_rising;
            logic                   chosen;

            assign step_rising = a == 0 ? !step_x[e][STEP_WIDTH-1] && step_x[e] != '0
                : !step_y[e][STEP_WIDTH-1] && step_y[e] != '0;
            assign first_width = unit[e][a] << top_level;
            assign first_base = step_rising ? origin_value - unit[e][a] : origin_value;

            // Shift apart from the sums, so the shift stays arithmetic.
            assign half_width = $signed(width[e][a]) >>> 1;
            assign half_step = base[e][a] + half_width;
            assign width_and_half_step = half_step + width[e][a];
            assign chosen = edge_choice[e][a];

            // Hold the triangle's origin value and box offset in every
            // cycle outside a search, so that they do not wait for the start,
            // which settles late. While a found start waits for the walker,
            // the clock runs for the next triangle, whose values are the
            // ones held when it starts.
            if (a == 0) begin : g_origin
                logic [VALUE_WIDTH-1:0] held;

                always_ff @(posedge search_clk) begin
                    if (!prepare && !searching) begin
                        held <= value_origin[e];
                    end
                end

                assign origin_value = held;
            end else begin : g_no_origin
                assign origin_value = '0;
            end

            always_ff @(posedge search_clk) begin
                if (!prepare && !searching) begin
                    box_offset <= a == 0 ? far_x[e] : far_y[e];
                end
            end

            always_ff @(posedge search_clk) begin
                if (prepare) begin
                    box_value[e][a] <= origin_value + box_offset;
                end
            end

            always_ff @(posedge search_clk) begin
                if (prepare) begin
                    rising[e][a] <= step_rising;
                    base[e][a] <= first_base;
                    corner_near[e][a] <= step_rising ? first_base + first_width : first_base;
                    corner_far[e][a] <= first_base + (step_rising ? first_width << 1 : first_width);
                    width[e][a] <= first_width;
                end else if (searching) begin
                    if (rising[e][a]) begin
                        base[e][a] <= chosen ? corner_near[e][a] : base[e][a];
                        corner_near[e][a] <= chosen ? width_and_half_step : half_step;
                        corner_far[e][a] <= chosen ? corner_far[e][a] : corner_near[e][a];
                    end else begin
                        base[e][a] <= chosen ? corner_far[e][a] : base[e][a];
                        corner_near[e][a] <= chosen ? corner_far[e][a] : corner_near[e][a];
                        corner_far[e][a] <= chosen ? width_and_half_step : half_step;
                    end
                    width[e][a] <= half_width;
                end
            end
        end

        // the start quad's value, at its upper left tile
        logic [VALUE_WIDTH-1:0]   start_step_x;
        logic [VALUE_WIDTH-1:0]   start_step_y;
        logic [2*VALUE_WIDTH-1:0] start_row;
        logic [2*VALUE_WIDTH-1:0] start_rows;

        assign start_step_x = rising[e][0] ? unit[e][0] : '0;
        assign start_step_y = rising[e][1] ? unit[e][1] : '0;
        assign start_row = carry_save(base[e][0], base[e][1], start_step_x);
        assign start_rows = carry_save(start_row[2*VALUE_WIDTH-1:VALUE_WIDTH], start_row[VALUE_WIDTH-1:0], start_step_y);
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
        logic [VALUE_WIDTH-1:0]   upper_x;
        logic [VALUE_WIDTH-1:0]   upper_step_x;
        logic [VALUE_WIDTH-1:0]   upper_step_y;
        logic [2*VALUE_WIDTH-1:0] upper_row;
        logic [2*VALUE_WIDTH-1:0] upper_rows;
        logic                     upper_negative;

        // The pair's x corner is its second tile where the edge rises, or
        // the box's last column when the quad is the box's last. The search
        // registers whether the origin is at the last column, so that the
        // compare stays off the path to the walker's first step.
        assign upper_x = rising[e][0] && last_column[e] ? box_value[e][0] : base[e][0];
        assign upper_step_x = !rising[e][0] || last_column[e] ? '0 : unit[e][0] << 1;
        assign upper_step_y = rising[e][1] ? unit[e][1] : '0;
        assign upper_row = carry_save(upper_x, base[e][1], upper_step_x);
        assign upper_rows = carry_save(upper_row[2*VALUE_WIDTH-1:VALUE_WIDTH], upper_row[VALUE_WIDTH-1:0], upper_step_y);
        tbn_binner_search_sign #(.WIDTH(VALUE_WIDTH)) u_upper_sign (
            .a        (upper_rows[2*VALUE_WIDTH-1:VALUE_WIDTH]),
            .b        (upper_rows[VALUE_WIDTH-1:0]),
            .negative (upper_negative)
        );

        assign upper_inside[e] = !upper_negative;
    end

    assign upper_in_box = !(origin[1] == 5'd0 && first_row_odd);
    assign upper_untouched = !upper_in_box || upper_inside != '1;

endmodule

