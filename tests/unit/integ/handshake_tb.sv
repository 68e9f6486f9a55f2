// Register file, frame control and handshake unit bench

`timescale 1ns / 1ps

module handshake_tb;

    import tbn_pkg::*;

    localparam int CLEAR_TEST_CYCLES = 24;
    localparam int END_WALK_TEST_CYCLES = 12;

    // register offsets
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_ENABLE = 12'h00C;
    localparam logic [11:0] IRQ_STATUS = 12'h010;
    localparam logic [11:0] VP_SCALE_X = 12'h014;
    localparam logic [11:0] GRID = 12'h030;
    localparam logic [11:0] CULL = 12'h034;
    localparam logic [11:0] BLOCK_ENTRIES = 12'h038;
    localparam logic [11:0] LIST_BASE = 12'h03C;
    localparam logic [11:0] HEAP_LIMIT = 12'h040;
    localparam logic [11:0] CLIP_BASE = 12'h044;
    localparam logic [11:0] CLIP_LIMIT = 12'h048;
    localparam logic [11:0] PRIM_COUNT = 12'h04C;
    localparam logic [11:0] ENTRY_COUNT = 12'h068;
    localparam logic [11:0] HEAP_NEXT = 12'h06C;

    localparam logic [31:0] START = 32'h1;
    localparam logic [31:0] FLUSH = 32'h2;
    localparam logic [31:0] RESUME = 32'h4;

    // clocks, asynchronous, the fabric period slightly off 2.5 ns so the phase drifts
    logic gpu_clk = 1'b0;
    logic fab_clk = 1'b0;

    always #0.625 gpu_clk = !gpu_clk;

    initial begin
        #0.37;
        forever #1.2507 fab_clk = !fab_clk;
    end

    // resets
    logic gpu_rst_n;
    logic fab_rst_n;
    logic gpu_reset;
    logic fab_reset;

    tbn_reset_sync u_gpu_reset (
        .clk       (gpu_clk),
        .reset_n   (gpu_rst_n),
        .scan_mode (1'b0),
        .reset     (gpu_reset)
    );

    tbn_reset_sync u_fab_reset (
        .clk       (fab_clk),
        .reset_n   (fab_rst_n),
        .scan_mode (1'b0),
        .reset     (fab_reset)
    );

    // AHB-Lite master signals
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [31:0] hwdata;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;

    // crossing signals
    logic             command_request;
    logic [2:0]       command_code;
    config_t          shadow;
    logic             command_acknowledge;
    logic             publish_request;
    logic             publish_acknowledge;
    logic [4:0]       snapshot_status;
    logic [5:0]       snapshot_events;
    logic [7:0][31:0] snapshot_counters;
    logic [25:0]      snapshot_heap_next;

    tbn_regs u_regs (
        .clk                 (fab_clk),
        .reset               (fab_reset),
        .reset_pin_n         (fab_rst_n),
        .scan_en             (1'b0),
        .ahb_hsel            (hsel),
        .ahb_haddr           (haddr),
        .ahb_htrans          (htrans),
        .ahb_hwrite          (hwrite),
        .ahb_hsize           (3'd2),
        .ahb_hwdata          (hwdata),
        .ahb_hready          (hreadyout),
        .ahb_hrdata          (hrdata),
        .ahb_hreadyout       (hreadyout),
        .ahb_hresp           (hresp),
        .irq                 (irq),
        .command_request     (command_request),
        .command_code        (command_code),
        .shadow              (shadow),
        .command_acknowledge (command_acknowledge),
        .publish_request     (publish_request),
        .publish_acknowledge (publish_acknowledge),
        .snapshot_status     (snapshot_status),
        .snapshot_events     (snapshot_events),
        .snapshot_counters   (snapshot_counters),
        .snapshot_heap_next  (snapshot_heap_next),
        .gpu_in_reset        (gpu_reset)
    );

    // datapath side, driven by the bench
    config_t     configuration;
    logic        frame_start;
    logic        resume;
    logic        accept_enable;
    logic        clear_busy;
    logic        end_walk_start;
    logic        end_walk_busy;
    logic        units_idle;
    logic        heap_stop;
    logic        clip_stop;
    logic [25:0] heap_next;
    logic        primitive_accepted;
    logic        triangle_binned;
    logic [1:0]  triangles_rejected;
    logic [3:0]  entries_written;
    logic        vertex_saturated;

    tbn_control u_control (
        .clk                 (gpu_clk),
        .reset               (gpu_reset),
        .scan_en             (1'b0),
        .command_request     (command_request),
        .command_code        (command_code),
        .shadow              (shadow),
        .command_acknowledge (command_acknowledge),
        .publish_request     (publish_request),
        .publish_acknowledge (publish_acknowledge),
        .snapshot_status     (snapshot_status),
        .snapshot_events     (snapshot_events),
        .snapshot_counters   (snapshot_counters),
        .snapshot_heap_next  (snapshot_heap_next),
        .configuration       (configuration),
        .frame_start         (frame_start),
        .resume              (resume),
        .accept_enable       (accept_enable),
        .clear_busy          (clear_busy),
        .end_walk_start      (end_walk_start),
        .end_walk_busy       (end_walk_busy),
        .units_idle          (units_idle),
        .queues_empty        (1'b1),
        .credits_full        (1'b1),
        .heap_stop           (heap_stop),
        .clip_stop           (clip_stop),
        .heap_next           (heap_next),
        .primitive_accepted  (primitive_accepted),
        .triangle_binned     (triangle_binned),
        .clip_record_taken   (1'b0),
        .triangles_rejected  (triangles_rejected),
        .nonfinite_rejected  (1'b0),
        .polygon_dropped     (1'b0),
        .triangle_culled     (1'b0),
        .entries_written     (entries_written),
        .vertex_saturated    (vertex_saturated)
    );

    // binner model: clear and end walk, busy from the cycle after their pulse
    int clear_left;
    int end_walk_left;

    always @(posedge gpu_clk) begin
        if (gpu_reset) begin
            clear_left <= 0;
            end_walk_left <= 0;
        end else begin
            if (frame_start) begin
                clear_left <= CLEAR_TEST_CYCLES;
            end else if (clear_left > 0) begin
                clear_left <= clear_left - 1;
            end
            if (end_walk_start) begin
                end_walk_left <= END_WALK_TEST_CYCLES;
            end else if (end_walk_left > 0) begin
                end_walk_left <= end_walk_left - 1;
            end
        end
    end

    assign clear_busy = clear_left > 0;
    assign end_walk_busy = end_walk_left > 0;

    // pulse counts and the FLUSH timing check
    int frame_starts;
    int resumes;
    int end_walks;
    int errors;
    int passed;
    int failed;
    logic flush_seen;

    always @(posedge gpu_clk) begin
        if (!gpu_reset) begin
            frame_starts <= frame_starts + int'(frame_start);
            resumes <= resumes + int'(resume);
            end_walks <= end_walks + int'(end_walk_start);
        end
        flush_seen <= !gpu_reset && u_control.flush_command;
        if (flush_seen && accept_enable) begin
            $display("  error: accept_enable still high in the cycle after FLUSH");
            errors = errors + 1;
        end
        if (accept_enable && clear_busy) begin
            $display("  error: accept_enable high during the clear");
            errors = errors + 1;
        end
    end

    // bench steps
    task automatic step_fab;
        @(posedge fab_clk);
        #0.1;
    endtask

    task automatic step_gpu;
        @(posedge gpu_clk);
        #0.1;
    endtask

    task automatic report(input string name);
        if (errors == 0) begin
            $display("PASS %s", name);
            passed = passed + 1;
        end else begin
            $display("FAIL %s (%0d errors)", name, errors);
            failed = failed + 1;
        end
        errors = 0;
    endtask

    task automatic check(input logic condition, input string message);
        if (condition !== 1'b1) begin
            $display("  error: %s", message);
            errors = errors + 1;
        end
    endtask

    // AHB-Lite transfers, one at a time
    task automatic bus_idle;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = 12'h000;
    endtask

    task automatic finish_data_phase(output int waits);
        waits = 0;
        #0.05;
        while (!hreadyout && waits < 200) begin
            step_fab();
            #0.05;
            waits = waits + 1;
        end
    endtask

    task automatic write_waits(input logic [11:0] address, input logic [31:0] data, output int waits);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b1;
        step_fab();
        bus_idle();
        hwdata = data;
        finish_data_phase(waits);
        step_fab();
    endtask

    task automatic read_waits(input logic [11:0] address, output logic [31:0] data, output int waits);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b0;
        step_fab();
        bus_idle();
        finish_data_phase(waits);
        data = hrdata;
        step_fab();
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        int waits;
        write_waits(address, data, waits);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        int waits;
        read_waits(address, data, waits);
        if (waits != 0) begin
            $display("  error: read of 0x%03h took %0d wait states", address, waits);
            errors = errors + 1;
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected) begin
            $display("  error: %s reads 0x%08h, expected 0x%08h", name, value, expected);
            errors = errors + 1;
        end
    endtask

    // CTRL write followed directly by a second write in its data phase
    task automatic command_then_write(input logic [31:0] command, input logic [11:0] address, input logic [31:0] data, output int waits);
        int first_waits;
        hsel = 1'b1;
        haddr = CTRL;
        htrans = 2'b10;
        hwrite = 1'b1;
        step_fab();
        haddr = address;
        hwdata = command;
        finish_data_phase(first_waits);
        step_fab();
        bus_idle();
        hwdata = data;
        finish_data_phase(waits);
        step_fab();
    endtask

    // let the channel settle and a fresh snapshot arrive
    task automatic settle;
        repeat (40) step_fab();
    endtask

    task automatic wait_command_idle;
        int cycles;
        cycles = 0;
        while ((u_regs.command_busy || command_acknowledge) && cycles < 200) begin
            step_fab();
            cycles = cycles + 1;
        end
        check(cycles < 200, "command channel did not return to idle");
    endtask

    task automatic power_up;
        gpu_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        bus_idle();
        hwdata = 32'd0;
        units_idle = 1'b1;
        heap_stop = 1'b0;
        clip_stop = 1'b0;
        heap_next = 26'd0;
        primitive_accepted = 1'b0;
        triangle_binned = 1'b0;
        triangles_rejected = 2'd0;
        entries_written = 4'd0;
        vertex_saturated = 1'b0;
        frame_starts = 0;
        resumes = 0;
        end_walks = 0;
        repeat (20) step_gpu();
        #0.3;
        gpu_rst_n = 1'b1;
        #1.1;
        fab_rst_n = 1'b1;
        settle();
    endtask

    // frame tasks
    task automatic start_frame;
        int starts_before;
        starts_before = frame_starts;
        write_register(CTRL, START);
        wait_command_idle();
        repeat (CLEAR_TEST_CYCLES + 4) step_gpu();
        check(frame_starts == starts_before + 1, "START did not pulse frame_start once");
        check(accept_enable, "accept_enable low after the clear");
    endtask

    task automatic flush_frame;
        write_register(CTRL, FLUSH);
        wait_command_idle();
        repeat (END_WALK_TEST_CYCLES + 8) step_gpu();
        settle();
    endtask

    // one reset of either side while a RESUME handshake runs
    task automatic resume_under_reset(input logic gpu_side, input int delay, output int executed);
        int resumes_before;
        resumes_before = resumes;
        write_register(CTRL, RESUME);
        if (gpu_side) begin
            repeat (delay) step_gpu();
            #0.21;
            gpu_rst_n = 1'b0;
            repeat (16) step_gpu();
            #0.13;
            gpu_rst_n = 1'b1;
        end else begin
            repeat (delay) step_fab();
            #0.21;
            fab_rst_n = 1'b0;
            repeat (8) step_fab();
            #0.13;
            fab_rst_n = 1'b1;
        end
        repeat (4) step_fab();
        wait_command_idle();
        repeat (10) step_gpu();
        executed = resumes - resumes_before;
    endtask

    logic [31:0] value;
    int          waits;
    int          executed;
    logic [25:0] limit_before;
    int          repeated;
    int          dropped;
    int          snapshots;
    realtime     first_snapshot_time;
    realtime     snapshot_period;

    initial begin
        passed = 0;
        failed = 0;
        errors = 0;
        repeated = 0;
        dropped = 0;

        $display("handshake: power-up with both resets");
        power_up();
        check(hresp === 1'b0 && irq === 1'b0 && hreadyout === 1'b1, "bus outputs after reset");
        report("power-up");

        // snapshot refresh period
        $display("handshake: snapshot refresh period");
        snapshots = 0;
        repeat (1000) begin
            @(posedge publish_request);
            snapshots = snapshots + 1;
            if (snapshots == 1) begin
                first_snapshot_time = $realtime;
            end
        end
        snapshot_period = ($realtime - first_snapshot_time) / (snapshots - 1);
        $display("  one snapshot every %0.2f ns", snapshot_period);
        check(snapshot_period < 25.0, "snapshot period above 25 ns");
        report("snapshot period");

        // register map
        $display("handshake: register map, masks and zero-wait reads");
        expect_register(ID, 32'h5442_4E01, "ID");
        expect_register(CTRL, 32'h0, "CTRL");
        for (int index = 0; index < 7; index++) begin
            write_register(VP_SCALE_X + 12'(4 * index), 32'hA5A5_0000 + 32'(index));
        end
        for (int index = 0; index < 7; index++) begin
            expect_register(VP_SCALE_X + 12'(4 * index), 32'hA5A5_0000 + 32'(index), "float shadow");
        end
        write_register(GRID, 32'hFFFF_FFFF);
        expect_register(GRID, 32'h0003_3F3F, "GRID");
        write_register(CULL, 32'hFFFF_FFFF);
        expect_register(CULL, 32'h0000_0003, "CULL");
        write_register(BLOCK_ENTRIES, 32'hFFFF_FFFF);
        expect_register(BLOCK_ENTRIES, 32'h0000_007E, "BLOCK_ENTRIES");
        write_register(LIST_BASE, 32'hFFFF_FFFF);
        expect_register(LIST_BASE, 32'hFFFF_FFF8, "LIST_BASE");
        write_register(HEAP_LIMIT, 32'hFFFF_FFFF);
        expect_register(HEAP_LIMIT, 32'h03FF_FFFF, "HEAP_LIMIT");
        write_register(CLIP_BASE, 32'hFFFF_FFFF);
        expect_register(CLIP_BASE, 32'hFFFF_FF00, "CLIP_BASE");
        write_register(CLIP_LIMIT, 32'hFFFF_FFFF);
        expect_register(CLIP_LIMIT, 32'h00FF_FFFF, "CLIP_LIMIT");
        write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE");
        write_register(IRQ_ENABLE, 32'h0);
        write_register(ID, 32'h0);
        expect_register(ID, 32'h5442_4E01, "ID after a write");
        write_register(12'h070, 32'hFFFF_FFFF);
        expect_register(12'h070, 32'h0, "unused 0x070");
        expect_register(12'hFFC, 32'h0, "unused 0xFFC");
        expect_register(STATUS, 32'h0, "STATUS before any frame");
        report("register map");

        // START copies every shadow
        $display("handshake: START copies the shadows and clears before accepting");
        write_register(GRID, 32'h0001_0F1F);
        write_register(BLOCK_ENTRIES, 32'd16);
        write_register(LIST_BASE, 32'h8000_0000);
        write_register(HEAP_LIMIT, 32'h0010_0000);
        write_register(CLIP_BASE, 32'h9000_0000);
        write_register(CLIP_LIMIT, 32'd64);
        write_register(CULL, 32'd1);
        start_frame();
        check(configuration === shadow, "committed configuration differs from the shadows");
        expect_register(STATUS, 32'h1, "STATUS while active");
        report("START");

        // writes right after a command wait for the handshake
        $display("handshake: a write in the data phase of RESUME, FLUSH and START");
        limit_before = configuration.heap_limit;
        command_then_write(RESUME, HEAP_LIMIT, 32'h0000_1234, waits);
        wait_command_idle();
        repeat (4) step_gpu();
        check(waits > 0, "write after RESUME did not wait");
        $display("  write after RESUME waited %0d cycles", waits);
        check(configuration.heap_limit == limit_before, "RESUME took the value written after it");
        check(resumes == 1, "RESUME not carried out once");
        expect_register(HEAP_LIMIT, 32'h0000_1234, "HEAP_LIMIT after the waiting write");
        command_then_write(RESUME, CLIP_LIMIT, 32'd99, waits);
        wait_command_idle();
        repeat (4) step_gpu();
        check(configuration.heap_limit == 26'h1234, "RESUME did not copy HEAP_LIMIT");
        check(configuration.clip_limit == 24'd64, "RESUME took CLIP_LIMIT written after it");
        check(configuration.grid_width_m1 == 6'h1F, "RESUME changed GRID");
        command_then_write(FLUSH, VP_SCALE_X, 32'h3F80_0000, waits);
        check(waits > 0, "write after FLUSH did not wait");
        wait_command_idle();
        repeat (END_WALK_TEST_CYCLES + 8) step_gpu();
        check(end_walks == 1, "FLUSH did not run one end walk");
        check(configuration.vp_scale_x == 32'hA5A5_0000, "FLUSH copied a shadow");
        command_then_write(START, VP_SCALE_X, 32'h4000_0000, waits);
        check(waits > 0, "write after START did not wait");
        wait_command_idle();
        repeat (4) step_gpu();
        check(configuration.vp_scale_x == 32'h3F80_0000, "START took the value written after it");
        check(configuration.clip_limit == 24'd99, "START did not copy CLIP_LIMIT");
        repeat (CLEAR_TEST_CYCLES) step_gpu();
        report("writes wait during a handshake");

        // FLUSH, drain and DONE
        $display("handshake: FLUSH waits for idle units and ends with DONE");
        units_idle = 1'b0;
        write_register(IRQ_ENABLE, 32'h1);
        write_register(CTRL, FLUSH);
        wait_command_idle();
        repeat (20) step_gpu();
        check(end_walks == 1, "end walk started while units were busy");
        check(!accept_enable, "accept_enable high after FLUSH");
        units_idle = 1'b1;
        repeat (END_WALK_TEST_CYCLES + 8) step_gpu();
        check(end_walks == 2, "end walk did not start once the units were idle");
        settle();
        expect_register(STATUS, 32'h2, "STATUS after DONE");
        check(irq, "irq low with DONE enabled");
        expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after DONE");
        write_register(IRQ_STATUS, 32'h1);
        repeat (2) step_fab();
        check(!irq, "irq high after IRQ_STATUS was cleared");
        write_register(CTRL, FLUSH);
        wait_command_idle();
        repeat (20) step_gpu();
        check(end_walks == 2, "FLUSH without a frame was not ignored");
        report("FLUSH and DONE");

        // counters
        $display("handshake: counters, zeroed by START");
        start_frame();
        for (int index = 0; index < 5; index++) begin
            primitive_accepted = 1'b1;
            triangles_rejected = 2'd2;
            entries_written = 4'd4;
            step_gpu();
        end
        primitive_accepted = 1'b0;
        triangles_rejected = 2'd0;
        entries_written = 4'd0;
        heap_next = 26'h12_3456;
        vertex_saturated = 1'b1;
        step_gpu();
        vertex_saturated = 1'b0;
        settle();
        expect_register(PRIM_COUNT, 32'd5, "PRIM_COUNT");
        expect_register(PRIM_COUNT + 12'hC, 32'd10, "REJECT_COUNT");
        expect_register(ENTRY_COUNT, 32'd20, "ENTRY_COUNT");
        expect_register(HEAP_NEXT, 32'h12_3456, "HEAP_NEXT");
        expect_register(STATUS, 32'h11, "STATUS with SATURATED");
        write_register(CTRL, START);
        wait_command_idle();
        settle();
        expect_register(PRIM_COUNT, 32'd5, "PRIM_COUNT after an ignored START");
        flush_frame();
        write_register(CTRL, START);
        wait_command_idle();
        settle();
        expect_register(PRIM_COUNT, 32'd0, "PRIM_COUNT after START");
        expect_register(STATUS, 32'h1, "STATUS after START");
        repeat (CLEAR_TEST_CYCLES) step_gpu();
        report("counters");

        // stop events raise IRQ_STATUS each time
        $display("handshake: HEAP_STOP raised, resumed and raised again");
        write_register(IRQ_STATUS, 32'h7);
        write_register(IRQ_ENABLE, 32'h2);
        heap_stop = 1'b1;
        settle();
        expect_register(IRQ_STATUS, 32'h2, "IRQ_STATUS after a heap stop");
        expect_register(STATUS, 32'h5, "STATUS with HEAP_STOP");
        write_register(IRQ_STATUS, 32'h2);
        write_register(CTRL, RESUME);
        @(posedge resume);
        step_gpu();
        heap_stop = 1'b0;
        repeat (3) step_gpu();
        heap_stop = 1'b1;
        repeat (3) step_gpu();
        heap_stop = 1'b0;
        settle();
        expect_register(IRQ_STATUS, 32'h2, "IRQ_STATUS after the stop was raised again");
        check(irq, "irq low with HEAP_STOP enabled");
        write_register(IRQ_STATUS, 32'h2);
        write_register(IRQ_ENABLE, 32'h0);
        report("stop events");

        // gpu reset
        $display("handshake: gpu reset in a frame, with a command written during it");
        primitive_accepted = 1'b1;
        step_gpu();
        primitive_accepted = 1'b0;
        settle();
        expect_register(PRIM_COUNT, 32'd1, "PRIM_COUNT before the gpu reset");
        #0.4;
        gpu_rst_n = 1'b0;
        repeat (3) step_fab();
        check(u_regs.gpu_reset_seen, "GPU_RESET not seen within three fab_clk cycles");
        expect_register(STATUS, 32'h20, "STATUS during the gpu reset");
        expect_register(PRIM_COUNT, 32'd0, "PRIM_COUNT during the gpu reset");
        executed = resumes;
        write_register(CTRL, RESUME);
        repeat (30) step_gpu();
        check(resumes == executed, "command carried out during the gpu reset");
        gpu_rst_n = 1'b1;
        wait_command_idle();
        repeat (10) step_gpu();
        check(resumes == executed + 1, "command written during the gpu reset not carried out once");
        settle();
        expect_register(STATUS, 32'h0, "STATUS after the gpu reset");
        report("gpu reset");

        // gpu reset in each cycle of a handshake
        $display("handshake: gpu reset at each cycle of a RESUME handshake");
        for (int delay = 0; delay < 30; delay++) begin
            resume_under_reset(1'b1, delay, executed);
            repeated = repeated + int'(executed == 2);
            if (executed < 1 || executed > 2) begin
                $display("  error: RESUME carried out %0d times with a gpu reset after %0d cycles", executed, delay);
                errors = errors + 1;
            end
            resume_under_reset(1'b1, 100, executed);
            if (executed != 1) begin
                $display("  error: next RESUME carried out %0d times", executed);
                errors = errors + 1;
            end
        end
        $display("  carried out twice for %0d of 30 reset points", repeated);
        report("gpu reset during a handshake");

        // fab reset in each cycle of a handshake
        $display("handshake: fab reset at each cycle of a RESUME handshake");
        for (int delay = 0; delay < 16; delay++) begin
            resume_under_reset(1'b0, delay, executed);
            dropped = dropped + int'(executed == 0);
            if (executed > 1) begin
                $display("  error: RESUME carried out %0d times with a fab reset after %0d cycles", executed, delay);
                errors = errors + 1;
            end
            settle();
            resume_under_reset(1'b0, 100, executed);
            if (executed != 1) begin
                $display("  error: next RESUME carried out %0d times", executed);
                errors = errors + 1;
            end
        end
        $display("  not carried out for %0d of 16 reset points", dropped);
        report("fab reset during a handshake");

        // fab reset: bus answers at once, shadows kept, interrupt state cleared
        $display("handshake: bus during and after a fab reset");
        start_frame();
        flush_frame();
        executed = frame_starts;
        write_register(IRQ_ENABLE, 32'h1);
        write_register(CLIP_LIMIT, 32'd1234);
        settle();
        check(irq, "irq low with DONE enabled before the fab reset");
        #0.7;
        fab_rst_n = 1'b0;
        repeat (2) step_fab();
        check(!irq, "irq high during the fab reset");
        write_waits(CLIP_LIMIT, 32'd77, waits);
        check(waits == 0, "write during the fab reset waited");
        write_waits(CTRL, START, waits);
        check(waits == 0, "CTRL write during the fab reset waited");
        read_waits(ID, value, waits);
        check(waits == 0 && value == 32'h0, "read during the fab reset");
        repeat (4) step_fab();
        check(!u_regs.command_busy, "CTRL write during the fab reset started a command");

        // release just after an edge and put an address phase in that cycle
        @(posedge fab_clk);
        #0.1;
        fab_rst_n = 1'b1;
        hsel = 1'b1;
        haddr = IRQ_ENABLE;
        htrans = 2'b10;
        hwrite = 1'b1;
        step_fab();
        bus_idle();
        hwdata = 32'h3;
        finish_data_phase(waits);
        step_fab();
        check(waits > 0, "write in the first cycle after the release had no wait state");
        $display("  write in the first cycle after the release waited %0d cycles", waits);
        expect_register(IRQ_ENABLE, 32'h3, "IRQ_ENABLE written in the first cycle after the release");
        expect_register(CLIP_LIMIT, 32'd1234, "CLIP_LIMIT kept through the fab reset");
        settle();
        expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS from DONE at the first snapshot");
        expect_register(STATUS, 32'h2, "STATUS after the fab reset");
        check(frame_starts == executed, "frame started by a write during the fab reset");
        report("fab reset");

        // address phase one cycle later, and both resets together
        $display("handshake: both resets at the minimum length, access after the release");
        #0.3;
        gpu_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        repeat (16) step_gpu();
        #0.2;
        gpu_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        step_fab();
        hsel = 1'b1;
        haddr = CLIP_LIMIT;
        htrans = 2'b10;
        hwrite = 1'b1;
        step_fab();
        bus_idle();
        hwdata = 32'd4321;
        finish_data_phase(waits);
        step_fab();
        expect_register(CLIP_LIMIT, 32'd4321, "CLIP_LIMIT written after both resets");
        expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
        start_frame();
        check(configuration.clip_limit == 24'd4321, "START after both resets");
        flush_frame();
        expect_register(STATUS, 32'h2, "STATUS after a frame following both resets");
        report("both resets");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
