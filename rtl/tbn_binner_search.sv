// Binner start search

module tbn_binner_search (
    input  logic                    clk,
    input  logic                    restart,
    input  logic                    scan_en,

    // a triangle with no vertex in the grid
    input  logic                    start,
    input  logic [4:0]              last_qx,
    input  logic [4:0]              last_qy,
    input  logic [2:0][40:0]        value_origin,
    input  logic [2:0][27:0]        step_x,
    input  logic [2:0][27:0]        step_y,
    input  logic [2:0][40:0]        far_x,
    input  logic [2:0][40:0]        far_y,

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
    localparam int LEVELS = 5;

    // count the levels
    logic [2:0] level;
    logic       searching;
    logic       first_level;
    logic       step;

    assign searching = level != 3'd0;
    assign first_level = level == 3'(LEVELS);
    assign busy = searching || done;

    always_ff @(posedge clk) begin
        if (restart) begin
            level <= 3'd0;
            done <= 1'b0;
        end else if (start) begin
            level <= 3'(LEVELS);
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

    // Each edge keeps the near and far values of both quadrant columns and
    // rows. X values hold the origin value, Y values are offsets from it.
    logic [EDGES-1:0][VALUE_WIDTH-1:0] near_value_x [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] near_value_y [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] far_value_x [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] far_value_y [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] box_value_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] box_value_y;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] width_x [3];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] width_y [3];
    logic [EDGES-1:0]                  rising_x;
    logic [EDGES-1:0]                  rising_y;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] unit_x;
    logic [EDGES-1:0][VALUE_WIDTH-1:0] unit_y;

    // A quadrant is tested at its most inside corner: the far column where
    // the edge rises with x, and the box's last column when the quadrant
    // reaches past it.
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_x [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_y [2];
    logic [EDGES-1:0][VALUE_WIDTH-1:0] corner_value [4];

    always_comb begin
        for (int e = 0; e < EDGES; e++) begin
            for (int i = 0; i < 2; i++) begin
                corner_x[i][e] = !rising_x[e] ? near_value_x[i][e] : (clip_x[i] ? box_value_x[e] : far_value_x[i][e]);
                corner_y[i][e] = !rising_y[e] ? near_value_y[i][e] : (clip_y[i] ? box_value_y[e] : far_value_y[i][e]);
            end
            for (int q = 0; q < 4; q++) begin
                corner_value[q][e] = corner_x[q % 2][e] + corner_y[q / 2][e];
                edge_inside[e][q] = !corner_value[q][e][VALUE_WIDTH-1];
            end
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

    for (genvar e = 0; e < EDGES; e++) begin : g_edge
        logic [VALUE_WIDTH-1:0] step_value_x;
        logic [VALUE_WIDTH-1:0] step_value_y;
        logic [VALUE_WIDTH-1:0] chosen_x;
        logic [VALUE_WIDTH-1:0] chosen_y;

        assign step_value_x = {{(VALUE_WIDTH - STEP_WIDTH){step_x[e][STEP_WIDTH-1]}}, step_x[e]};
        assign step_value_y = {{(VALUE_WIDTH - STEP_WIDTH){step_y[e][STEP_WIDTH-1]}}, step_y[e]};
        assign chosen_x = near_value_x[choice[0]][e];
        assign chosen_y = near_value_y[choice[1]][e];

        // The widths are multiples of a power of two of the step, so the
        // shifts are exact.
        always_ff @(posedge search_clk) begin
            if (start) begin
                rising_x[e] <= !step_x[e][STEP_WIDTH-1] && step_x[e] != '0;
                rising_y[e] <= !step_y[e][STEP_WIDTH-1] && step_y[e] != '0;
                unit_x[e] <= step_value_x;
                unit_y[e] <= step_value_y;
                box_value_x[e] <= value_origin[e] + far_x[e];
                box_value_y[e] <= far_y[e];
                near_value_x[0][e] <= value_origin[e];
                near_value_x[1][e] <= value_origin[e] + (step_value_x << 5);
                far_value_x[0][e] <= value_origin[e] + (step_value_x << 5) - step_value_x;
                far_value_x[1][e] <= value_origin[e] + (step_value_x << 6) - step_value_x;
                near_value_y[0][e] <= '0;
                near_value_y[1][e] <= step_value_y << 5;
                far_value_y[0][e] <= (step_value_y << 5) - step_value_y;
                far_value_y[1][e] <= (step_value_y << 6) - step_value_y;
                width_x[0][e] <= step_value_x << 4;
                width_x[1][e] <= (step_value_x << 4) - step_value_x;
                width_x[2][e] <= (step_value_x << 5) - step_value_x;
                width_y[0][e] <= step_value_y << 4;
                width_y[1][e] <= (step_value_y << 4) - step_value_y;
                width_y[2][e] <= (step_value_y << 5) - step_value_y;
            end else begin
                near_value_x[0][e] <= chosen_x;
                near_value_x[1][e] <= chosen_x + width_x[0][e];
                far_value_x[0][e] <= chosen_x + width_x[1][e];
                far_value_x[1][e] <= chosen_x + width_x[2][e];
                near_value_y[0][e] <= chosen_y;
                near_value_y[1][e] <= chosen_y + width_y[0][e];
                far_value_y[0][e] <= chosen_y + width_y[1][e];
                far_value_y[1][e] <= chosen_y + width_y[2][e];
                width_x[0][e] <= $signed(width_x[0][e]) >>> 1;
                width_x[1][e] <= ($signed(width_x[0][e]) >>> 1) - unit_x[e];
                width_x[2][e] <= width_x[1][e];
                width_y[0][e] <= $signed(width_y[0][e]) >>> 1;
                width_y[1][e] <= ($signed(width_y[0][e]) >>> 1) - unit_y[e];
                width_y[2][e] <= width_y[1][e];
            end
        end

        // the start quad's value, at its upper left tile
        assign value_start[e] = near_value_x[0][e] + near_value_y[0][e];
    end

    assign start_qx = origin_x;
    assign start_qy = origin_y;

endmodule
