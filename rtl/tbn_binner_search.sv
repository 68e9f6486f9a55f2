// Binner start search

module tbn_binner_search (
    input  logic                    clk,
    input  logic                    restart,
    input  logic                    scan_en,

    // a triangle with no vertex in the grid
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

    // Take the triangle in one cycle, form the widths and the box values
    // in the next, then run one level a cycle.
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

    // keep the box's last quad, as offsets from its first, and whether its
    // first row is odd
    logic [4:0] last_qx;
    logic [4:0] last_qy;
    logic       first_row_odd;

    always_ff @(posedge clk) begin
        if (prepare) begin
            last_qx <= box_last_qx;
            last_qy <= box_last_qy;
            first_row_odd <= box_row_odd;
        end
    end

    // find the quadrants inside the box
    logic [4:0] half;
    logic [4:0] origin_x;
    logic [4:0] origin_y;
    logic [5:0] near_x [2];
    logic [5:0] near_y [2];
    logic [1:0] exists_x;
    logic [1:0] exists_y;
    logic [1:0] clip_x;
    logic [1:0] clip_y;

    assign half = 5'd1 << (level - 3'd1);

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            near_x[i] = {1'b0, origin_x} + (i == 1 ? {1'b0, half} : 6'd0);
            near_y[i] = {1'b0, origin_y} + (i == 1 ? {1'b0, half} : 6'd0);
            exists_x[i] = near_x[i] <= {1'b0, last_qx};
            exists_y[i] = near_y[i] <= {1'b0, last_qy};
            clip_x[i] = near_x[i] + {1'b0, half} > {1'b0, last_qx};
            clip_y[i] = near_y[i] + {1'b0, half} > {1'b0, last_qy};
        end
    end

    // Each edge keeps the value at the square's first tile, split into its
    // x part (with the origin value) and its y part, the same less one
    // tile's step where the edge rises, the width of a quadrant, and the
    // value at the box's last column and row. A quadrant's last tile is then
    // one width past the first's value less a step.
    logic [EDGES-1:0][VALUE_WIDTH-1:0] near_x_value;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] near_y_value;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] width_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] width_y;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] back_x_value;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] back_y_value;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] last_x_value;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] last_y_value;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] box_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] box_y;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] second_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] second_y;
    logic [EDGES-1:0][3:0]             edge_inside;
    logic [3:0]                        touched;
    logic [1:0]                        choice;

    // A quadrant is tested at its most inside corner: its last tile column
    // where the edge rises with x, and the box's last column when the
    // quadrant reaches past it.
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_x [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_y [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_value [4];

    for (genvar e = 0; e < EDGES; e++) begin : g_corner
        logic rising_x;
        logic rising_y;

        assign rising_x = !step_x[e][STEP_WIDTH-1] && step_x[e] != '0;
        assign rising_y = !step_y[e][STEP_WIDTH-1] && step_y[e] != '0;

        assign second_x[e] = near_x_value[e] + width_x[e];
        assign second_y[e] = near_y_value[e] + width_y[e];

        assign last_x_value[e] = back_x_value[e] + width_x[e];
        assign last_y_value[e] = back_y_value[e] + width_y[e];

        assign corner_x[0][e] = !rising_x ? near_x_value[e] : (clip_x[0] ? box_x[e] : last_x_value[e]);
        assign corner_x[1][e] = !rising_x ? second_x[e] : (clip_x[1] ? box_x[e] : back_x_value[e] + (width_x[e] << 1));
        assign corner_y[0][e] = !rising_y ? near_y_value[e] : (clip_y[0] ? box_y[e] : last_y_value[e]);
        assign corner_y[1][e] = !rising_y ? second_y[e] : (clip_y[1] ? box_y[e] : back_y_value[e] + (width_y[e] << 1));

        for (genvar q = 0; q < 4; q++) begin : g_quadrant
            assign corner_value[q][e] = corner_x[q % 2][e] + corner_y[q / 2][e];
            assign edge_inside[e][q] = !corner_value[q][e][VALUE_WIDTH-1];
        end
    end

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            touched[q] = exists_x[q % 2] && exists_y[q / 2] && edge_inside[0][q] && edge_inside[1][q] && edge_inside[2][q];
        end
    end

    // keep the first touched quadrant in the order upper left, upper right, lower left, lower right
    always_comb begin
        if (touched[0]) begin
            choice = 2'd0;
        end else if (touched[1]) begin
            choice = 2'd1;
        end else if (touched[2]) begin
            choice = 2'd2;
        end else begin
            choice = 2'd3;
        end
    end

    // load the square and step into the chosen quadrant
    logic search_clk;

    tbn_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (start || prepare || searching),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    always_ff @(posedge search_clk) begin
        if (start) begin
            origin_x <= 5'd0;
            origin_y <= 5'd0;
            top_level <= levels;
        end else if (searching) begin
            origin_x <= near_x[choice[0]][4:0];
            origin_y <= near_y[choice[1]][4:0];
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
        logic [VALUE_WIDTH-1:0] unit_x;
        logic [VALUE_WIDTH-1:0] unit_y;
        logic [VALUE_WIDTH-1:0] first_width_x;
        logic [VALUE_WIDTH-1:0] first_width_y;

        assign unit_x = {{(VALUE_WIDTH - STEP_WIDTH){step_x[e][STEP_WIDTH-1]}}, step_x[e]};
        assign unit_y = {{(VALUE_WIDTH - STEP_WIDTH){step_y[e][STEP_WIDTH-1]}}, step_y[e]};
        assign first_width_x = unit_x << top_level;
        assign first_width_y = unit_y << top_level;

        always_ff @(posedge search_clk) begin
            if (start) begin
                near_x_value[e] <= value_origin[e];
                box_x[e] <= far_x[e];
                box_y[e] <= far_y[e];
            end else if (prepare) begin
                near_y_value[e] <= '0;
                back_x_value[e] <= near_x_value[e] - unit_x;
                back_y_value[e] <= -unit_y;
                width_x[e] <= first_width_x;
                width_y[e] <= first_width_y;
                box_x[e] <= near_x_value[e] + box_x[e];
            end else begin
                near_x_value[e] <= choice[0] ? second_x[e] : near_x_value[e];
                near_y_value[e] <= choice[1] ? second_y[e] : near_y_value[e];
                back_x_value[e] <= choice[0] ? last_x_value[e] : back_x_value[e];
                back_y_value[e] <= choice[1] ? last_y_value[e] : back_y_value[e];
                width_x[e] <= $signed(width_x[e]) >>> 1;
                width_y[e] <= $signed(width_y[e]) >>> 1;
            end
        end

        // the start quad's value, at its upper left tile
        assign value_start[e] = near_x_value[e] + near_y_value[e];
    end

    assign start_qx = origin_x;
    assign start_qy = origin_y;

    // Test the upper pair of the start quad, so that two lanes can start at
    // its lower pair when the upper one holds no touched tile.
    logic [EDGES-1:0] upper_inside;
    logic             upper_in_box;

    for (genvar e = 0; e < EDGES; e++) begin : g_upper
        logic                     rising_x;
        logic [VALUE_WIDTH-1:0]   upper_x;
        logic [VALUE_WIDTH-1:0]   upper_step;
        logic [2*VALUE_WIDTH-1:0] upper_row;
        logic [VALUE_WIDTH-1:0]   upper_value;

        assign rising_x = !step_x[e][STEP_WIDTH-1] && step_x[e] != '0;
        assign upper_x = rising_x && origin_x == last_qx ? box_x[e] : near_x_value[e];
        assign upper_step = rising_x && origin_x != last_qx ? {{(VALUE_WIDTH - STEP_WIDTH){step_x[e][STEP_WIDTH-1]}}, step_x[e]} : '0;
        assign upper_row = carry_save(upper_x, upper_step, near_y_value[e]);
        assign upper_value = upper_row[2*VALUE_WIDTH-1:VALUE_WIDTH] + upper_row[VALUE_WIDTH-1:0];
        assign upper_inside[e] = !upper_value[VALUE_WIDTH-1];
    end

    assign upper_in_box = !(origin_y == 5'd0 && first_row_odd);
    assign upper_untouched = !upper_in_box || upper_inside != '1;

endmodule
