// Binner and list writer unit bench

module tb_binner #(
    parameter int LANES = 2
);
    import tbn_pkg::*;

    localparam int MAX_TRIANGLES = 4096;
    localparam int MAX_RECORDS = 256;
    localparam int MAX_LIMITS = 64;
    localparam int FRAME_CYCLES = 400000;
    localparam int RESUME_CYCLES = 16;
    localparam int MAX_ERRORS = 20;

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
    list_word_t [3:0]            entry;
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
        if (errors >= MAX_ERRORS) begin
            $fclose(log_file);
            $display("bench stopped after %0d errors", errors);
            $finish;
        end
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

    // log the binner's port: triangles taken and queue writes
    int entries_total;

    always @(posedge clk) begin
        if (!reset) begin
            if (triangle_valid && triangle_ready) begin
                $fdisplay(log_file, "accept %0d", cycle);
            end
            for (int bank = 0; bank < 4; bank++) begin
                if (entry_valid[bank]) begin
                    if ((^entry[bank]) === 1'bx) begin
                        fail($sformatf("bank %0d sent an unknown entry", bank));
                    end
                    $fdisplay(log_file, "push %0d %0d %h %b %b %b %h", cycle, bank, entry[bank].word_index,
                              entry[bank].link, entry[bank].low, entry[bank].high, entry[bank].payload);
                end
            end
        end
        if (frame_start) begin
            entries_total <= 0;
        end else if (!reset) begin
            entries_total <= entries_total + int'(entries_written);
        end
        if (!reset) begin
            if ((^{triangle_ready, binner_idle, heap_stop, clear_busy, end_walk_busy, entry_valid, entries_written,
                   credits_full, queues_empty, record_ready, lw_valid, heap_next}) === 1'bx) begin
                fail($sformatf("unknown control output %b %b %b %b %b %b %b %b %b %b %b %h", triangle_ready,
                     binner_idle, heap_stop, clear_busy, end_walk_busy, entry_valid, entries_written, credits_full,
                     queues_empty, record_ready, lw_valid, heap_next));
            end
        end
    end

    // The macro model returns an unknown word when one word is read and
    // written in the same cycle, so the bench fails on any such cycle even
    // when the binner does not use the word.
    for (genvar b = 0; b < 4; b++) begin : g_check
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

    // heap stops: log each rise, apply the next limit and resume
    logic heap_stop_before;
    logic resuming;

    task automatic resume_after_stop();
        logic [25:0] stopped_at;
        int          waited;
        resuming = 1'b1;
        stopped_at = heap_next;
        repeat (4) @(posedge clk);
        if (heap_next !== stopped_at) begin
            fail($sformatf("HEAP_NEXT moved from %h to %h while stopped", stopped_at, heap_next));
        end
        if (limit_used >= limit_count) begin
            fail("heap stop without a limit left");
        end else begin
            configuration.heap_limit <= limits[limit_used];
            limit_used++;
        end
        resume <= 1'b1;
        @(posedge clk);
        resume <= 1'b0;
        waited = 0;
        while (heap_stop && waited < RESUME_CYCLES) begin
            @(posedge clk);
            waited++;
        end
        if (heap_stop) begin
            fail($sformatf("HEAP_STOP still high %0d cycles after RESUME", RESUME_CYCLES));
        end
        resuming = 1'b0;
    endtask

    always @(posedge clk) begin
        heap_stop_before <= reset ? 1'b0 : heap_stop;
        if (!reset && heap_stop && !heap_stop_before) begin
            $fdisplay(log_file, "stop %h", heap_next);
            fork
                resume_after_stop();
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

    // wait for the walk to finish, and log its first idle cycle
    task automatic wait_until_idle();
        int     quiet;
        longint first_quiet;
        quiet = 0;
        first_quiet = cycle;
        while (quiet < 4) begin
            @(posedge clk);
            if (binner_idle && !heap_stop && !resuming) begin
                if (quiet == 0) begin
                    first_quiet = cycle;
                end
                quiet++;
            end else begin
                quiet = 0;
            end
        end
        $fdisplay(log_file, "idle %0d", first_quiet);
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
        int     writes_before;
        start_cycle = cycle;
        frame_start_cycle = cycle;
        writes_before = writes_sent;
        limit_used = 0;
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
        $fdisplay(log_file, "end_walk %0d", cycle + 1);
        end_walk_start <= 1'b1;
        @(posedge clk);
        end_walk_start <= 1'b0;
        @(posedge clk);
        while (end_walk_busy || !queues_empty || !credits_full || lw_valid) begin
            @(posedge clk);
        end
        repeat (2) @(posedge clk);
        $fdisplay(log_file, "frame_done %h %0d", heap_next, entries_total);
        $display("lanes %0d frame done after %0d cycles: %0d triangles, %0d writes, %0d heap stops", LANES,
                 cycle - start_cycle, triangle_count, writes_sent - writes_before, limit_used);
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
        if (stimulus == 0) begin
            $fatal(1, "no stimulus in %s", directory);
        end
        log_file = $fopen({directory, "/bench.log"}, "w");
        errors = 0;
        cycle = 0;
        frame_start_cycle = 0;
        writes_sent = 0;
        credits_given = 0;
        credits_pending = 0;
        resuming = 1'b0;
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
            end else begin
                fail({"unknown stimulus word ", word});
                break;
            end
        end
        $fclose(log_file);
        $display("bench finished with %0d errors", errors);
        $finish;
    end

endmodule
