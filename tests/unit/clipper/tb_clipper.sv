// Clipper unit testbench

`timescale 1ns / 1ps

module tb_clipper;
    import tbn_pkg::*;

    localparam int WATCHDOG_CYCLES = 20000;
    localparam int PUSH_SPACING = 3;

    logic          clk = 1'b0;
    logic          reset = 1'b1;
    config_t       configuration;
    logic          frame_start = 1'b0;
    logic          resume = 1'b0;
    logic          clip_push = 1'b0;
    vertex_t [2:0] clip_vertices;
    logic [4:0]    clip_slot;
    logic [23:0]   clip_id;
    logic [4:0]    clip_planes;
    logic [2:0]    clip_free;
    logic          emit_request;
    logic          emit_grant = 1'b0;
    logic          emit_valid;
    logic [95:0]   emit_vertex;
    vertex_tag_t   emit_tag;
    logic          record_valid;
    memory_write_t record_write;
    logic          record_ready = 1'b0;
    logic          clip_stop;
    logic          clip_taken;
    logic          rejected;
    logic          dropped;
    logic          idle;

    // Every input changes on the falling edge. Verilator lets an assignment
    // made at the rising edge by a timed process race the gated clocks.
    always #0.625 clk = !clk;

    tbn_clipper dut (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .configuration (configuration),
        .frame_start   (frame_start),
        .resume        (resume),
        .clip_push     (clip_push),
        .clip_vertices (clip_vertices),
        .clip_slot     (clip_slot),
        .clip_id       (clip_id),
        .clip_planes   (clip_planes),
        .clip_free     (clip_free),
        .emit_request  (emit_request),
        .emit_grant    (emit_grant),
        .emit_valid    (emit_valid),
        .emit_vertex   (emit_vertex),
        .emit_tag      (emit_tag),
        .record_valid  (record_valid),
        .record_write  (record_write),
        .record_ready  (record_ready),
        .clip_stop     (clip_stop),
        .clip_taken    (clip_taken),
        .rejected      (rejected),
        .dropped       (dropped),
        .idle          (idle)
    );

    int          observed;
    int unsigned seed;
    int unsigned ready_percent;
    int unsigned grant_percent;
    int unsigned sync_percent;
    longint      cycle;
    longint      last_activity;
    int          errors;
    int unsigned limits [$];
    int          taken_count;
    int          rejected_count;
    int          dropped_count;
    int          stop_count;

    task automatic fail(input string text);
        $fdisplay(observed, "error cycle %0d: %s", cycle, text);
        $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endtask

    // cycle count and watchdog
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!idle || clip_push) begin
            last_activity <= cycle;
        end
        if (cycle - last_activity > WATCHDOG_CYCLES && !reset) begin
            fail("no progress, the clipper is stuck");
            $fclose(observed);
            $finish;
        end
    end

    // list writer, ready at random
    memory_write_t held_write;
    logic          held = 1'b0;

    always @(negedge clk) begin
        record_ready = $urandom_range(99) < ready_percent;
    end

    always @(posedge clk) begin
        if (record_valid && record_ready) begin
            $fdisplay(observed, "write %08x %016x %02x", record_write.address, record_write.data, record_write.strobe);
        end
        if (held && (!record_valid || record_write != held_write)) begin
            fail("record write changed while it waited for ready");
        end
        held <= record_valid && !record_ready;
        held_write <= record_write;
    end

    // assembly grant, held until the request falls
    logic emit_valid_before = 1'b0;

    always @(negedge clk) begin
        if (!emit_request) begin
            emit_grant = 1'b0;
        end else if (!emit_grant && $urandom_range(99) < grant_percent) begin
            emit_grant = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (emit_valid) begin
            $fdisplay(observed, "emit %02x %x %x %x %x %06x %08x %08x %08x", emit_tag.slot, emit_tag.first, emit_tag.last, emit_tag.empty, emit_tag.polygon, emit_tag.tag, emit_vertex[31:0], emit_vertex[63:32], emit_vertex[95:64]);
            if (!emit_grant || !emit_request) begin
                fail("emit_valid without request and grant");
            end
            if (emit_valid_before) begin
                fail("two vertices in consecutive cycles");
            end
        end
        emit_valid_before <= emit_valid;
    end

    // resume each stop with the next limit
    initial begin
        forever begin
            @(posedge clk);
            if (clip_stop && !resume) begin
                stop_count++;
                $fdisplay(observed, "stop %0d", taken_count);
                repeat ($urandom_range(20, 1)) @(posedge clk);
                if (limits.size() == 0) begin
                    fail("clip_stop with no limit left");
                    $fclose(observed);
                    $finish;
                end
                @(negedge clk);
                configuration.clip_limit = 24'(limits.pop_front());
                resume = 1'b1;
                @(negedge clk);
                resume = 1'b0;
                @(posedge clk);
            end
        end
    end

    // count pulses
    logic reset_counts = 1'b0;

    always @(posedge clk) begin
        if (reset_counts) begin
            taken_count <= 0;
            rejected_count <= 0;
            dropped_count <= 0;
        end else if (!reset) begin
            taken_count <= taken_count + 32'(clip_taken);
            rejected_count <= rejected_count + 32'(rejected);
            dropped_count <= dropped_count + 32'(dropped);
        end
        if (clip_free > 3'd4) begin
            fail("clip_free above four");
        end
    end

    // coverage of the handshakes
    int queue_full_cycles;
    int push_with_pop;
    int record_stalls;
    int grant_waits;

    always @(posedge clk) begin
        if (!reset) begin
            queue_full_cycles <= queue_full_cycles + 32'(clip_free == 3'd0);
            push_with_pop <= push_with_pop + 32'(clip_push && dut.load_triangle);
            record_stalls <= record_stalls + 32'(record_valid && !record_ready);
            grant_waits <= grant_waits + 32'(emit_request && !emit_grant);
        end
    end

    // cycles from taking a triangle to the emit request
    longint     taken_at;
    logic       timing_open = 1'b0;
    logic [4:0] taken_planes;

    always @(posedge clk) begin
        if (dut.load_triangle) begin
            taken_at <= cycle;
            taken_planes <= dut.head.planes;
            timing_open <= 1'b1;
        end else if (timing_open && emit_request) begin
            $fdisplay(observed, "timing %06x %02x %x %0x", dut.working_id, taken_planes, dut.vertex_count, cycle - taken_at);
            timing_open <= 1'b0;
        end
    end

    // The overflow case cannot be reached from a triangle, so the inside
    // flags of a plane with six or more vertices are forced to alternate.
    logic        force_armed = 1'b0;
    logic [23:0] force_id;
    logic        forcing = 1'b0;

    always @(negedge clk) begin
        if (force_armed && !forcing && dut.working_id == force_id && dut.state == dut.STATE_EDGE && dut.vertex_count >= 4'd6 && dut.edge_index == 4'd0) begin
            force dut.inside_flags = 8'b0101_0101;
            forcing = 1'b1;
        end else if (forcing && dut.copy_back) begin
            fail("the forced plane finished with more than eight vertices");
        end else if (forcing && (dut.state == dut.STATE_EMIT || dut.state == dut.STATE_IDLE)) begin
            release dut.inside_flags;
            forcing = 1'b0;
            force_armed = 1'b0;
        end
    end

    // wait until every triangle is through, then report the frame totals
    task automatic finish_frame();
        int quiet;
        quiet = 0;
        while (quiet < 8) begin
            @(posedge clk);
            quiet = idle && !emit_request && !record_valid && !clip_push ? quiet + 1 : 0;
        end
        if (clip_free != 3'd4) begin
            fail($sformatf("clip_free is %0d when idle", clip_free));
        end
        $fdisplay(observed, "totals %0d %0d %0d %0d", taken_count, rejected_count, dropped_count, stop_count);
        $display("frame done at cycle %0d: %0d taken, %0d rejected, %0d dropped, %0d stops", cycle, taken_count, rejected_count, dropped_count, stop_count);
        if (limits.size() != 0) begin
            $display("note: %0d limits unused", limits.size());
        end
    endtask

    // stimulus
    initial begin
        string       stimulus_path;
        string       observed_path;
        string       line;
        string       keyword;
        int          stimulus;
        int          frames;
        int          triangles;
        int          fields;
        logic [31:0] gb_x;
        logic [31:0] gb_y;
        logic [31:0] near_w;
        logic [31:0] clip_base;
        logic [31:0] value;
        logic [31:0] prim_id;
        logic [31:0] slot;
        logic [31:0] planes;
        logic [31:0] forced;
        logic [31:0] words [12];
        longint      last_push;

        if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
            $fatal(1, "no +stimulus");
        end
        if (!$value$plusargs("observed=%s", observed_path)) begin
            $fatal(1, "no +observed");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("ready=%d", ready_percent)) begin
            ready_percent = 70;
        end
        if (!$value$plusargs("grant=%d", grant_percent)) begin
            grant_percent = 30;
        end
        if (!$value$plusargs("sync=%d", sync_percent)) begin
            sync_percent = 20;
        end

        stimulus = $fopen(stimulus_path, "r");
        observed = $fopen(observed_path, "w");
        if (stimulus == 0 || observed == 0) begin
            $fatal(1, "cannot open the stimulus or the observed file");
        end
        $fdisplay(observed, "# generated by tests/unit/clipper/tb_clipper.sv from %s", stimulus_path);

        configuration = '0;
        cycle = 0;
        last_activity = 0;
        frames = 0;
        triangles = 0;
        last_push = 0;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (2) @(posedge clk);

        while ($fgets(line, stimulus)) begin
            fields = $sscanf(line, "%s", keyword);
            if (fields < 1 || keyword[0] == "#") begin
                continue;
            end

            // new frame, after the previous one has drained
            if (keyword == "frame") begin
                if (frames > 0) begin
                    finish_frame();
                end
                limits.delete();
                void'($sscanf(line, "frame %h %h %h %h %h", gb_x, gb_y, near_w, clip_base, value));
                @(negedge clk);
                configuration.gb_x = gb_x;
                configuration.gb_y = gb_y;
                configuration.near_w = near_w;
                configuration.clip_base = clip_base;
                configuration.clip_limit = value[23:0];
                frame_start = 1'b1;
                reset_counts = 1'b1;
                stop_count = 0;
                @(negedge clk);
                frame_start = 1'b0;
                reset_counts = 1'b0;
                $fdisplay(observed, "frame %0d", frames);
                $display("frame %0d: GB_X %08x GB_Y %08x NEAR_W %08x", frames, gb_x, gb_y, near_w);
                frames++;
            end else if (keyword == "limit") begin
                void'($sscanf(line, "limit %h", value));
                limits.push_back(value);
            end else if (keyword == "triangle") begin
                fields = $sscanf(line, "triangle %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", prim_id, slot, planes, forced,
                    words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7], words[8], words[9], words[10], words[11]);
                if (fields != 16) begin
                    $fatal(1, "bad triangle line: %s", line);
                end

                // Push when a place is free, at most one push every three
                // cycles. Some pushes wait for the last vertex of a polygon,
                // so they land in the cycle of the next pop.
                if ($urandom_range(99) < sync_percent && dut.state != dut.STATE_IDLE) begin
                    do begin
                        @(posedge clk);
                    end while (!(dut.state == dut.STATE_EMIT && dut.emit_phase && dut.emit_last) || cycle - last_push < longint'(PUSH_SPACING));
                end else begin
                    do begin
                        @(posedge clk);
                    end while (clip_free == 3'd0 || cycle - last_push < longint'(PUSH_SPACING + $urandom_range(3)));
                end
                @(negedge clk);
                if (forced[0]) begin
                    force_armed = 1'b1;
                    force_id = prim_id[23:0];
                end
                clip_push = 1'b1;
                clip_id = prim_id[23:0];
                clip_slot = slot[4:0];
                clip_planes = planes[4:0];
                for (int corner = 0; corner < 3; corner++) begin
                    clip_vertices[corner] = {words[4 * corner + 3], words[4 * corner + 2], words[4 * corner + 1], words[4 * corner]};
                end
                last_push = cycle;
                @(negedge clk);
                clip_push = 1'b0;
                clip_vertices = 'x;
                triangles++;
                if (triangles % 50 == 0) begin
                    $display("pushed %0d triangles", triangles);
                end
            end else if (keyword == "end") begin
                finish_frame();
            end
        end

        $display("bench done: %0d frames, %0d triangles, %0d bench errors", frames, triangles, errors);
        $display("coverage: %0d cycles with the queue full, %0d pushes during a pop, %0d record stalls, %0d cycles waiting for the grant", queue_full_cycles, push_with_pop, record_stalls, grant_waits);
        if (queue_full_cycles == 0 || push_with_pop == 0 || record_stalls == 0 || grant_waits == 0) begin
            fail("a handshake case was not reached");
        end
        $fclose(stimulus);
        $fclose(observed);
        $finish;
    end

endmodule
