// Tile binner

module tbn_binner
    import tbn_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          scan_en,
    input  config_t                       configuration,
    input  logic                          frame_start,
    input  logic                          resume,
    input  logic                          end_walk_start,

    // triangles in draw order
    input  logic                          triangle_valid,
    input  triangle_t                     triangle,
    output logic                          triangle_ready,

    // list writer, one queue per bank
    output logic [3:0]                    entry_valid,
    output list_word_t [3:0]              entry,
    input  logic [3:0][FREE_WIDTH-1:0]    entry_free,

    // status
    output logic [$clog2(LANES + 1)-1:0]  entries_written,
    output logic [25:0]                   heap_next,
    output logic                          heap_stop,
    output logic                          clear_busy,
    output logic                          end_walk_busy,
    output logic                          idle
);

    // LANES = 2 tests one pair of tiles a step, LANES = 4 a quad and
    // LANES = 8 two quads, each tile of a quad in its own bank.
    localparam int BANKS = 4;
    localparam int EDGES = 3;
    localparam int COUNT_WIDTH = $clog2(LANES + 1);
    localparam int MULTIPLES = 2 * BANKS;

    if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
        $error("tbn_binner is built with LANES = 2, 4 or 8");
    end

    // keep the box and start quad of a triangle
    typedef struct packed {
        logic [5:0]  box_x_min;
        logic [5:0]  box_x_max;
        logic [5:0]  box_y_min;
        logic [5:0]  box_y_max;
        logic [4:0]  start_qx;
        logic [4:0]  start_qy;
        logic        two_point;
        logic        search;
        logic [2:0]  levels;
        logic        stacked;
        logic [4:0]  last_qx;
        logic [4:0]  last_qy;
    } geometry_t;

    logic restart;

    assign restart = reset || frame_start;

    // The viewport, guard band and clip fields belong to other units.
    logic unused_configuration;

    assign unused_configuration = ^{configuration.vp_scale_x, configuration.vp_scale_y, configuration.vp_offset_x,
        configuration.vp_offset_y, configuration.gb_x, configuration.gb_y, configuration.near_w, configuration.cull,
        configuration.list_base, configuration.clip_base, configuration.clip_limit};

    // hold the frame constants
    logic [6:0]  block_entries;
    logic [6:0]  grid_width;
    logic [6:0]  grid_height;
    logic [5:0]  link_fill;
    logic [9:0]  block_multiple [MULTIPLES + 1];
    logic [6:0]  pair_columns;
    logic        constant_clk;
    logic [12:0] row_entries;
    logic [18:0] heap_base;

    assign block_entries = configuration.block_entries;
    assign grid_width = {1'b0, configuration.grid_width_m1} + 7'd1;
    assign grid_height = {1'b0, configuration.grid_height_m1} + 7'd1;
    assign link_fill = 6'(block_entries - 7'd2);

    always_comb begin
        for (int count = 0; count <= MULTIPLES; count++) begin
            block_multiple[count] = 10'(count * int'(block_entries));
        end
    end

    // A row of pairs covers an even number of tiles.
    assign pair_columns = grid_width + {6'd0, grid_width[0]};

    tbn_clock_gate u_constant_gate (
        .clk         (clk),
        .enable      (clear_busy),
        .test_enable (scan_en),
        .gated_clk   (constant_clk)
    );

    // Load during the clear, so no product sits in the path of a step.
    always_ff @(posedge constant_clk) begin
        row_entries <= 13'(pair_columns * block_entries);
        heap_base <= 19'(pair_columns * grid_height * block_entries);
    end

    // clear the table
    logic [6:0] clear_word;
    logic       clear_clk;

    tbn_clock_gate u_clear_gate (
        .clk         (clk),
        .enable      (restart || clear_busy),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk) begin
        if (reset) begin
            clear_busy <= 1'b0;
            clear_word <= 7'd0;
        end else if (frame_start) begin
            clear_busy <= 1'b1;
            clear_word <= 7'd0;
        end else if (clear_busy) begin
            clear_busy <= clear_word != 7'(CLEAR_CYCLES - 1);
            clear_word <= clear_word + 7'd1;
        end
    end

    // capture the triangle at its start quad, or at the box origin without one
    logic        capture;
    logic        capture_valid;
    logic [1:0]  capture_edge;
    logic        issue;
    logic        setup_valid;
    logic [1:0]  setup_edge;
    logic        setup_take;
    logic        walker_free;
    logic        walk_load;
    logic [4:0]  origin_qx_in;
    logic [4:0]  origin_qy_in;
    logic        two_point_in;
    logic [4:0]  first_qx_in;
    logic [4:0]  first_qy_in;
    logic [20:0] corner_x_in;
    logic [20:0] corner_y_in;

    // With eight lanes a step holds two quads, side by side from the box's
    // first column, or stacked from its first row when the box is one quad
    // wide. The walk keeps the position of a step's first quad.
    logic       stacked_in;
    logic       wide_x_in;
    logic       wide_y_in;
    logic [4:0] start_ax_in;
    logic [4:0] start_ay_in;
    logic [4:0] last_qx_in;
    logic [4:0] last_qy_in;

    assign origin_qx_in = triangle.box_x_min[5:1];
    assign origin_qy_in = triangle.box_y_min[5:1];
    assign stacked_in = LANES == 8 && triangle.box_x_max[5:1] == origin_qx_in;
    assign wide_x_in = LANES == 8 && !stacked_in;
    assign wide_y_in = stacked_in;
    assign start_ax_in = wide_x_in ? origin_qx_in + ((triangle.start_qx - origin_qx_in) & 5'h1E) : triangle.start_qx;
    assign start_ay_in = wide_y_in ? origin_qy_in + ((triangle.start_qy - origin_qy_in) & 5'h1E) : triangle.start_qy;
    assign last_qx_in = wide_x_in ? origin_qx_in + ((triangle.box_x_max[5:1] - origin_qx_in) & 5'h1E) : triangle.box_x_max[5:1];
    assign last_qy_in = wide_y_in ? origin_qy_in + ((triangle.box_y_max[5:1] - origin_qy_in) & 5'h1E) : triangle.box_y_max[5:1];
    assign two_point_in = triangle.has_start && (start_ax_in != origin_qx_in || start_ay_in != origin_qy_in);
    assign first_qx_in = triangle.has_start ? start_ax_in : origin_qx_in;
    assign first_qy_in = triangle.has_start ? start_ay_in : origin_qy_in;
    assign corner_x_in = {16'd0, first_qx_in} << (12 + int'(configuration.tile_code));

    // The search square is the smallest power of two of quads that holds
    // the box, so a one-quad box needs no search.
    logic [4:0] span_qx_in;
    logic [4:0] span_qy_in;
    logic [4:0] span_in;
    logic [2:0] levels_in;

    assign span_qx_in = triangle.box_x_max[5:1] - triangle.box_x_min[5:1];
    assign span_qy_in = triangle.box_y_max[5:1] - triangle.box_y_min[5:1];
    assign span_in = span_qx_in | span_qy_in;

    always_comb begin
        levels_in = 3'd0;
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            if (span_in[bit_index]) begin
                levels_in = 3'(bit_index + 1);
            end
        end
    end
    assign corner_y_in = {16'd0, first_qy_in} << (12 + int'(configuration.tile_code));

    // The last edge of a triangle always enters the tree stage in its own
    // cycle, because the edge before it always moves on to its holding
    // register, so ready comes from registers only.
    assign triangle_ready = !clear_busy && (!capture_valid || capture_edge == 2'd2);
    assign capture = triangle_valid && triangle_ready;
    assign issue = capture_valid && (!setup_valid || setup_take);

    // The issue settles late, after the walker's state, so the clock runs
    // while a triangle is held and the registers select the issue themselves.
    logic capture_state_clk;

    tbn_clock_gate u_capture_state_gate (
        .clk         (clk),
        .enable      (restart || capture || capture_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_state_clk)
    );

    always_ff @(posedge capture_state_clk) begin
        if (restart) begin
            capture_valid <= 1'b0;
            capture_edge <= 2'd0;
        end else if (capture) begin
            capture_valid <= 1'b1;
            capture_edge <= 2'd0;
        end else if (issue) begin
            capture_valid <= capture_edge != 2'd2;
            capture_edge <= capture_edge + 2'd1;
        end
    end

    // Give each of the setup's four operand selects its own copy of the edge
    // count, because one register fed them through four levels of buffers.
    logic [3:0][1:0] setup_select;

    for (genvar copy = 0; copy < 4; copy++) begin : g_setup_select
        always_ff @(posedge capture_state_clk) begin
            if (restart || capture) begin
                setup_select[copy] <= 2'd0;
            end else if (issue) begin
                setup_select[copy] <= setup_select[copy] + 2'd1;
            end
        end
    end

    logic        capture_clk;
    geometry_t   captured;
    logic [31:0] captured_entry;

    tbn_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (triangle.fan) begin
            captured_entry <= {2'b10, triangle.facing, triangle.fan_position, 2'b00, triangle.tag};
        end else begin
            captured_entry <= {2'b01, triangle.facing, 3'b000, 2'b00, triangle.tag};
        end
        captured.box_x_min <= triangle.box_x_min;
        captured.box_x_max <= triangle.box_x_max;
        captured.box_y_min <= triangle.box_y_min;
        captured.box_y_max <= triangle.box_y_max;
        captured.start_qx <= start_ax_in;
        captured.start_qy <= start_ay_in;
        captured.stacked <= stacked_in;
        captured.last_qx <= last_qx_in;
        captured.last_qy <= last_qy_in;
        captured.two_point <= two_point_in;
        captured.search <= !triangle.has_start && levels_in != 3'd0;
        captured.levels <= levels_in;
    end

    // keep the next triangle while its edges wait for the walker
    logic        pending_clk;
    logic        pending_load;
    geometry_t   pending;
    logic [31:0] pending_entry;

    assign pending_load = capture_valid && capture_edge == 2'd2;

    tbn_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_load),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending <= captured;
        pending_entry <= captured_entry;
    end

    // set up one edge a cycle
    logic [5:0]  origin_quads_x;
    logic [5:0]  origin_quads_y;
    logic [EDGES-1:0][40:0] value_start;
    logic [EDGES-1:0][40:0] value_origin;
    logic [EDGES-1:0][27:0] step_x;
    logic [EDGES-1:0][27:0] step_y;
    logic [EDGES-1:0][40:0] far_x;
    logic [EDGES-1:0][40:0] far_y;
    logic [1:0]             hold;
    logic [5:0]             box_columns;
    logic [5:0]             box_rows;

    assign origin_quads_x = captured.two_point ? {1'b0, captured.box_x_min[5:1]} - {1'b0, captured.start_qx} : 6'd0;
    assign origin_quads_y = captured.two_point ? {1'b0, captured.box_y_min[5:1]} - {1'b0, captured.start_qy} : 6'd0;
    assign box_columns = captured.box_x_max - {captured.box_x_min[5:1], 1'b0};
    assign box_rows = captured.box_y_max - {captured.box_y_min[5:1], 1'b0};

    // The take settles late too, so the clock runs while an edge is held or
    // waits in the tree stage.
    logic setup_state_clk;

    tbn_clock_gate u_setup_state_gate (
        .clk         (clk),
        .enable      (restart || capture_valid || setup_valid),
        .test_enable (scan_en),
        .gated_clk   (setup_state_clk)
    );

    always_ff @(posedge setup_state_clk) begin
        if (restart) begin
            setup_valid <= 1'b0;
        end else if (issue) begin
            setup_valid <= 1'b1;
        end else if (setup_take) begin
            setup_valid <= 1'b0;
        end
    end

    always_ff @(posedge setup_state_clk) begin
        if (issue) begin
            setup_edge <= capture_edge;
        end
    end

    tbn_binner_setup u_setup (
        .clk            (clk),
        .scan_en        (scan_en),
        .tile_code      (configuration.tile_code),
        .capture        (capture),
        .facing         (triangle.facing),
        .x0             (triangle.x0),
        .y0             (triangle.y0),
        .x1             (triangle.x1),
        .y1             (triangle.y1),
        .x2             (triangle.x2),
        .y2             (triangle.y2),
        .corner_x       (corner_x_in),
        .corner_y       (corner_y_in),
        .issue          (issue),
        .issue_edge     (setup_select),
        .origin_quads_x (origin_quads_x),
        .origin_quads_y (origin_quads_y),
        .box_columns    (box_columns),
        .box_rows       (box_rows),
        .hold           (hold),
        .value_start    (value_start),
        .value_origin   (value_origin),
        .step_x         (step_x),
        .step_y         (step_y),
        .far_x          (far_x),
        .far_y          (far_y)
    );

    // Edges 0 and 1 move on to their holding registers at once. The walker
    // takes all three when edge 2 leaves the tree, in the cycle of the last
    // step of the triangle before. A triangle with no vertex in the grid
    // goes to the start search instead, which keeps its own copy.
    logic                   search_start;
    logic                   search_request;
    logic                   search_busy;
    logic                   search_done;
    logic                   search_found;
    logic                   search_take;
    logic                   search_load;
    logic                   setup_load;
    logic [4:0]             found_qx;
    logic [4:0]             found_qy;
    logic [EDGES-1:0][40:0] found_value;
    logic                   found_lower;
    geometry_t              searched;
    logic [31:0]            searched_entry;
    logic [EDGES-1:0][40:0] searched_origin;
    logic [EDGES-1:0][27:0] searched_step_x;
    logic [EDGES-1:0][27:0] searched_step_y;
    logic [4:0]             searched_qx;
    logic [4:0]             searched_qy;

    assign hold[0] = setup_valid && setup_edge == 2'd0;
    assign hold[1] = setup_valid && setup_edge == 2'd1;
    assign search_request = setup_valid && setup_edge == 2'd2 && pending.search;
    assign search_start = search_request && (!search_busy || search_take);
    assign setup_load = setup_valid && setup_edge == 2'd2 && !pending.search && !search_busy && walker_free;
    assign setup_take = setup_valid && (setup_edge != 2'd2 || setup_load || search_start);

    tbn_binner_search u_search (
        .clk          (clk),
        .restart      (restart),
        .scan_en      (scan_en),
        .request      (search_request),
        .start        (search_start),
        .levels       (pending.levels),
        .value_origin (value_origin),
        .far_x        (far_x),
        .far_y        (far_y),
        .box_last_qx  (searched.box_x_max[5:1] - searched.box_x_min[5:1]),
        .box_last_qy  (searched.box_y_max[5:1] - searched.box_y_min[5:1]),
        .box_row_odd  (searched.box_y_min[0]),
        .step_x       (searched_step_x),
        .step_y       (searched_step_y),
        .busy         (search_busy),
        .done         (search_done),
        .found        (search_found),
        .start_qx     (found_qx),
        .start_qy     (found_qy),
        .value_start  (found_value),
        .upper_untouched (found_lower),
        .take         (search_take)
    );

    // keep the searched triangle beside the search
    logic                   searched_clk;

    tbn_clock_gate u_searched_gate (
        .clk         (clk),
        .enable      (search_start),
        .test_enable (scan_en),
        .gated_clk   (searched_clk)
    );

    always_ff @(posedge searched_clk) begin
        searched <= pending;
        searched_entry <= pending_entry;
        searched_origin <= value_origin;
        searched_step_x <= step_x;
        searched_step_y <= step_y;
    end

    // A triangle that touches no tile in its box is not walked.
    assign search_load = search_done && search_found && walker_free;
    assign search_take = search_done && (!search_found || walker_free);
    // With eight lanes the walk starts at the step that holds the found
    // quad, one quad back from it when it is the step's second.
    logic                   searched_wide_x;
    logic                   searched_wide_y;
    logic                   found_second;
    logic [EDGES-1:0][40:0] searched_start;

    assign searched_wide_x = LANES == 8 && !searched.stacked;
    assign searched_wide_y = LANES == 8 && searched.stacked;
    assign found_second = searched_wide_x && found_qx[0] || searched_wide_y && found_qy[0];
    assign searched_qx = searched.box_x_min[5:1] + (searched_wide_x ? {found_qx[4:1], 1'b0} : found_qx);
    assign searched_qy = searched.box_y_min[5:1] + (searched_wide_y ? {found_qy[4:1], 1'b0} : found_qy);

    for (genvar e = 0; e < EDGES; e++) begin : g_searched
        logic [27:0] back_step;

        assign back_step = searched_wide_x ? searched_step_x[e] : searched_step_y[e];
        assign searched_start[e] = found_second ? found_value[e] - {{12{back_step[27]}}, back_step, 1'b0} : found_value[e];
    end

    // select the walk's source
    geometry_t              load_geometry;
    logic [31:0]            load_entry;
    logic [EDGES-1:0][40:0] load_start;
    logic [EDGES-1:0][40:0] load_origin;
    logic [EDGES-1:0][27:0] load_step_x;
    logic [EDGES-1:0][27:0] load_step_y;

    always_comb begin
        if (search_done) begin
            load_geometry = searched;
            load_geometry.start_qx = searched_qx;
            load_geometry.start_qy = searched_qy;
            load_geometry.two_point = searched_qx != searched.box_x_min[5:1] || searched_qy != searched.box_y_min[5:1];
            load_entry = searched_entry;
            load_start = searched_start;
            load_origin = searched_origin;
            load_step_x = searched_step_x;
            load_step_y = searched_step_y;
        end else begin
            load_geometry = pending;
            load_entry = pending_entry;
            load_start = value_start;
            load_origin = value_origin;
            load_step_x = step_x;
            load_step_y = step_y;
        end
    end

    // walk the three edges
    logic [EDGES-1:0][LANES-1:0] edge_inside;
    logic                        walk_enable;
    logic                        step_column;
    logic                        step_double;
    logic                        step_row;
    logic                        to_origin;
    logic                        advance;
    logic                        move;
    logic                        quad_done;
    logic                        second_step;
    logic                        last_step;
    logic                        wide_x;
    logic                        wide_y;
    logic                        skip_here;

    for (genvar e = 0; e < EDGES; e++) begin : g_edge
        tbn_binner_edge #(
            .LANES (LANES)
        ) u_edge (
            .clk          (clk),
            .scan_en      (scan_en),
            .load         (walk_load),
            .walk_enable  (walk_enable),
            .value_start  (load_start[e]),
            .value_origin (load_origin[e]),
            .step_x_in    (load_step_x[e]),
            .step_y_in    (load_step_y[e]),
            .to_origin    (to_origin),
            .step_column  (step_column),
            .step_double  (step_double),
            .step_row     (step_row),
            .wide_x       (wide_x),
            .wide_y       (wide_y),
            .second       (second_step),
            .lane_inside  (edge_inside[e])
        );
    end

    // track the walk
    logic        walk_active;
    logic        end_mode;
    logic        at_start;
    logic [4:0]  position_x;
    logic [4:0]  position_y;
    geometry_t   walk;
    logic [31:0] walk_entry;
    logic [4:0]  quad_x_min;
    logic [4:0]  quad_x_max;
    logic [4:0]  quad_y_min;
    logic [4:0]  quad_y_max;

    // The last positions are those of the last step's first quad.
    logic [4:0] stride_x;
    logic [4:0] stride_y;

    assign quad_x_min = walk.box_x_min[5:1];
    assign quad_x_max = walk.last_qx;
    assign quad_y_min = walk.box_y_min[5:1];
    assign quad_y_max = walk.last_qy;
    assign wide_x = LANES == 8 && !walk.stacked;
    assign wide_y = LANES == 8 && walk.stacked;
    assign stride_x = wide_x ? 5'd2 : 5'd1;
    assign stride_y = wide_y ? 5'd2 : 5'd1;

    // The walk has no use for the search flag once it is loaded.
    logic unused_search;

    assign unused_search = ^{walk.search, walk.levels};

    // find the next quad in raster order
    logic       row_end;
    logic [4:0] next_x;
    logic [4:0] next_y;
    logic       next_is_start;
    logic       next_is_last;
    logic       box_end;
    logic       jump_column;
    logic       jump_row;
    logic [4:0] target_x;
    logic [4:0] target_y;

    assign row_end = position_x == quad_x_max;
    assign next_x = row_end ? quad_x_min : position_x + stride_x;
    assign next_y = row_end ? position_y + stride_y : position_y;
    assign box_end = row_end && position_y == quad_y_max;
    assign next_is_start = walk.two_point && next_x == walk.start_qx && next_y == walk.start_qy;
    assign next_is_last = next_x == quad_x_max && next_y == quad_y_max;

    // Step over a start quad later in the same row, so it costs no cycle.
    // A start quad that opens a lower row (a box clamped above the grid) is
    // visited again and skipped.
    assign target_x = jump_row ? quad_x_min : (jump_column ? position_x + (stride_x << 1) : next_x);
    assign target_y = jump_row ? position_y + stride_y : next_y;

    // A start quad that comes last in raster order ends the walk one step early.
    assign last_step = !at_start && (box_end || (next_is_start && next_is_last));

    // With two lanes a quad takes its upper and then its lower pair. With
    // eight, a step whose two quads both have covered tiles updates the
    // table for one quad a cycle. A skipped start step takes no cycle.
    logic first_has;
    logic second_has;

    assign quad_done = LANES == 4 || second_step || skip_here || LANES == 8 && !(first_has && second_has);
    assign move = advance && quad_done;
    assign walker_free = !walk_active || move && last_step;

    // Cover every load and step with terms from registers, for the clock
    // gates of the walk. A load also needs a free walker, which settles late.
    assign walk_enable = walk_active || setup_valid && setup_edge == 2'd2 && !pending.search && !search_busy
        || search_done && search_found;
    assign walk_load = setup_load || search_load;
    assign to_origin = move && at_start;
    assign step_column = move && !at_start && !last_step && !row_end && !jump_row;
    assign step_double = jump_column;
    assign step_row = move && !at_start && !last_step && (row_end || jump_row);

    logic walk_state_clk;

    tbn_clock_gate u_walk_state_gate (
        .clk         (clk),
        .enable      (restart || end_walk_start || walk_enable),
        .test_enable (scan_en),
        .gated_clk   (walk_state_clk)
    );

    always_ff @(posedge walk_state_clk) begin
        if (restart) begin
            walk_active <= 1'b0;
            end_mode <= 1'b0;
            at_start <= 1'b0;
        end else if (end_walk_start) begin
            walk_active <= 1'b1;
            end_mode <= 1'b1;
            at_start <= 1'b0;
        end else begin
            if (walk_load) begin
                walk_active <= 1'b1;
            end else if (move && last_step) begin
                walk_active <= 1'b0;
            end
            if (walk_load || move && last_step) begin
                end_mode <= 1'b0;
            end
            if (walk_load) begin
                at_start <= load_geometry.two_point;
            end else if (to_origin) begin
                at_start <= 1'b0;
            end
        end
    end

    // Two lanes start a searched triangle at the lower pair of its start
    // quad when the upper pair holds no touched tile.
    always_ff @(posedge walk_state_clk) begin
        if (restart || end_walk_start || LANES == 4) begin
            second_step <= 1'b0;
        end else if (walk_load) begin
            second_step <= LANES == 2 && search_load && found_lower;
        end else if (move) begin
            second_step <= 1'b0;
        end else if (advance) begin
            second_step <= 1'b1;
        end
    end

    logic walk_clk;
    logic position_clk;
    logic position_load;

    tbn_clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (walk_load || end_walk_start),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    // The end walk visits the whole grid with an end-of-list entry.
    logic end_stacked;

    assign end_stacked = LANES == 8 && configuration.grid_width_m1[5:1] == 5'd0;

    always_ff @(posedge walk_clk) begin
        if (end_walk_start) begin
            walk <= '0;
            walk.box_x_max <= configuration.grid_width_m1;
            walk.box_y_max <= configuration.grid_height_m1;
            walk.stacked <= end_stacked;
            walk.last_qx <= end_stacked || LANES != 8 ? configuration.grid_width_m1[5:1] : {configuration.grid_width_m1[5:2], 1'b0};
            walk.last_qy <= end_stacked ? {configuration.grid_height_m1[5:2], 1'b0} : configuration.grid_height_m1[5:1];
            walk_entry <= 32'd0;
        end else begin
            walk <= load_geometry;
            walk_entry <= load_entry;
        end
    end

    assign position_load = end_walk_start || walk_load || to_origin || step_column || step_row;

    // Mark the quad just left of the start quad when the walk moves onto it,
    // so the jump over the start quad selects the walker's double step from
    // a register and not after the position compares.
    logic       start_last;
    logic       start_row_end;
    logic [4:0] arrive_x;
    logic [4:0] arrive_y;
    logic       arrive_before_start;

    assign start_last = walk.start_qx == quad_x_max && walk.start_qy == quad_y_max;
    assign start_row_end = walk.start_qx == quad_x_max;
    assign arrive_x = to_origin ? quad_x_min : target_x;
    assign arrive_y = to_origin ? quad_y_min : target_y;
    assign arrive_before_start = walk.two_point && !start_last && arrive_x != quad_x_max
        && arrive_x + stride_x == walk.start_qx && arrive_y == walk.start_qy;

    tbn_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (position_load),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (end_walk_start || walk_load) begin
            jump_column <= 1'b0;
            jump_row <= 1'b0;
        end else begin
            jump_column <= arrive_before_start && !start_row_end;
            jump_row <= arrive_before_start && start_row_end;
        end
        if (end_walk_start) begin
            position_x <= 5'd0;
            position_y <= 5'd0;
        end else if (walk_load) begin
            position_x <= load_geometry.two_point ? load_geometry.start_qx : load_geometry.box_x_min[5:1];
            position_y <= load_geometry.two_point ? load_geometry.start_qy : load_geometry.box_y_min[5:1];
        end else if (to_origin) begin
            position_x <= quad_x_min;
            position_y <= quad_y_min;
        end else begin
            position_x <= target_x;
            position_y <= target_y;
        end
    end

    // test the tiles of the step
    logic [LANES-1:0] in_box;
    logic [LANES-1:0] covered;
    logic [BANKS-1:0] tile_in_box;
    logic [BANKS-1:0] tile_covered;
    logic [1:0]       pair_in_box;
    logic [1:0]       pair_covered;
    logic [BANKS-1:0] lanes_go;

    logic [5:0] lane_tile_x [LANES];
    logic [5:0] lane_tile_y [LANES];

    // Lanes 4 to 7 test the step's second quad, east of the first or below it.
    logic [4:0] lane_quad_x [LANES];
    logic [4:0] lane_quad_y [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_quad_x[lane] = position_x + (lane >= 4 && wide_x ? 5'd1 : 5'd0);
            lane_quad_y[lane] = position_y + (lane >= 4 && wide_y ? 5'd1 : 5'd0);
            lane_tile_x[lane] = {lane_quad_x[lane], 1'(lane % 2)};
            lane_tile_y[lane] = {lane_quad_y[lane], LANES == 2 ? second_step : 1'((lane / 2) % 2)};
            in_box[lane] = lane_tile_x[lane] >= walk.box_x_min && lane_tile_x[lane] <= walk.box_x_max
                && lane_tile_y[lane] >= walk.box_y_min && lane_tile_y[lane] <= walk.box_y_max;
            covered[lane] = in_box[lane] && (end_mode || (edge_inside[0][lane] && edge_inside[1][lane] && edge_inside[2][lane]));
        end
    end

    // Each tile of a quad has its own bank, and two lanes serve the banks of
    // the upper or the lower pair.
    logic issue_second;

    always_comb begin
        first_has = 1'b0;
        second_has = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane < 4) begin
                first_has = first_has || covered[lane];
            end else begin
                second_has = second_has || covered[lane];
            end
        end
    end

    assign issue_second = LANES == 8 && (second_step || !first_has);

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (LANES == 2) begin
                tile_in_box[bank] = 1'(bank / 2) == second_step && in_box[bank % 2];
                tile_covered[bank] = 1'(bank / 2) == second_step && covered[bank % 2];
            end else if (LANES == 8) begin
                tile_in_box[bank] = issue_second ? in_box[4 + bank] : in_box[bank];
                tile_covered[bank] = issue_second ? covered[4 + bank] : covered[bank];
            end else begin
                tile_in_box[bank] = in_box[bank];
                tile_covered[bank] = covered[bank];
            end
        end
        for (int pair = 0; pair < 2; pair++) begin
            pair_in_box[pair] = tile_in_box[2 * pair] || tile_in_box[2 * pair + 1];
            pair_covered[pair] = tile_covered[2 * pair] || tile_covered[2 * pair + 1];
        end
    end

    // Both banks of a pair update its shared record.
    assign skip_here = walk.two_point && !at_start && position_x == walk.start_qx && position_y == walk.start_qy;

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            lanes_go[bank] = advance && !skip_here && pair_covered[bank / 2];
        end
    end

    // check room in every queue
    logic [BANKS-1:0] update_valid;
    logic [BANKS-1:0] write_valid;
    logic [BANKS-1:0] update_full;
    logic             room;

    always_comb begin
        room = 1'b1;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (FREE_WIDTH'(entry_free[bank]) < FREE_WIDTH'(update_valid[bank]) + FREE_WIDTH'(write_valid[bank]) + FREE_WIDTH'(pair_in_box[bank / 2])) begin
                room = 1'b0;
            end
        end
    end

    // check the heap before each step
    logic               heap_stopped;
    logic               reload_pending;
    logic               reload;
    logic signed [27:0] headroom;
    logic [MULTIPLES:0] headroom_fits;
    logic [2:0]         update_count;
    logic [2:0]         box_count;
    logic               heap_fits;
    logic               heap_blocked;
    logic               stop_now;

    always_comb begin
        update_count = '0;
        box_count = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            update_count = update_count + 3'(update_valid[bank]);
            box_count = box_count + 3'(pair_in_box[bank / 2]);
        end
    end

    // Count every update in flight as a new block, so the bound holds
    // before their blocks are known. A pair's block is counted once in each
    // of its two banks. The compares come from registers and the step only
    // selects one.
    always_comb begin
        for (int count = 0; count <= MULTIPLES; count++) begin
            headroom_fits[count] = headroom >= $signed({18'd0, block_multiple[count]});
        end
    end

    assign heap_fits = headroom_fits[4'(update_count) + 4'(box_count)];
    assign heap_blocked = !end_mode && !skip_here && !heap_fits;
    assign stop_now = walk_active && heap_blocked && update_count == 3'd0 && !heap_stopped && !reload_pending && !resume;
    assign advance = walk_active && room && !heap_blocked && !heap_stopped && !reload_pending;
    assign reload = reload_pending && update_valid == '0;

    logic stop_clk;

    tbn_clock_gate u_stop_gate (
        .clk         (clk),
        .enable      (restart || resume || walk_active || reload_pending),
        .test_enable (scan_en),
        .gated_clk   (stop_clk)
    );

    always_ff @(posedge stop_clk) begin
        if (restart) begin
            heap_stopped <= 1'b0;
            reload_pending <= 1'b0;
        end else begin
            if (resume) begin
                heap_stopped <= 1'b0;
            end else if (stop_now) begin
                heap_stopped <= 1'b1;
            end
            if (resume) begin
                reload_pending <= 1'b1;
            end else if (reload) begin
                reload_pending <= 1'b0;
            end
        end
    end

    assign heap_stop = heap_stopped;

    // issue the step
    logic [1:0]  issue_macro;
    logic [6:0]  issue_word;
    logic        issue_half;
    logic [17:0] issue_first;
    logic        issue_any;

    logic [4:0] issue_qx;
    logic [4:0] issue_qy;

    assign issue_qx = position_x + (issue_second && wide_x ? 5'd1 : 5'd0);
    assign issue_qy = position_y + (issue_second && wide_y ? 5'd1 : 5'd0);
    assign issue_macro = {issue_qy[0], issue_qx[0]};
    assign issue_word = {issue_qy[4:1], issue_qx[4:2]};
    assign issue_half = issue_qx[1];
    assign issue_first = 18'((issue_qy * row_entries + issue_qx * block_entries) << 1);
    assign issue_any = lanes_go != '0;

    logic        update_clk;
    logic [1:0]  update_macro;
    logic [6:0]  update_word;
    logic        update_end;
    logic [17:0] update_first;
    logic [1:0]  update_stagger;
    logic [31:0] update_entry;

    // The update clock runs for the whole walk, because the issue settles
    // too late for a clock gate.
    tbn_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (walk_active),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        if (issue_any) begin
            update_macro <= issue_macro;
            update_word <= issue_word;
            update_end <= end_mode;
            update_first <= issue_first;
            update_stagger <= {issue_qx[1] ^ issue_qy[0], issue_qx[0]};
            update_entry <= walk_entry;
        end
    end

    // take heap blocks in pair order
    logic [25:0]        heap_block [BANKS];
    logic [17:0]        first_index [BANKS];
    logic [1:0]         first_place [BANKS];
    logic [2:0]         full_count;
    logic [25:0]        heap_candidate [BANKS + 1];
    logic signed [27:0] headroom_candidate [BANKS + 1];

    // Form every possible next value from registers, so the block
    // switches of the step only select among them late in the cycle.
    always_comb begin
        for (int count = 0; count <= BANKS; count++) begin
            heap_candidate[count] = heap_next + {16'd0, block_multiple[count]};
            headroom_candidate[count] = headroom - $signed({18'd0, block_multiple[count]});
        end
    end

    // The two banks of a pair report a full block together, so a pair
    // moves the heap by two block multiples, one block of its list.
    always_comb begin
        full_count = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (bank % 2 == 0) begin
                heap_block[bank] = heap_candidate[full_count];
            end else begin
                heap_block[bank] = heap_block[bank - 1];
            end
            full_count = full_count + 3'(update_full[bank]);
        end
    end

    // A pair's first word lies at place (px XOR ty) mod 4 of its first
    // block, so pairs that receive words at the same rate take their new
    // blocks in different triangles and the link words spread out.
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            first_place[bank] = {update_stagger[1], update_stagger[0] ^ 1'(bank / 2)};
            first_index[bank] = update_first + {15'd0, first_place[bank], 1'b0};
            if (bank / 2 == 1) begin
                first_index[bank] = first_index[bank] + {5'd0, row_entries};
            end
        end
    end

    logic        heap_clk;
    logic        headroom_clk;
    logic        heap_restart;
    logic        heap_load;

    // The heap starts after the first blocks, once heap_base is loaded.
    assign heap_restart = clear_busy && clear_word != 7'd0;
    assign heap_load = heap_restart || update_full != '0;

    tbn_clock_gate u_heap_gate (
        .clk         (clk),
        .enable      (heap_load || reset),
        .test_enable (scan_en),
        .gated_clk   (heap_clk)
    );

    always_ff @(posedge heap_clk) begin
        if (reset) begin
            heap_next <= 26'd0;
        end else if (heap_restart) begin
            heap_next <= {7'd0, heap_base};
        end else begin
            heap_next <= heap_candidate[full_count];
        end
    end

    tbn_clock_gate u_headroom_gate (
        .clk         (clk),
        .enable      (heap_load || reload || reset),
        .test_enable (scan_en),
        .gated_clk   (headroom_clk)
    );

    always_ff @(posedge headroom_clk) begin
        if (reset) begin
            headroom <= 28'sd0;
        end else if (heap_restart) begin
            headroom <= $signed({2'b00, configuration.heap_limit}) - $signed({9'd0, heap_base});
        end else if (reload) begin
            headroom <= $signed({2'b00, configuration.heap_limit}) - $signed({2'b00, heap_next});
        end else begin
            headroom <= headroom_candidate[full_count];
        end
    end

    // register the write of the step
    logic        write_clk;
    logic [1:0]  write_macro;
    logic [6:0]  write_word;
    logic        write_end;
    logic [31:0] write_entry;

    tbn_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (update_valid != '0),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_macro <= update_macro;
        write_word <= update_word;
        write_end <= update_end;
        write_entry <= update_entry;
    end

    // update the four banks
    logic issue_matches_update;
    logic issue_matches_write;

    assign issue_matches_update = {issue_macro, issue_word} == {update_macro, update_word};
    assign issue_matches_write = {issue_macro, issue_word} == {write_macro, write_word};

    logic [BANKS-1:0]      bank_entry_valid;
    logic [BANKS-1:0][1:0] entry_tiles;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        tbn_binner_bank #(
            .ODD (1'(b % 2))
        ) u_bank (
            .clk                  (clk),
            .reset                (reset),
            .restart              (restart),
            .scan_en              (scan_en),
            .frame_start          (frame_start),
            .read_window          (walk_active),
            .issue                (lanes_go[b]),
            .issue_macro          (issue_macro),
            .issue_word           (issue_word),
            .issue_half           (issue_half),
            .issue_matches_update (issue_matches_update),
            .issue_matches_write  (issue_matches_write),
            .issue_low            (tile_covered[b - b % 2]),
            .issue_high           (tile_covered[b - b % 2 + 1]),
            .update_end           (update_end),
            .first_index          (first_index[b]),
            .first_place          (first_place[b]),
            .link_fill            (link_fill),
            .heap_block           (heap_block[b]),
            .update_valid         (update_valid[b]),
            .update_full          (update_full[b]),
            .write_macro          (write_macro),
            .write_word           (write_word),
            .write_entry          (write_entry),
            .write_valid          (write_valid[b]),
            .entry_valid          (bank_entry_valid[b]),
            .entry                (entry[b]),
            .entry_tiles          (entry_tiles[b])
        );
    end

    assign entry_valid = bank_entry_valid;

    // count the entries written, null entries left out
    logic [3:0] written_tiles;

    assign written_tiles = {entry_tiles[2] & {2{write_valid[2]}}, entry_tiles[0] & {2{write_valid[0]}}};

    // Odd banks send link words, which carry no entry.
    logic unused_tiles;

    assign unused_tiles = ^{entry_tiles[1], entry_tiles[3]};

    always_comb begin
        entries_written = '0;
        if (!write_end) begin
            for (int tile = 0; tile < 4; tile++) begin
                entries_written = entries_written + COUNT_WIDTH'(written_tiles[tile]);
            end
        end
    end

    logic end_walk_clk;

    tbn_clock_gate u_end_walk_gate (
        .clk         (clk),
        .enable      (restart || end_walk_start || end_walk_busy),
        .test_enable (scan_en),
        .gated_clk   (end_walk_clk)
    );

    always_ff @(posedge end_walk_clk) begin
        if (restart) begin
            end_walk_busy <= 1'b0;
        end else if (end_walk_start) begin
            end_walk_busy <= 1'b1;
        end else if (!walk_active && update_valid == '0 && write_valid == '0) begin
            end_walk_busy <= 1'b0;
        end
    end

    assign idle = !capture_valid && !setup_valid && !search_busy && !walk_active && update_valid == '0
        && write_valid == '0 && !clear_busy && !end_walk_busy && !heap_stopped && !reload_pending;

endmodule
