// Triangle setup and culling

module tbn_setup
    import tbn_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the grid and CULL fields are used here
    input  config_t     configuration,
    /* verilator lint_on UNUSEDSIGNAL */

    // assembly decisions
    input  logic        decision_valid,
    input  logic        decision_accept,
    input  logic        decision_clip,

    // projected vertices
    input  logic        projected_valid,
    input  logic [23:0] screen_x,
    input  logic [23:0] screen_y,
    input  logic        saturated,
    input  vertex_tag_t projected_tag,

    // reorder events
    output logic        event_valid,
    output logic [4:0]  event_slot,
    output logic [2:0]  event_position,
    output logic        event_has_triangle,
    output triangle_t   event_triangle,
    output logic        event_done,

    // counts and drain
    output logic        culled,
    output logic        binned,
    output logic        saturated_used,
    output logic        idle
);

    // A decision is queued about the projection latency minus three cycles
    // before its third vertex arrives, at most one every third cycle, so eight
    // entries cover a projection latency up to 26 cycles.
    localparam int DECISION_DEPTH = 8;
    localparam int AREA_WIDTH = 50;
    localparam int AREA_ROWS = 28;

    // Signed product of two 25-bit operands as carry-save rows, plus two rows
    // that are added unchanged. The row operand is the multiplicand, already
    // inverted for a negated product. The sign extension of each partial
    // product is folded into one constant row.
    function automatic logic [2*AREA_WIDTH-1:0] area_tree(
        input logic [24:0]           row_operand,
        input logic [24:0]           multiplier,
        input logic                  negative,
        input logic [AREA_WIDTH-1:0] extra_sum,
        input logic [AREA_WIDTH-1:0] extra_carry
    );
        logic [AREA_WIDTH-1:0] rows [AREA_ROWS];
        logic [AREA_WIDTH-1:0] next [AREA_ROWS];
        logic [24:0]           partial;
        int                    count;
        int                    groups;

        // form the partial products, the top one from the opposite operand
        for (int i = 0; i < 25; i++) begin
            partial = multiplier[i] ? (i == 24 ? ~row_operand : row_operand) : 25'd0;
            rows[i] = AREA_WIDTH'({!partial[24], partial[23:0]}) << i;
        end

        // add the sign extensions and the +1 of each inverted row
        rows[25] = AREA_WIDTH'(1) << (AREA_WIDTH - 1);
        if (negative) begin
            rows[25] |= AREA_WIDTH'({1'b1, multiplier[23:0]});
        end else if (multiplier[24]) begin
            rows[25] |= AREA_WIDTH'(1) << 25;
        end else begin
            rows[25] |= AREA_WIDTH'(1) << 24;
        end
        rows[26] = extra_sum;
        rows[27] = extra_carry;

        // reduce three rows to two at every level
        count = AREA_ROWS;
        for (int level = 0; level < 8; level++) begin
            groups = count / 3;
            for (int i = 0; i < AREA_ROWS; i++) begin
                next[i] = '0;
            end
            for (int g = 0; g < AREA_ROWS / 3; g++) begin
                if (g < groups) begin
                    next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
                    next[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
                end
            end
            for (int r = 0; r < 2; r++) begin
                if (3 * groups + r < count) begin
                    next[2 * groups + r] = rows[3 * groups + r];
                end
            end
            count = 2 * groups + count % 3;
            for (int i = 0; i < AREA_ROWS; i++) begin
                rows[i] = next[i];
            end
        end

        return {rows[0], rows[1]};
    endfunction

    // Clock the control registers through one gate that opens on reset, on
    // an input and while a triangle is in the pipeline.
    logic triangle_valid;
    logic area_valid;
    logic result_valid;
    logic control_enable;
    logic control_clk;

    assign control_enable = reset || projected_valid || decision_valid || triangle_valid || area_valid || result_valid || event_valid;

    tbn_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // queue the assembly decisions
    logic [1:0] decision_entry [DECISION_DEPTH];
    logic [2:0] decision_write;
    logic [2:0] decision_read;
    logic [3:0] decision_count;
    logic       decision_pop;
    logic       head_accept;
    logic       head_clip;
    logic       decision_clk;

    tbn_clock_gate u_gate_decision (
        .clk         (clk),
        .enable      (decision_valid),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
        decision_entry[decision_write] <= {decision_accept, decision_clip};
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            decision_write <= '0;
            decision_read <= '0;
            decision_count <= '0;
        end else begin
            decision_write <= decision_write + 3'(decision_valid);
            decision_read <= decision_read + 3'(decision_pop);
            decision_count <= decision_count + 4'(decision_valid) - 4'(decision_pop);
        end
    end

    assign {head_accept, head_clip} = decision_entry[decision_read];

    // sort the arriving vertex
    logic vertex_in;
    logic marker;
    logic load_anchor;
    logic load_previous;
    logic have_previous;
    logic in_polygon;
    logic [2:0] fan_position;
    logic third;

    assign vertex_in = projected_valid && !projected_tag.empty;
    assign marker = projected_valid && projected_tag.empty;
    assign load_anchor = vertex_in && projected_tag.first;
    assign load_previous = vertex_in && !projected_tag.first;
    assign third = load_previous && have_previous;
    assign decision_pop = third && !projected_tag.polygon;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            have_previous <= 1'b0;
            in_polygon <= 1'b0;
            fan_position <= '0;
        end else begin
            if (load_anchor) begin
                have_previous <= 1'b0;
                fan_position <= '0;
            end else if (load_previous) begin
                have_previous <= 1'b1;
                fan_position <= fan_position + 3'(third);
            end
            if (vertex_in && projected_tag.last) begin
                in_polygon <= 1'b0;
            end else if (load_anchor) begin
                in_polygon <= 1'b1;
            end
        end
    end

    // keep the anchor and the previous vertex
    logic [23:0] anchor_x;
    logic [23:0] anchor_y;
    logic        anchor_saturated;
    logic [23:0] previous_x;
    logic [23:0] previous_y;
    logic        previous_saturated;
    logic [24:0] previous_dx;
    logic [24:0] previous_dy;
    logic [24:0] current_dx;
    logic [24:0] current_dy;
    logic        anchor_clk;
    logic        previous_clk;

    assign current_dx = {screen_x[23], screen_x} - {anchor_x[23], anchor_x};
    assign current_dy = {screen_y[23], screen_y} - {anchor_y[23], anchor_y};

    tbn_clock_gate u_gate_anchor (
        .clk         (clk),
        .enable      (load_anchor),
        .test_enable (scan_en),
        .gated_clk   (anchor_clk)
    );

    always_ff @(posedge anchor_clk) begin
        anchor_x <= screen_x;
        anchor_y <= screen_y;
        anchor_saturated <= saturated;
    end

    tbn_clock_gate u_gate_previous (
        .clk         (clk),
        .enable      (load_previous),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
        previous_x <= screen_x;
        previous_y <= screen_y;
        previous_saturated <= saturated;
        previous_dx <= current_dx;
        previous_dy <= current_dy;
    end

    // start an event for a triangle, a rejected primitive or an empty marker
    logic start_event;
    logic start_used;

    assign start_event = marker || (third && (projected_tag.polygon || !head_clip));
    assign start_used = third && (projected_tag.polygon || head_accept);

    // hold the triangle
    logic        triangle_used;
    logic        triangle_done;
    logic        triangle_saturated;
    logic        triangle_fan;
    logic [2:0]  triangle_position;
    logic [4:0]  triangle_slot;
    logic [23:0] triangle_tag;
    logic [23:0] triangle_x [3];
    logic [23:0] triangle_y [3];
    logic [24:0] triangle_dx2;
    logic [24:0] triangle_dy1;
    logic        triangle_clk;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            triangle_valid <= 1'b0;
        end else begin
            triangle_valid <= start_event;
        end
    end

    tbn_clock_gate u_gate_triangle (
        .clk         (clk),
        .enable      (start_event),
        .test_enable (scan_en),
        .gated_clk   (triangle_clk)
    );

    always_ff @(posedge triangle_clk) begin
        triangle_used <= start_used;
        triangle_done <= marker || projected_tag.last;
        triangle_saturated <= start_used && (anchor_saturated || previous_saturated || saturated);
        triangle_fan <= projected_tag.polygon;
        triangle_position <= third && projected_tag.polygon ? fan_position : 3'd0;
        triangle_slot <= projected_tag.slot;
        triangle_tag <= projected_tag.tag;
        triangle_x[0] <= anchor_x;
        triangle_y[0] <= anchor_y;
        triangle_x[1] <= previous_x;
        triangle_y[1] <= previous_y;
        triangle_x[2] <= screen_x;
        triangle_y[2] <= screen_y;
        triangle_dx2 <= current_dx;
        triangle_dy1 <= previous_dy;
    end

    // Signed area A2 = dx1 * dy2 - dx2 * dy1 in two passes of one tree, the
    // second one adding to the first. The operands are registered ahead of
    // each pass, so no select sits in front of the tree. Events come at most
    // every second cycle, so the passes of two triangles never overlap.
    logic [24:0] operand_row;
    logic [24:0] operand_select;
    logic        operand_negative;
    logic        operand_clk;

    tbn_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (start_event || triangle_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (triangle_valid) begin
            operand_row <= ~triangle_dy1;
            operand_select <= triangle_dx2;
            operand_negative <= 1'b1;
        end else begin
            operand_row <= current_dy;
            operand_select <= previous_dx;
            operand_negative <= 1'b0;
        end
    end

    // accumulate the partial sums
    logic [AREA_WIDTH-1:0]   area_sum;
    logic [AREA_WIDTH-1:0]   area_carry;
    logic [2*AREA_WIDTH-1:0] tree_out;
    logic                    area_clk;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            area_valid <= 1'b0;
        end else begin
            area_valid <= triangle_valid;
        end
    end

    assign tree_out = area_tree(operand_row, operand_select, operand_negative, operand_negative ? area_sum : '0, operand_negative ? area_carry : '0);

    tbn_clock_gate u_gate_area (
        .clk         (clk),
        .enable      (triangle_valid || area_valid),
        .test_enable (scan_en),
        .gated_clk   (area_clk)
    );

    always_ff @(posedge area_clk) begin
        {area_sum, area_carry} <= tree_out;
    end

    // find the extremes first, so the tile size enters only at the end
    logic signed [23:0] extreme_x_low;
    logic signed [23:0] extreme_x_high;
    logic signed [23:0] extreme_y_low;
    logic signed [23:0] extreme_y_high;

    always_comb begin
        extreme_x_low = $signed(triangle_x[0]);
        extreme_x_high = $signed(triangle_x[0]);
        extreme_y_low = $signed(triangle_y[0]);
        extreme_y_high = $signed(triangle_y[0]);
        for (int index = 1; index < 3; index++) begin
            if ($signed(triangle_x[index]) < extreme_x_low) begin
                extreme_x_low = $signed(triangle_x[index]);
            end
            if ($signed(triangle_x[index]) > extreme_x_high) begin
                extreme_x_high = $signed(triangle_x[index]);
            end
            if ($signed(triangle_y[index]) < extreme_y_low) begin
                extreme_y_low = $signed(triangle_y[index]);
            end
            if ($signed(triangle_y[index]) > extreme_y_high) begin
                extreme_y_high = $signed(triangle_y[index]);
            end
        end
    end

    // shift a coordinate to its tile
    function automatic logic signed [12:0] tile_of(input logic [23:0] value, input logic [1:0] tile_code);
        case (tile_code)
            2'd0: return 13'($signed(value) >>> 11);
            2'd1: return 13'($signed(value) >>> 12);
            2'd2: return 13'($signed(value) >>> 13);
            default: return 13'($signed(value) >>> 14);
        endcase
    endfunction

    // cull and clamp the tile box
    logic signed [12:0] grid_x_last;
    logic signed [12:0] grid_y_last;
    logic signed [12:0] box_x_low;
    logic signed [12:0] box_x_high;
    logic signed [12:0] box_y_low;
    logic signed [12:0] box_y_high;
    logic               box_outside;
    logic [5:0]         box_x_min;
    logic [5:0]         box_x_max;
    logic [5:0]         box_y_min;
    logic [5:0]         box_y_max;

    assign grid_x_last = 13'(configuration.grid_width_m1);
    assign grid_y_last = 13'(configuration.grid_height_m1);

    always_comb begin
        box_x_low = tile_of(extreme_x_low, configuration.tile_code);
        box_x_high = tile_of(extreme_x_high, configuration.tile_code);
        box_y_low = tile_of(extreme_y_low, configuration.tile_code);
        box_y_high = tile_of(extreme_y_high, configuration.tile_code);
        box_outside = box_x_high < 0 || box_x_low > grid_x_last || box_y_high < 0 || box_y_low > grid_y_last;
        box_x_min = box_x_low < 0 ? 6'd0 : box_x_low[5:0];
        box_y_min = box_y_low < 0 ? 6'd0 : box_y_low[5:0];
        box_x_max = box_x_high > grid_x_last ? configuration.grid_width_m1 : box_x_high[5:0];
        box_y_max = box_y_high > grid_y_last ? configuration.grid_height_m1 : box_y_high[5:0];
    end

    // pick the start vertex: topmost in the grid, then leftmost, then lowest index
    logic signed [12:0] tile_x [3];
    logic signed [12:0] tile_y [3];
    logic [2:0]         in_grid;
    logic               above_1_0;
    logic               above_2_0;
    logic               above_2_1;
    logic [2:0]         start_pick;
    logic [4:0]         start_qx;
    logic [4:0]         start_qy;

    function automatic logic above(
        input logic [23:0] ya,
        input logic [23:0] xa,
        input logic [23:0] yb,
        input logic [23:0] xb
    );
        return $signed(ya) < $signed(yb) || (ya == yb && $signed(xa) < $signed(xb));
    endfunction

    always_comb begin
        for (int index = 0; index < 3; index++) begin
            tile_x[index] = tile_of(triangle_x[index], configuration.tile_code);
            tile_y[index] = tile_of(triangle_y[index], configuration.tile_code);
            in_grid[index] = tile_x[index] >= 0 && tile_x[index] <= grid_x_last && tile_y[index] >= 0 && tile_y[index] <= grid_y_last;
        end
        above_1_0 = above(triangle_y[1], triangle_x[1], triangle_y[0], triangle_x[0]);
        above_2_0 = above(triangle_y[2], triangle_x[2], triangle_y[0], triangle_x[0]);
        above_2_1 = above(triangle_y[2], triangle_x[2], triangle_y[1], triangle_x[1]);

        start_pick[0] = in_grid[0] && !(in_grid[1] && above_1_0) && !(in_grid[2] && above_2_0);
        start_pick[1] = in_grid[1] && !(in_grid[0] && !above_1_0) && !(in_grid[2] && above_2_1);
        start_pick[2] = in_grid[2] && !start_pick[0] && !start_pick[1];

        start_qx = '0;
        start_qy = '0;
        for (int index = 0; index < 3; index++) begin
            if (start_pick[index]) begin
                start_qx = tile_x[index][5:1];
                start_qy = tile_y[index][5:1];
            end
        end
    end

    // register the box and the start quad
    logic       bounds_outside;
    logic [5:0] bounds_x_min;
    logic [5:0] bounds_x_max;
    logic [5:0] bounds_y_min;
    logic [5:0] bounds_y_max;
    logic       bounds_has_start;
    logic [4:0] bounds_qx;
    logic [4:0] bounds_qy;
    logic       bounds_clk;

    tbn_clock_gate u_gate_bounds (
        .clk         (clk),
        .enable      (triangle_valid),
        .test_enable (scan_en),
        .gated_clk   (bounds_clk)
    );

    always_ff @(posedge bounds_clk) begin
        bounds_outside <= box_outside;
        bounds_x_min <= box_x_min;
        bounds_x_max <= box_x_max;
        bounds_y_min <= box_y_min;
        bounds_y_max <= box_y_max;
        bounds_has_start <= |in_grid;
        bounds_qx <= start_qx;
        bounds_qy <= start_qy;
    end

    // Event data loads a cycle before the area sign is known. The previous
    // event has left by then, because events are at least two cycles apart.
    logic result_used;
    logic result_outside;
    logic result_saturated;
    triangle_t event_data;
    logic event_facing;
    logic event_clk;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= area_valid;
        end
    end

    tbn_clock_gate u_gate_event (
        .clk         (clk),
        .enable      (area_valid),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
        result_used <= triangle_used;
        result_outside <= bounds_outside;
        result_saturated <= triangle_saturated;
        event_slot <= triangle_slot;
        event_position <= triangle_position;
        event_done <= triangle_done;
        event_data.x0 <= triangle_x[0];
        event_data.y0 <= triangle_y[0];
        event_data.x1 <= triangle_x[1];
        event_data.y1 <= triangle_y[1];
        event_data.x2 <= triangle_x[2];
        event_data.y2 <= triangle_y[2];
        event_data.facing <= 1'b0;
        event_data.fan <= triangle_fan;
        event_data.fan_position <= triangle_position;
        event_data.tag <= triangle_tag;
        event_data.box_x_min <= bounds_x_min;
        event_data.box_x_max <= bounds_x_max;
        event_data.box_y_min <= bounds_y_min;
        event_data.box_y_max <= bounds_y_max;
        event_data.has_start <= bounds_has_start;
        event_data.start_qx <= bounds_qx;
        event_data.start_qy <= bounds_qy;
    end

    // cull on the area sign
    logic [AREA_WIDTH-1:0] area;
    logic                  area_zero;
    logic                  area_negative;
    logic                  cull;

    assign area = area_sum + area_carry;
    assign area_zero = area == '0;
    assign area_negative = area[AREA_WIDTH-1];
    assign cull = area_zero || (!area_negative && configuration.cull[0]) || (area_negative && configuration.cull[1]) || result_outside;

    // send the event and the counts
    always_ff @(posedge control_clk) begin
        if (reset) begin
            event_valid <= 1'b0;
            culled <= 1'b0;
            binned <= 1'b0;
            saturated_used <= 1'b0;
        end else begin
            event_valid <= result_valid;
            culled <= result_valid && result_used && cull;
            binned <= result_valid && result_used && !cull;
            saturated_used <= result_valid && result_saturated;
        end
    end

    logic result_clk;

    tbn_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        event_has_triangle <= result_used && !cull;
        event_facing <= area_negative;
    end

    always_comb begin
        event_triangle = event_data;
        event_triangle.facing = event_facing;
    end

    assign idle = !projected_valid && !in_polygon && decision_count == '0 && !triangle_valid && !area_valid && !result_valid && !event_valid;

    // check the event spacing and the queue
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(start_event && triangle_valid));
            assert (!(decision_pop && decision_count == '0));
            assert (!(decision_valid && decision_count == 4'(DECISION_DEPTH)));
            assert (!(load_previous && !in_polygon));
        end
    end

endmodule
