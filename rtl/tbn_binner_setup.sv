// Binner edge setup

module tbn_binner_setup (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [1:0]  tile_code,

    // capture
    input  logic        capture,
    input  logic        facing,
    input  logic [23:0] x0,
    input  logic [23:0] y0,
    input  logic [23:0] x1,
    input  logic [23:0] y1,
    input  logic [23:0] x2,
    input  logic [23:0] y2,
    input  logic [20:0] corner_x,
    input  logic [20:0] corner_y,

    // one edge a cycle through the product tree
    input  logic        issue,
    input  logic [3:0][1:0] issue_edge,
    input  logic [5:0]  origin_quads_x,
    input  logic [5:0]  origin_quads_y,
    input  logic [5:0]  box_columns,
    input  logic [5:0]  box_rows,

    // keep edges 0 and 1 until the walk takes the triangle
    input  logic [1:0]  hold,

    // edge values for the walk, edge 2 straight from the tree
    output logic [2:0][40:0] value_start,
    output logic [2:0][40:0] value_origin,
    output logic [2:0][27:0] step_x,
    output logic [2:0][27:0] step_y,
    output logic [2:0][40:0] far_x,
    output logic [2:0][40:0] far_y
);

    localparam int EDGES = 3;
    localparam int GRADIENT_WIDTH = 25;
    localparam int EDGE_WIDTH = 52;
    localparam int FRACTION_BITS = 11;
    localparam int VALUE_WIDTH = EDGE_WIDTH - FRACTION_BITS;
    localparam int OFFSET_WIDTH = 32;
    localparam int STEP_WIDTH = 28;
    localparam int TREE_ROWS = 2 * GRADIENT_WIDTH + 3;

    // count the rows left after each level of 3:2 compressors
    function automatic int rows_after(input int rows);
        return 2 * (rows / 3) + rows % 3;
    endfunction

    function automatic int tree_levels(input int rows);
        int count;
        int levels;
        count = rows;
        levels = 0;
        while (count > 2) begin
            count = rows_after(count);
            levels++;
        end
        return levels;
    endfunction

    localparam int TREE_LEVELS = tree_levels(TREE_ROWS);

    // Baugh-Wooley rows of one signed 25x25 product. The inverted sign
    // terms need a constant of 2^25 - 2^49 per product, added in edge_tree.
    function automatic logic [EDGE_WIDTH-1:0] product_row(
        input logic [GRADIENT_WIDTH-1:0] multiplicand,
        input logic [GRADIENT_WIDTH-1:0] multiplier,
        input int                        position
    );
        logic [EDGE_WIDTH-1:0] row;
        logic                  bit_value;
        row = '0;
        for (int i = 0; i < GRADIENT_WIDTH; i++) begin
            bit_value = multiplicand[i] & multiplier[position];
            if ((i == GRADIENT_WIDTH - 1) != (position == GRADIENT_WIDTH - 1)) begin
                bit_value = !bit_value;
            end
            row[i + position] = bit_value;
        end
        return row;
    endfunction

    // sum gy * dy + gx * dx and the corner terms as {sum, carry}
    function automatic logic [2*EDGE_WIDTH-1:0] edge_tree(
        input logic [GRADIENT_WIDTH-1:0] gradient_y,
        input logic [GRADIENT_WIDTH-1:0] delta_y,
        input logic [GRADIENT_WIDTH-1:0] gradient_x,
        input logic [GRADIENT_WIDTH-1:0] delta_x,
        input logic [EDGE_WIDTH-1:0]     corner_terms_x,
        input logic [EDGE_WIDTH-1:0]     corner_terms_y
    );
        logic [EDGE_WIDTH-1:0] rows [TREE_ROWS];
        logic [EDGE_WIDTH-1:0] next [TREE_ROWS];
        logic [EDGE_WIDTH-1:0] a;
        logic [EDGE_WIDTH-1:0] b;
        logic [EDGE_WIDTH-1:0] c;
        int count;
        int groups;

        for (int j = 0; j < GRADIENT_WIDTH; j++) begin
            rows[j] = product_row(gradient_y, delta_y, j);
            rows[GRADIENT_WIDTH + j] = product_row(gradient_x, delta_x, j);
        end
        rows[2 * GRADIENT_WIDTH] = 52'hC_0000_0400_0000;
        rows[2 * GRADIENT_WIDTH + 1] = corner_terms_x;
        rows[2 * GRADIENT_WIDTH + 2] = corner_terms_y;

        count = TREE_ROWS;
        for (int level = 0; level < TREE_LEVELS; level++) begin
            groups = count / 3;
            for (int r = 0; r < TREE_ROWS; r++) begin
                next[r] = '0;
            end
            for (int g = 0; g < TREE_ROWS / 3; g++) begin
                if (g < groups) begin
                    a = rows[3 * g];
                    b = rows[3 * g + 1];
                    c = rows[3 * g + 2];
                    next[2 * g] = a ^ b ^ c;
                    next[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
                end
            end
            for (int r = 0; r < 2; r++) begin
                if (r < count % 3) begin
                    next[2 * groups + r] = rows[3 * groups + r];
                end
            end
            count = rows_after(count);
            for (int r = 0; r < TREE_ROWS; r++) begin
                rows[r] = next[r];
            end
        end
        return {rows[0], rows[1]};
    endfunction

    // capture the gradients and corner distances of the three edges
    logic [23:0] vertex_x [EDGES];
    logic [23:0] vertex_y [EDGES];

    assign vertex_x[0] = x0;
    assign vertex_x[1] = x1;
    assign vertex_x[2] = x2;
    assign vertex_y[0] = y0;
    assign vertex_y[1] = y1;
    assign vertex_y[2] = y2;

    logic capture_clk;

    tbn_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    logic [GRADIENT_WIDTH-1:0] gradient_x [EDGES];
    logic [GRADIENT_WIDTH-1:0] gradient_y [EDGES];
    logic [GRADIENT_WIDTH-1:0] delta_x [EDGES];
    logic [GRADIENT_WIDTH-1:0] delta_y [EDGES];

    for (genvar e = 0; e < EDGES; e++) begin : g_capture
        localparam int J = (e + 1) % EDGES;

        logic [GRADIENT_WIDTH-1:0] from_x;
        logic [GRADIENT_WIDTH-1:0] from_y;
        logic [GRADIENT_WIDTH-1:0] to_x;
        logic [GRADIENT_WIDTH-1:0] to_y;

        assign from_x = {vertex_x[e][23], vertex_x[e]};
        assign from_y = {vertex_y[e][23], vertex_y[e]};
        assign to_x = {vertex_x[J][23], vertex_x[J]};
        assign to_y = {vertex_y[J][23], vertex_y[J]};

        // Swap the operands instead of negating the result, so a
        // back-facing triangle costs no extra adder.
        always_ff @(posedge capture_clk) begin
            gradient_x[e] <= facing ? to_y - from_y : from_y - to_y;
            gradient_y[e] <= facing ? from_x - to_x : to_x - from_x;
            delta_x[e] <= {4'd0, corner_x} - from_x;
            delta_y[e] <= {4'd0, corner_y} - from_y;
        end
    end

    // select one edge for the tree
    logic [GRADIENT_WIDTH-1:0] edge_gradient_x;
    logic [GRADIENT_WIDTH-1:0] edge_gradient_y;
    logic [GRADIENT_WIDTH-1:0] edge_delta_x;
    logic [GRADIENT_WIDTH-1:0] edge_delta_y;
    logic                      right_column;
    logic                      bottom_row;
    logic [EDGE_WIDTH-1:0]     corner_terms_x;
    logic [EDGE_WIDTH-1:0]     corner_terms_y;
    logic [OFFSET_WIDTH-1:0]   origin_offset;

    assign edge_gradient_x = gradient_x[issue_edge[0]];
    assign edge_gradient_y = gradient_y[issue_edge[1]];
    assign edge_delta_x = delta_x[issue_edge[2]];
    assign edge_delta_y = delta_y[issue_edge[3]];
    assign right_column = !edge_gradient_x[GRADIENT_WIDTH-1] && edge_gradient_x != '0;
    assign bottom_row = !edge_gradient_y[GRADIENT_WIDTH-1] && edge_gradient_y != '0;

    // Move to the most inside corner by adding one tile's gradient where
    // the gradient is positive.
    always_comb begin
        corner_terms_x = '0;
        corner_terms_y = '0;
        if (right_column) begin
            corner_terms_x = {{(EDGE_WIDTH - GRADIENT_WIDTH){1'b0}}, edge_gradient_x} << (FRACTION_BITS + int'(tile_code));
        end
        if (bottom_row) begin
            corner_terms_y = {{(EDGE_WIDTH - GRADIENT_WIDTH){1'b0}}, edge_gradient_y} << (FRACTION_BITS + int'(tile_code));
        end
    end

    // offset the box origin from the start quad
    assign origin_offset = OFFSET_WIDTH'($signed(edge_gradient_x) * $signed(origin_quads_x))
        + OFFSET_WIDTH'($signed(edge_gradient_y) * $signed(origin_quads_y));

    logic tree_clk;

    tbn_clock_gate u_tree_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (tree_clk)
    );

    logic [EDGE_WIDTH-1:0]     tree_sum;
    logic [EDGE_WIDTH-1:0]     tree_carry;
    logic [GRADIENT_WIDTH-1:0] tree_gradient_x;
    logic [GRADIENT_WIDTH-1:0] tree_gradient_y;
    logic [OFFSET_WIDTH-1:0]   tree_offset;
    logic [5:0]                tree_columns;
    logic [5:0]                tree_rows;

    always_ff @(posedge tree_clk) begin
        {tree_sum, tree_carry} <= edge_tree(edge_gradient_y, edge_delta_y, edge_gradient_x, edge_delta_x,
                                            corner_terms_x, corner_terms_y);
        tree_gradient_x <= edge_gradient_x;
        tree_gradient_y <= edge_gradient_y;
        tree_offset <= origin_offset;
        tree_columns <= box_columns;
        tree_rows <= box_rows;
    end

    // add the rows, keeping units of 2^11 (1/8 pixel)
    logic [EDGE_WIDTH-1:0]     edge_value;
    logic [VALUE_WIDTH-1:0]    offset_value;
    logic [VALUE_WIDTH-1:0]    tree_start;
    logic [VALUE_WIDTH-1:0]    tree_origin;

    assign edge_value = tree_sum + tree_carry;
    assign tree_start = edge_value[EDGE_WIDTH-1:FRACTION_BITS];
    assign offset_value = {{(VALUE_WIDTH - OFFSET_WIDTH){tree_offset[OFFSET_WIDTH-1]}}, tree_offset} << (1 + int'(tile_code));
    assign tree_origin = tree_start + offset_value;

    // Offset the box's last column and row from its first tile for the start
    // search. The products are formed after the tree register, off the
    // tree's path.
    logic [OFFSET_WIDTH-1:0] tree_far_x;
    logic [OFFSET_WIDTH-1:0] tree_far_y;
    logic [VALUE_WIDTH-1:0]  tree_value_far_x;
    logic [VALUE_WIDTH-1:0]  tree_value_far_y;

    assign tree_far_x = OFFSET_WIDTH'($signed(tree_gradient_x) * $signed({1'b0, tree_columns}));
    assign tree_far_y = OFFSET_WIDTH'($signed(tree_gradient_y) * $signed({1'b0, tree_rows}));
    assign tree_value_far_x = {{(VALUE_WIDTH - OFFSET_WIDTH){tree_far_x[OFFSET_WIDTH-1]}}, tree_far_x} << tile_code;
    assign tree_value_far_y = {{(VALUE_WIDTH - OFFSET_WIDTH){tree_far_y[OFFSET_WIDTH-1]}}, tree_far_y} << tile_code;

    // The walk moves in whole tiles, so the fraction below one tile never
    // changes the sign of a tile test.
    logic unused_fraction;

    assign unused_fraction = ^edge_value[FRACTION_BITS-1:0];

    // scale the gradients to one tile
    logic [STEP_WIDTH-1:0] tree_step_x;
    logic [STEP_WIDTH-1:0] tree_step_y;

    assign tree_step_x = {{(STEP_WIDTH - GRADIENT_WIDTH){tree_gradient_x[GRADIENT_WIDTH-1]}}, tree_gradient_x} << tile_code;
    assign tree_step_y = {{(STEP_WIDTH - GRADIENT_WIDTH){tree_gradient_y[GRADIENT_WIDTH-1]}}, tree_gradient_y} << tile_code;

    // hold edges 0 and 1 of the next triangle
    for (genvar e = 0; e < EDGES - 1; e++) begin : g_hold
        logic                   hold_clk;
        logic [VALUE_WIDTH-1:0] hold_start;
        logic [VALUE_WIDTH-1:0] hold_origin;
        logic [STEP_WIDTH-1:0]  hold_step_x;
        logic [STEP_WIDTH-1:0]  hold_step_y;
        logic [VALUE_WIDTH-1:0] hold_far_x;
        logic [VALUE_WIDTH-1:0] hold_far_y;

        tbn_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (hold[e]),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            hold_start <= tree_start;
            hold_origin <= tree_origin;
            hold_step_x <= tree_step_x;
            hold_step_y <= tree_step_y;
            hold_far_x <= tree_value_far_x;
            hold_far_y <= tree_value_far_y;
        end

        assign value_start[e] = hold_start;
        assign value_origin[e] = hold_origin;
        assign step_x[e] = hold_step_x;
        assign step_y[e] = hold_step_y;
        assign far_x[e] = hold_far_x;
        assign far_y[e] = hold_far_y;
    end

    assign value_start[EDGES-1] = tree_start;
    assign value_origin[EDGES-1] = tree_origin;
    assign step_x[EDGES-1] = tree_step_x;
    assign step_y[EDGES-1] = tree_step_y;
    assign far_x[EDGES-1] = tree_value_far_x;
    assign far_y[EDGES-1] = tree_value_far_y;

endmodule
