// Homogeneous clipper

module tbn_clipper
    import tbn_pkg::*;
    import tbn_fp_pkg::*;
(
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    // frame control
    input  config_t       configuration,
    input  logic          frame_start,
    input  logic          resume,

    // triangles from the assembly
    input  logic          clip_push,
    input  vertex_t [2:0] clip_vertices,
    input  logic [4:0]    clip_slot,
    input  logic [23:0]   clip_id,
    input  logic [4:0]    clip_planes,
    output logic [2:0]    clip_free,

    // polygons to projection
    output logic          emit_request,
    input  logic          emit_grant,
    output logic          emit_valid,
    output logic [95:0]   emit_vertex,
    output vertex_tag_t   emit_tag,

    // clip records to the list writer
    output logic          record_valid,
    output memory_write_t record_write,
    input  logic          record_ready,

    // status and counts
    output logic          clip_stop,
    output logic          clip_taken,
    output logic          rejected,
    output logic          dropped,
    output logic          idle
);

    localparam int QUEUE_PLACES = 4;
    localparam int MAX_VERTICES = 8;
    localparam logic [31:0] SIGN = 32'h8000_0000;
    localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    localparam logic [2:0] PLANE_NEAR = 3'd0;
    localparam logic [2:0] PLANE_LEFT = 3'd1;
    localparam logic [2:0] PLANE_RIGHT = 3'd2;
    localparam logic [2:0] PLANE_BOTTOM = 3'd3;
    localparam logic [2:0] PLANE_TOP = 3'd4;

    localparam logic [1:0] COMPONENT_X = 2'd0;
    localparam logic [1:0] COMPONENT_Y = 2'd1;
    localparam logic [1:0] COMPONENT_Z = 2'd2;
    localparam logic [1:0] COMPONENT_W = 2'd3;

    typedef struct packed {
        vertex_t [2:0] vertices;
        logic [4:0]    slot;
        logic [23:0]   id;
        logic [4:0]    planes;
    } queued_triangle_t;

    typedef enum logic [4:0] {
        STATE_IDLE,
        STATE_PLANE,
        STATE_GUARD,
        STATE_INSIDE,
        STATE_EDGE,
        STATE_DISTANCE_A,
        STATE_DISTANCE_B,
        STATE_CHOOSE,
        STATE_COPY_FAR,
        STATE_DIFFERENCE,
        STATE_DIVIDE_START,
        STATE_DIVIDE,
        STATE_INTERPOLATE,
        STATE_EXACT,
        STATE_CHECK,
        STATE_LIMIT,
        STATE_STOP,
        STATE_RECORD,
        STATE_EMIT
    } state_t;

    // what the operand registers are loaded with
    typedef enum logic [2:0] {
        OPERATION_GUARD,
        OPERATION_DISTANCE,
        OPERATION_DENOMINATOR,
        OPERATION_DIFFERENCE,
        OPERATION_INTERPOLATE,
        OPERATION_EXACT,
        OPERATION_RECORD,
        OPERATION_EMIT
    } operation_t;

    // where an FMA result goes
    typedef enum logic [1:0] {
        TARGET_NONE,
        TARGET_STORE,
        TARGET_SCALAR_A,
        TARGET_SCALAR_B
    } target_t;

    // binary32 helpers, inputs already flushed

    function automatic logic fp_is_nan(input logic [30:0] magnitude);
        return magnitude[30:23] == 8'hFF && magnitude[22:0] != 23'd0;
    endfunction

    function automatic logic fp_is_zero(input logic [7:0] exponent);
        return exponent == 8'd0;
    endfunction

    // IEEE a <= b, with a subnormal taken as zero. The raw magnitudes order
    // correctly except when both are zero, so no flushing mux is needed.
    function automatic logic fp_less_equal(input logic [31:0] a, input logic [31:0] b);
        logic negative_a;
        logic negative_b;
        logic below;

        negative_a = a[31] && !fp_is_zero(a[30:23]);
        negative_b = b[31] && !fp_is_zero(b[30:23]);
        below = a[30:0] < b[30:0];

        if (fp_is_nan(a[30:0]) || fp_is_nan(b[30:0])) begin
            return 1'b0;
        end
        if (fp_is_zero(a[30:23]) && fp_is_zero(b[30:23])) begin
            return 1'b1;
        end
        if (negative_a != negative_b) begin
            return negative_a;
        end
        if (negative_a) begin
            return !below;
        end
        return below || a[30:0] == b[30:0];
    endfunction

    function automatic logic [31:0] vertex_component(input vertex_t vertex, input logic [1:0] component);
        return vertex[32 * component +: 32];
    endfunction

    // triangle queue, whose fourth place is the triangle being clipped

    queued_triangle_t pushed;
    queued_triangle_t head;
    logic             head_valid;
    logic [1:0]       queue_count;
    logic             load_triangle;

    assign pushed.vertices = clip_vertices;
    assign pushed.slot = clip_slot;
    assign pushed.id = clip_id;
    assign pushed.planes = clip_planes;

    tbn_clipper_queue #(
        .WIDTH   ($bits(queued_triangle_t)),
        .ENTRIES (QUEUE_PLACES - 1)
    ) u_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push       (clip_push),
        .push_data  (pushed),
        .pop        (load_triangle),
        .head_valid (head_valid),
        .head_data  (head),
        .count      (queue_count)
    );

    // control state

    state_t     state;
    state_t     state_next;
    logic [2:0] plane;
    logic [2:0] plane_next;
    logic [4:0] planes_left;
    logic [4:0] planes_left_next;
    logic [3:0] vertex_count;
    logic [3:0] vertex_count_next;
    logic [3:0] edge_index;
    logic [3:0] edge_index_next;
    logic [3:0] output_count;
    logic [3:0] output_count_next;
    logic [7:0] inside_flags;
    logic [7:0] inside_flags_next;
    logic       swap;
    logic       swap_next;
    logic [1:0] component;
    logic [1:0] component_next;
    logic [4:0] word_index;
    logic [4:0] word_index_next;
    logic       emit_phase;
    logic       emit_phase_next;
    logic       emit_first;
    logic       emit_first_next;
    logic       emit_last;
    logic       emit_last_next;
    logic       emit_empty;
    logic       emit_empty_next;
    logic       emit_valid_next;
    logic       clip_taken_next;
    logic       rejected_next;
    logic       dropped_next;

    logic        fma_busy;
    logic        issue;
    operation_t  operation;
    logic        compare_near;
    logic        compare_hold;
    logic        check_hold;
    target_t     target;
    logic [2:0]  target_entry;
    logic [1:0]  target_component;
    logic        target_negate;
    logic        copy_write;
    logic        copy_near;
    logic        copy_back;
    logic        divide_start;
    logic        divide_busy;
    logic        divide_done;
    logic [31:0] divide_result;
    logic        record_step;

    logic [4:0]  working_slot;
    logic [23:0] working_id;
    logic [23:0] record_index;
    logic [31:0] scalar_a;
    logic [31:0] scalar_b;
    logic        scalar_a_from_b;

    // plane decode
    logic        plane_near;
    logic        plane_x;
    logic        plane_low;
    logic [31:0] guard;
    logic [1:0]  plane_component;
    logic [2:0]  first_plane;

    assign plane_near = plane == PLANE_NEAR;
    assign plane_x = plane == PLANE_LEFT || plane == PLANE_RIGHT;
    assign plane_low = plane == PLANE_LEFT || plane == PLANE_BOTTOM;
    assign guard = plane_x ? configuration.gb_x : configuration.gb_y;

    always_comb begin
        if (plane_near) begin
            plane_component = COMPONENT_W;
        end else if (plane_x) begin
            plane_component = COMPONENT_X;
        end else begin
            plane_component = COMPONENT_Y;
        end
    end

    always_comb begin
        first_plane = PLANE_TOP;
        for (int bit_index = 4; bit_index >= 0; bit_index--) begin
            if (planes_left[bit_index]) begin
                first_plane = 3'(bit_index);
            end
        end
    end

    // component order of an intersection, skipping the plane coordinate
    logic [1:0] component_first;
    logic [1:0] component_after;
    logic       component_last;

    assign component_first = plane_near ? COMPONENT_Z : COMPONENT_W;
    assign component_after = component - 2'd1 == plane_component ? component - 2'd2 : component - 2'd1;
    assign component_last = component == COMPONENT_X || (component == COMPONENT_Y && plane_component == COMPONENT_X);

    // edge endpoints
    logic [2:0] edge_start;
    logic [2:0] edge_end;

    assign edge_start = edge_index[2:0];
    assign edge_end = edge_index + 4'd1 == vertex_count ? 3'd0 : edge_start + 3'd1;

    // the start of an edge is kept when inside, and a crossing adds a vertex
    logic       edge_keep;
    logic       edge_crossing;
    logic [3:0] edge_output_count;

    assign edge_keep = inside_flags[edge_start];
    assign edge_crossing = inside_flags[edge_start] != inside_flags[edge_end];
    assign edge_output_count = output_count + 4'(edge_keep) + 4'(edge_crossing);

    // clip record words
    logic [63:0] record_data;
    logic [7:0]  record_offset;
    logic [31:0] record_address;

    assign record_offset = word_index == 5'd0 ? 8'd0 : {word_index, 3'b000} + 8'd8;
    assign record_address = {configuration.clip_base[31:8] + record_index, record_offset};

    // polygon stores

    vertex_t     input_polygon [MAX_VERTICES];
    vertex_t     output_polygon [MAX_VERTICES];
    logic [MAX_VERTICES-1:0] input_select;
    logic [MAX_VERTICES-1:0] output_select;
    vertex_t     input_vertex;
    vertex_t     output_vertex;
    logic [31:0] input_component;
    logic [31:0] output_component;
    logic [31:0] input_coordinate;
    vertex_t     copy_vertex;

    // read ports, AND-OR trees on one-hot selects
    always_comb begin
        input_vertex = '0;
        output_vertex = '0;
        for (int entry = 0; entry < MAX_VERTICES; entry++) begin
            input_vertex = input_vertex | (input_polygon[entry] & {$bits(vertex_t){input_select[entry]}});
            output_vertex = output_vertex | (output_polygon[entry] & {$bits(vertex_t){output_select[entry]}});
        end
    end
    assign input_component = vertex_component(input_vertex, component);
    assign output_component = vertex_component(output_vertex, component);
    assign input_coordinate = plane_x ? input_vertex.x : input_vertex.y;

    // The far endpoint is copied with w already on the near plane, because
    // its w is never interpolated.
    always_comb begin
        copy_vertex = input_vertex;
        if (copy_near) begin
            copy_vertex.w = configuration.near_w;
        end
    end

    // Load the triangle into entries 0 to 2 and take the output of a plane
    // back in one cycle.
    for (genvar entry = 0; entry < MAX_VERTICES; entry++) begin : g_input_polygon
        logic    load;
        logic    gated_clk;
        vertex_t incoming;
        vertex_t value;

        if (entry < 3) begin : g_corner
            assign incoming = load_triangle ? head.vertices[entry] : output_polygon[entry];
            assign load = load_triangle || copy_back;
        end else begin : g_extra
            assign incoming = output_polygon[entry];
            assign load = copy_back;
        end

        tbn_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            value <= incoming;
        end

        assign input_polygon[entry] = value;
    end

    // FMA result routing
    target_t     result_target [FP_FMA_LATENCY + 1];
    logic [5:0]  issued_place;
    logic [5:0]  result_place [1:FP_FMA_LATENCY];
    logic        fma_valid;
    logic [31:0] fma_result;
    logic        result_store;
    logic [2:0]  result_entry;
    logic [1:0]  result_component;
    logic        result_negate;
    logic [31:0] result_value;

    assign result_store = result_target[FP_FMA_LATENCY] == TARGET_STORE;
    assign {result_entry, result_component, result_negate} = result_place[FP_FMA_LATENCY];
    assign result_value = fma_result ^ (result_negate ? SIGN : 32'd0);

    // Every component has its own gate, because a result writes one
    // component while the others keep the far endpoint or earlier results.
    for (genvar entry = 0; entry < MAX_VERTICES; entry++) begin : g_output_polygon
        for (genvar part = 0; part < 4; part++) begin : g_component
            logic        load;
            logic        gated_clk;
            logic [31:0] value;

            assign load = (copy_write && output_select[entry]) || (result_store && result_entry == 3'(entry) && result_component == 2'(part));

            tbn_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                value <= copy_write ? vertex_component(copy_vertex, 2'(part)) : result_value;
            end
        end

        assign output_polygon[entry] = {g_component[3].value, g_component[2].value, g_component[1].value, g_component[0].value};
    end

    // comparisons
    logic [31:0] compare_low;
    logic [31:0] compare_high;
    logic        compare_result;
    logic        vertex_finite;
    logic        swap_now;

    always_comb begin
        if (compare_near) begin
            compare_low = configuration.near_w;
            compare_high = input_vertex.w;
        end else if (plane_low) begin
            compare_low = output_vertex.x;
            compare_high = input_coordinate;
        end else begin
            compare_low = input_coordinate;
            compare_high = output_vertex.x;
        end
    end

    assign compare_result = fp_less_equal(compare_low, compare_high);
    assign vertex_finite = input_vertex.x[30:23] != 8'hFF && input_vertex.y[30:23] != 8'hFF && input_vertex.z[30:23] != 8'hFF && input_vertex.w[30:23] != 8'hFF;

    // interpolate from b only when |d_b| < |d_a|, so a NaN keeps a
    assign swap_now = !fp_is_nan(scalar_a[30:0]) && !fp_is_nan(scalar_b[30:0]) && !fp_is_zero(scalar_a[30:23]) && scalar_b[30:0] < scalar_a[30:0];

    // clip record data
    always_comb begin
        if (word_index == 5'd0) begin
            record_data = {32'd0, 4'd0, vertex_count, working_id};
        end else if (word_index[0]) begin
            record_data = {input_vertex.y, input_vertex.x};
        end else begin
            record_data = {input_vertex.w, input_vertex.z};
        end
    end

    // sequencer
    always_comb begin
        state_next = state;
        plane_next = plane;
        planes_left_next = planes_left;
        vertex_count_next = vertex_count;
        edge_index_next = edge_index;
        output_count_next = output_count;
        inside_flags_next = inside_flags;
        swap_next = swap;
        component_next = component;
        word_index_next = word_index;
        emit_phase_next = emit_phase;
        emit_first_next = emit_first;
        emit_last_next = emit_last;
        emit_empty_next = emit_empty;
        emit_valid_next = 1'b0;
        clip_taken_next = 1'b0;
        rejected_next = 1'b0;
        dropped_next = 1'b0;

        issue = 1'b0;
        target = TARGET_NONE;
        target_entry = output_count[2:0];
        target_component = component;
        target_negate = 1'b0;
        load_triangle = 1'b0;
        copy_write = 1'b0;
        copy_near = 1'b0;
        copy_back = 1'b0;
        divide_start = 1'b0;
        scalar_a_from_b = 1'b0;
        record_step = 1'b0;

        case (state)
            // take the next triangle
            STATE_IDLE: begin
                if (head_valid) begin
                    load_triangle = 1'b1;
                    vertex_count_next = 4'd3;
                    planes_left_next = head.planes;
                    state_next = STATE_PLANE;
                end
            end

            // start the next marked plane, or finish
            STATE_PLANE: begin
                edge_index_next = 4'd0;
                output_count_next = 4'd0;
                if (planes_left == 5'd0) begin
                    if (vertex_count < 4'd3) begin
                        rejected_next = 1'b1;
                        emit_empty_next = 1'b1;
                        state_next = STATE_EMIT;
                    end else begin
                        state_next = STATE_CHECK;
                    end
                end else begin
                    plane_next = first_plane;
                    if (first_plane == PLANE_NEAR) begin
                        state_next = STATE_INSIDE;
                    end else begin
                        state_next = STATE_GUARD;
                    end
                end
            end

            // issue the guard-band products, -gx on the low planes
            STATE_GUARD: begin
                if (edge_index == vertex_count) begin
                    edge_index_next = 4'd0;
                    state_next = STATE_INSIDE;
                end else begin
                    issue = 1'b1;
                    target = TARGET_STORE;
                    target_entry = edge_start;
                    target_component = COMPONENT_X;
                    target_negate = plane_low;
                    edge_index_next = edge_index + 4'd1;
                end
            end

            // Test each vertex against its product in the output store. The
            // result is registered first, so a flag is written a cycle later.
            STATE_INSIDE: begin
                if (!fma_busy) begin
                    if (edge_index != 4'd0) begin
                        inside_flags_next[edge_start - 3'd1] = compare_hold;
                    end
                    if (edge_index == vertex_count) begin
                        edge_index_next = 4'd0;
                        state_next = STATE_EDGE;
                    end else begin
                        edge_index_next = edge_index + 4'd1;
                    end
                end
            end

            // keep the start of the edge, then intersect when it crosses
            STATE_EDGE: begin
                if (!fma_busy) begin
                    if (edge_index == vertex_count) begin
                        copy_back = 1'b1;
                        vertex_count_next = output_count;
                        planes_left_next[plane] = 1'b0;
                        state_next = STATE_PLANE;
                    end else if (edge_output_count > 4'(MAX_VERTICES)) begin
                        dropped_next = 1'b1;
                        emit_empty_next = 1'b1;
                        edge_index_next = 4'd0;
                        state_next = STATE_EMIT;
                    end else begin
                        if (edge_keep) begin
                            copy_write = 1'b1;
                            output_count_next = output_count + 4'd1;
                        end
                        if (edge_crossing) begin
                            state_next = STATE_DISTANCE_A;
                        end else begin
                            edge_index_next = edge_index + 4'd1;
                        end
                    end
                end
            end

            // distances of both endpoints
            STATE_DISTANCE_A: begin
                issue = 1'b1;
                target = TARGET_SCALAR_A;
                state_next = STATE_DISTANCE_B;
            end

            STATE_DISTANCE_B: begin
                issue = 1'b1;
                target = TARGET_SCALAR_B;
                state_next = STATE_CHOOSE;
            end

            // pick the near endpoint and issue d_p - d_q
            STATE_CHOOSE: begin
                if (!fma_busy) begin
                    swap_next = swap_now;
                    scalar_a_from_b = swap_now;
                    issue = 1'b1;
                    target = TARGET_SCALAR_B;
                    state_next = STATE_COPY_FAR;
                end
            end

            STATE_COPY_FAR: begin
                copy_write = 1'b1;
                copy_near = plane_near;
                component_next = component_first;
                state_next = STATE_DIFFERENCE;
            end

            // q.c - p.c into the new vertex, overwriting the copy of q
            STATE_DIFFERENCE: begin
                issue = 1'b1;
                target = TARGET_STORE;
                component_next = component_last ? component_first : component_after;
                if (component_last) begin
                    state_next = STATE_DIVIDE_START;
                end
            end

            STATE_DIVIDE_START: begin
                if (!fma_busy) begin
                    divide_start = 1'b1;
                    state_next = STATE_DIVIDE;
                end
            end

            STATE_DIVIDE: begin
                if (divide_done) begin
                    state_next = STATE_INTERPOLATE;
                end
            end

            // t * (q.c - p.c) + p.c, w first
            STATE_INTERPOLATE: begin
                issue = 1'b1;
                target = TARGET_STORE;
                component_next = component_after;
                if (component_last) begin
                    if (plane_near) begin
                        output_count_next = output_count + 4'd1;
                        edge_index_next = edge_index + 4'd1;
                        state_next = STATE_EDGE;
                    end else begin
                        state_next = STATE_EXACT;
                    end
                end
            end

            // set the plane coordinate from the new w
            STATE_EXACT: begin
                if (!fma_busy) begin
                    issue = 1'b1;
                    target = TARGET_STORE;
                    target_component = plane_component;
                    target_negate = plane_low;
                    output_count_next = output_count + 4'd1;
                    edge_index_next = edge_index + 4'd1;
                    state_next = STATE_EDGE;
                end
            end

            // every vertex finite and at or beyond the near plane, judged a
            // cycle after it is read
            STATE_CHECK: begin
                if (edge_index != 4'd0 && !check_hold) begin
                    dropped_next = 1'b1;
                    emit_empty_next = 1'b1;
                    edge_index_next = 4'd0;
                    state_next = STATE_EMIT;
                end else if (edge_index == vertex_count) begin
                    edge_index_next = 4'd0;
                    word_index_next = 5'd0;
                    state_next = STATE_LIMIT;
                end else begin
                    edge_index_next = edge_index + 4'd1;
                end
            end

            // take a record, or stop until a resume brings a new limit
            STATE_LIMIT: begin
                if (record_index < configuration.clip_limit) begin
                    clip_taken_next = 1'b1;
                    issue = 1'b1;
                    word_index_next = 5'd1;
                    state_next = STATE_RECORD;
                end else begin
                    state_next = STATE_STOP;
                end
            end

            STATE_STOP: begin
                if (resume) begin
                    state_next = STATE_LIMIT;
                end
            end

            // header, then two words a vertex
            STATE_RECORD: begin
                if (record_ready) begin
                    if (word_index == {vertex_count, 1'b1}) begin
                        state_next = STATE_EMIT;
                    end else begin
                        issue = 1'b1;
                        word_index_next = word_index + 5'd1;
                    end
                end
            end

            // one vertex or marker every second cycle while granted
            STATE_EMIT: begin
                if (!emit_phase) begin
                    if (emit_grant) begin
                        issue = !emit_empty;
                        emit_valid_next = 1'b1;
                        emit_first_next = emit_empty || edge_index == 4'd0;
                        emit_last_next = emit_empty || edge_index + 4'd1 == vertex_count;
                        emit_phase_next = 1'b1;
                    end
                end else begin
                    emit_phase_next = 1'b0;
                    edge_index_next = edge_index + 4'd1;
                    if (emit_last) begin
                        record_step = !emit_empty;
                        emit_empty_next = 1'b0;
                        state_next = STATE_IDLE;
                    end
                end
            end

            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    // The read selects and the operation are registered from the next
    // state, so the store read muxes and the operand muxes start from flops.
    operation_t operation_next;
    logic [2:0] input_index_next;
    logic [2:0] output_index_next;
    logic [2:0] edge_start_next;
    logic [2:0] edge_end_next;
    logic [2:0] near_index_next;
    logic [2:0] far_index_next;

    assign edge_start_next = edge_index_next[2:0];
    assign edge_end_next = edge_index_next + 4'd1 == vertex_count_next ? 3'd0 : edge_start_next + 3'd1;
    assign near_index_next = swap_next ? edge_end_next : edge_start_next;
    assign far_index_next = swap_next ? edge_start_next : edge_end_next;

    always_comb begin
        case (state_next)
            STATE_GUARD: operation_next = OPERATION_GUARD;
            STATE_DISTANCE_A: operation_next = OPERATION_DISTANCE;
            STATE_DISTANCE_B: operation_next = OPERATION_DISTANCE;
            STATE_CHOOSE: operation_next = OPERATION_DENOMINATOR;
            STATE_DIFFERENCE: operation_next = OPERATION_DIFFERENCE;
            STATE_INTERPOLATE: operation_next = OPERATION_INTERPOLATE;
            STATE_EXACT: operation_next = OPERATION_EXACT;
            STATE_LIMIT: operation_next = OPERATION_RECORD;
            STATE_RECORD: operation_next = OPERATION_RECORD;
            default: operation_next = OPERATION_EMIT;
        endcase
    end

    // p is interpolated from and q is copied, record words from word 1 on
    // hold two words a vertex
    always_comb begin
        case (state_next)
            STATE_DISTANCE_B: input_index_next = edge_end_next;
            STATE_COPY_FAR: input_index_next = far_index_next;
            STATE_DIFFERENCE: input_index_next = near_index_next;
            STATE_INTERPOLATE: input_index_next = near_index_next;
            STATE_RECORD: input_index_next = 3'((word_index_next - 5'd1) >> 1);
            default: input_index_next = edge_start_next;
        endcase
    end

    assign output_index_next = state_next == STATE_INSIDE ? edge_start_next : output_count_next[2:0];

    // Register the comparison results for the next cycle. The states that read them are
    // entered with edge_index at 0 and read them only from the second cycle on.
    logic compare_clk;

    tbn_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (state == STATE_INSIDE || state == STATE_CHECK),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        compare_hold <= compare_result;
        check_hold <= compare_result && vertex_finite;
    end

    // In the idle state with an empty queue every next value equals the
    // register, so the control gate stays shut there.
    logic control_enable;
    logic control_clk;

    assign control_enable = reset || state != STATE_IDLE || head_valid || fma_busy;

    tbn_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            plane <= PLANE_NEAR;
            planes_left <= 5'd0;
            vertex_count <= 4'd0;
            edge_index <= 4'd0;
            output_count <= 4'd0;
            inside_flags <= 8'd0;
            swap <= 1'b0;
            component <= COMPONENT_X;
            word_index <= 5'd0;
            emit_phase <= 1'b0;
            emit_first <= 1'b0;
            emit_last <= 1'b0;
            emit_empty <= 1'b0;
            emit_valid <= 1'b0;
            clip_taken <= 1'b0;
            rejected <= 1'b0;
            dropped <= 1'b0;
            operation <= OPERATION_EMIT;
            input_select <= MAX_VERTICES'(1);
            output_select <= MAX_VERTICES'(1);
            compare_near <= 1'b0;
        end else begin
            state <= state_next;
            plane <= plane_next;
            planes_left <= planes_left_next;
            vertex_count <= vertex_count_next;
            edge_index <= edge_index_next;
            output_count <= output_count_next;
            inside_flags <= inside_flags_next;
            swap <= swap_next;
            component <= component_next;
            word_index <= word_index_next;
            emit_phase <= emit_phase_next;
            emit_first <= emit_first_next;
            emit_last <= emit_last_next;
            emit_empty <= emit_empty_next;
            emit_valid <= emit_valid_next;
            clip_taken <= clip_taken_next;
            rejected <= rejected_next;
            dropped <= dropped_next;
            operation <= operation_next;
            input_select <= MAX_VERTICES'(1) << input_index_next;
            output_select <= MAX_VERTICES'(1) << output_index_next;
            compare_near <= state_next == STATE_CHECK || plane_next == PLANE_NEAR;
        end
    end

    // slot and ID of the triangle being clipped
    logic working_clk;

    tbn_clock_gate u_working_gate (
        .clk         (clk),
        .enable      (load_triangle),
        .test_enable (scan_en),
        .gated_clk   (working_clk)
    );

    always_ff @(posedge working_clk) begin
        working_slot <= head.slot;
        working_id <= head.id;
    end

    // clip record index
    logic record_clk;

    tbn_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_step || frame_start || reset),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        if (reset || frame_start) begin
            record_index <= 24'd0;
        end else begin
            record_index <= record_index + 24'd1;
        end
    end

    // operand registers
    logic [31:0] operand_a_next;
    logic [31:0] operand_b_next;
    logic [31:0] operand_c_next;

    always_comb begin
        case (operation)
            OPERATION_GUARD: begin
                operand_a_next = guard;
                operand_b_next = input_vertex.w;
                operand_c_next = NEGATIVE_ZERO;
            end
            OPERATION_DISTANCE: begin
                if (plane_near) begin
                    operand_a_next = input_vertex.w;
                    operand_b_next = FP_ONE;
                    operand_c_next = configuration.near_w ^ SIGN;
                end else begin
                    operand_a_next = guard;
                    operand_b_next = input_vertex.w;
                    operand_c_next = plane_low ? input_coordinate : input_coordinate ^ SIGN;
                end
            end
            OPERATION_DENOMINATOR: begin
                operand_a_next = swap_now ? scalar_b : scalar_a;
                operand_b_next = FP_ONE;
                operand_c_next = (swap_now ? scalar_a : scalar_b) ^ SIGN;
            end
            OPERATION_DIFFERENCE: begin
                operand_a_next = output_component;
                operand_b_next = FP_ONE;
                operand_c_next = input_component ^ SIGN;
            end
            OPERATION_INTERPOLATE: begin
                operand_a_next = divide_result;
                operand_b_next = output_component;
                operand_c_next = input_component;
            end
            OPERATION_EXACT: begin
                operand_a_next = guard;
                operand_b_next = output_vertex.w;
                operand_c_next = NEGATIVE_ZERO;
            end
            OPERATION_RECORD: begin
                operand_a_next = record_data[31:0];
                operand_b_next = record_data[63:32];
                operand_c_next = record_address;
            end
            default: begin
                operand_a_next = input_vertex.x;
                operand_b_next = input_vertex.y;
                operand_c_next = input_vertex.w;
            end
        endcase
    end

    // The operand registers also hold the record word while it waits for
    // record_ready and the vertex on the emit stream, which saves two
    // output registers of about 100 bits each.
    logic        operand_clk;
    logic        operand_valid;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;
    logic        issue_fma;

    assign issue_fma = issue && target != TARGET_NONE;

    tbn_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_a <= operand_a_next;
        operand_b <= operand_b_next;
        operand_c <= operand_c_next;
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= issue_fma;
        end
    end

    // shared FMA
    tbn_fp_fma u_fma (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (operand_valid),
        .a         (operand_a),
        .b         (operand_b),
        .c         (operand_c),
        .out_valid (fma_valid),
        .result    (fma_result)
    );

    // result tags, stage 0 beside the operand registers
    always_ff @(posedge control_clk) begin
        if (reset) begin
            for (int stage = 0; stage <= FP_FMA_LATENCY; stage++) begin
                result_target[stage] <= TARGET_NONE;
            end
        end else begin
            if (issue_fma) begin
                result_target[0] <= target;
            end else begin
                result_target[0] <= TARGET_NONE;
            end
            for (int stage = 1; stage <= FP_FMA_LATENCY; stage++) begin
                result_target[stage] <= result_target[stage - 1];
            end
        end
    end

    always_ff @(posedge operand_clk) begin
        issued_place <= {target_entry, target_component, target_negate};
    end

    // shift the places while a result is in flight
    logic place_clk;

    tbn_clock_gate u_place_gate (
        .clk         (clk),
        .enable      (fma_busy),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
        result_place[1] <= issued_place;
        for (int stage = 2; stage <= FP_FMA_LATENCY; stage++) begin
            result_place[stage] <= result_place[stage - 1];
        end
    end

    always_comb begin
        fma_busy = 1'b0;
        for (int stage = 0; stage <= FP_FMA_LATENCY; stage++) begin
            if (result_target[stage] != TARGET_NONE) begin
                fma_busy = 1'b1;
            end
        end
    end

    // shared divider
    tbn_fp_div u_divide (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .start   (divide_start),
        .a       (scalar_a),
        .b       (scalar_b),
        .busy    (divide_busy),
        .done    (divide_done),
        .result  (divide_result)
    );

    // Scalar a holds d_a, then d_p. Scalar b holds d_b, then d_p - d_q.
    logic scalar_a_load;
    logic scalar_b_load;
    logic scalar_a_clk;
    logic scalar_b_clk;

    assign scalar_a_load = result_target[FP_FMA_LATENCY] == TARGET_SCALAR_A || scalar_a_from_b;
    assign scalar_b_load = result_target[FP_FMA_LATENCY] == TARGET_SCALAR_B;

    tbn_clock_gate u_scalar_a_gate (
        .clk         (clk),
        .enable      (scalar_a_load),
        .test_enable (scan_en),
        .gated_clk   (scalar_a_clk)
    );

    tbn_clock_gate u_scalar_b_gate (
        .clk         (clk),
        .enable      (scalar_b_load),
        .test_enable (scan_en),
        .gated_clk   (scalar_b_clk)
    );

    always_ff @(posedge scalar_a_clk) begin
        scalar_a <= scalar_a_from_b ? scalar_b : fma_result;
    end

    always_ff @(posedge scalar_b_clk) begin
        scalar_b <= fma_result;
    end

    // outputs
    assign clip_free = 3'(QUEUE_PLACES) - 3'(queue_count) - 3'(state != STATE_IDLE);
    assign idle = state == STATE_IDLE && !head_valid;
    assign clip_stop = state == STATE_STOP;

    assign record_valid = state == STATE_RECORD;
    assign record_write.address = operand_c;
    assign record_write.data = {operand_b, operand_a};
    assign record_write.strobe = 8'hFF;

    assign emit_request = state == STATE_EMIT;
    assign emit_vertex = {operand_c, operand_b, operand_a};
    assign emit_tag.polygon = 1'b1;
    assign emit_tag.first = emit_first;
    assign emit_tag.last = emit_last;
    assign emit_tag.empty = emit_empty;
    assign emit_tag.slot = working_slot;
    assign emit_tag.tag = emit_empty ? 24'd0 : record_index;

    // results arrive exactly when their tags do
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (fma_valid == (result_target[FP_FMA_LATENCY] != TARGET_NONE));
            assert (!(divide_start && divide_busy));
        end
    end

    // only the clipping fields of the configuration are read here
    logic unused_configuration;

    assign unused_configuration = ^{configuration.vp_scale_x, configuration.vp_scale_y, configuration.vp_offset_x, configuration.vp_offset_y, configuration.grid_width_m1, configuration.grid_height_m1, configuration.tile_code, configuration.cull, configuration.block_entries, configuration.list_base, configuration.heap_limit, configuration.clip_base[7:0]};

endmodule
