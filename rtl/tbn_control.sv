// Frame control

module tbn_control
    import tbn_pkg::*;
(
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    // command handshake, from fab_clk
    input  logic             command_request,
    input  logic [2:0]       command_code,
    input  config_t          shadow,
    output logic             command_acknowledge,

    // publish handshake, to fab_clk
    output logic             publish_request,
    input  logic             publish_acknowledge,
    output logic [4:0]       snapshot_status,
    output logic [5:0]       snapshot_events,
    output logic [7:0][31:0] snapshot_counters,
    output logic [25:0]      snapshot_heap_next,

    // frame
    output config_t          configuration,
    output logic             frame_start,
    output logic             resume,
    output logic             accept_enable,

    // tile-table walks of the binner
    input  logic             clear_busy,
    output logic             end_walk_start,
    input  logic             end_walk_busy,

    // drain
    input  logic             units_idle,
    input  logic             queues_empty,
    input  logic             credits_full,

    // stops and heap
    input  logic             heap_stop,
    input  logic             clip_stop,
    input  logic [25:0]      heap_next,

    // counts
    input  logic             primitive_accepted,
    input  logic             triangle_binned,
    input  logic             clip_record_taken,
    input  logic [1:0]       triangles_rejected,
    input  logic             nonfinite_rejected,
    input  logic             polygon_dropped,
    input  logic             triangle_culled,
    input  logic [3:0]       entries_written,
    input  logic             vertex_saturated
);

    typedef enum logic [2:0] {
        FRAME_IDLE,
        FRAME_CLEAR_START,
        FRAME_CLEARING,
        FRAME_ACTIVE,
        FRAME_DRAIN,
        FRAME_END_WALK_START,
        FRAME_END_WALK,
        FRAME_FINISH
    } frame_state_t;

    localparam int COUNTERS = 8;

    // command request, acted on at its synchronized rising edge
    logic request_seen;
    logic command_act;
    logic start_command;
    logic flush_command;
    logic resume_command;

    frame_state_t frame_state;
    logic         frame_running;

    tbn_sync u_request_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (command_request),
        .sync_out (request_seen)
    );

    assign command_act = request_seen && !command_acknowledge;
    assign frame_running = frame_state != FRAME_IDLE;

    // Decode the lowest command bit. START is ignored during a frame and
    // FLUSH once the frame is already draining or finished.
    always_comb begin
        start_command = 1'b0;
        flush_command = 1'b0;
        resume_command = 1'b0;
        if (command_act) begin
            if (command_code[0]) begin
                start_command = !frame_running;
            end else if (command_code[1]) begin
                flush_command = frame_state == FRAME_CLEAR_START || frame_state == FRAME_CLEARING || frame_state == FRAME_ACTIVE;
            end else if (command_code[2]) begin
                resume_command = 1'b1;
            end
        end
    end

    // Clock the control registers through one gate that opens on reset, on a
    // command, during a frame and while a stop or a saturation is reported.
    logic control_enable;
    logic control_clk;
    logic heap_stop_before;
    logic clip_stop_before;

    assign control_enable = reset || request_seen || command_acknowledge || frame_running || resume || vertex_saturated
                         || heap_stop || heap_stop_before || clip_stop || clip_stop_before;

    tbn_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // acknowledge follows the synchronized request
    always_ff @(posedge control_clk) begin
        if (reset) begin
            command_acknowledge <= 1'b0;
        end else begin
            command_acknowledge <= request_seen;
        end
    end

    // committed configuration, kept through reset
    logic config_clk;
    logic limit_clk;

    tbn_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (start_command),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    tbn_clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (start_command || resume_command),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
    );

    config_t     committed;
    logic [25:0] heap_limit;
    logic [23:0] clip_limit;

    always_ff @(posedge config_clk) begin
        committed <= shadow;
    end

    always_ff @(posedge limit_clk) begin
        heap_limit <= shadow.heap_limit;
        clip_limit <= shadow.clip_limit;
    end

    always_comb begin
        configuration = committed;
        configuration.heap_limit = heap_limit;
        configuration.clip_limit = clip_limit;
    end

    // Count idle cycles in a row before the end walk, so a triangle that is
    // between two units' registers in one cycle is not taken for an empty pipeline.
    localparam int DRAIN_CYCLES = 3;

    logic [1:0] idle_cycles;
    logic       drained;

    assign drained = idle_cycles == 2'(DRAIN_CYCLES);

    always_ff @(posedge control_clk) begin
        if (reset) begin
            idle_cycles <= 2'd0;
        end else if (frame_state != FRAME_DRAIN || !units_idle || clear_busy) begin
            idle_cycles <= 2'd0;
        end else if (!drained) begin
            idle_cycles <= idle_cycles + 2'd1;
        end
    end

    // frame sequence
    logic frame_finished;

    assign frame_finished = frame_state == FRAME_FINISH && queues_empty && credits_full;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            frame_state <= FRAME_IDLE;
        end else begin
            case (frame_state)
                FRAME_IDLE: begin
                    if (start_command) begin
                        frame_state <= FRAME_CLEAR_START;
                    end
                end
                FRAME_CLEAR_START: begin
                    if (flush_command) begin
                        frame_state <= FRAME_DRAIN;
                    end else begin
                        frame_state <= FRAME_CLEARING;
                    end
                end
                FRAME_CLEARING: begin
                    if (flush_command) begin
                        frame_state <= FRAME_DRAIN;
                    end else if (!clear_busy) begin
                        frame_state <= FRAME_ACTIVE;
                    end
                end
                FRAME_ACTIVE: begin
                    if (flush_command) begin
                        frame_state <= FRAME_DRAIN;
                    end
                end
                FRAME_DRAIN: begin
                    if (drained) begin
                        frame_state <= FRAME_END_WALK_START;
                    end
                end
                FRAME_END_WALK_START: begin
                    frame_state <= FRAME_END_WALK;
                end
                FRAME_END_WALK: begin
                    if (!end_walk_busy) begin
                        frame_state <= FRAME_FINISH;
                    end
                end
                FRAME_FINISH: begin
                    if (frame_finished) begin
                        frame_state <= FRAME_IDLE;
                    end
                end
                default: begin
                    frame_state <= FRAME_IDLE;
                end
            endcase
        end
    end

    // registered frame outputs
    always_ff @(posedge control_clk) begin
        if (reset) begin
            frame_start <= 1'b0;
            resume <= 1'b0;
            end_walk_start <= 1'b0;
            accept_enable <= 1'b0;
        end else begin
            frame_start <= start_command;
            resume <= resume_command;
            end_walk_start <= frame_state == FRAME_DRAIN && drained;
            if (flush_command) begin
                accept_enable <= 1'b0;
            end else if (frame_state == FRAME_CLEARING && !clear_busy) begin
                accept_enable <= 1'b1;
            end
        end
    end

    // status bits and event counts
    logic       frame_done;
    logic       saturated;
    logic [1:0] done_events;
    logic [1:0] heap_stop_events;
    logic [1:0] clip_stop_events;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            frame_done <= 1'b0;
            saturated <= 1'b0;
            heap_stop_before <= 1'b0;
            clip_stop_before <= 1'b0;
            done_events <= 2'd0;
            heap_stop_events <= 2'd0;
            clip_stop_events <= 2'd0;
        end else begin
            if (start_command) begin
                frame_done <= 1'b0;
            end else if (frame_finished) begin
                frame_done <= 1'b1;
            end
            if (start_command) begin
                saturated <= 1'b0;
            end else if (vertex_saturated) begin
                saturated <= 1'b1;
            end
            heap_stop_before <= heap_stop;
            clip_stop_before <= clip_stop;
            done_events <= done_events + 2'(frame_finished);
            heap_stop_events <= heap_stop_events + 2'(heap_stop && !heap_stop_before);
            clip_stop_events <= clip_stop_events + 2'(clip_stop && !clip_stop_before);
        end
    end

    // frame counters, in register-map order
    logic [COUNTERS-1:0][3:0]  counter_step;
    logic [COUNTERS-1:0][31:0] counters;

    assign counter_step[0] = 4'(primitive_accepted);
    assign counter_step[1] = 4'(triangle_binned);
    assign counter_step[2] = 4'(clip_record_taken);
    assign counter_step[3] = 4'(triangles_rejected);
    assign counter_step[4] = 4'(nonfinite_rejected);
    assign counter_step[5] = 4'(polygon_dropped);
    assign counter_step[6] = 4'(triangle_culled);
    assign counter_step[7] = entries_written;

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic        counter_clk;
        logic [31:0] count;

        tbn_clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (counter_step[index] != 4'd0 || start_command || reset),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (reset || start_command) begin
                count <= 32'd0;
            end else begin
                count <= count + 32'(counter_step[index]);
            end
        end

        assign counters[index] = count;
    end

    // publish handshake
    logic acknowledge_seen;
    logic snapshot_load;

    tbn_sync u_acknowledge_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (publish_acknowledge),
        .sync_out (acknowledge_seen)
    );

    // Hold the snapshot from the cycle after a reset is sampled until the
    // cycle after its release. The reset arrives asynchronously, so the
    // request falls only after publish_hold has risen, and a copy that the
    // fab_clk side takes of a request cut short reads an unchanged snapshot.
    logic publish_hold;

    assign snapshot_load = !publish_hold && !publish_request && !acknowledge_seen;

    always_ff @(posedge clk) begin
        publish_hold <= reset;
        if (publish_hold) begin
            publish_request <= 1'b0;
        end else if (snapshot_load) begin
            publish_request <= 1'b1;
        end else if (acknowledge_seen) begin
            publish_request <= 1'b0;
        end
    end

    // snapshot, held while the request is high
    logic snapshot_clk;

    tbn_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_load),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snapshot_status <= {saturated, clip_stop, heap_stop, frame_done, frame_running};
        snapshot_events <= {clip_stop_events, heap_stop_events, done_events};
        snapshot_counters <= counters;
        snapshot_heap_next <= heap_next;
    end

endmodule
