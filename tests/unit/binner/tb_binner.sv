// Binner and list writer unit bench

module tb_binner;
    import tbn_pkg::*;

    localparam int LANES = 4;
    localparam int MAX_TRIANGLES = 4096;
    localparam int MAX_RECORDS = 256;
    localparam int MAX_LIMITS = 64;
    localparam int FRAME_CYCLES = 400000;

    logic clk = 1'b0;

    always #5 clk = !clk;

    // units under test
    logic                        reset;
    config_t                     configuration;
    logic                        frame_start;
    logic                        resume;
    logic                        end_walk_start;
    logic                        triangle_valid;
    triangle_t                   triangle;
    logic                        triangle_ready;
    logic [3:0]                  entry_valid;
    entry_write_t [3:0]          entry;
    logic [3:0][2:0]             entry_free;
    logic [$clog2(LANES + 1)-1:0] entries_written;
    logic [25:0]                 heap_next;
    logic                        heap_stop;
    logic                        clear_busy;
    logic                        end_walk_busy;
    logic                        binner_idle;
    logic                        record_valid;
    memory_write_t               record_write;
    logic                        record_ready;
    logic                        lw_credit;
    logic                        lw_valid;
    logic [31:0]                 lw_addr;
    logic [63:0]                 lw_data;
    logic [7:0]                  lw_strb;
    logic                        credits_full;
    logic                        queues_empty;

    tbn_binner #(
        .LANES (LANES)
    ) u_binner (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .configuration   (configuration),
        .frame_start     (frame_start),
        .resume          (resume),
        .end_walk_start  (end_walk_start),
        .triangle_valid  (triangle_valid),
        .triangle        (triangle),
        .triangle_ready  (triangle_ready),
        .entry_valid     (entry_valid),
        .entry           (entry),
        .entry_free      (entry_free),
        .entries_written (entries_written),
        .heap_next       (heap_next),
        .heap_stop       (heap_stop),
        .clear_busy      (clear_busy),
        .end_walk_busy   (end_walk_busy),
        .idle            (binner_idle)
    );

    tbn_list_writer u_list_writer (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .configuration  (configuration),
        .frame_start    (frame_start),
        .resume         (resume),
        .end_walk_start (end_walk_start),
        .entry_valid    (entry_valid),
        .entry          (entry),
        .entry_free     (entry_free),
        .record_valid   (record_valid),
        .record_write   (record_write),
        .record_ready   (record_ready),
        .lw_credit      (lw_credit),
        .lw_valid       (lw_valid),
        .lw_addr        (lw_addr),
        .lw_data        (lw_data),
        .lw_strb        (lw_strb),
        .credits_full   (credits_full),
        .queues_empty   (queues_empty)
    );

    // stimulus of one frame
    triangle_t     triangles [MAX_TRIANGLES];
    memory_write_t records [MAX_RECORDS];
    logic [25:0]   limits [MAX_LIMITS];
    int            triangle_count;
    int            record_count;
    int            limit_count;
    int            limit_used;
    int            gap_max;
    int            credit_min;
    int            credit_max;
    int            log_file;
    int            errors;
    longint        cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        $fdisplay(log_file, "error %0d %s", cycle, message);
        $display("error at cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // memory side: log writes and return credits after a random delay
    int credit_due [64];
    int credits_pending;
    int writes_sent;
    int credits_given;

    always @(posedge clk) begin
        if (!reset && lw_valid) begin
            if ((^{lw_addr, lw_data, lw_strb}) === 1'bx) begin
                fail("unknown list write");
            end
            $fdisplay(log_file, "write %0d %h %h %h", cycle, lw_addr, lw_data, lw_strb);
            writes_sent++;
            credit_due[(cycle + longint'($urandom_range(credit_max, credit_min))) % 64]++;
        end
        if (!reset && lw_credit) begin
            credits_given++;
        end
        if (writes_sent - credits_given > LW_CREDITS) begin
            fail("more writes outstanding than credits");
        end
    end

    // at most one credit a cycle, the rest wait
    always @(posedge clk) begin
        if (reset) begin
            lw_credit <= 1'b0;
        end else begin
            credits_pending = credits_pending + credit_due[cycle % 64];
            credit_due[cycle % 64] = 0;
            lw_credit <= credits_pending > 0;
            if (credits_pending > 0) begin
                credits_pending--;
            end
        end
    end

    // checks inside the binner
    int forward_write;
    int forward_delay;
    int forward_write_across;
    int forward_delay_across;
    int entries_total;
    int walk_number;

    // number the walks, so a forward between two triangles can be told apart
    always @(posedge clk) begin
        if (reset || frame_start) begin
            walk_number <= 0;
        end else if (u_binner.walk_load) begin
            walk_number <= walk_number + 1;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_check
        int update_number;
        int previous_number;
        int older_number;

        always @(posedge clk) begin
            update_number <= walk_number;
            previous_number <= update_number;
            older_number <= previous_number;
            if (!reset && u_binner.g_bank[b].u_bank.update_valid) begin
                if ((^u_binner.g_bank[b].u_bank.record) === 1'bx) begin
                    fail($sformatf("bank %0d updated an unknown record", b));
                end
                if (u_binner.g_bank[b].u_bank.select_write) begin
                    forward_write++;
                    if (update_number != previous_number) begin
                        forward_write_across++;
                    end
                end
                if (u_binner.g_bank[b].u_bank.select_delay) begin
                    forward_delay++;
                    if (update_number != older_number) begin
                        forward_delay_across++;
                    end
                end
            end
            if (!reset && entry_valid[b] && (^entry[b]) === 1'bx) begin
                fail($sformatf("bank %0d sent an unknown entry", b));
            end
        end

        for (genvar m = 0; m < 4; m++) begin : g_macro
            always @(posedge clk) begin
                if (u_binner.g_bank[b].u_bank.g_macro[m].u_table.read_enable
                    && u_binner.g_bank[b].u_bank.g_macro[m].u_table.write_enable
                    && u_binner.g_bank[b].u_bank.g_macro[m].u_table.read_address
                        == u_binner.g_bank[b].u_bank.g_macro[m].u_table.write_address) begin
                    fail($sformatf("bank %0d macro %0d read and written at one word", b, m));
                end
            end
        end
    end

    always @(posedge clk) begin
        if (frame_start) begin
            entries_total <= 0;
        end else if (!reset) begin
            entries_total <= entries_total + int'(entries_written);
        end
        if (!reset) begin
            if ((^{triangle_ready, binner_idle, heap_stop, clear_busy, end_walk_busy, entry_valid,
                   credits_full, queues_empty, record_ready, lw_valid, heap_next}) === 1'bx) begin
                fail($sformatf("unknown control output %b %b %b %b %b %b %b %b %b %b %h", triangle_ready, binner_idle,
                     heap_stop, clear_busy, end_walk_busy, entry_valid, credits_full, queues_empty, record_ready,
                     lw_valid, heap_next));
            end
        end
    end

    // latency of the first triangle and rates of the frame
    longint first_accept;
    longint last_accept;
    longint first_queue;
    longint first_port;
    int     accepted;
    int     steps;
    int     walk_cycles;

    always @(posedge clk) begin
        if (frame_start) begin
            accepted <= 0;
            steps <= 0;
            walk_cycles <= 0;
            first_queue <= -1;
            first_port <= -1;
        end else if (!reset) begin
            if (triangle_valid && triangle_ready) begin
                if (accepted == 0) begin
                    first_accept <= cycle;
                end
                last_accept <= cycle;
                accepted <= accepted + 1;
            end
            if (accepted > 0 && first_queue < 0 && entry_valid != '0) begin
                first_queue <= cycle;
            end
            if (accepted > 0 && first_port < 0 && lw_valid && !u_list_writer.record_fire) begin
                first_port <= cycle;
            end
            if (u_binner.advance && !u_binner.end_mode) begin
                steps <= steps + 1;
            end
            if (u_binner.walk_active && !u_binner.end_mode) begin
                walk_cycles <= walk_cycles + 1;
            end
        end
    end

    // The walker must take each triangle in the cycle of the previous last
    // step, unless the tree was still setting it up: accepted at C, its
    // three edges leave the tree at C + 4 at the earliest, and three cycles
    // after the previous triangle left the tree.
    longint accept_cycles [$];
    longint previous_load;
    longint previous_last_step;
    longint earliest_load;
    longint first_step;
    longint last_step;
    int     loads;
    int     idle_waiting;

    always @(posedge clk) begin
        if (reset || frame_start) begin
            accept_cycles.delete();
            previous_load = -100;
            previous_last_step = -100;
            first_step = -1;
            last_step = -1;
            loads = 0;
            idle_waiting = 0;
        end else begin
            if (!u_binner.walk_active && loads > 0 && accept_cycles.size() > 0) begin
                idle_waiting++;
            end
            if (triangle_valid && triangle_ready) begin
                accept_cycles.push_back(cycle);
            end
            if (u_binner.advance && !u_binner.end_mode) begin
                if (first_step < 0) begin
                    first_step = cycle;
                end
                last_step = cycle;
                if (u_binner.last_step) begin
                    previous_last_step = cycle;
                end
            end
            if (u_binner.walk_load) begin
                if (accept_cycles.size() == 0) begin
                    fail("walker took a triangle that was not sent");
                end else begin
                    earliest_load = accept_cycles.pop_front() + 4;
                    if (previous_load + 3 > earliest_load) begin
                        earliest_load = previous_load + 3;
                    end
                    if (previous_last_step > earliest_load) begin
                        earliest_load = previous_last_step;
                    end
                    if (cycle != earliest_load) begin
                        fail($sformatf("walker took triangle %0d at cycle %0d, expected %0d", loads, cycle,
                                       earliest_load));
                    end
                end
                previous_load = cycle;
                loads++;
            end
        end
    end

    // heap stops: apply the next limit and resume
    logic stop_seen;

    always @(posedge clk) begin
        if (reset || frame_start) begin
            stop_seen <= 1'b0;
        end else if (heap_stop && !stop_seen) begin
            stop_seen <= 1'b1;
            $fdisplay(log_file, "stop %h", heap_next);
            fork
                begin
                    repeat (4) @(posedge clk);
                    if (limit_used >= limit_count) begin
                        fail("heap stop without a limit left");
                    end else begin
                        configuration.heap_limit <= limits[limit_used];
                        limit_used++;
                    end
                    resume <= 1'b1;
                    @(posedge clk);
                    resume <= 1'b0;
                    @(posedge clk);
                    stop_seen <= 1'b0;
                end
            join_none
        end
    end

    // drivers
    task automatic send_triangles();
        for (int index = 0; index < triangle_count; index++) begin
            repeat ($urandom_range(gap_max, 0)) @(posedge clk);
            triangle <= triangles[index];
            triangle_valid <= 1'b1;
            @(posedge clk);
            while (!triangle_ready) begin
                @(posedge clk);
            end
            triangle_valid <= 1'b0;
            triangle <= 'x;
        end
    endtask

    task automatic send_records();
        for (int index = 0; index < record_count; index++) begin
            repeat ($urandom_range(40, 0)) @(posedge clk);
            record_write <= records[index];
            record_valid <= 1'b1;
            @(posedge clk);
            while (!record_ready) begin
                @(posedge clk);
            end
            record_valid <= 1'b0;
            record_write <= 'x;
        end
    endtask

    task automatic wait_until_idle();
        int quiet;
        quiet = 0;
        while (quiet < 4) begin
            @(posedge clk);
            quiet = binner_idle && !heap_stop && !stop_seen ? quiet + 1 : 0;
        end
    endtask

    // stop a frame that hangs
    longint frame_start_cycle;

    always @(posedge clk) begin
        if (cycle - frame_start_cycle > FRAME_CYCLES) begin
            fail("frame timed out");
            $fdisplay(log_file, "frame_done 0 0");
            $fclose(log_file);
            $display("bench finished with %0d errors", errors);
            $finish;
        end
    end

    task automatic run_frame();
        longint start_cycle;
        start_cycle = cycle;
        frame_start_cycle = cycle;
        limit_used = 0;
        forward_write = 0;
        forward_delay = 0;
        forward_write_across = 0;
        forward_delay_across = 0;
        @(posedge clk);
        frame_start <= 1'b1;
        @(posedge clk);
        frame_start <= 1'b0;
        @(posedge clk);
        while (clear_busy) begin
            @(posedge clk);
        end

        fork
            send_triangles();
            send_records();
        join

        wait_until_idle();
        end_walk_start <= 1'b1;
        @(posedge clk);
        end_walk_start <= 1'b0;
        @(posedge clk);
        while (end_walk_busy || !queues_empty || !credits_full || lw_valid) begin
            @(posedge clk);
        end
        repeat (2) @(posedge clk);
        $fdisplay(log_file, "forward %0d %0d %0d %0d", forward_write, forward_delay, forward_write_across,
                  forward_delay_across);
        $fdisplay(log_file, "stats %0d %0d %0d %0d %0d %0d %0d %0d %0d", first_queue - first_accept,
                  first_port - first_accept, accepted, last_accept - first_accept, steps, walk_cycles, loads,
                  idle_waiting, last_step - first_step + 1);
        $fdisplay(log_file, "frame_done %h %0d", heap_next, entries_total);
        $display("frame done after %0d cycles: %0d triangles, %0d writes, forwards %0d %0d",
                 cycle - start_cycle, triangle_count, writes_sent, forward_write, forward_delay);
    endtask

    // stimulus file
    initial begin
        string directory;
        string word;
        int    stimulus;
        int    fields [17];
        logic [31:0] value;
        logic [63:0] data;
        int    width_m1;
        int    height_m1;
        int    tile_code;
        int    block_entries;
        logic [31:0] list_base;
        logic [25:0] heap_limit;
        memory_write_t record;
        triangle_t   parsed;

        if (!$value$plusargs("dir=%s", directory)) begin
            $fatal(1, "no +dir");
        end
        stimulus = $fopen({directory, "/stimulus.txt"}, "r");
        log_file = $fopen({directory, "/bench.log"}, "w");
        errors = 0;
        cycle = 0;
        frame_start_cycle = 0;
        writes_sent = 0;
        credits_given = 0;
        credits_pending = 0;
        for (int slot = 0; slot < 64; slot++) begin
            credit_due[slot] = 0;
        end
        configuration = '0;
        frame_start = 1'b0;
        resume = 1'b0;
        end_walk_start = 1'b0;
        triangle_valid = 1'b0;
        record_valid = 1'b0;
        triangle = 'x;
        record_write = 'x;
        reset = 1'b1;
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        repeat (2) @(posedge clk);

        triangle_count = 0;
        record_count = 0;
        limit_count = 0;
        while ($fscanf(stimulus, "%s", word) == 1) begin
            if (word == "settings") begin
                void'($fscanf(stimulus, "%d %d %d", gap_max, credit_min, credit_max));
            end else if (word == "frame") begin
                void'($fscanf(stimulus, "%d %d %d %d %h %h", width_m1, height_m1, tile_code, block_entries,
                              list_base, heap_limit));
                configuration.grid_width_m1 = 6'(width_m1);
                configuration.grid_height_m1 = 6'(height_m1);
                configuration.tile_code = 2'(tile_code);
                configuration.block_entries = 7'(block_entries);
                configuration.list_base = list_base;
                configuration.heap_limit = heap_limit;
                triangle_count = 0;
                record_count = 0;
                limit_count = 0;
            end else if (word == "limit") begin
                void'($fscanf(stimulus, "%h", value));
                limits[limit_count] = value[25:0];
                limit_count++;
            end else if (word == "record") begin
                void'($fscanf(stimulus, "%h %h", value, data));
                record.address = value;
                record.data = data;
                record.strobe = 8'hFF;
                records[record_count] = record;
                record_count++;
            end else if (word == "triangle") begin
                for (int field = 0; field < 17; field++) begin
                    void'($fscanf(stimulus, "%h", fields[field]));
                end
                parsed.x0 = 24'(fields[0]);
                parsed.y0 = 24'(fields[1]);
                parsed.x1 = 24'(fields[2]);
                parsed.y1 = 24'(fields[3]);
                parsed.x2 = 24'(fields[4]);
                parsed.y2 = 24'(fields[5]);
                parsed.facing = 1'(fields[6]);
                parsed.fan = 1'(fields[7]);
                parsed.fan_position = 3'(fields[8]);
                parsed.tag = 24'(fields[9]);
                parsed.box_x_min = 6'(fields[10]);
                parsed.box_x_max = 6'(fields[11]);
                parsed.box_y_min = 6'(fields[12]);
                parsed.box_y_max = 6'(fields[13]);
                parsed.has_start = 1'(fields[14]);
                parsed.start_qx = 5'(fields[15]);
                parsed.start_qy = 5'(fields[16]);
                triangles[triangle_count] = parsed;
                triangle_count++;
            end else if (word == "run") begin
                run_frame();
            end else if (word == "finish") begin
                break;
            end
        end
        $fclose(log_file);
        $display("bench finished with %0d errors", errors);
        $finish;
    end

endmodule
