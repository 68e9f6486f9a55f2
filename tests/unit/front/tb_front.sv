// Front-end unit bench

`timescale 1ns / 1ps

module tb_front;
    import tbn_pkg::*;
    import tbn_fp_pkg::*;

    localparam int MAX_VERTICES = 8192;
    localparam int MAX_PRIMITIVES = 4096;
    localparam int MAX_CLIPS = 1024;
    localparam int MAX_EVENTS = 6;
    localparam int MAX_POLYGON = 8;
    localparam int PROJECT_LATENCY = FP_RCP_LATENCY + FP_MUL_LATENCY + FP_FMA_LATENCY + FP_TO_FIXED_LATENCY;
    localparam int FRONT_LATENCY = 9 + PROJECT_LATENCY;
    localparam int CYCLE_LIMIT = 400000;

    // clock and reset
    logic clk = 1'b0;
    logic reset = 1'b1;

    always #5 clk = !clk;

    // vectors, padded to whole hex digits
    logic [363:0]  config_words [1];
    logic [139:0]  vertex_words [MAX_VERTICES];
    logic [51:0]   primitive_words [MAX_PRIMITIVES];
    logic [391:0]  decision_words [MAX_PRIMITIVES];
    logic [51:0]   projection_words [3 * MAX_PRIMITIVES];
    logic [51:0]   clip_projection_words [MAX_POLYGON * MAX_CLIPS];
    logic [1051:0] polygon_words [MAX_CLIPS];
    logic [215:0]  event_words [MAX_EVENTS * MAX_PRIMITIVES];
    logic [31:0]   sizes [15];

    int vertex_count;
    int primitive_count;
    int clip_count;
    int id_base;
    int vertex_gap;
    int primitive_gap;
    int clip_delay;
    int slot_hold;
    int accept_gap;

    // unit connections
    config_t     configuration;
    logic        accept_enable;
    logic        vtx_valid;
    logic        vtx_ready_raw;
    logic [7:0]  vtx_slot;
    logic [127:0] vtx_pos;
    logic        vtx_last;
    logic        prim_valid;
    logic        prim_ready_raw;
    logic [23:0] prim_id;
    logic [7:0]  prim_slot0;
    logic [7:0]  prim_slot1;
    logic [7:0]  prim_slot2;
    logic        prim_last;
    logic        batch_ready;
    logic        next_batch_ready;
    logic        read_valid;
    logic [7:0]  read_slot;
    logic [127:0] read_data;
    logic        batch_release;
    logic        slot_available;
    logic [4:0]  next_slot;
    logic        reserve;
    logic        vertex_valid;
    vertex_t     vertex;
    vertex_tag_t vertex_tag;
    logic        decision_valid;
    logic        decision_accept;
    logic        decision_clip;
    logic        clip_push;
    vertex_t [2:0] clip_vertices;
    logic [4:0]  clip_slot;
    logic [23:0] clip_id;
    logic [4:0]  clip_planes;
    logic [2:0]  clip_free;
    logic        emit_request;
    logic        emit_grant;
    logic        emit_valid;
    vertex_t     emit_vertex;
    vertex_tag_t emit_tag;
    logic        prim_accepted;
    logic        rejected;
    logic        nonfinite;
    logic        assembly_idle;
    logic        projected_valid;
    logic [23:0] screen_x;
    logic [23:0] screen_y;
    logic        saturated;
    vertex_tag_t projected_tag;
    logic        project_idle;
    logic        event_valid;
    logic [4:0]  event_slot;
    logic [2:0]  event_position;
    logic        event_has_triangle;
    triangle_t   event_triangle;
    logic        event_done;
    logic        culled;
    logic        binned;
    logic        saturated_used;
    logic        setup_idle;

    tbn_vertex_buffer u_vertex_buffer (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .vtx_valid        (vtx_valid),
        .vtx_ready_raw    (vtx_ready_raw),
        .vtx_slot         (vtx_slot),
        .vtx_pos          (vtx_pos),
        .vtx_last         (vtx_last),
        .batch_ready      (batch_ready),
        .next_batch_ready (next_batch_ready),
        .read_valid       (read_valid),
        .read_slot        (read_slot),
        .read_data        (read_data),
        .batch_release    (batch_release)
    );

    tbn_assembly u_assembly (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .configuration    (configuration),
        .accept_enable    (accept_enable),
        .prim_valid       (prim_valid),
        .prim_ready_raw   (prim_ready_raw),
        .prim_id          (prim_id),
        .prim_slot0       (prim_slot0),
        .prim_slot1       (prim_slot1),
        .prim_slot2       (prim_slot2),
        .prim_last        (prim_last),
        .batch_ready      (batch_ready),
        .next_batch_ready (next_batch_ready),
        .read_valid       (read_valid),
        .read_slot        (read_slot),
        .read_data        (read_data),
        .batch_release    (batch_release),
        .slot_available   (slot_available),
        .next_slot        (next_slot),
        .reserve          (reserve),
        .vertex_valid     (vertex_valid),
        .vertex           (vertex),
        .vertex_tag       (vertex_tag),
        .decision_valid   (decision_valid),
        .decision_accept  (decision_accept),
        .decision_clip    (decision_clip),
        .clip_push        (clip_push),
        .clip_vertices    (clip_vertices),
        .clip_slot        (clip_slot),
        .clip_id          (clip_id),
        .clip_planes      (clip_planes),
        .clip_free        (clip_free),
        .emit_request     (emit_request),
        .emit_grant       (emit_grant),
        .prim_accepted    (prim_accepted),
        .rejected         (rejected),
        .nonfinite        (nonfinite),
        .idle             (assembly_idle)
    );

    tbn_project u_project (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .configuration   (configuration),
        .vertex_valid    (vertex_valid),
        .vertex          (vertex),
        .vertex_tag      (vertex_tag),
        .emit_valid      (emit_valid),
        .emit_vertex     (emit_vertex),
        .emit_tag        (emit_tag),
        .projected_valid (projected_valid),
        .screen_x        (screen_x),
        .screen_y        (screen_y),
        .saturated       (saturated),
        .projected_tag   (projected_tag),
        .idle            (project_idle)
    );

    tbn_setup u_setup (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (1'b0),
        .configuration      (configuration),
        .decision_valid     (decision_valid),
        .decision_accept    (decision_accept),
        .decision_clip      (decision_clip),
        .projected_valid    (projected_valid),
        .screen_x           (screen_x),
        .screen_y           (screen_y),
        .saturated          (saturated),
        .projected_tag      (projected_tag),
        .event_valid        (event_valid),
        .event_slot         (event_slot),
        .event_position     (event_position),
        .event_has_triangle (event_has_triangle),
        .event_triangle     (event_triangle),
        .event_done         (event_done),
        .culled             (culled),
        .binned             (binned),
        .saturated_used     (saturated_used),
        .idle               (setup_idle)
    );

    // check bookkeeping
    int passed;
    int failed;
    int cycle;

    task automatic check(input logic condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("  FAIL cycle %0d: %s", cycle, message);
            end
        end
    endtask

    // port drivers
    int   vertex_index;
    int   primitive_index;
    logic vertex_taken;
    logic primitive_taken;
    int   batches_held;

    // reorder model
    logic [31:0] slot_owner [ROB_SLOTS];
    logic        slot_busy [ROB_SLOTS];
    int          slot_release_at [ROB_SLOTS];
    int          primitive_slot [MAX_PRIMITIVES];
    int          transfer_cycle [MAX_PRIMITIVES];
    int          events_seen [MAX_PRIMITIVES];
    int          completed;
    logic        event_last_valid;

    // clipper model
    int          clip_queue_slot [4];
    int          clip_queue_count;
    int          clips_pushed;
    int          clips_emitted;
    int          emit_state;
    int          emit_wait;
    int          emit_vertex_index;
    int          emit_size;
    int          emit_record;

    // projection checker
    int          expected_index [$];
    int          expected_cycle [$];
    vertex_tag_t expected_tag [$];

    // counts
    int decisions_seen;
    int count_accepted;
    int count_rejected;
    int count_nonfinite;
    int count_culled;
    int count_binned;
    int count_saturated;

    // rate and latency
    int last_transfer;
    int shortest_gap;
    int longest_gap;
    int gap_total;
    int shortest_batch_gap;
    int gap_count;
    int fastest_event;
    int slowest_event;

    function automatic int random_below(input int bound);
        return bound <= 0 ? 0 : int'($urandom % bound);
    endfunction

    // per-cycle sampling, in the middle of the cycle
    task automatic sample();
        int n;
        int k;
        logic [215:0] expected_event;
        logic [391:0] expected_decision;
        logic [51:0]  expected_projection;
        int index;
        int tag_cycle;
        vertex_tag_t tag;

        // vertex port and batch state
        check(vtx_ready_raw == (batches_held < 2), $sformatf("vertex port ready with %0d batches held", batches_held));
        check(batch_ready == (batches_held > 0), $sformatf("batch ready with %0d batches held", batches_held));
        check(next_batch_ready == (batches_held > 1), $sformatf("next batch ready with %0d batches held", batches_held));
        vertex_taken = vtx_valid && vtx_ready_raw;
        if (vertex_taken) begin
            vertex_index++;
        end
        batches_held += int'(vertex_taken && vtx_last) - int'(batch_release);

        // primitive port and slot reservation
        primitive_taken = prim_valid && prim_ready_raw;
        check(reserve == primitive_taken, "reserve follows the transfer");
        if (primitive_taken) begin
            check(slot_available && !slot_busy[next_slot], "a free slot is reserved");
            slot_busy[next_slot] = 1'b1;
            slot_release_at[next_slot] = -1;
            slot_owner[next_slot] = primitive_index;
            primitive_slot[primitive_index] = int'(next_slot);
            transfer_cycle[primitive_index] = cycle;
            if (last_transfer >= 0 && primitive_words[primitive_index - 1][48] == 1'b0) begin
                if (cycle - last_transfer < shortest_gap) shortest_gap = cycle - last_transfer;
                if (cycle - last_transfer > longest_gap) longest_gap = cycle - last_transfer;
                gap_total += cycle - last_transfer;
                gap_count++;
            end else if (last_transfer >= 0) begin
                if (cycle - last_transfer < shortest_batch_gap) shortest_batch_gap = cycle - last_transfer;
            end
            last_transfer = cycle;
            primitive_index++;
        end

        // decisions in primitive order
        if (decision_valid) begin
            expected_decision = decision_words[decisions_seen];
            case (expected_decision[390:389])
                2'd0: check(decision_accept && !decision_clip && !rejected && !nonfinite, $sformatf("primitive %0d accepted", decisions_seen));
                2'd1: check(!decision_accept && !decision_clip && rejected && !nonfinite, $sformatf("primitive %0d rejected", decisions_seen));
                2'd2: check(!decision_accept && !decision_clip && !rejected && nonfinite, $sformatf("primitive %0d non-finite", decisions_seen));
                default: check(!decision_accept && decision_clip && !rejected && !nonfinite, $sformatf("primitive %0d clipped", decisions_seen));
            endcase
            decisions_seen++;
        end else begin
            check(!rejected && !nonfinite && !clip_push, "counts only with a decision");
        end

        // clip push
        if (clip_push) begin
            n = int'(clip_id) - id_base;
            expected_decision = decision_words[n];
            check(clip_queue_count < 4 && clip_free > 0, "push only with room");
            check(expected_decision[390:389] == 2'd3, $sformatf("primitive %0d is a clip", n));
            check(clip_planes == expected_decision[388:384], $sformatf("primitive %0d planes %b, expected %b", n, clip_planes, expected_decision[388:384]));
            check(clip_vertices == expected_decision[383:0], $sformatf("primitive %0d flushed clip vertices", n));
            check(int'(clip_slot) == primitive_slot[n], $sformatf("primitive %0d clip slot", n));
            clip_queue_slot[clip_queue_count] = int'(clip_slot);
            clip_queue_count++;
            clips_pushed++;
        end

        // projection inputs
        check(!(vertex_valid && emit_valid), "one projection input at a time");
        check(!(vertex_valid && emit_grant), "no assembly vertex under the grant");
        if (vertex_valid) begin
            n = int'(vertex_tag.tag) - id_base;
            index = vertex_tag.first ? 0 : (vertex_tag.last ? 2 : 1);
            check(!vertex_tag.polygon && !vertex_tag.empty && int'(vertex_tag.slot) == primitive_slot[n], "assembly vertex tag");
            expected_index.push_back(n * 3 + index);
            expected_cycle.push_back(cycle);
            expected_tag.push_back(vertex_tag);
        end
        if (emit_valid) begin
            expected_index.push_back(emit_tag.empty ? -1 : 3 * MAX_PRIMITIVES + emit_record * MAX_POLYGON + emit_vertex_index);
            expected_cycle.push_back(cycle);
            expected_tag.push_back(emit_tag);
        end

        // projection outputs
        if (projected_valid) begin
            check(expected_index.size() > 0, "projected vertex was sent");
            if (expected_index.size() > 0) begin
                index = expected_index.pop_front();
                tag_cycle = expected_cycle.pop_front();
                tag = expected_tag.pop_front();
                check(cycle - tag_cycle == PROJECT_LATENCY, $sformatf("projection latency %0d", cycle - tag_cycle));
                check(projected_tag == tag, "projected tag");
                if (index >= 3 * MAX_PRIMITIVES) begin
                    expected_projection = clip_projection_words[index - 3 * MAX_PRIMITIVES];
                end else if (index >= 0) begin
                    expected_projection = projection_words[index];
                end
                if (index >= 0) begin
                    check({saturated, screen_y, screen_x} == expected_projection[48:0],
                          $sformatf("projection %0d: got x %06x y %06x sat %0d, expected x %06x y %06x sat %0d", index,
                                    screen_x, screen_y, saturated, expected_projection[23:0], expected_projection[47:24], expected_projection[48]));
                end
            end
        end

        // reorder events, at least two cycles apart
        check(!(event_valid && event_last_valid), "events at least two cycles apart");
        event_last_valid = event_valid;
        if (event_valid) begin
            check(slot_busy[event_slot], "event for a reserved slot");
            n = int'(slot_owner[event_slot]);
            k = events_seen[n];
            expected_event = event_words[n * MAX_EVENTS + (k < MAX_EVENTS ? k : MAX_EVENTS - 1)];
            check(k < MAX_EVENTS && expected_event[213], $sformatf("primitive %0d event %0d expected", n, k));
            check(event_has_triangle == expected_event[212] && event_done == expected_event[211] && event_position == expected_event[210:208],
                  $sformatf("primitive %0d event %0d: triangle %0d done %0d position %0d, expected %0d %0d %0d", n, k,
                            event_has_triangle, event_done, event_position, expected_event[212], expected_event[211], expected_event[210:208]));
            if (event_has_triangle && expected_event[212]) begin
                check(event_triangle == expected_event[207:0], $sformatf("primitive %0d event %0d triangle\n    got      %052x\n    expected %052x", n, k, event_triangle, expected_event[207:0]));
            end
            events_seen[n] = k + 1;
            if (event_done) begin
                completed++;
                slot_release_at[event_slot] = cycle + random_below(slot_hold + 1);
                if (decision_words[n][390:389] != 2'd3) begin
                    if (cycle - transfer_cycle[n] < fastest_event) fastest_event = cycle - transfer_cycle[n];
                    if (cycle - transfer_cycle[n] > slowest_event) slowest_event = cycle - transfer_cycle[n];
                end
            end
        end

        // count pulses
        count_accepted += int'(prim_accepted);
        count_rejected += int'(rejected);
        count_nonfinite += int'(nonfinite);
        count_culled += int'(culled);
        count_binned += int'(binned);
        count_saturated += int'(saturated_used);
        check(!(culled && binned), "culled and binned never together");
    endtask

    // inputs for the next cycle
    task automatic drive();
        logic [1051:0] polygon;

        // vertex port
        if (!vtx_valid || vertex_taken) begin
            vtx_valid = 1'b0;
            if (vertex_index < vertex_count && random_below(100) >= vertex_gap) begin
                vtx_valid = 1'b1;
                {vtx_last, vtx_slot, vtx_pos} = vertex_words[vertex_index][136:0];
            end
        end

        // primitive port
        if (!prim_valid || primitive_taken) begin
            prim_valid = 1'b0;
            if (primitive_index < primitive_count && random_below(100) >= primitive_gap) begin
                prim_valid = 1'b1;
                {prim_last, prim_slot2, prim_slot1, prim_slot0, prim_id} = primitive_words[primitive_index][48:0];
            end
        end

        // frame control
        accept_enable = random_below(100) >= accept_gap;

        // reorder slots
        slot_available = 1'b0;
        next_slot = '0;
        for (int slot = ROB_SLOTS - 1; slot >= 0; slot--) begin
            if (slot_busy[slot] && slot_release_at[slot] >= 0 && slot_release_at[slot] <= cycle) begin
                slot_busy[slot] = 1'b0;
            end
            if (!slot_busy[slot]) begin
                slot_available = 1'b1;
                next_slot = 5'(slot);
            end
        end

        // clipper
        emit_valid = 1'b0;
        emit_vertex = '0;
        emit_tag = '0;
        case (emit_state)
            0: begin
                if (clip_queue_count > 0) begin
                    if (emit_wait == 0) begin
                        emit_request = 1'b1;
                        emit_state = 1;
                    end else begin
                        emit_wait--;
                    end
                end
            end
            1: begin
                if (emit_grant) begin
                    emit_state = 2;
                    emit_vertex_index = 0;
                    polygon = polygon_words[clips_emitted];
                    emit_size = int'(polygon[1051:1048]);
                    emit_record = clips_emitted;
                end
            end
            2: begin
                check(emit_grant, "grant held while emitting");
                polygon = polygon_words[emit_record];
                emit_valid = 1'b1;
                emit_tag.polygon = 1'b1;
                emit_tag.slot = 5'(clip_queue_slot[0]);
                emit_tag.tag = polygon[1047:1024];
                if (emit_size == 0) begin
                    emit_tag.first = 1'b1;
                    emit_tag.last = 1'b1;
                    emit_tag.empty = 1'b1;
                    emit_state = 4;
                end else begin
                    emit_vertex = polygon[emit_vertex_index * 128 +: 128];
                    emit_tag.first = emit_vertex_index == 0;
                    emit_tag.last = emit_vertex_index == emit_size - 1;
                    emit_state = emit_tag.last ? 4 : 3;
                end
            end
            3: begin
                emit_vertex_index++;
                emit_state = 2;
            end
            default: begin
                emit_request = 1'b0;
                emit_state = 0;
                emit_wait = random_below(clip_delay + 1);
                clips_emitted++;
                for (int entry = 0; entry < 3; entry++) begin
                    clip_queue_slot[entry] = clip_queue_slot[entry + 1];
                end
                clip_queue_count--;
            end
        endcase
        clip_free = 3'(4 - clip_queue_count);
    endtask

    // run one case
    string case_folder;

    initial begin
        if (!$value$plusargs("case=%s", case_folder)) begin
            $display("FAIL: no +case=folder given");
            $finish;
        end
        $readmemh({case_folder, "/config.hex"}, config_words);
        $readmemh({case_folder, "/vertices.hex"}, vertex_words);
        $readmemh({case_folder, "/primitives.hex"}, primitive_words);
        $readmemh({case_folder, "/decisions.hex"}, decision_words);
        $readmemh({case_folder, "/projections.hex"}, projection_words);
        $readmemh({case_folder, "/clip_projections.hex"}, clip_projection_words);
        $readmemh({case_folder, "/polygons.hex"}, polygon_words);
        $readmemh({case_folder, "/events.hex"}, event_words);
        $readmemh({case_folder, "/sizes.hex"}, sizes);
        vertex_count = int'(sizes[0]);
        primitive_count = int'(sizes[1]);
        clip_count = int'(sizes[2]);
        id_base = int'(sizes[3]);
        vertex_gap = int'(sizes[10]);
        primitive_gap = int'(sizes[11]);
        clip_delay = int'(sizes[12]);
        slot_hold = int'(sizes[13]);
        accept_gap = int'(sizes[14]);
        configuration = config_t'(config_words[0][360:0]);
        $display("case %s: %0d vertices, %0d primitives, %0d clipped", case_folder, vertex_count, primitive_count, clip_count);

        // idle inputs and reset
        vtx_valid = 1'b0;
        prim_valid = 1'b0;
        accept_enable = 1'b0;
        slot_available = 1'b1;
        next_slot = '0;
        clip_free = 3'd4;
        emit_request = 1'b0;
        emit_valid = 1'b0;
        emit_vertex = '0;
        emit_tag = '0;
        for (int slot = 0; slot < ROB_SLOTS; slot++) begin
            slot_busy[slot] = 1'b0;
            slot_release_at[slot] = -1;
        end
        for (int n = 0; n < MAX_PRIMITIVES; n++) begin
            events_seen[n] = 0;
        end
        last_transfer = -1;
        batches_held = 0;
        event_last_valid = 1'b0;
        shortest_gap = 1 << 30;
        longest_gap = 0;
        shortest_batch_gap = 1 << 30;
        fastest_event = 1 << 30;
        slowest_event = 0;
        repeat (4) @(posedge clk);
        #1;
        reset = 1'b0;

        // run until every primitive has completed its slot
        for (cycle = 0; cycle < CYCLE_LIMIT; cycle++) begin
            @(negedge clk);
            sample();
            if (completed == primitive_count && vertex_index == vertex_count && clips_emitted == clip_count) begin
                break;
            end
            if (cycle % 20000 == 0 && cycle > 0) begin
                $display("  cycle %0d: %0d of %0d primitives complete", cycle, completed, primitive_count);
            end
            @(posedge clk);
            #1;
            drive();
        end
        check(cycle < CYCLE_LIMIT, $sformatf("finished in time, %0d of %0d primitives complete", completed, primitive_count));

        // drain and final state
        @(posedge clk);
        #1;
        vtx_valid = 1'b0;
        prim_valid = 1'b0;
        repeat (40) @(posedge clk);
        @(negedge clk);
        check(assembly_idle && project_idle && setup_idle, "units idle after the drain");
        check(!batch_ready, "no batch left");
        check(vtx_ready_raw, "vertex port ready when both banks are free");
        check(decisions_seen == primitive_count, "one decision per primitive");
        check(clips_pushed == clip_count, $sformatf("%0d clip pushes, expected %0d", clips_pushed, clip_count));
        for (int n = 0; n < primitive_count; n++) begin
            logic [215:0] next_event;
            next_event = event_words[n * MAX_EVENTS + (events_seen[n] < MAX_EVENTS ? events_seen[n] : MAX_EVENTS - 1)];
            check(events_seen[n] == MAX_EVENTS || !next_event[213], $sformatf("primitive %0d got all its events", n));
        end
        check(count_accepted == int'(sizes[4]), $sformatf("accepted count %0d, expected %0d", count_accepted, sizes[4]));
        check(count_rejected == int'(sizes[5]), $sformatf("rejected count %0d, expected %0d", count_rejected, sizes[5]));
        check(count_nonfinite == int'(sizes[6]), $sformatf("non-finite count %0d, expected %0d", count_nonfinite, sizes[6]));
        check(count_culled == int'(sizes[7]), $sformatf("culled count %0d, expected %0d", count_culled, sizes[7]));
        check(count_binned == int'(sizes[8]), $sformatf("binned count %0d, expected %0d", count_binned, sizes[8]));
        check(count_saturated == int'(sizes[9]), $sformatf("saturated count %0d, expected %0d", count_saturated, sizes[9]));

        // throughput and latency
        if (gap_count > 0) begin
            $display("  primitive interval within a batch: %0d to %0d cycles, mean %0.3f", shortest_gap, longest_gap, real'(gap_total) / real'(gap_count));
            check(shortest_gap >= 3, "at most one primitive every three cycles");
            if (shortest_batch_gap < (1 << 30)) begin
                $display("  primitive interval across a batch boundary: at least %0d cycles", shortest_batch_gap);
            end
            if (primitive_gap == 0 && accept_gap == 0 && clip_count == 0) begin
                check(longest_gap == 3, "one primitive every three cycles at full rate");
                check(shortest_batch_gap == 3, "no bubble at a batch boundary at full rate");
            end
        end
        $display("  transfer to event of an unclipped primitive: %0d to %0d cycles, expected %0d", fastest_event, slowest_event, FRONT_LATENCY);
        check(fastest_event == FRONT_LATENCY && slowest_event == FRONT_LATENCY, "fixed transfer-to-event latency");

        $display("case %s: %0d checks passed, %0d failed", case_folder, passed, failed);
        if (failed == 0) begin
            $display("CASE PASS");
        end else begin
            $display("CASE FAIL");
        end
        $finish;
    end

endmodule
