// Status copy under a gpu reset unit bench

`timescale 1ns / 1ps

module status_reset_tb;

    import tbn_pkg::*;

    localparam int CLEAR_TEST_CYCLES = 24;
    localparam int END_WALK_TEST_CYCLES = 12;
    localparam int COPIES = 3;
    localparam int POINTS = 48;
    localparam int VARIANTS = 4;
    localparam real PUBLISH_SPAN = 24.0;
    localparam real GPU_RESET_LENGTH = 20.0;
    localparam real COMMAND_AHEAD = 6.0;
    localparam int SHOWN_ERRORS = 2;

    // register offsets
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
    localparam logic [11:0] HEAP_NEXT = 12'h06C;

    localparam logic [31:0] START = 32'h1;
    localparam logic [31:0] FLUSH = 32'h2;
    localparam logic [31:0] RESUME = 32'h4;

    // STATUS bits
    localparam int ACTIVE = 0;
    localparam int DONE = 1;
    localparam int HEAP_STOP = 2;
    localparam int CLIP_STOP = 3;
    localparam int GPU_RESET = 5;
    localparam int COMMAND_BUSY = 6;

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

    // AHB-Lite master, one address per copy
    logic                    hsel;
    logic [COPIES-1:0][11:0] haddr;
    logic [1:0]              htrans;
    logic                    hwrite;
    logic [31:0]             hwdata;
    wire  [COPIES-1:0][31:0] hrdata;
    wire  [COPIES-1:0]       hreadyout;
    wire  [COPIES-1:0]       irq;
    wire  [COPIES-1:0]       publish_request;
    wire  [COPIES-1:0][3:0]  crossing;

    // datapath side, driven by the bench
    logic        units_idle;
    logic        heap_stop;
    logic        clip_stop;
    logic [25:0] heap_next;
    logic        primitive_accepted;
    logic [1:0]  triangles_rejected;
    logic [3:0]  entries_written;

    // Build identical copies on the same clocks, resets and inputs. Only the
    // read address differs, so in a cycle in which copy 0 reads STATUS the
    // others show what a read of PRIM_COUNT and of HEAP_NEXT returns.
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        logic             gpu_reset;
        logic             fab_reset;
        logic             hresp;
        logic             command_request;
        logic [2:0]       command_code;
        config_t          shadow;
        logic             command_acknowledge;
        logic             publish_acknowledge;
        logic [4:0]       snapshot_status;
        logic [5:0]       snapshot_events;
        logic [7:0][31:0] snapshot_counters;
        logic [25:0]      snapshot_heap_next;
        config_t          configuration;
        logic             frame_start;
        logic             resume;
        logic             accept_enable;
        logic             clear_busy;
        logic             end_walk_start;
        logic             end_walk_busy;
        int               clear_left;
        int               end_walk_left;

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

        tbn_regs u_regs (
            .clk                 (fab_clk),
            .reset               (fab_reset),
            .reset_pin_n         (fab_rst_n),
            .scan_en             (1'b0),
            .ahb_hsel            (hsel),
            .ahb_haddr           (haddr[copy]),
            .ahb_htrans          (htrans),
            .ahb_hwrite          (hwrite),
            .ahb_hsize           (3'd2),
            .ahb_hwdata          (hwdata),
            .ahb_hready          (hreadyout[copy]),
            .ahb_hrdata          (hrdata[copy]),
            .ahb_hreadyout       (hreadyout[copy]),
            .ahb_hresp           (hresp),
            .irq                 (irq[copy]),
            .command_request     (command_request),
            .command_code        (command_code),
            .shadow              (shadow),
            .command_acknowledge (command_acknowledge),
            .publish_request     (publish_request[copy]),
            .publish_acknowledge (publish_acknowledge),
            .snapshot_status     (snapshot_status),
            .snapshot_events     (snapshot_events),
            .snapshot_counters   (snapshot_counters),
            .snapshot_heap_next  (snapshot_heap_next),
            .gpu_in_reset        (gpu_reset)
        );

        tbn_control u_control (
            .clk                 (gpu_clk),
            .reset               (gpu_reset),
            .scan_en             (1'b0),
            .command_request     (command_request),
            .command_code        (command_code),
            .shadow              (shadow),
            .command_acknowledge (command_acknowledge),
            .publish_request     (publish_request[copy]),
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
            .triangle_binned     (1'b0),
            .clip_record_taken   (1'b0),
            .triangles_rejected  (triangles_rejected),
            .nonfinite_rejected  (1'b0),
            .polygon_dropped     (1'b0),
            .triangle_culled     (1'b0),
            .entries_written     (entries_written),
            .vertex_saturated    (1'b0)
        );

        // binner model: clear and end walk, busy from the cycle after their pulse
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

        assign crossing[copy] = {command_request, command_acknowledge, publish_acknowledge, hresp};
    end

    // fab_clk edge count, to time reads against the reset pin
    int fab_edges = 0;

    always @(posedge fab_clk) begin
        fab_edges <= fab_edges + 1;
    end

    // copies in step at their ports
    int lockstep_errors;

    always @(negedge fab_clk or negedge gpu_clk) begin
        for (int copy = 1; copy < COPIES; copy++) begin
            if ({crossing[copy], publish_request[copy], irq[copy], hreadyout[copy]}
                !== {crossing[0], publish_request[0], irq[0], hreadyout[0]}) begin
                if (lockstep_errors == 0) begin
                    $display("  error: copy %0d out of step with copy 0 at %0.3f ns", copy, $realtime);
                end
                lockstep_errors = lockstep_errors + 1;
            end
        end
    end

    // irq watch
    logic irq_watch = 1'b0;
    int   irq_high_cycles;

    always @(negedge fab_clk) begin
        if (irq_watch && irq !== '0) begin
            irq_high_cycles = irq_high_cycles + 1;
        end
    end

    // bench steps
    int errors;
    int passed;
    int failed;

    task automatic step_fab;
        @(posedge fab_clk);
        #0.1;
    endtask

    task automatic step_gpu;
        @(posedge gpu_clk);
        #0.1;
    endtask

    task automatic check(input logic condition, input string message);
        if (condition !== 1'b1) begin
            $display("  error: %s", message);
            errors = errors + 1;
        end
    endtask

    task automatic report(input string name, input int found, output logic failing);
        failing = found != 0;
        if (found == 0) begin
            $display("PASS %s", name);
            passed = passed + 1;
        end else begin
            $display("FAIL %s (%0d errors)", name, found);
            failed = failed + 1;
        end
    endtask

    // AHB-Lite transfers, one at a time, the same address in every copy
    task automatic address_all(input logic [11:0] address);
        for (int copy = 0; copy < COPIES; copy++) begin
            haddr[copy] = address;
        end
    endtask

    task automatic bus_idle;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        address_all(12'h000);
    endtask

    task automatic finish_data_phase(output int waits);
        waits = 0;
        #0.05;
        while (!hreadyout[0] && waits < 200) begin
            step_fab();
            #0.05;
            waits = waits + 1;
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        int waits;
        hsel = 1'b1;
        address_all(address);
        htrans = 2'b10;
        hwrite = 1'b1;
        step_fab();
        bus_idle();
        hwdata = data;
        finish_data_phase(waits);
        step_fab();
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        int waits;
        hsel = 1'b1;
        address_all(address);
        htrans = 2'b10;
        hwrite = 1'b0;
        step_fab();
        bus_idle();
        finish_data_phase(waits);
        data = hrdata[0];
        for (int copy = 1; copy < COPIES; copy++) begin
            if (hrdata[copy] !== data) begin
                $display("  error: copy %0d reads 0x%08h at 0x%03h, copy 0 reads 0x%08h", copy, hrdata[copy], address, data);
                errors = errors + 1;
            end
        end
        step_fab();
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

    // poll STATUS until the masked bits match
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string name);
        logic [31:0] value;
        int          reads;
        reads = 1;
        read_register(STATUS, value);
        while ((value & mask) !== expected && reads < 100) begin
            read_register(STATUS, value);
            reads = reads + 1;
        end
        if ((value & mask) !== expected) begin
            $display("  error: %s, STATUS still 0x%08h after %0d reads", name, value, reads);
            errors = errors + 1;
        end
    endtask

    task automatic wait_command_idle;
        wait_status(32'(1) << COMMAND_BUSY, 32'd0, "command handshake did not end");
    endtask

    // setup
    task automatic datapath_idle;
        units_idle = 1'b1;
        heap_stop = 1'b0;
        clip_stop = 1'b0;
        heap_next = 26'd0;
        primitive_accepted = 1'b0;
        triangles_rejected = 2'd0;
        entries_written = 4'd0;
    endtask

    task automatic power_up;
        gpu_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        bus_idle();
        hwdata = 32'd0;
        datapath_idle();
        repeat (20) step_gpu();
        #0.3;
        gpu_rst_n = 1'b1;
        #1.1;
        fab_rst_n = 1'b1;
        repeat (40) step_fab();
    endtask

    // write every configuration register and enable every interrupt
    task automatic program_registers;
        logic [6:0][31:0] floats;
        floats = {32'h3C23_D70A, 32'h3FC0_0000, 32'h3FC0_0000, 32'h4380_0000, 32'h4380_0000, 32'h4380_0000, 32'h4380_0000};
        for (int index = 0; index < 7; index++) begin
            write_register(VP_SCALE_X + 12'(4 * index), floats[index]);
        end
        write_register(GRID, 32'h0001_0F1F);
        write_register(CULL, 32'd0);
        write_register(BLOCK_ENTRIES, 32'd16);
        write_register(LIST_BASE, 32'h8000_0000);
        write_register(HEAP_LIMIT, 32'h0010_0000);
        write_register(CLIP_BASE, 32'h9000_0000);
        write_register(CLIP_LIMIT, 32'd64);
        write_register(IRQ_ENABLE, 32'h7);
    endtask

    task automatic start_frame;
        write_register(CTRL, START);
        wait_status((32'(1) << COMMAND_BUSY) | (32'(1) << ACTIVE), 32'(1) << ACTIVE, "START did not set ACTIVE");
        repeat (CLEAR_TEST_CYCLES + 4) step_gpu();
    endtask

    // raise a stop, see it reported, then RESUME and lower it
    task automatic raise_and_resume(input int stop);
        logic [31:0] value;
        if (stop == HEAP_STOP) begin
            heap_stop = 1'b1;
        end else begin
            clip_stop = 1'b1;
        end
        wait_status(32'(1) << stop, 32'(1) << stop, "stop not shown in STATUS");
        read_register(IRQ_STATUS, value);
        check(value[stop - 1], "stop did not set its IRQ_STATUS bit");
        write_register(CTRL, RESUME);
        wait_command_idle();
        heap_stop = 1'b0;
        clip_stop = 1'b0;
        wait_status(32'(1) << stop, 32'd0, "stop still shown after it fell");
    endtask

    function automatic string event_name(input int variant);
        case (variant)
            0: return "after DONE";
            1: return "after DONE and HEAP_STOP";
            2: return "after DONE and CLIP_STOP";
            default: return "after DONE and both stops";
        endcase
    endfunction

    function automatic string frame_name(input int variant);
        case (variant)
            0: return "frame ACTIVE";
            1: return "frame ACTIVE with HEAP_STOP";
            2: return "frame ACTIVE with CLIP_STOP";
            default: return "frame ACTIVE with a START in flight";
        endcase
    endfunction

    // one gpu reset alone after every IRQ_STATUS bit was cleared
    task automatic reset_alone_trial(input int variant, input int point, output logic failing);
        real         delay;
        realtime     fall_time;
        logic [31:0] value;

        delay = (point + 0.3) * PUBLISH_SPAN / POINTS;
        errors = 0;
        power_up();
        lockstep_errors = 0;
        program_registers();

        // one frame with no primitive, and the stops of the variant
        start_frame();
        if (variant == 1 || variant == 3) begin
            raise_and_resume(HEAP_STOP);
        end
        if (variant == 2 || variant == 3) begin
            raise_and_resume(CLIP_STOP);
        end
        write_register(CTRL, FLUSH);
        wait_status(32'h1F, 32'(1) << DONE, "FLUSH did not end with DONE alone");

        // clear every interrupt and watch irq from here on
        write_register(IRQ_STATUS, 32'h7);
        expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear");
        check(irq === '0, "irq high after IRQ_STATUS was cleared");
        irq_high_cycles = 0;
        irq_watch = 1'b1;

        // gpu reset alone, timed from a publish request
        @(posedge publish_request[0]);
        #(delay);
        fall_time = $realtime;
        gpu_rst_n = 1'b0;
        #(GPU_RESET_LENGTH);
        gpu_rst_n = 1'b1;

        // no command and no traffic
        repeat (60) step_fab();
        read_register(IRQ_STATUS, value);
        irq_watch = 1'b0;
        if (value !== 32'h0) begin
            $display("  error: IRQ_STATUS reads 0x%08h after the gpu reset", value);
            errors = errors + 1;
        end
        if (irq_high_cycles != 0) begin
            $display("  error: irq high for %0d cycles after the clear", irq_high_cycles);
            errors = errors + 1;
        end

        report($sformatf("reset alone %s, pin low %0.2f ns after a publish request, at %0.3f ns", event_name(variant), delay, fall_time),
               errors + lockstep_errors, failing);
    endtask

    // read stream state, shared by the stream, its checks and the reset pin
    logic        stream_run;
    logic        write_queued;
    logic [11:0] queued_address;
    logic [31:0] queued_data;
    logic        pin_fallen;
    logic        pin_risen;
    int          fall_edge;
    int          rise_edge;
    logic        new_frame_seen;
    logic        command_idle_seen;
    int          status_errors;
    int          count_errors;
    int          heap_errors;
    int          frame_errors;

    task automatic queue_write(input logic [11:0] address, input logic [31:0] data);
        queued_address = address;
        queued_data = data;
        write_queued = 1'b1;
    endtask

    // Judge one cycle of reads: copy 0 STATUS, copy 1 PRIM_COUNT, copy 2
    // HEAP_NEXT. A counter read cannot show GPU_RESET itself, so take the
    // GPU_RESET of the STATUS read of the same cycle, and also require zero
    // from the third fab_clk edge after the pin falls until it rises.
    task automatic check_reads(input int edge_index, input logic [31:0] status, input logic [31:0] count, input logic [31:0] heap);
        logic reset_expected;
        logic reset_shown;
        int   cycles;

        cycles = edge_index - fall_edge;
        reset_shown = status[GPU_RESET];
        reset_expected = pin_fallen && cycles >= 3 && (!pin_risen || edge_index <= rise_edge);

        if (reset_expected && !reset_shown) begin
            if (status_errors < SHOWN_ERRORS) begin
                $display("  error: STATUS reads 0x%08h at %0.3f ns, %0d cycles after the pin fell, without GPU_RESET", status, $realtime, cycles);
            end
            status_errors = status_errors + 1;
        end
        if (reset_shown && status[4:0] !== 5'd0) begin
            if (status_errors < SHOWN_ERRORS) begin
                $display("  error: STATUS reads 0x%08h at %0.3f ns, %0d cycles after the pin fell", status, $realtime, cycles);
            end
            status_errors = status_errors + 1;
        end
        if ((reset_shown || reset_expected) && count !== 32'd0) begin
            if (count_errors < SHOWN_ERRORS) begin
                $display("  error: PRIM_COUNT reads 0x%08h with STATUS 0x%08h at %0.3f ns, %0d cycles after the pin fell", count, status, $realtime, cycles);
            end
            count_errors = count_errors + 1;
        end
        if ((reset_shown || reset_expected) && heap !== 32'd0) begin
            if (heap_errors < SHOWN_ERRORS) begin
                $display("  error: HEAP_NEXT reads 0x%08h with STATUS 0x%08h at %0.3f ns, %0d cycles after the pin fell", heap, status, $realtime, cycles);
            end
            heap_errors = heap_errors + 1;
        end

        // new frame after the release
        if (pin_risen && edge_index > rise_edge && !reset_shown && !status[COMMAND_BUSY]) begin
            command_idle_seen = 1'b1;
        end
        if (pin_risen && edge_index > rise_edge && status[ACTIVE]) begin
            if (reset_shown) begin
                if (frame_errors < SHOWN_ERRORS) begin
                    $display("  error: STATUS reads 0x%08h at %0.3f ns, ACTIVE with GPU_RESET after the release", status, $realtime);
                end
                frame_errors = frame_errors + 1;
            end else begin
                new_frame_seen = 1'b1;
            end
        end
    endtask

    // Start a read in every fab_clk cycle, pipelined, until stream_run falls.
    // A queued write takes the next address phase. A write that waits holds
    // the read behind it, as AHB-Lite requires.
    task automatic read_stream;
        logic        address_valid;
        logic        address_write;
        logic [31:0] address_data;
        logic        data_valid;
        logic        data_write;
        int          data_edge;
        logic        accepted;

        address_valid = 1'b0;
        address_write = 1'b0;
        address_data = 32'd0;
        data_valid = 1'b0;
        data_write = 1'b0;
        data_edge = 0;
        accepted = 1'b1;
        step_fab();
        while (stream_run || data_valid || address_valid) begin
            // next address phase, once the bus has taken the last one
            if (accepted) begin
                if (stream_run && write_queued) begin
                    hsel = 1'b1;
                    htrans = 2'b10;
                    hwrite = 1'b1;
                    address_all(queued_address);
                    address_data = queued_data;
                    address_valid = 1'b1;
                    address_write = 1'b1;
                    write_queued = 1'b0;
                end else if (stream_run) begin
                    hsel = 1'b1;
                    htrans = 2'b10;
                    hwrite = 1'b0;
                    haddr[0] = STATUS;
                    haddr[1] = PRIM_COUNT;
                    haddr[2] = HEAP_NEXT;
                    address_valid = 1'b1;
                    address_write = 1'b0;
                end else begin
                    bus_idle();
                    address_valid = 1'b0;
                end
            end

            // end of the data phase
            #0.05;
            accepted = hreadyout[0];
            if (accepted && data_valid && !data_write) begin
                check_reads(data_edge, hrdata[0], hrdata[1], hrdata[2]);
            end
            step_fab();

            // the address phase becomes the data phase
            if (accepted) begin
                data_valid = address_valid;
                data_write = address_write;
                data_edge = fab_edges;
                if (address_valid && address_write) begin
                    hwdata = address_data;
                end
            end
        end
        bus_idle();
    endtask

    // one gpu reset during back-to-back reads in an active frame
    task automatic reset_during_reads_trial(input int variant, input int point, output logic [3:0] failing);
        real         delay;
        realtime     fall_time;
        logic [31:0] expected_status;
        int          cycles;
        logic        start_queued;
        string       name;

        delay = COMMAND_AHEAD + (point + 0.3) * PUBLISH_SPAN / POINTS;
        errors = 0;
        power_up();
        lockstep_errors = 0;
        program_registers();
        start_frame();

        // count primitives, move the heap and raise the stop of the variant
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
        heap_stop = variant == 1;
        clip_stop = variant == 2;
        expected_status = (32'(1) << ACTIVE) | (32'(heap_stop) << HEAP_STOP) | (32'(clip_stop) << CLIP_STOP);
        repeat (40) step_fab();
        expect_register(STATUS, expected_status, "STATUS before the reset");
        expect_register(PRIM_COUNT, 32'd5, "PRIM_COUNT before the reset");
        expect_register(HEAP_NEXT, 32'h12_3456, "HEAP_NEXT before the reset");

        pin_fallen = 1'b0;
        pin_risen = 1'b0;
        fall_edge = 0;
        rise_edge = 0;
        new_frame_seen = 1'b0;
        command_idle_seen = 1'b0;
        status_errors = 0;
        count_errors = 0;
        heap_errors = 0;
        frame_errors = 0;
        write_queued = 1'b0;
        stream_run = 1'b1;

        fork
            read_stream();
            begin
                // Time the pin from a publish request. The START written
                // ahead of it is ignored by the active frame, but its
                // handshake is still open when the pin falls.
                @(posedge publish_request[0]);
                if (variant == 3) begin
                    #(delay - COMMAND_AHEAD);
                    queue_write(CTRL, START);
                    #(COMMAND_AHEAD);
                end else begin
                    #(delay);
                end

                // Drop the datapath outputs with the pin, as the datapath's
                // own reset would, so nothing can rise again after the release.
                fall_time = $realtime;
                gpu_rst_n = 1'b0;
                datapath_idle();
                fall_edge = fab_edges;
                pin_fallen = 1'b1;

                // START written during the reset runs at the release
                #(GPU_RESET_LENGTH / 2);
                if (variant != 3) begin
                    queue_write(CTRL, START);
                end
                #(GPU_RESET_LENGTH / 2);
                gpu_rst_n = 1'b1;
                rise_edge = fab_edges;
                pin_risen = 1'b1;

                // Read on until the new frame shows. Write START once the
                // channel is idle in case the START in flight was not repeated,
                // which is harmless if it was, as the frame then ignores it.
                cycles = 0;
                start_queued = variant != 3;
                while (!new_frame_seen && cycles < 100) begin
                    if (!start_queued && command_idle_seen) begin
                        queue_write(CTRL, START);
                        start_queued = 1'b1;
                    end
                    step_fab();
                    cycles = cycles + 1;
                end
                stream_run = 1'b0;
            end
        join

        if (!new_frame_seen) begin
            $display("  error: no read showed the new frame's ACTIVE after the release");
            frame_errors = frame_errors + 1;
        end

        errors = errors + lockstep_errors;
        name = $sformatf("%s, pin low %0.2f ns after a publish request, at %0.3f ns", frame_name(variant), delay, fall_time);
        report({"STATUS reads, ", name}, errors + status_errors, failing[0]);
        report({"PRIM_COUNT reads, ", name}, errors + count_errors, failing[1]);
        report({"HEAP_NEXT reads, ", name}, errors + heap_errors, failing[2]);
        report({"STATUS after the release, ", name}, errors + frame_errors, failing[3]);
    endtask

    logic       failing;
    logic [3:0] failing_reads;
    int         snapshots;
    realtime    first_snapshot_time;
    realtime    snapshot_period;
    int         alone_failures [VARIANTS];
    int         read_failures [VARIANTS][4];

    initial begin
        passed = 0;
        failed = 0;
        errors = 0;
        lockstep_errors = 0;

        // publish period, which the sweeps must cover
        $display("status reset: publish period");
        power_up();
        snapshots = 0;
        repeat (200) begin
            @(posedge publish_request[0]);
            snapshots = snapshots + 1;
            if (snapshots == 1) begin
                first_snapshot_time = $realtime;
            end
        end
        snapshot_period = ($realtime - first_snapshot_time) / (snapshots - 1);
        $display("  one publish request every %0.2f ns", snapshot_period);
        check(snapshot_period <= PUBLISH_SPAN, "publish period longer than the sweep");
        report("publish period", errors + lockstep_errors, failing);

        // gpu reset alone sets no IRQ_STATUS bit
        for (int variant = 0; variant < VARIANTS; variant++) begin
            $display("status reset: gpu reset alone %s, %0d reset points", event_name(variant), POINTS);
            alone_failures[variant] = 0;
            for (int point = 0; point < POINTS; point++) begin
                reset_alone_trial(variant, point, failing);
                alone_failures[variant] = alone_failures[variant] + int'(failing);
            end
        end

        // reads during a gpu reset show no old copy
        for (int variant = 0; variant < VARIANTS; variant++) begin
            $display("status reset: back-to-back reads, gpu reset in a %s, %0d reset points", frame_name(variant), POINTS);
            for (int kind = 0; kind < 4; kind++) begin
                read_failures[variant][kind] = 0;
            end
            for (int point = 0; point < POINTS; point++) begin
                reset_during_reads_trial(variant, point, failing_reads);
                for (int kind = 0; kind < 4; kind++) begin
                    read_failures[variant][kind] = read_failures[variant][kind] + int'(failing_reads[kind]);
                end
            end
        end

        // failing reset points
        $display("status reset: failing reset points of %0d", POINTS);
        for (int variant = 0; variant < VARIANTS; variant++) begin
            $display("  reset alone %s: %0d", event_name(variant), alone_failures[variant]);
        end
        for (int variant = 0; variant < VARIANTS; variant++) begin
            $display("  %s: STATUS %0d, PRIM_COUNT %0d, HEAP_NEXT %0d, after the release %0d", frame_name(variant),
                     read_failures[variant][0], read_failures[variant][1], read_failures[variant][2], read_failures[variant][3]);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
