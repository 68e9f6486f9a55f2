// Binner start search

module tbn_binner_search (
    input  logic                    clk,
    input  logic                    restart,
    input  logic                    scan_en,

    // a triangle with no vertex in the grid
    input  logic                    start,
    input  logic [2:0]              levels,
    input  logic [4:0]              last_qx,
    input  logic [4:0]              last_qy,
    input  logic [2:0][40:0]        value_origin,
    input  logic [2:0][27:0]        start_step_x,
    input  logic [2:0][27:0]        start_step_y,
    input  logic [2:0][40:0]        far_x,
    input  logic [2:0][40:0]        far_y,

    // the triangle's steps, held from the cycle after start
    input  logic [2:0][27:0]        step_x,
    input  logic [2:0][27:0]        step_y,

    // result
    output logic                    busy,
    output logic                    done,
    output logic                    found,
    output logic [4:0]              start_qx,
    output logic [4:0]              start_qy,
    output logic [2:0][40:0]        value_start,
    input  logic                    take
);

    localparam int EDGES = 3;
    localparam int VALUE_WIDTH = 41;
    localparam int STEP_WIDTH = 28;

    // count the levels
    logic [2:0] level;
    logic [2:0] top_level;
    logic       searching;
    logic       first_level;
    logic       step;

    assign searching = level != 3'd0;
    assign first_level = level == top_level;
    assign busy = searching || done;

    always_ff @(posedge clk) begin
        if (restart) begin
            level <= 3'd0;
            done <= 1'b0;
        end else if (start) begin
            level <= levels;
            done <= 1'b0;
        end else if (searching) begin
            level <= level - 3'd1;
            done <= level == 3'd1;
        end else if (take) begin
            done <= 1'b0;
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

    // test the four quadrants of each edge
    logic [EDGES-1:0][3:0] edge_inside;
    logic [3:0]            touched;
    logic [1:0]            choice;

    // Each edge keeps the value at the square's first tile, split into its
    // x part (with the origin value) and its y part, the width of a
    // quadrant, the distance from a quadrant's first to its last tile where
    // the edge rises (zero where it does not), and the value at the box's
    // last column and row.
    logic [EDGES-1:0][VALUE_WIDTH-1:0] near_x_value;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] near_y_value;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] width_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] width_y;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] reach_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] reach_y;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] box_value_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] box_value_y;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] second_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] second_y;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_x [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_y [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_value [4];

    // A quadrant is tested at its most inside corner: its last tile column
    // where the edge rises with x, and the box's last column when the
    // quadrant reaches past it.
    for (genvar e = 0; e < EDGES; e++) begin : g_corner
        logic rising_x;
        logic rising_y;

        assign rising_x = !step_x[e][STEP_WIDTH-1] && step_x[e] != '0;
        assign rising_y = !step_y[e][STEP_WIDTH-1] && step_y[e] != '0;

        assign second_x[e] = near_x_value[e] + width_x[e];
        assign second_y[e] = near_y_value[e] + width_y[e];

        assign corner_x[0][e] = rising_x && clip_x[0] ? box_value_x[e] : near_x_value[e] + reach_x[e];
        assign corner_x[1][e] = rising_x && clip_x[1] ? box_value_x[e] : second_x[e] + reach_x[e];
        assign corner_y[0][e] = rising_y && clip_y[0] ? box_value_y[e] : near_y_value[e] + reach_y[e];
        assign corner_y[1][e] = rising_y && clip_y[1] ? box_value_y[e] : second_y[e] + reach_y[e];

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

    assign step = searching;

    // load the square and step into the chosen quadrant
    logic search_clk;

    tbn_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (start || step),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    always_ff @(posedge search_clk) begin
        if (start) begin
            origin_x <= 5'd0;
            origin_y <= 5'd0;
            top_level <= levels;
        end else begin
            origin_x <= near_x[choice[0]][4:0];
            origin_y <= near_y[choice[1]][4:0];
        end
    end

    // A triangle that touches no quadrant of the whole square touches no tile.
    always_ff @(posedge search_clk) begin
        if (start) begin
            found <= 1'b1;
        end else if (first_level) begin
            found <= touched != 4'd0;
        end
    end

    // A quadrant of the first level is 2^(levels - 1) quads wide, so
    // 2^levels tiles. The widths are the step times a power of two, so the
    // right shifts are exact.
    for (genvar e = 0; e < EDGES; e++) begin : g_edge
        logic [VALUE_WIDTH-1:0] start_unit_x;
        logic [VALUE_WIDTH-1:0] start_unit_y;
        logic [VALUE_WIDTH-1:0] unit_x;
        logic [VALUE_WIDTH-1:0] unit_y;
        logic                   start_rising_x;
        logic                   start_rising_y;
        logic                   rising_x;
        logic                   rising_y;

        assign start_unit_x = {{(VALUE_WIDTH - STEP_WIDTH){start_step_x[e][STEP_WIDTH-1]}}, start_step_x[e]};
        assign start_unit_y = {{(VALUE_WIDTH - STEP_WIDTH){start_step_y[e][STEP_WIDTH-1]}}, start_step_y[e]};
        assign start_rising_x = !start_step_x[e][STEP_WIDTH-1] && start_step_x[e] != '0;
        assign start_rising_y = !start_step_y[e][STEP_WIDTH-1] && start_step_y[e] != '0;
        assign unit_x = {{(VALUE_WIDTH - STEP_WIDTH){step_x[e][STEP_WIDTH-1]}}, step_x[e]};
        assign unit_y = {{(VALUE_WIDTH - STEP_WIDTH){step_y[e][STEP_WIDTH-1]}}, step_y[e]};
        assign rising_x = !step_x[e][STEP_WIDTH-1] && step_x[e] != '0;
        assign rising_y = !step_y[e][STEP_WIDTH-1] && step_y[e] != '0;

        always_ff @(posedge search_clk) begin
            if (start) begin
                near_x_value[e] <= value_origin[e];
                near_y_value[e] <= '0;
                width_x[e] <= start_unit_x << levels;
                width_y[e] <= start_unit_y << levels;
                reach_x[e] <= start_rising_x ? (start_unit_x << levels) - start_unit_x : '0;
                reach_y[e] <= start_rising_y ? (start_unit_y << levels) - start_unit_y : '0;
                box_value_x[e] <= value_origin[e] + far_x[e];
                box_value_y[e] <= far_y[e];
            end else begin
                near_x_value[e] <= choice[0] ? second_x[e] : near_x_value[e];
                near_y_value[e] <= choice[1] ? second_y[e] : near_y_value[e];
                width_x[e] <= $signed(width_x[e]) >>> 1;
                width_y[e] <= $signed(width_y[e]) >>> 1;
                reach_x[e] <= rising_x ? ($signed(width_x[e]) >>> 1) - unit_x : '0;
                reach_y[e] <= rising_y ? ($signed(width_y[e]) >>> 1) - unit_y : '0;
            end
        end

        // the start quad's value, at its upper left tile
        assign value_start[e] = near_x_value[e] + near_y_value[e];
    end

    assign start_qx = origin_x;
    assign start_qy = origin_y;

endmodule
