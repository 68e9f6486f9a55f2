// Primitive assembly and classifier

module tbn_assembly
    import tbn_pkg::*;
    import tbn_fp_pkg::*;
(
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the guard band and NEAR_W are used here
    input  config_t           configuration,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic              accept_enable,

    // primitive port
    input  logic              prim_valid,
    output logic              prim_ready_raw,
    input  logic [23:0]       prim_id,
    input  logic [7:0]        prim_slot0,
    input  logic [7:0]        prim_slot1,
    input  logic [7:0]        prim_slot2,
    input  logic              prim_last,

    // vertex buffer
    input  logic              batch_ready,
    input  logic              next_batch_ready,
    output logic              read_valid,
    output logic [7:0]        read_slot,
    input  logic [127:0]      read_data,
    output logic              batch_release,

    // reorder buffer
    input  logic              slot_available,
    input  logic [4:0]        next_slot,
    output logic              reserve,

    // projection
    output logic              vertex_valid,
    output vertex_t           vertex,
    output vertex_tag_t       vertex_tag,

    // setup
    output logic              decision_valid,
    output logic              decision_accept,
    output logic              decision_clip,

    // clipper
    output logic              clip_push,
    output vertex_t [2:0]     clip_vertices,
    output logic [4:0]        clip_slot,
    output logic [23:0]       clip_id,
    output logic [4:0]        clip_planes,
    input  logic [2:0]        clip_free,
    input  logic              emit_request,
    output logic              emit_grant,

    // counts and drain
    output logic              prim_accepted,
    output logic              rejected,
    output logic              nonfinite,
    output logic              idle
);

    // The guard-band products take FP_MUL_LATENCY cycles, so the vertex
    // tests are complete one stage later and the decision is taken there.
    // Two more stages keep the older vertices of the triangle for the push.
    localparam int GUARD_STAGE = FP_MUL_LATENCY;
    localparam int DECISION_STAGE = GUARD_STAGE + 1;
    localparam int STAGES = DECISION_STAGE + 3;

    typedef struct packed {
        logic finite;
        logic near_in;
        logic left_in;
        logic right_in;
        logic bottom_in;
        logic top_in;
        logic out_x_pos;
        logic out_x_neg;
        logic out_y_pos;
        logic out_y_neg;
    } vertex_tests_t;

    // compare and flush binary32 values
    function automatic logic is_nan(input logic [30:0] value);
        return value[30:23] == 8'hFF && value[22:0] != 23'd0;
    endfunction

    function automatic logic [31:0] order_key(input logic [31:0] value);
        if (value[30:23] == 8'd0) begin
            return 32'h8000_0000;
        end else if (value[31]) begin
            return ~value;
        end else begin
            return value | 32'h8000_0000;
        end
    endfunction

    function automatic logic fp_ge(input logic [31:0] a, input logic [31:0] b);
        return !is_nan(a[30:0]) && !is_nan(b[30:0]) && order_key(a) >= order_key(b);
    endfunction

    function automatic logic fp_gt(input logic [31:0] a, input logic [31:0] b);
        return !is_nan(a[30:0]) && !is_nan(b[30:0]) && order_key(a) > order_key(b);
    endfunction

    function automatic logic [31:0] negate(input logic [31:0] value);
        return {!value[31], value[30:0]};
    endfunction

    function automatic logic [31:0] flush(input logic [31:0] value);
        return value[30:23] == 8'd0 ? {value[31], 31'd0} : value;
    endfunction

    // take a primitive
    logic ready;
    logic transfer;

    assign prim_ready_raw = ready && accept_enable;
    assign transfer = prim_valid && prim_ready_raw;
    assign reserve = transfer;
    assign prim_accepted = transfer;

    // hold the accepted primitive
    logic [7:0]  accepted_slot [3];
    logic [23:0] accepted_id;
    logic [4:0]  accepted_reorder_slot;
    logic        accepted_last;
    logic        accept_clk;

    tbn_clock_gate u_gate_accept (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (accept_clk)
    );

    always_ff @(posedge accept_clk) begin
        accepted_slot[0] <= prim_slot0;
        accepted_slot[1] <= prim_slot1;
        accepted_slot[2] <= prim_slot2;
        accepted_id <= prim_id;
        accepted_reorder_slot <= next_slot;
        accepted_last <= prim_last;
    end

    // Clock the control registers through one gate that opens on reset and
    // while a primitive is anywhere between the port and the decision.
    logic              reading;
    logic              arrival_valid;
    logic [STAGES-1:0] stage_valid;
    logic              push_delayed;
    logic              control_enable;
    logic              control_clk;

    assign control_enable = reset || transfer || reading || arrival_valid || stage_valid != '0 || push_delayed
                         || emit_request || emit_grant;

    tbn_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // read the three vertices
    logic [1:0] read_index;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            reading <= 1'b0;
            read_index <= 2'd0;
        end else if (transfer) begin
            reading <= 1'b1;
            read_index <= 2'd0;
        end else if (reading) begin
            reading <= read_index != 2'd2;
            read_index <= read_index + 2'd1;
        end
    end

    assign read_valid = reading;

    always_comb begin
        case (read_index)
            2'd0: read_slot = accepted_slot[0];
            2'd1: read_slot = accepted_slot[1];
            default: read_slot = accepted_slot[2];
        endcase
    end

    // Release the batch with the last read of its last primitive. Until then
    // the next primitive is taken only if the following batch is closed.
    logic batch_hold;

    assign batch_release = reading && read_index == 2'd2 && accepted_last;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            batch_hold <= 1'b0;
        end else if (transfer && prim_last) begin
            batch_hold <= 1'b1;
        end else if (batch_release) begin
            batch_hold <= 1'b0;
        end
    end

    // follow each read to its data
    logic        arrival_first;
    logic        arrival_last;
    logic [23:0] arrival_id;
    logic [4:0]  arrival_reorder_slot;
    logic        arrival_clk;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= reading;
        end
    end

    tbn_clock_gate u_gate_arrival (
        .clk         (clk),
        .enable      (reading),
        .test_enable (scan_en),
        .gated_clk   (arrival_clk)
    );

    always_ff @(posedge arrival_clk) begin
        arrival_first <= read_index == 2'd0;
        arrival_last <= read_index == 2'd2;
        arrival_id <= accepted_id;
        arrival_reorder_slot <= accepted_reorder_slot;
    end

    // flush subnormal components
    vertex_t flushed;

    assign flushed.x = flush(read_data[31:0]);
    assign flushed.y = flush(read_data[63:32]);
    assign flushed.z = flush(read_data[95:64]);
    assign flushed.w = flush(read_data[127:96]);

    // shift the vertices along
    logic [STAGES-1:0] stage_last;
    vertex_tag_t       stage_tag;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            stage_valid <= '0;
            stage_last <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], arrival_valid};
            stage_last <= {stage_last[STAGES-2:0], arrival_valid && arrival_last};
        end
    end

    // The tests of stage 0 are combinational, and later stages register them beside the vertex.
    vertex_tests_t early_tests;
    vertex_tests_t guard_tests;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        vertex_t       held;
        vertex_tests_t tests;
        vertex_t       source;
        logic          source_valid;
        logic          stage_clk;

        if (stage == 0) begin : g_input
            assign source = flushed;
            assign source_valid = arrival_valid;
            assign tests = early_tests;

            // tag the vertex in stage 0
            always_ff @(posedge stage_clk) begin
                stage_tag.polygon <= 1'b0;
                stage_tag.first <= arrival_first;
                stage_tag.last <= arrival_last;
                stage_tag.empty <= 1'b0;
                stage_tag.slot <= arrival_reorder_slot;
                stage_tag.tag <= arrival_id;
            end
        end else begin : g_chain
            assign source = g_stage[stage-1].held;
            assign source_valid = stage_valid[stage-1];

            // add the guard band tests at the decision stage
            always_ff @(posedge stage_clk) begin
                tests <= stage == DECISION_STAGE ? guard_tests : g_stage[stage-1].tests;
            end
        end

        tbn_clock_gate u_gate (
            .clk         (clk),
            .enable      (source_valid),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            held <= source;
        end
    end

    // send each vertex to projection
    assign vertex_valid = stage_valid[0];
    assign vertex = g_stage[0].held;
    assign vertex_tag = stage_tag;

    // test near plane, view volume and finiteness
    vertex_t current;

    assign current = g_stage[0].held;

    always_comb begin
        early_tests = '0;
        early_tests.finite = current.x[30:23] != 8'hFF && current.y[30:23] != 8'hFF && current.z[30:23] != 8'hFF && current.w[30:23] != 8'hFF;
        early_tests.near_in = fp_ge(current.w, configuration.near_w);
        early_tests.out_x_pos = fp_gt(current.x, current.w);
        early_tests.out_x_neg = fp_gt(negate(current.w), current.x);
        early_tests.out_y_pos = fp_gt(current.y, current.w);
        early_tests.out_y_neg = fp_gt(negate(current.w), current.y);
    end

    // scale the guard band by w
    logic        guard_x_valid;
    logic        guard_y_valid;
    logic [31:0] guard_x;
    logic [31:0] guard_y;

    tbn_fp_mul u_guard_x (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[0]),
        .a         (configuration.gb_x),
        .b         (current.w),
        .out_valid (guard_x_valid),
        .result    (guard_x)
    );

    tbn_fp_mul u_guard_y (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[0]),
        .a         (configuration.gb_y),
        .b         (current.w),
        .out_valid (guard_y_valid),
        .result    (guard_y)
    );

    // test against the guard band
    logic [31:0] guarded_x;
    logic [31:0] guarded_y;

    assign guarded_x = g_stage[GUARD_STAGE].held.x;
    assign guarded_y = g_stage[GUARD_STAGE].held.y;

    always_comb begin
        guard_tests = g_stage[GUARD_STAGE].tests;
        guard_tests.left_in = fp_ge(guarded_x, negate(guard_x));
        guard_tests.right_in = fp_ge(guard_x, guarded_x);
        guard_tests.bottom_in = fp_ge(guarded_y, negate(guard_y));
        guard_tests.top_in = fp_ge(guard_y, guarded_y);
    end

    // Hold the tag of the third vertex for the decision, which comes
    // DECISION_STAGE cycles later. The next third vertex arrives three cycles
    // later at the earliest, so this needs FP_MUL_LATENCY of 2 or less.
    logic meta_clk;

    tbn_clock_gate u_gate_meta (
        .clk         (clk),
        .enable      (stage_valid[0] && stage_last[0]),
        .test_enable (scan_en),
        .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
        clip_slot <= stage_tag.slot;
        clip_id <= stage_tag.tag;
    end

    // decide on the three vertex tests
    vertex_tests_t first;
    vertex_tests_t second;
    vertex_tests_t third;
    logic          decide;
    logic          any_nonfinite;
    logic          outside;
    logic          all_inside;
    logic [4:0]    planes;

    assign first = g_stage[DECISION_STAGE+2].tests;
    assign second = g_stage[DECISION_STAGE+1].tests;
    assign third = g_stage[DECISION_STAGE].tests;
    assign decide = stage_valid[DECISION_STAGE] && stage_last[DECISION_STAGE];

    assign any_nonfinite = !first.finite || !second.finite || !third.finite;
    assign all_inside = &{first.near_in, first.left_in, first.right_in, first.bottom_in, first.top_in,
                          second.near_in, second.left_in, second.right_in, second.bottom_in, second.top_in,
                          third.near_in, third.left_in, third.right_in, third.bottom_in, third.top_in};
    assign planes[0] = !first.near_in || !second.near_in || !third.near_in;
    assign planes[1] = !first.left_in || !second.left_in || !third.left_in;
    assign planes[2] = !first.right_in || !second.right_in || !third.right_in;
    assign planes[3] = !first.bottom_in || !second.bottom_in || !third.bottom_in;
    assign planes[4] = !first.top_in || !second.top_in || !third.top_in;
    assign outside = (first.out_x_pos && second.out_x_pos && third.out_x_pos)
                  || (first.out_x_neg && second.out_x_neg && third.out_x_neg)
                  || (first.out_y_pos && second.out_y_pos && third.out_y_pos)
                  || (first.out_y_neg && second.out_y_neg && third.out_y_neg)
                  || (!first.near_in && !second.near_in && !third.near_in);

    assign decision_valid = decide;
    assign decision_accept = !any_nonfinite && !outside && all_inside;
    assign decision_clip = !any_nonfinite && !outside && !all_inside;
    assign nonfinite = decide && any_nonfinite;
    assign rejected = decide && !any_nonfinite && outside;

    // push a clipped triangle
    assign clip_push = decide && decision_clip;
    assign clip_planes = planes;
    assign clip_vertices[0] = g_stage[DECISION_STAGE+2].held;
    assign clip_vertices[1] = g_stage[DECISION_STAGE+1].held;
    assign clip_vertices[2] = g_stage[DECISION_STAGE].held;

    // Primitives between transfer and decision. A push of the last cycle is
    // counted once more, so a clip_free that lags the push by a cycle is safe.
    logic [1:0] pending;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            pending <= 2'd0;
            push_delayed <= 1'b0;
        end else begin
            pending <= pending + 2'(transfer) - 2'(decide);
            push_delayed <= clip_push;
        end
    end

    // grant the projection input at a primitive boundary
    logic quiet;

    assign quiet = !transfer && !reading && !arrival_valid && !stage_valid[0];

    always_ff @(posedge control_clk) begin
        if (reset) begin
            emit_grant <= 1'b0;
        end else begin
            emit_grant <= emit_request && (emit_grant || quiet);
        end
    end

    // Ready is registered and rises at most every third cycle. It is computed
    // two cycles after a transfer, so the reserve, the pending count and the
    // batch state of that transfer are already visible.
    logic sequence_open;
    logic clipper_room;

    assign sequence_open = !transfer && (!reading || read_index != 2'd0);
    assign clipper_room = clip_free > 3'(pending) + 3'(push_delayed);

    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= sequence_open && (batch_hold ? next_batch_ready : batch_ready) && slot_available && clipper_room && !emit_request && !emit_grant;
        end
    end

    assign idle = pending == 2'd0 && !transfer;

    // check the pipeline
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (FP_MUL_LATENCY <= 2);
            assert (guard_x_valid == stage_valid[GUARD_STAGE]);
            assert (guard_y_valid == stage_valid[GUARD_STAGE]);
            assert (!(emit_grant && vertex_valid));
            assert (!(transfer && pending == 2'd3));
        end
    end

endmodule
