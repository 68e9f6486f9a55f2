// Marjoram-TBN top-level testbench

module tbn_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // register map
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
    localparam logic [11:0] REG_VP_SCALE_X = 12'h014;
    localparam logic [11:0] REG_VP_SCALE_Y = 12'h018;
    localparam logic [11:0] REG_VP_OFFSET_X = 12'h01C;
    localparam logic [11:0] REG_VP_OFFSET_Y = 12'h020;
    localparam logic [11:0] REG_GB_X = 12'h024;
    localparam logic [11:0] REG_GB_Y = 12'h028;
    localparam logic [11:0] REG_NEAR_W = 12'h02C;
    localparam logic [11:0] REG_GRID = 12'h030;
    localparam logic [11:0] REG_CULL = 12'h034;
    localparam logic [11:0] REG_BLOCK_ENTRIES = 12'h038;
    localparam logic [11:0] REG_LIST_BASE = 12'h03C;
    localparam logic [11:0] REG_HEAP_LIMIT = 12'h040;
    localparam logic [11:0] REG_CLIP_BASE = 12'h044;
    localparam logic [11:0] REG_CLIP_LIMIT = 12'h048;
    localparam logic [11:0] REG_PRIM_COUNT = 12'h04C;
    localparam logic [11:0] REG_CLIP_COUNT = 12'h054;
    localparam logic [11:0] REG_HEAP_NEXT = 12'h06C;

    localparam logic [31:0] ID_VALUE = 32'h5442_4E01;

    // commands, status and interrupt bits
    localparam logic [31:0] CMD_START = 32'h1;
    localparam logic [31:0] CMD_FLUSH = 32'h2;
    localparam logic [31:0] CMD_RESUME = 32'h4;

    localparam int ST_ACTIVE = 0;
    localparam int ST_DONE = 1;
    localparam int ST_HEAP_STOP = 2;
    localparam int ST_CLIP_STOP = 3;
    localparam int ST_SATURATED = 4;
    localparam int ST_GPU_RESET = 5;
    localparam int ST_COMMAND_BUSY = 6;

    localparam logic [31:0] IRQ_DONE = 32'h1;
    localparam logic [31:0] IRQ_HEAP_STOP = 32'h2;
    localparam logic [31:0] IRQ_CLIP_STOP = 32'h4;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_BUSY = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    // The frame service is the only bus user that runs beside the test sequence, so callers name their
    // side instead of taking process::self(). Verilator loses process handles in split C++ functions.
    localparam int BUS_FREE = 0;
    localparam int BUS_TEST = 1;
    localparam int BUS_SERVICE = 2;

    localparam int LW_CREDITS = 8;
    localparam int GPU_RESET_CYCLES = 16;
    localparam int FAB_RESET_CYCLES = 8;

    // A triangle sent alone waits for this many cycles without a list write after the previous one.
    localparam int QUIET_CYCLES = 100;

    // A frame fails when no transfer, list write or stop has happened for this many cycles.
    localparam longint STALL_CYCLES = 20000;

    // Inputs change this long after a clock edge. The simulator runs bench processes woken by an edge
    // before the design's flops, so a change at the edge itself would be taken at that edge. Drivers wait
    // and then assign, because an intra-assignment delay also holds up the process that issues it.
    localparam real DRIVE_DELAY = 0.1;

    // Status copies are refreshed about every 20 ns, so polling waits this long for a fresh one.
    localparam real SNAPSHOT_SETTLE_NS = 120.0;

    // ports of the design
    logic         vtx_valid = 1'b0;
    logic         vtx_ready;
    logic [7:0]   vtx_slot = '0;
    logic [127:0] vtx_pos = '0;
    logic         vtx_last = 1'b0;
    logic         prim_valid = 1'b0;
    logic         prim_ready;
    logic [23:0]  prim_id = '0;
    logic [7:0]   prim_slot0 = '0;
    logic [7:0]   prim_slot1 = '0;
    logic [7:0]   prim_slot2 = '0;
    logic         prim_last = 1'b0;
    logic         lw_credit = 1'b0;
    logic         lw_valid;
    logic [31:0]  lw_addr;
    logic [63:0]  lw_data;
    logic [7:0]   lw_strb;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = HTRANS_IDLE;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic         irq;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         gpu_clk = 1'b0;
    logic         gpu_rst_n = 1'b1;
    logic         fab_clk = 1'b0;
    logic         fab_rst_n = 1'b1;

    // The register port is the only slave, so its own ready closes the bus.
    assign ahb_hready = ahb_hreadyout;

    tbn_top dut (.*);

    // run options
    string test_name = "workload";
    string cases_dir = "tests/cases";
    string small_case = "latency_small";
    int seed = 1;
    real gpu_period = 1.25;
    real fab_period = 2.5;
    real fab_phase = 0.37;
    real watchdog_us = 400.0;

    // A netlist has no LANES parameter to read, so the lane count comes from TBN_LANES, 2 unless the build
    // defines it. A build on the RTL can define TBN_RTL to compare it with the parameter of tbn_top.
`ifndef TBN_LANES
`define TBN_LANES 2
`endif
    int lanes = `TBN_LANES;

    // bench state
    int error_count = 0;
    bit checks_enabled = 1'b0;
    longint gpu_cycle = 0;
    longint fab_cycle = 0;

    // ------------------------------------------------------------------
    // reporting

    function automatic void note(string message);
        $display("[%9.1f ns] %s", $realtime, message);
    endfunction

    function automatic void error(string message);
        error_count++;
        $display("[%9.1f ns] ERROR (gpu cycle %0d) %s", $realtime, gpu_cycle, message);
        if (error_count >= 40) begin
            $display("too many errors, stopping");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic void fatal(string message);
        error_count++;
        $display("[%9.1f ns] ERROR (gpu cycle %0d) %s", $realtime, gpu_cycle, message);
        $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void figure(string name, real value);
        $display("FIGURE %s %0.3f", name, value);
    endfunction

    function automatic void figure_integer(string name, longint value);
        $display("FIGURE %s %0d", name, value);
    endfunction

    function automatic string register_name(logic [11:0] offset);
        case (offset)
            12'h000: return "ID";
            12'h004: return "CTRL";
            12'h008: return "STATUS";
            12'h00C: return "IRQ_ENABLE";
            12'h010: return "IRQ_STATUS";
            12'h014: return "VP_SCALE_X";
            12'h018: return "VP_SCALE_Y";
            12'h01C: return "VP_OFFSET_X";
            12'h020: return "VP_OFFSET_Y";
            12'h024: return "GB_X";
            12'h028: return "GB_Y";
            12'h02C: return "NEAR_W";
            12'h030: return "GRID";
            12'h034: return "CULL";
            12'h038: return "BLOCK_ENTRIES";
            12'h03C: return "LIST_BASE";
            12'h040: return "HEAP_LIMIT";
            12'h044: return "CLIP_BASE";
            12'h048: return "CLIP_LIMIT";
            12'h04C: return "PRIM_COUNT";
            12'h050: return "TRI_COUNT";
            12'h054: return "CLIP_COUNT";
            12'h058: return "REJECT_COUNT";
            12'h05C: return "NONFINITE_COUNT";
            12'h060: return "DROP_COUNT";
            12'h064: return "CULL_COUNT";
            12'h068: return "ENTRY_COUNT";
            12'h06C: return "HEAP_NEXT";
            default: return $sformatf("offset %03h", offset);
        endcase
    endfunction

    // Bits outside the listed fields of a register are taken to read as zero.
    function automatic logic [31:0] writable_bits(logic [11:0] offset);
        case (offset)
            REG_IRQ_ENABLE: return 32'h0000_0007;
            REG_VP_SCALE_X, REG_VP_SCALE_Y, REG_VP_OFFSET_X, REG_VP_OFFSET_Y: return 32'hFFFF_FFFF;
            REG_GB_X, REG_GB_Y, REG_NEAR_W: return 32'hFFFF_FFFF;
            REG_GRID: return 32'h0003_3F3F;
            REG_CULL: return 32'h0000_0003;
            REG_BLOCK_ENTRIES: return 32'h0000_007E;
            REG_LIST_BASE: return 32'hFFFF_FFF8;
            REG_HEAP_LIMIT: return 32'h03FF_FFFF;
            REG_CLIP_BASE: return 32'hFFFF_FF00;
            REG_CLIP_LIMIT: return 32'h00FF_FFFF;
            default: return 32'h0000_0000;
        endcase
    endfunction

    function automatic bit is_shadow(logic [11:0] offset);
        return offset >= REG_VP_SCALE_X && offset <= REG_CLIP_LIMIT;
    endfunction

    // ------------------------------------------------------------------
    // clocks and cycle counts

    // start once the run options are read
    bit clocks_running = 1'b0;

    initial begin
        wait (clocks_running);
        forever begin
            #(gpu_period / 2.0);
            gpu_clk = !gpu_clk;
        end
    end

    initial begin
        wait (clocks_running);
        #(fab_phase);
        forever begin
            fab_clk = !fab_clk;
            #(fab_period / 2.0);
        end
    end

    // watchdog
    initial begin
        wait (clocks_running);
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    end

    always @(posedge gpu_clk) gpu_cycle <= gpu_cycle + 1;
    always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;

    // ------------------------------------------------------------------
    // test case data

    typedef struct {
        logic [7:0]   slot;
        logic [127:0] position;
        logic         last;
    } vertex_record_t;

    typedef struct {
        logic [23:0] id;
        logic [7:0]  slot0;
        logic [7:0]  slot1;
        logic [7:0]  slot2;
        logic        last;
    } prim_record_t;

    typedef struct {
        logic [11:0] offset;
        logic [31:0] value;
    } register_write_t;

    string case_name = "";
    register_write_t case_config [$];
    vertex_record_t case_vertices [$];
    prim_record_t case_prims [$];
    logic [31:0] case_heap_limits [$];
    logic [31:0] case_clip_limits [$];
    logic [31:0] expected_heap_stop_next [$];
    logic [31:0] expected_clip_stop_count [$];
    logic [31:0] expected_memory [logic [31:0]];
    logic [31:0] expected_counter [string];
    logic [31:0] case_info [string];
    bit expected_entry_id [logic [23:0]];

    function automatic int open_case_file(string name, string file);
        string path = {cases_dir, "/", name, "/", file};
        int descriptor = $fopen(path, "r");
        if (descriptor == 0) fatal($sformatf("cannot open %s", path));
        return descriptor;
    endfunction

    function automatic bit record_line(string line);
        for (int index = 0; index < line.len(); index++) begin
            byte character = line.getc(index);
            if (character == "#") return 1'b0;
            if (character != " " && character != "\t" && character != "\n" && character != "\r") return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void load_case_body(string name);
        int descriptor;
        string line;
        string key;
        logic [31:0] fields [6];
        int count;

        case_name = name;
        case_config.delete();
        case_vertices.delete();
        case_prims.delete();
        case_heap_limits.delete();
        case_clip_limits.delete();
        expected_heap_stop_next.delete();
        expected_clip_stop_count.delete();
        expected_memory.delete();
        expected_counter.delete();
        case_info.delete();

        // read register writes
        descriptor = open_case_file(name, "config.txt");
        while ($fgets(line, descriptor) > 0) begin
            if (!record_line(line)) continue;
            count = $sscanf(line, "%h %h", fields[0], fields[1]);
            if (count != 2) fatal($sformatf("%s/config.txt: bad line '%s'", name, line));
            case_config.push_back('{fields[0][11:0], fields[1]});
        end
        $fclose(descriptor);

        // read vertices
        descriptor = open_case_file(name, "vertices.txt");
        while ($fgets(line, descriptor) > 0) begin
            if (!record_line(line)) continue;
            count = $sscanf(line, "%h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]);
            if (count != 6) fatal($sformatf("%s/vertices.txt: bad line '%s'", name, line));
            case_vertices.push_back('{fields[0][7:0], {fields[4], fields[3], fields[2], fields[1]}, fields[5][0]});
        end
        $fclose(descriptor);

        // read primitives
        descriptor = open_case_file(name, "prims.txt");
        while ($fgets(line, descriptor) > 0) begin
            if (!record_line(line)) continue;
            count = $sscanf(line, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]);
            if (count != 5) fatal($sformatf("%s/prims.txt: bad line '%s'", name, line));
            case_prims.push_back('{fields[0][23:0], fields[1][7:0], fields[2][7:0], fields[3][7:0], fields[4][0]});
        end
        $fclose(descriptor);

        // read limits
        descriptor = open_case_file(name, "limits.txt");
        while ($fgets(line, descriptor) > 0) begin
            if (!record_line(line)) continue;
            count = $sscanf(line, "%s %h", key, fields[0]);
            if (count != 2) fatal($sformatf("%s/limits.txt: bad line '%s'", name, line));
            if (key == "heap") case_heap_limits.push_back(fields[0]);
            else if (key == "clip") case_clip_limits.push_back(fields[0]);
            else fatal($sformatf("%s/limits.txt: unknown kind '%s'", name, key));
        end
        $fclose(descriptor);

        // read expected memory
        descriptor = open_case_file(name, "expected_memory.txt");
        while ($fgets(line, descriptor) > 0) begin
            if (!record_line(line)) continue;
            count = $sscanf(line, "%h %h", fields[0], fields[1]);
            if (count != 2) fatal($sformatf("%s/expected_memory.txt: bad line '%s'", name, line));
            expected_memory[fields[0]] = fields[1];
        end
        $fclose(descriptor);

        // read HEAP_NEXT and CLIP_COUNT at each stop
        descriptor = open_case_file(name, "expected_stops.txt");
        while ($fgets(line, descriptor) > 0) begin
            if (!record_line(line)) continue;
            count = $sscanf(line, "%s %h", key, fields[0]);
            if (count != 2) fatal($sformatf("%s/expected_stops.txt: bad line '%s'", name, line));
            if (key == "heap") expected_heap_stop_next.push_back(fields[0]);
            else if (key == "clip") expected_clip_stop_count.push_back(fields[0]);
            else fatal($sformatf("%s/expected_stops.txt: unknown kind '%s'", name, key));
        end
        $fclose(descriptor);

        // read expected counters and figures
        descriptor = open_case_file(name, "expected_counters.txt");
        while ($fgets(line, descriptor) > 0) begin
            if (!record_line(line)) continue;
            count = $sscanf(line, "%s %h", key, fields[0]);
            if (count != 2) fatal($sformatf("%s/expected_counters.txt: bad line '%s'", name, line));
            expected_counter[key] = fields[0];
        end
        $fclose(descriptor);

        descriptor = open_case_file(name, "info.txt");
        while ($fgets(line, descriptor) > 0) begin
            if (!record_line(line)) continue;
            count = $sscanf(line, "%s %h", key, fields[0]);
            if (count != 2) fatal($sformatf("%s/info.txt: bad line '%s'", name, line));
            case_info[key] = fields[0];
        end
        $fclose(descriptor);

        if (case_info.exists("primitives") && case_info["primitives"] != case_prims.size())
            fatal($sformatf("%s: info.txt gives %0d primitives, prims.txt holds %0d", name, case_info["primitives"], case_prims.size()));

        // The stop counts and limits of a case hold only for the lanes it was written for.
        if (!case_info.exists("lanes")) fatal($sformatf("%s/info.txt has no 'lanes'", name));
        if (case_info["lanes"] != lanes)
            error($sformatf("%s was written for %0d lanes, the design has %0d", name, case_info["lanes"], lanes));

        // note the primitives that own a triangle entry, outside the clip records
        begin
            logic [31:0] clip_base = 32'h0;
            longint record_bytes = expected_counter.exists("CLIP_COUNT") ? 256 * longint'(expected_counter["CLIP_COUNT"]) : 0;
            foreach (case_config[index])
                if (case_config[index].offset == REG_CLIP_BASE) clip_base = case_config[index].value & 32'hFFFF_FF00;
            expected_entry_id.delete();
            foreach (expected_memory[address]) begin
                if (longint'(address) >= longint'(clip_base) && longint'(address) < longint'(clip_base) + record_bytes) continue;
                if (expected_memory[address][31:30] == 2'b01) expected_entry_id[expected_memory[address][23:0]] = 1'b1;
            end
        end
        note($sformatf("case %s: %0d register writes, %0d vertices, %0d primitives, %0d places, %0d heap and %0d clip limits",
                       name, case_config.size(), case_vertices.size(), case_prims.size(), expected_memory.num(),
                       case_heap_limits.size(), case_clip_limits.size()));
    endfunction

    // The simulator inlines every task at each call, so the long routines below run in processes of their
    // own and their callers only hand over the arguments.
    string load_request_name = "";
    bit load_request = 1'b0;

    task automatic load_case(string name);
        load_request_name = name;
        load_request = 1'b1;
        wait (!load_request);
    endtask

    initial begin
        forever begin
            wait (load_request);
            load_case_body(load_request_name);
            load_request = 1'b0;
        end
    end

    function automatic logic [31:0] info_value(string key);
        if (!case_info.exists(key)) fatal($sformatf("%s/info.txt has no '%s'", case_name, key));
        return case_info[key];
    endfunction

    // Entry index of a pair's first word, at place s = (px XOR ty) mod 4 of its first block. Pairs are
    // numbered in rows of pairs_per_row.
    function automatic int first_list_index(int pair, int pairs_per_row, int block_entries);
        int place = ((pair % pairs_per_row) ^ (pair / pairs_per_row)) % 4;
        return pair * 2 * block_entries + 2 * place;
    endfunction

    // Build an empty frame of the bench's own, whose only writes are the end entries.
    function automatic void make_empty_case(string name, int width, int height, int block_entries, logic [31:0] list_base);
        int pairs = (width + 1) / 2 * height;
        int first_heap_index = pairs * 2 * block_entries;

        case_name = name;
        case_config.delete();
        case_vertices.delete();
        case_prims.delete();
        case_heap_limits.delete();
        case_clip_limits.delete();
        expected_heap_stop_next.delete();
        expected_clip_stop_count.delete();
        expected_memory.delete();
        expected_counter.delete();
        case_info.delete();

        case_config.push_back('{REG_VP_SCALE_X, 32'h4300_0000});
        case_config.push_back('{REG_VP_SCALE_Y, 32'hC300_0000});
        case_config.push_back('{REG_VP_OFFSET_X, 32'h4300_0000});
        case_config.push_back('{REG_VP_OFFSET_Y, 32'h4300_0000});
        case_config.push_back('{REG_GB_X, 32'h4000_0000});
        case_config.push_back('{REG_GB_Y, 32'h4000_0000});
        case_config.push_back('{REG_NEAR_W, 32'h3F80_0000});
        case_config.push_back('{REG_GRID, {14'd0, 2'd0, 2'd0, 6'(height - 1), 2'd0, 6'(width - 1)}});
        case_config.push_back('{REG_CULL, 32'h0});
        case_config.push_back('{REG_BLOCK_ENTRIES, 32'(block_entries)});
        case_config.push_back('{REG_LIST_BASE, list_base});
        case_config.push_back('{REG_HEAP_LIMIT, 32'h03FF_FFFF});
        case_config.push_back('{REG_CLIP_BASE, 32'h0040_0000});
        case_config.push_back('{REG_CLIP_LIMIT, 32'h00FF_FFFF});

        // an end word at place s of every pair's first block
        for (int pair = 0; pair < pairs; pair++) begin
            int first = first_list_index(pair, (width + 1) / 2, block_entries);
            expected_memory[list_base + 32'(4 * first)] = 32'h0;
            expected_memory[list_base + 32'(4 * first + 4)] = 32'h0;
        end

        foreach (counter_names[index]) expected_counter[counter_names[index]] = 32'h0;
        expected_counter["HEAP_NEXT"] = 32'(first_heap_index);
        expected_counter["SATURATED"] = 32'h0;
        expected_counter["HEAP_STOPS"] = 32'h0;
        expected_counter["CLIP_STOPS"] = 32'h0;
        case_info["primitives"] = 32'h0;
        expected_entry_id.delete();
    endfunction

    string counter_names [8] = '{"PRIM_COUNT", "TRI_COUNT", "CLIP_COUNT", "REJECT_COUNT",
                                 "NONFINITE_COUNT", "DROP_COUNT", "CULL_COUNT", "ENTRY_COUNT"};

    // ------------------------------------------------------------------
    // L2 side of the list-write port

    logic [31:0] memory [logic [31:0]];
    bit writes_allowed = 1'b0;
    int block_credits = LW_CREDITS;
    longint credit_due [$];
    int credit_delay_max = 0;

    // configuration committed by the last START, for sorting writes
    logic [31:0] frame_clip_base = '0;
    longint frame_record_bytes = 0;

    // measurements of the current frame
    longint write_count = 0;
    longint entry_count = 0;
    longint record_count = 0;
    longint entry_write_count = 0;
    longint first_entry_cycle = -1;
    longint last_entry_cycle = -1;
    longint last_write_cycle = -1;
    longint first_entry_of_id [logic [23:0]];
    longint place_write [logic [31:0]];
    longint credit_empty_cycles = 0;

    function automatic void clear_frame_state();
        memory.delete();
        write_count = 0;
        entry_count = 0;
        record_count = 0;
        entry_write_count = 0;
        first_entry_cycle = -1;
        last_entry_cycle = -1;
        last_write_cycle = -1;
        first_entry_of_id.delete();
        place_write.delete();
        credit_empty_cycles = 0;
        prim_transfer_cycle.delete();
        prim_transfer_time.delete();
    endfunction

    function automatic void store_place(logic [31:0] address, logic [31:0] value);
        memory[address] = value;
        place_write[address] = write_count;

        // sort the place into record or list
        if (frame_record_bytes > 0 && address >= frame_clip_base && longint'(address) < longint'(frame_clip_base) + frame_record_bytes) begin
            record_count++;
            return;
        end
        if (value[31:30] == 2'b01 || value[31:30] == 2'b10) begin
            entry_count++;
            if (first_entry_cycle < 0) first_entry_cycle = gpu_cycle;
            last_entry_cycle = gpu_cycle;
            if (value[31:30] == 2'b01 && !first_entry_of_id.exists(value[23:0])) first_entry_of_id[value[23:0]] = gpu_cycle;
        end
    endfunction

    function automatic void take_write();
        write_count++;
        last_write_cycle = gpu_cycle;
        if (!writes_allowed)
            error($sformatf("list write outside a frame: address %08h data %016h strobes %02h", lw_addr, lw_data, lw_strb));
        if (block_credits <= 0)
            error($sformatf("list write without a credit: address %08h data %016h", lw_addr, lw_data));
        if (lw_addr[2:0] != 3'b000)
            error($sformatf("misaligned list write: address %08h", lw_addr));
        if (lw_strb != 8'hFF)
            error($sformatf("list write with strobes %02h at address %08h, every write must be a full word", lw_strb, lw_addr));
        begin
            longint entries_before = entry_count;
            if (lw_strb[3:0] == 4'hF) store_place({lw_addr[31:3], 3'b000}, lw_data[31:0]);
            if (lw_strb[7:4] == 4'hF) store_place({lw_addr[31:3], 3'b100}, lw_data[63:32]);
            if (entry_count > entries_before) entry_write_count++;
        end
        credit_due.push_back(gpu_cycle + 1 + credit_delay());
    endfunction

    // Return most credits soon and some late, so that the block also runs out of them.
    function automatic longint credit_delay();
        int draw = $urandom_range(99, 0);
        if (credit_delay_max == 0 || draw < 50) return 0;
        if (draw < 90) return longint'($urandom_range(credit_delay_max / 4 + 1, 1));
        return longint'($urandom_range(credit_delay_max, credit_delay_max / 2));
    endfunction

    always @(posedge gpu_clk) begin
        if (!gpu_rst_n) begin
            if (checks_enabled && (vtx_ready || prim_ready || lw_valid))
                error($sformatf("gpu_rst_n is low but vtx_ready %0b prim_ready %0b lw_valid %0b", vtx_ready, prim_ready, lw_valid));

            // reset the L2 side with the same pin
            block_credits = LW_CREDITS;
            credit_due.delete();
            credit_next = 1'b0;
        end else begin
            automatic bit send_credit = 1'b0;

            if (lw_valid) begin
                take_write();
                block_credits--;
            end
            if (lw_credit) block_credits++;
            if (block_credits == 0) credit_empty_cycles++;

            // return one due credit in the next cycle
            foreach (credit_due[index]) begin
                if (credit_due[index] <= gpu_cycle + 1) begin
                    credit_due.delete(index);
                    send_credit = 1'b1;
                    break;
                end
            end
            credit_next = send_credit;
        end
    end

    // drive the credit line after the edge
    bit credit_next = 1'b0;

    always @(posedge gpu_clk) begin
        #(DRIVE_DELAY);
        lw_credit = credit_next && gpu_rst_n;
    end

    // count transfers at the ports, apart from the drivers
    longint port_vertices = 0;
    longint port_prims = 0;

    always @(posedge gpu_clk) begin
        if (vtx_valid && vtx_ready) port_vertices++;
        if (prim_valid && prim_ready) port_prims++;
    end

    // drop the credit line as soon as the pin falls
    always @(negedge gpu_rst_n) lw_credit = 1'b0;

    // ------------------------------------------------------------------
    // fabric-side checks

    int fab_reset_edges = 0;
    bit irq_must_be_low = 1'b0;

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            fab_reset_edges++;

            // The register file resets at the first edge, so its answers are judged from the second.
            if (checks_enabled && fab_reset_edges >= 2) begin
                if (!ahb_hreadyout) error("wait state on the register port while fab_rst_n is low");
                if (ahb_hresp) error("ERROR response while fab_rst_n is low");
                if (irq) error("irq is high while fab_rst_n is low");
            end
        end else begin
            fab_reset_edges = 0;
            if (checks_enabled && ahb_hresp) error("ERROR response on the register port");
            if (checks_enabled && irq_must_be_low && irq) error("irq is high while IRQ_ENABLE is zero");
        end
    end

    // ------------------------------------------------------------------
    // AHB-Lite master

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        logic [1:0]  trans;
        logic [2:0]  size;
        bit          select;
    } bus_operation_t;

    bus_operation_t bus_operations [$];
    logic [31:0] bus_read_data [$];
    int bus_wait_states [$];
    int bus_holder = BUS_FREE;
    int bus_depth = 0;
    bit bus_allow_read_wait = 1'b0;

    // shadow values the bench expects, and the software's interrupt enables
    logic [31:0] shadow_model [logic [11:0]];
    logic [31:0] software_irq_enable = '0;

    // Hold the bus for a sequence of accesses; the holder may take it again.
    task automatic bus_acquire(int owner = BUS_TEST);
        if (bus_holder == owner) begin
            bus_depth++;
            return;
        end
        while (bus_holder != BUS_FREE) @(posedge fab_clk);
        bus_holder = owner;
        bus_depth = 1;
    endtask

    task automatic bus_release();
        bus_depth--;
        if (bus_depth == 0) bus_holder = BUS_FREE;
    endtask

    function automatic bus_operation_t read_operation(logic [11:0] address);
        return '{1'b0, address, 32'h0, HTRANS_NONSEQ, 3'b010, 1'b1};
    endfunction

    function automatic bus_operation_t write_operation(logic [11:0] address, logic [31:0] data);
        return '{1'b1, address, data, HTRANS_NONSEQ, 3'b010, 1'b1};
    endfunction

    task automatic drive_address(bus_operation_t operation);
        ahb_hsel = operation.select;
        ahb_haddr = operation.address;
        ahb_htrans = operation.trans;
        ahb_hwrite = operation.write;
        ahb_hsize = operation.size;
    endtask

    task automatic drive_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
    endtask

    // Hand the queued operations to the bus process and wait until they are done.
    task automatic bus_execute();
        bus_request = 1'b1;
        wait (!bus_request);
    endtask

    // Run queued operations back to back, each address phase in the data phase of the one before.
    // This is the only copy of the sequence, because the simulator inlines every task at each call.
    bit bus_request = 1'b0;

    initial begin
        forever begin
            int count;
            int issued;
            int pending;
            int stuck;

            wait (bus_request);
            count = bus_operations.size();
            issued = 0;
            pending = -1;
            stuck = 0;
            bus_read_data.delete();
            bus_wait_states.delete();
            repeat (count) begin
                bus_read_data.push_back('0);
                bus_wait_states.push_back(0);
            end

            #(DRIVE_DELAY);
            drive_address(bus_operations[0]);
            forever begin
                @(posedge fab_clk);
                if (ahb_hready) begin
                    stuck = 0;
                    if (pending >= 0) begin
                        bus_read_data[pending] = ahb_hrdata;
                        if (fab_rst_n) update_shadow_model(bus_operations[pending]);
                    end
                    if (issued < count) begin
                        pending = issued;
                        issued++;
                    end else begin
                        pending = -1;
                    end
                    #(DRIVE_DELAY);
                    if (pending >= 0) ahb_hwdata = bus_operations[pending].data;
                    if (issued < count) drive_address(bus_operations[issued]);
                    else drive_idle();
                    if (pending < 0) break;
                end else begin
                    if (pending >= 0) bus_wait_states[pending]++;
                    else bus_wait_states[issued]++;
                    stuck++;
                    if (stuck > 4000)
                        fatal($sformatf("register port held %s in wait states for 4000 cycles",
                                        register_name(bus_operations[pending >= 0 ? pending : issued].address)));
                end
            end

            // check that reads had no wait state
            foreach (bus_operations[index]) begin
                if (!bus_operations[index].write && bus_operations[index].select && bus_operations[index].trans[1]
                    && bus_wait_states[index] != 0 && !bus_allow_read_wait && fab_rst_n)
                    error($sformatf("read of %s took %0d wait states", register_name(bus_operations[index].address), bus_wait_states[index]));
            end
            bus_operations.delete();
            bus_request = 1'b0;
        end
    end

    function automatic void update_shadow_model(bus_operation_t operation);
        if (!operation.write || !operation.select || !operation.trans[1]) return;
        if (is_shadow(operation.address) || operation.address == REG_IRQ_ENABLE)
            shadow_model[operation.address] = operation.data & writable_bits(operation.address);
    endfunction

    task automatic bus_read(logic [11:0] address, output logic [31:0] data);
        bus_operations.push_back(read_operation(address));
        bus_execute();
        data = bus_read_data[0];
    endtask

    task automatic bus_write(logic [11:0] address, logic [31:0] data);
        bus_operations.push_back(write_operation(address, data));
        bus_execute();
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data, input int owner = BUS_TEST);
        bus_acquire(owner);
        bus_read(address, data);
        bus_release();
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data, int owner = BUS_TEST);
        bus_acquire(owner);
        bus_write(address, data);
        bus_release();
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string context_text);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            error($sformatf("%s: %s reads %08h, expected %08h", context_text, register_name(address), value, expected));
    endtask

    // Poll STATUS until the masked bits match.
    task automatic wait_status(logic [31:0] mask, logic [31:0] value, real timeout_ns, string what, output logic [31:0] status,
                               input int owner = BUS_TEST);
        real start = $realtime;
        forever begin
            reg_read(REG_STATUS, status, owner);
            if ((status & mask) == value) return;
            if ($realtime - start > timeout_ns) begin
                error($sformatf("timeout after %0.0f ns waiting for %s, STATUS %08h", timeout_ns, what, status));
                return;
            end
            repeat (4) @(posedge fab_clk);
        end
    endtask

    task automatic settle_snapshot();
        #(SNAPSHOT_SETTLE_NS);
    endtask

    // ------------------------------------------------------------------
    // vertex and primitive drivers

    bit feed_abort = 1'b0;
    bit vertex_feed_busy = 1'b0;
    bit prim_feed_busy = 1'b0;
    int vertices_sent = 0;
    longint first_vertex_cycle = 0;
    int prims_sent = 0;
    longint prim_transfer_cycle [$];
    real prim_transfer_time [$];

    typedef struct {
        int  gap_percent;
        int  gap_max;
        int  credit_delay;
        bit  use_irq;
        bit  isolated;
    } frame_options_t;

    function automatic frame_options_t plain_options();
        return '{0, 0, 0, 1'b1, 1'b0};
    endfunction

    task automatic feed_vertices_body(frame_options_t options);
        for (int index = vertices_sent; index < case_vertices.size(); index++) begin
            if (feed_abort) break;

            // leave a random gap
            if (options.gap_max > 0 && $urandom_range(99, 0) < options.gap_percent) begin
                #(DRIVE_DELAY);
                vtx_valid = 1'b0;
                repeat ($urandom_range(options.gap_max, 1)) @(posedge gpu_clk);
            end

            #(DRIVE_DELAY);
            vtx_valid = 1'b1;
            vtx_slot = case_vertices[index].slot;
            vtx_pos = case_vertices[index].position;
            vtx_last = case_vertices[index].last;
            do @(posedge gpu_clk); while (!vtx_ready && !feed_abort);
            if (feed_abort) break;
            if (vertices_sent == 0) first_vertex_cycle = gpu_cycle;
            vertices_sent++;
        end
        #(DRIVE_DELAY);
        vtx_valid = 1'b0;
    endtask

    // Send one primitive only after the one before has finished and every credit is back. A walk can go on
    // without writes after its last covered tile, so the bench also waits for the longest walk of the case
    // at one step a cycle, and a primitive without entries is waited for by that time alone.
    task automatic wait_until_isolated(int index);
        longint start = gpu_cycle;
        longint previous;
        longint walk_cycles;
        bit previous_writes;

        if (index == 0) begin
            while (vertex_feed_busy && gpu_cycle - start < 400 && !feed_abort) @(posedge gpu_clk);
            return;
        end
        previous = prim_transfer_cycle[index - 1];
        previous_writes = expected_entry_id.exists(case_prims[index - 1].id);
        walk_cycles = longint'(info_value("longest_walk")) + longint'(QUIET_CYCLES);
        forever begin
            @(posedge gpu_clk);
            if (feed_abort) return;
            if ((!previous_writes || last_write_cycle > previous) && gpu_cycle - last_write_cycle >= longint'(QUIET_CYCLES)
                && gpu_cycle - previous >= walk_cycles && block_credits == LW_CREDITS && credit_due.size() == 0) return;
            if (gpu_cycle - start > 4000 + 2 * walk_cycles) begin
                error($sformatf("%s: primitive %0d waited %0d cycles for the one before to finish", case_name, index, gpu_cycle - start));
                return;
            end
        end
    endtask

    task automatic feed_prims_body(frame_options_t options);
        for (int index = prims_sent; index < case_prims.size(); index++) begin
            if (feed_abort) break;
            if (options.isolated) begin
                #(DRIVE_DELAY);
                prim_valid = 1'b0;
                wait_until_isolated(index);
            end

            // leave a random gap
            if (options.gap_max > 0 && $urandom_range(99, 0) < options.gap_percent) begin
                #(DRIVE_DELAY);
                prim_valid = 1'b0;
                repeat ($urandom_range(options.gap_max, 1)) @(posedge gpu_clk);
            end

            #(DRIVE_DELAY);
            prim_valid = 1'b1;
            prim_id = case_prims[index].id;
            prim_slot0 = case_prims[index].slot0;
            prim_slot1 = case_prims[index].slot1;
            prim_slot2 = case_prims[index].slot2;
            prim_last = case_prims[index].last;
            do @(posedge gpu_clk); while (!prim_ready && !feed_abort);
            if (feed_abort) break;
            prim_transfer_cycle.push_back(gpu_cycle);
            prim_transfer_time.push_back($realtime);
            prims_sent++;
        end
        #(DRIVE_DELAY);
        prim_valid = 1'b0;
    endtask

    // Start a driver; it runs in its own process until its list is sent or the feed is aborted.
    frame_options_t vertex_feed_options;
    frame_options_t prim_feed_options;

    task automatic start_vertex_feed(frame_options_t options);
        vertex_feed_options = options;
        vertex_feed_busy = 1'b1;
    endtask

    task automatic start_prim_feed(frame_options_t options);
        prim_feed_options = options;
        prim_feed_busy = 1'b1;
    endtask

    initial begin
        forever begin
            wait (vertex_feed_busy);
            feed_vertices_body(vertex_feed_options);
            vertex_feed_busy = 1'b0;
        end
    end

    initial begin
        forever begin
            wait (prim_feed_busy);
            feed_prims_body(prim_feed_options);
            prim_feed_busy = 1'b0;
        end
    end

    task automatic start_feeders(frame_options_t options);
        feed_abort = 1'b0;
        start_vertex_feed(options);
        start_prim_feed(options);
    endtask

    task automatic stop_feeders();
        feed_abort = 1'b1;
        while (vertex_feed_busy || prim_feed_busy) @(posedge gpu_clk);
        feed_abort = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // frame sequence

    int heap_stops = 0;
    int clip_stops = 0;
    longint last_stop_cycle = -1;
    longint frame_start_cycle = 0;
    int heap_limit_index = 0;
    int clip_limit_index = 0;
    bit frame_abort = 1'b0;
    bit frame_done = 1'b0;
    logic [31:0] committed_config [logic [11:0]];

    task automatic program_config();
        foreach (case_config[index]) reg_write(case_config[index].offset, case_config[index].value);
    endtask

    // Note what START will copy, for the checks that depend on it.
    function automatic void commit_config();
        committed_config = shadow_model;
        frame_clip_base = shadow_model.exists(REG_CLIP_BASE) ? shadow_model[REG_CLIP_BASE] : 32'h0;
        frame_record_bytes = expected_counter.exists("CLIP_COUNT") ? 256 * longint'(expected_counter["CLIP_COUNT"]) : 0;
    endfunction

    task automatic set_interrupt_mode(bit use_irq, int owner = BUS_TEST);
        software_irq_enable = use_irq ? (IRQ_DONE | IRQ_HEAP_STOP | IRQ_CLIP_STOP) : 32'h0;
        irq_must_be_low = 1'b0;
        reg_write(REG_IRQ_ENABLE, software_irq_enable, owner);
        repeat (2) @(posedge fab_clk);
        irq_must_be_low = !use_irq;
    endtask

    // Program the case, start the frame and wait until STATUS shows it.
    task automatic frame_start_body(frame_options_t options);
        logic [31:0] status;

        reset_frame_state(options);
        vertices_sent = 0;
        prims_sent = 0;
        program_config();
        set_interrupt_mode(1'b0);
        reg_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_HEAP_STOP | IRQ_CLIP_STOP);
        commit_config();
        writes_allowed = 1'b1;
        reg_write(REG_CTRL, CMD_START);
        wait_status(32'h3, 32'h1, 2000.0, "ACTIVE after START", status);
    endtask

    // Program the next limits after a stop and resume, holding the bus so that no reset falls in between.
    task automatic handle_stops(bit heap, bit clip, bit use_irq);
        logic [31:0] status;
        logic [31:0] heap_next;

        bus_acquire(BUS_SERVICE);
        if (use_irq) reg_write(REG_IRQ_STATUS, (heap ? IRQ_HEAP_STOP : 32'h0) | (clip ? IRQ_CLIP_STOP : 32'h0), BUS_SERVICE);
        reg_read(REG_STATUS, status, BUS_SERVICE);
        if (heap && !status[ST_HEAP_STOP]) error($sformatf("HEAP_STOP was raised but STATUS reads %08h", status));
        if (clip && !status[ST_CLIP_STOP]) error($sformatf("CLIP_STOP was raised but STATUS reads %08h", status));

        if (heap) begin
            heap_stops++;
            reg_read(REG_HEAP_NEXT, heap_next, BUS_SERVICE);

            // The block stops before the step that could pass the limit, so HEAP_NEXT is the model's.
            if (heap_stops <= expected_heap_stop_next.size() && heap_next !== expected_heap_stop_next[heap_stops - 1])
                error($sformatf("HEAP_STOP %0d at HEAP_NEXT %08h, expected %08h", heap_stops, heap_next, expected_heap_stop_next[heap_stops - 1]));
            if (heap_limit_index >= case_heap_limits.size()) begin
                error($sformatf("HEAP_STOP %0d raised with no heap limit left in limits.txt (HEAP_NEXT %08h)", heap_stops, heap_next));
                frame_abort = 1'b1;
            end else begin
                note($sformatf("HEAP_STOP %0d at HEAP_NEXT %08h, HEAP_LIMIT now %08h", heap_stops, heap_next, case_heap_limits[heap_limit_index]));
                reg_write(REG_HEAP_LIMIT, case_heap_limits[heap_limit_index], BUS_SERVICE);
                heap_limit_index++;
            end
        end
        if (clip) begin
            logic [31:0] records;
            clip_stops++;
            reg_read(REG_CLIP_COUNT, records, BUS_SERVICE);
            if (clip_stops <= expected_clip_stop_count.size() && records !== expected_clip_stop_count[clip_stops - 1])
                error($sformatf("CLIP_STOP %0d with CLIP_COUNT %0d, expected %0d", clip_stops, records, expected_clip_stop_count[clip_stops - 1]));
            if (clip_limit_index >= case_clip_limits.size()) begin
                error($sformatf("CLIP_STOP %0d raised with no clip limit left in limits.txt", clip_stops));
                frame_abort = 1'b1;
            end else begin
                note($sformatf("CLIP_STOP %0d at CLIP_COUNT %0d, CLIP_LIMIT now %08h", clip_stops, records, case_clip_limits[clip_limit_index]));
                reg_write(REG_CLIP_LIMIT, case_clip_limits[clip_limit_index], BUS_SERVICE);
                clip_limit_index++;
            end
        end

        last_stop_cycle = gpu_cycle;
        if (!frame_abort) begin
            reg_write(REG_CTRL, CMD_RESUME, BUS_SERVICE);

            // A polled STATUS shows the old stop until the RESUME has been carried out and copied back.
            if (!use_irq) begin
                wait_status(32'h1 << ST_COMMAND_BUSY, 32'h0, 2000.0, "COMMAND_BUSY to clear after RESUME", status, BUS_SERVICE);
                settle_snapshot();
            end
        end
        bus_release();
    endtask

    // Serve the frame until DONE: stops, FLUSH once every primitive is in, and the final credit check.
    task automatic frame_service_body(frame_options_t options, longint budget_cycles);
        logic [31:0] value;
        logic [31:0] events;
        bit flushed = 1'b0;
        longint deadline = gpu_cycle + budget_cycles;

        set_interrupt_mode(options.use_irq, BUS_SERVICE);
        while (!frame_done && !frame_abort) begin
            longint progress = last_write_cycle;
            if (prim_transfer_cycle.size() > 0 && prim_transfer_cycle[$] > progress) progress = prim_transfer_cycle[$];
            if (last_stop_cycle > progress) progress = last_stop_cycle;
            if (frame_start_cycle > progress) progress = frame_start_cycle;

            if (gpu_cycle > deadline || gpu_cycle - progress > STALL_CYCLES) begin
                logic [31:0] count;
                reg_read(REG_STATUS, value, BUS_SERVICE);
                reg_read(REG_PRIM_COUNT, count, BUS_SERVICE);
                error($sformatf("frame %s stalled for %0d cycles or ran past %0d cycles: STATUS %08h, PRIM_COUNT %0d, %0d of %0d vertices and %0d of %0d primitives sent (%0d and %0d transfers since power-up), %0d writes, %0d credits held, flushed %0b",
                                case_name, gpu_cycle - progress, budget_cycles, value, count, vertices_sent, case_vertices.size(), prims_sent, case_prims.size(),
                                port_vertices, port_prims, write_count, block_credits, flushed));
                if (prims_sent < case_prims.size())
                    error($sformatf("frame %s: primitive %0d (ID %06h) offered and not taken, last primitive transfer at cycle %0d, last list write at cycle %0d",
                                    case_name, prims_sent, case_prims[prims_sent].id,
                                    prim_transfer_cycle.size() > 0 ? prim_transfer_cycle[$] : -1, last_write_cycle));
                frame_abort = 1'b1;
                break;
            end

            // collect events
            events = '0;
            if (options.use_irq) begin
                if (irq) begin
                    reg_read(REG_IRQ_STATUS, events, BUS_SERVICE);
                    if ((events & software_irq_enable) == 0) begin
                        repeat (3) @(posedge fab_clk);
                        if (irq) error($sformatf("irq is high but IRQ_STATUS reads %08h", events));
                    end
                end
            end else begin
                reg_read(REG_STATUS, value, BUS_SERVICE);
                events = {29'h0, value[ST_CLIP_STOP], value[ST_HEAP_STOP], value[ST_DONE]};
                if (value[ST_GPU_RESET]) error($sformatf("STATUS.GPU_RESET is set during frame %s", case_name));
            end
            if (frame_abort) break;

            if ((events & (IRQ_HEAP_STOP | IRQ_CLIP_STOP)) != 0) handle_stops(events[1], events[2], options.use_irq);

            if ((events & IRQ_DONE) != 0) begin
                if (!flushed) error("DONE before FLUSH");
                if (block_credits != LW_CREDITS)
                    error($sformatf("DONE while %0d credits are still out", LW_CREDITS - block_credits));
                frame_done = 1'b1;
                break;
            end

            // flush once every primitive is accepted and counted
            if (!flushed && !vertex_feed_busy && !prim_feed_busy && !frame_abort) begin
                reg_read(REG_PRIM_COUNT, value, BUS_SERVICE);
                if (value == prims_sent && !frame_abort) begin
                    note($sformatf("all %0d primitives accepted, FLUSH", prims_sent));
                    reg_write(REG_CTRL, CMD_FLUSH, BUS_SERVICE);
                    flushed = 1'b1;
                end
            end

            // wait for the next look
            for (int wait_cycle = 0; wait_cycle < 8; wait_cycle++) begin
                @(posedge fab_clk);
                if (options.use_irq && irq) break;
            end
        end
        if (frame_done) begin
            writes_allowed = 1'b0;
            note($sformatf("frame %s DONE, %0d writes, %0d entries, %0d record places", case_name, write_count, entry_count, record_count));
        end
    endtask

    // Clipped primitives take a few hundred cycles each, so the budget counts the clip records too. An
    // isolated primitive waits for the longest walk of the case and a quiet spell after it.
    function automatic longint frame_budget(bit isolated = 1'b0);
        longint records = expected_counter.exists("CLIP_COUNT") ? longint'(expected_counter["CLIP_COUNT"]) : 0;
        longint budget = 20000 + 16 * longint'(case_vertices.size() + case_prims.size()) + 4 * longint'(expected_memory.num())
                         + 4000 * longint'(case_heap_limits.size() + case_clip_limits.size()) + 2000 * records;
        if (isolated) budget += longint'(case_prims.size()) * (longint'(info_value("longest_walk")) + 4 * QUIET_CYCLES);

        // add the walk, one step a cycle, for cases whose boxes are large and sparsely covered
        if (case_info.exists("steps")) budget += longint'(case_info["steps"]);
        return budget;
    endfunction

    // Compare the memory image exactly.
    task automatic check_memory();
        int wrong = 0;
        int missing = 0;
        int extra = 0;

        foreach (expected_memory[address]) begin
            if (!memory.exists(address)) begin
                missing++;
                if (missing <= 8) error($sformatf("%s: place %08h never written, expected %08h", case_name, address, expected_memory[address]));
            end else if (memory[address] !== expected_memory[address]) begin
                wrong++;
                if (wrong <= 8) error($sformatf("%s: place %08h holds %08h, expected %08h", case_name, address, memory[address], expected_memory[address]));
            end
        end
        foreach (memory[address]) begin
            if (!expected_memory.exists(address)) begin
                extra++;
                if (extra <= 8) error($sformatf("%s: place %08h written with %08h, not in the expected image", case_name, address, memory[address]));
            end
        end
        if (wrong + missing + extra == 0)
            note($sformatf("%s: memory matches, %0d places", case_name, expected_memory.num()));
        else
            error($sformatf("%s: memory differs, %0d wrong, %0d missing, %0d extra of %0d places", case_name, wrong, missing, extra, expected_memory.num()));
    endtask

    // Compare every counter, SATURATED and the stop counts.
    task automatic check_counters();
        logic [31:0] value;
        logic [31:0] status;
        int wrong = 0;

        foreach (counter_names[index]) begin
            if (!expected_counter.exists(counter_names[index])) begin
                error($sformatf("%s: expected_counters.txt has no %s", case_name, counter_names[index]));
                continue;
            end
            reg_read(REG_PRIM_COUNT + 12'(4 * index), value);
            if (value !== expected_counter[counter_names[index]]) begin
                wrong++;
                error($sformatf("%s: %s reads %08h, expected %08h", case_name, counter_names[index], value, expected_counter[counter_names[index]]));
            end
        end

        reg_read(REG_HEAP_NEXT, value);
        check_counter("HEAP_NEXT", value, wrong);
        reg_read(REG_STATUS, status);
        check_counter("SATURATED", 32'(status[ST_SATURATED]), wrong);

        // After DONE only DONE and SATURATED may be set, COMMAND_BUSY aside.
        if (expected_counter.exists("SATURATED")) begin
            logic [31:0] expected_status = (32'h1 << ST_DONE) | (32'(expected_counter["SATURATED"] != 0) << ST_SATURATED);
            if ((status & ~(32'h1 << ST_COMMAND_BUSY)) !== expected_status) begin
                wrong++;
                error($sformatf("%s: STATUS reads %08h after DONE, expected %08h", case_name, status, expected_status));
            end
        end
        check_counter("HEAP_STOPS", 32'(heap_stops), wrong);
        check_counter("CLIP_STOPS", 32'(clip_stops), wrong);
        check_counter("ENTRY_COUNT", 32'(entry_count), wrong);
        if (wrong == 0) note($sformatf("%s: counters match", case_name));
    endtask

    function automatic void check_counter(string name, logic [31:0] value, inout int wrong);
        if (!expected_counter.exists(name)) begin
            error($sformatf("%s: expected_counters.txt has no %s", case_name, name));
            return;
        end
        if (value !== expected_counter[name]) begin
            wrong++;
            error($sformatf("%s: %s is %08h, expected %08h", case_name, name == "ENTRY_COUNT" ? "entries seen at the port" : name, value, expected_counter[name]));
        end
    endfunction

    // Follow each pair's list from place s of its first block through its links, and check that its words
    // left the port in list order, so in draw order with the end word last. Link words may leave at any time
    // and are not ordered.
    task automatic check_list_order();
        logic [31:0] grid = committed_config.exists(REG_GRID) ? committed_config[REG_GRID] : 32'h0;
        logic [31:0] list_base = committed_config.exists(REG_LIST_BASE) ? committed_config[REG_LIST_BASE] : 32'h0;
        int block_entries = committed_config.exists(REG_BLOCK_ENTRIES) ? int'(committed_config[REG_BLOCK_ENTRIES] & 32'h7E) : 0;
        int pairs_per_row = (int'(grid[5:0]) + 2) / 2;
        int pairs = pairs_per_row * (int'(grid[13:8]) + 1);
        int wrong = 0;
        int words = 0;

        if (block_entries < 8) begin
            error($sformatf("%s: BLOCK_ENTRIES %0d is below 8, list order not checked", case_name, block_entries));
            return;
        end
        for (int pair = 0; pair < pairs; pair++) begin
            longint index = longint'(first_list_index(pair, pairs_per_row, block_entries));
            longint previous_write = -1;
            bit ended = 1'b0;
            int wrong_before = wrong;
            for (int step = 0; step <= memory.num(); step++) begin
                logic [31:0] address = list_base + 32'(4 * index);
                logic [31:0] low;
                logic [31:0] high;
                if (!memory.exists(address) || !memory.exists(address + 32'h4)) begin
                    wrong++;
                    if (wrong <= 4) error($sformatf("%s: list of pair %0d reaches place %08h, which was never written", case_name, pair, address));
                    break;
                end
                low = memory[address];
                high = memory[address + 32'h4];

                // follow a link word without ordering it
                if (low[31:30] == 2'b11) begin
                    if (high[31:30] != 2'b11 || high[25:0] != low[25:0] + 26'd1) begin
                        wrong++;
                        if (wrong <= 4) error($sformatf("%s: pair %0d link word at %08h holds %08h %08h", case_name, pair, address, low, high));
                    end
                    index = longint'(low[25:0]);
                    continue;
                end

                if (place_write[address] <= previous_write) begin
                    wrong++;
                    if (wrong <= 4)
                        error($sformatf("%s: pair %0d word at %08h left as write %0d, not after the word ahead of it in its list (write %0d)",
                                        case_name, pair, address, place_write[address], previous_write));
                end
                previous_write = place_write[address];
                words++;
                if (low == 32'h0 || high == 32'h0) begin
                    if (low != high) begin
                        wrong++;
                        if (wrong <= 4) error($sformatf("%s: pair %0d word at %08h holds %08h %08h, half an end word", case_name, pair, address, low, high));
                    end
                    ended = 1'b1;
                    break;
                end
                index += 2;
            end
            if (!ended && wrong == wrong_before) begin
                wrong++;
                error($sformatf("%s: list of pair %0d has no end word", case_name, pair));
            end
        end
        if (wrong > 0) error($sformatf("%s: %0d faults in the order of %0d pair lists", case_name, wrong, pairs));
        else note($sformatf("%s: %0d words in %0d pair lists left in list order", case_name, words, pairs));
    endtask

    task automatic frame_check_body();
        if (!frame_done) begin
            error($sformatf("frame %s did not complete, memory and counters not compared", case_name));
            return;
        end
        check_memory();
        check_list_order();
        check_counters();
    endtask

    bit start_request = 1'b0;
    bit service_request = 1'b0;
    bit check_request = 1'b0;
    frame_options_t frame_request_options;
    longint service_budget = 0;

    task automatic frame_start(frame_options_t options);
        frame_request_options = options;
        start_request = 1'b1;
        wait (!start_request);
    endtask

    // A reset test starts the service, acts while it runs and then waits for it. A fork...join in its
    // place fails to compile once Verilator splits the long test process into several C++ functions.
    task automatic frame_service_start(frame_options_t options, longint budget_cycles);
        frame_request_options = options;
        service_budget = budget_cycles;
        service_request = 1'b1;
    endtask

    task automatic frame_service_wait();
        wait (!service_request);
    endtask

    task automatic frame_service(frame_options_t options, longint budget_cycles);
        frame_service_start(options, budget_cycles);
        frame_service_wait();
    endtask

    task automatic frame_check();
        check_request = 1'b1;
        wait (!check_request);
    endtask

    initial begin
        forever begin
            wait (start_request);
            frame_start_body(frame_request_options);
            start_request = 1'b0;
        end
    end

    initial begin
        forever begin
            wait (service_request);
            frame_service_body(frame_request_options, service_budget);
            service_request = 1'b0;
        end
    end

    initial begin
        forever begin
            wait (check_request);
            frame_check_body();
            check_request = 1'b0;
        end
    end

    task automatic run_case(string name, frame_options_t options);
        note($sformatf("--- frame %s", name));
        load_case(name);
        frame_start(options);
        start_feeders(options);
        frame_service(options, frame_budget(options.isolated));
        stop_feeders();
        frame_check();
    endtask

    // ------------------------------------------------------------------
    // resets

    real gpu_reset_fall_time = 0.0;
    longint gpu_release_cycle = 0;
    bit offer_vertex_at_release = 1'b0;
    bit gpu_probe_busy = 1'b0;

    // Assert gpu_rst_n for exactly the given number of gpu_clk edges, from the next edge or from now.
    task automatic gpu_reset_pulse_body(int cycles, real offset, bit align, bit probe_registers);
        if (align) @(posedge gpu_clk);
        #(offset * gpu_period);
        gpu_rst_n = 1'b0;
        gpu_reset_fall_time = $realtime;
        writes_allowed = 1'b0;

        // check that the ready outputs and lw_valid fall without waiting for an edge
        #0.01;
        if (vtx_ready || prim_ready || lw_valid)
            error($sformatf("after gpu_rst_n fell: vtx_ready %0b prim_ready %0b lw_valid %0b before the next edge", vtx_ready, prim_ready, lw_valid));

        // check GPU_RESET and a shadow write; the caller holds the bus
        if (probe_registers) gpu_probe_busy = 1'b1;

        #(gpu_reset_fall_time + cycles * gpu_period - $realtime);
        gpu_rst_n = 1'b1;
        gpu_release_cycle = gpu_cycle;

        // offer the first vertex of the loaded case in the first cycle after the release
        if (offer_vertex_at_release) begin
            offer_vertex_at_release = 1'b0;
            if (vertex_feed_busy || prim_feed_busy) error("the drivers of the previous frame are still running at the release");
            feed_abort = 1'b0;
            vertices_sent = 0;
            prims_sent = 0;
            start_vertex_feed(plain_options());
        end

        while (gpu_probe_busy) @(posedge fab_clk);
        note($sformatf("gpu_rst_n released after %0d cycles", cycles));
    endtask

    // The pulse runs in a process of its own, so that a caller can act during it.
    bit gpu_reset_request = 1'b0;
    int gpu_reset_cycles = 0;
    real gpu_reset_offset = 0.0;
    bit gpu_reset_align = 1'b0;
    bit gpu_reset_probe = 1'b0;

    task automatic gpu_reset_start(int cycles, real offset, bit align, bit probe_registers);
        gpu_reset_cycles = cycles;
        gpu_reset_offset = offset;
        gpu_reset_align = align;
        gpu_reset_probe = probe_registers;
        gpu_reset_request = 1'b1;
    endtask

    task automatic gpu_reset_wait();
        wait (!gpu_reset_request);
    endtask

    task automatic gpu_reset_pulse(int cycles, real offset, bit align, bit probe_registers);
        gpu_reset_start(cycles, offset, align, probe_registers);
        gpu_reset_wait();
    endtask

    initial begin
        forever begin
            wait (gpu_reset_request);
            gpu_reset_pulse_body(gpu_reset_cycles, gpu_reset_offset, gpu_reset_align, gpu_reset_probe);
            gpu_reset_request = 1'b0;
        end
    end

    initial begin
        forever begin
            wait (gpu_probe_busy);
            probe_during_gpu_reset();
            gpu_probe_busy = 1'b0;
        end
    end

    task automatic probe_during_gpu_reset();
        logic [31:0] probe_value = shadow_model.exists(REG_CLIP_LIMIT) ? shadow_model[REG_CLIP_LIMIT] ^ 32'h5 : 32'h5;

        repeat (3) @(posedge fab_clk);
        bus_operations.push_back(read_operation(REG_STATUS));
        bus_operations.push_back(write_operation(REG_CLIP_LIMIT, probe_value));
        bus_operations.push_back(read_operation(REG_CLIP_LIMIT));
        bus_execute();
        if (!gpu_rst_n) begin
            if (!bus_read_data[0][ST_GPU_RESET])
                error($sformatf("STATUS reads %08h three fab_clk cycles into gpu_rst_n, GPU_RESET clear", bus_read_data[0]));
            if (bus_read_data[2] !== probe_value)
                error($sformatf("CLIP_LIMIT written during gpu_rst_n reads %08h, expected %08h", bus_read_data[2], probe_value));
        end else begin
            error("register checks during gpu_rst_n did not finish before its release");
        end
    endtask

    // Check a reset state after fab_rst_n, ID in the first cycle after release, kept shadows and cleared enables.
    task automatic after_fab_release(bit restore_irq);
        logic [31:0] value;

        bus_allow_read_wait = 1'b1;
        bus_read(REG_ID, value);
        bus_allow_read_wait = 1'b0;
        if (value !== ID_VALUE) error($sformatf("ID read in the first cycle after fab_rst_n rose: %08h", value));
        note($sformatf("ID read in the first cycle after fab_rst_n rose took %0d wait states", bus_wait_states[0]));

        bus_read(REG_IRQ_ENABLE, value);
        if (value !== 32'h0) error($sformatf("IRQ_ENABLE reads %08h after fab_rst_n", value));
        shadow_model[REG_IRQ_ENABLE] = 32'h0;
        foreach (shadow_model[offset]) begin
            if (!is_shadow(offset)) continue;
            bus_read(offset, value);
            if (value !== shadow_model[offset])
                error($sformatf("%s reads %08h after fab_rst_n, kept value %08h", register_name(offset), value, shadow_model[offset]));
        end
        if (restore_irq && software_irq_enable != 0) bus_write(REG_IRQ_ENABLE, software_irq_enable);
    endtask

    // Assert fab_rst_n for exactly the given number of fab_clk edges; the caller holds the bus.
    task automatic fab_reset_pulse(int cycles, real offset, bit align, bit probe_registers, bit restore_irq);
        real fall_time;
        logic [11:0] probe_offset = REG_LIST_BASE;
        logic [31:0] kept = shadow_model.exists(REG_LIST_BASE) ? shadow_model[REG_LIST_BASE] : 32'h0;

        if (align) @(posedge fab_clk);
        #(offset * fab_period);
        fab_rst_n = 1'b0;
        fall_time = $realtime;
        irq_must_be_low = 1'b0;

        // reads return zero and writes are ignored
        if (probe_registers) begin
            bus_operations.push_back(read_operation(REG_ID));
            bus_operations.push_back(write_operation(probe_offset, ~kept));
            bus_operations.push_back(read_operation(probe_offset));
            bus_operations.push_back(read_operation(REG_STATUS));
            bus_operations.push_back(read_operation(REG_IRQ_ENABLE));
            bus_execute();
            foreach (bus_read_data[index]) begin
                if (index != 1 && bus_read_data[index] !== 32'h0)
                    error($sformatf("read %0d during fab_rst_n returned %08h", index, bus_read_data[index]));
                if (bus_wait_states[index] != 0 && index > 0)
                    error($sformatf("access %0d during fab_rst_n took %0d wait states", index, bus_wait_states[index]));
            end
        end

        if ($realtime > fall_time + cycles * fab_period) error("register checks during fab_rst_n did not finish before its release");
        else #(fall_time + cycles * fab_period - $realtime);
        fab_rst_n = 1'b1;
        after_fab_release(restore_irq);
        irq_must_be_low = (software_irq_enable == 0);
        note($sformatf("fab_rst_n released after %0d cycles", cycles));
    endtask

    // ------------------------------------------------------------------
    // tests

    task automatic test_workload();
        frame_options_t options = plain_options();
        real cycles;

        run_case("workload", options);
        if (prim_transfer_cycle.size() < 2) begin
            error("workload sent fewer than two primitives");
            return;
        end
        cycles = real'(prim_transfer_cycle[$] - prim_transfer_cycle[0]) / real'(prim_transfer_cycle.size() - 1);
        note($sformatf("workload: %0d primitives over %0d cycles", prim_transfer_cycle.size(), prim_transfer_cycle[$] - prim_transfer_cycle[0]));
        figure("tri_cycles", cycles);
        figure("workload_start_ns", prim_transfer_time[0]);
        figure("workload_end_ns", prim_transfer_time[$]);
    endtask

    // Figures over the span of entry writes count the cycles from the first to the last one, both included.
    function automatic longint entry_span();
        if (first_entry_cycle < 0) begin
            error($sformatf("%s wrote no triangle entry", case_name));
            return 1;
        end
        return last_entry_cycle - first_entry_cycle + 1;
    endfunction

    task automatic test_walk();
        frame_options_t options = plain_options();
        longint span;

        run_case("slivers", options);
        span = entry_span();
        note($sformatf("slivers: %0d quads, %0d entries in %0d writes over %0d cycles", info_value("quads"), entry_count, entry_write_count, span));
        figure("quad_cycles", real'(span) / real'(info_value("quads")));
        figure_integer("lanes", lanes);

        // A list word carries one or two entries and no null entry is counted, so this rate counts covered tiles.
        run_case("dense", options);
        span = entry_span();
        note($sformatf("dense: %0d entries (covered tiles) in %0d writes over %0d cycles, dense_entries_per_cycle counts covered tiles",
                       entry_count, entry_write_count, span));
        figure("dense_entries_per_cycle", real'(entry_count) / real'(span));

        run_case("four_tile", options);
        span = entry_span();
        note($sformatf("four_tile: %0d triangles, %0d entries in %0d writes over %0d cycles", info_value("binned"), entry_count, entry_write_count, span));
        if (prim_transfer_cycle.size() > 1)
            note($sformatf("four_tile: %0d primitives taken over %0d cycles of the primitive port, %0d cycles without a credit",
                           prim_transfer_cycle.size(), prim_transfer_cycle[$] - prim_transfer_cycle[0] + 1, credit_empty_cycles));
        figure("four_tile_cycles", real'(span) / real'(info_value("binned")));
    endtask

    function automatic longint triangle_latency(int index);
        logic [23:0] id = case_prims[index].id;
        if (index >= prim_transfer_cycle.size()) begin
            error($sformatf("%s: primitive %0d was not sent", case_name, index));
            return 0;
        end
        if (!first_entry_of_id.exists(id)) begin
            error($sformatf("%s: primitive %0d (ID %06h) has no list entry", case_name, index, id));
            return 0;
        end
        note($sformatf("%s: primitive %0d (ID %06h) first write %0d cycles after its transfer",
                       case_name, index, id, first_entry_of_id[id] - prim_transfer_cycle[index]));
        return first_entry_of_id[id] - prim_transfer_cycle[index];
    endfunction

    task automatic test_latency();
        frame_options_t options = plain_options();
        longint worst = 0;
        longint latency;

        options.isolated = 1'b1;
        run_case("latency_small", options);
        foreach (case_prims[index]) begin
            latency = triangle_latency(index);
            if (latency > worst) worst = latency;
        end

        run_case("latency_large", options);
        if (case_prims.size() < 2) error("latency_large holds fewer than two primitives");
        else begin
            void'(triangle_latency(0));
            latency = triangle_latency(1);
            if (latency > worst) worst = latency;
        end
        figure_integer("first_write_cycles", worst);

        run_case("top_walk", plain_options());

        worst = 0;
        run_case("off_grid", options);
        latency = off_grid_latency();
        if (latency > worst) worst = latency;
        run_case("off_grid_random", options);
        latency = off_grid_latency();
        if (latency > worst) worst = latency;
        figure_integer("off_grid_first_write_cycles", worst);

        // searched boxes of 64 px tiles, kept out of the latency figure
        run_case("off_grid_corners", plain_options());
    endtask

    // Worst first write of the loaded case, over the primitives that own an entry.
    function automatic longint off_grid_latency();
        longint worst = 0;
        int skipped = 0;
        foreach (case_prims[index]) begin
            longint latency;
            if (!expected_entry_id.exists(case_prims[index].id)) begin
                skipped++;
                if (first_entry_of_id.exists(case_prims[index].id))
                    error($sformatf("%s: primitive %0d (ID %06h) touches no tile but has an entry", case_name, index, case_prims[index].id));
                continue;
            end
            latency = triangle_latency(index);
            if (latency > worst) worst = latency;
        end
        note($sformatf("%s: worst first write %0d cycles over %0d primitives, %0d that touch no tile not timed",
                       case_name, worst, case_prims.size() - skipped, skipped));
        return worst;
    endfunction

    task automatic test_clip();
        run_case("clip", plain_options());
        run_case("fan_queue", plain_options());
        run_case("boundary", plain_options());
    endtask

    task automatic test_random();
        frame_options_t options;
        options.gap_percent = 30;
        options.gap_max = 6;
        options.credit_delay = 48;
        options.use_irq = seed[0];
        options.isolated = 1'b0;
        note($sformatf("random gaps on both ports, credit delays up to %0d cycles, stops by %s", options.credit_delay, options.use_irq ? "interrupt" : "polling"));
        run_case("random", options);
    endtask

    task automatic test_limits();
        frame_options_t options = plain_options();

        options.use_irq = 1'b1;
        run_case("heap", options);
        options.use_irq = 1'b0;
        run_case("clip_limit", options);
        options.use_irq = 1'b0;
        run_case("heap", options);
        options.use_irq = 1'b1;
        run_case("clip_limit", options);
    endtask

    // Run the queued operations with the bus held and return the wait states of one of them.
    task automatic bus_sequence(output int waits [$]);
        bus_acquire();
        bus_execute();
        waits = bus_wait_states;
        bus_release();
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
        logic [11:0] shadow_offsets [$];
        logic [11:0] unused_offsets [7] = '{12'h070, 12'h074, 12'h07C, 12'h080, 12'h100, 12'h800, 12'hFFC};
        int waits [$];
        frame_options_t options = plain_options();
        logic [31:0] small_list_base;

        // reset values
        note("--- reset values");
        settle_snapshot();
        reg_expect(REG_ID, ID_VALUE, "after reset");
        reg_expect(REG_CTRL, 32'h0, "after reset");
        reg_read(REG_STATUS, value);
        if ((value & 32'hFFFF_FFEF) !== 32'h0) error($sformatf("STATUS reads %08h after reset", value));
        reg_expect(REG_IRQ_ENABLE, 32'h0, "after reset");
        reg_expect(REG_IRQ_STATUS, 32'h0, "after reset");
        foreach (counter_names[index]) reg_expect(REG_PRIM_COUNT + 12'(4 * index), 32'h0, "after reset");
        foreach (unused_offsets[index]) reg_expect(unused_offsets[index], 32'h0, "after reset");
        if (irq) error("irq is high after reset");

        // read and write every register
        note("--- register read and write");
        for (logic [11:0] offset = REG_VP_SCALE_X; offset <= REG_CLIP_LIMIT; offset += 4) shadow_offsets.push_back(offset);
        shadow_offsets.push_back(REG_IRQ_ENABLE);
        foreach (patterns[pattern]) begin
            foreach (shadow_offsets[index]) reg_write(shadow_offsets[index], patterns[pattern] ^ {20'h0, shadow_offsets[index]});
            foreach (shadow_offsets[index])
                reg_expect(shadow_offsets[index], (patterns[pattern] ^ {20'h0, shadow_offsets[index]}) & writable_bits(shadow_offsets[index]), "after a write");
        end
        reg_write(REG_IRQ_ENABLE, 32'h0);

        // read-only and unused places ignore writes
        reg_write(REG_ID, 32'hFFFF_FFFF);
        reg_expect(REG_ID, ID_VALUE, "after a write to ID");
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
        reg_expect(REG_IRQ_STATUS, 32'h0, "after writing ones with no bit set");
        for (logic [11:0] offset = REG_PRIM_COUNT; offset <= REG_HEAP_NEXT; offset += 4) reg_write(offset, 32'hFFFF_FFFF);
        foreach (counter_names[index]) reg_expect(REG_PRIM_COUNT + 12'(4 * index), 32'h0, "after a write to a counter");
        foreach (unused_offsets[index]) begin
            reg_write(unused_offsets[index], 32'hFFFF_FFFF);
            reg_expect(unused_offsets[index], 32'h0, "after a write to an unused address");
        end
        reg_read(REG_STATUS, value);
        if ((value & 32'hFFFF_FFEF) !== 32'h0) error($sformatf("STATUS reads %08h after register writes", value));
        foreach (shadow_offsets[index]) reg_expect(shadow_offsets[index], shadow_model[shadow_offsets[index]], "after writes elsewhere");

        // HSIZE is ignored, SEQ is taken, IDLE, BUSY and unselected transfers are not
        note("--- transfer types");
        bus_operations.push_back('{1'b1, REG_VP_SCALE_X, 32'h1234_5678, HTRANS_NONSEQ, 3'b000, 1'b1});
        bus_operations.push_back('{1'b1, REG_VP_SCALE_Y, 32'h2345_6789, HTRANS_SEQ, 3'b001, 1'b1});
        bus_operations.push_back('{1'b1, REG_VP_OFFSET_X, 32'h3456_789A, HTRANS_IDLE, 3'b010, 1'b1});
        bus_operations.push_back('{1'b1, REG_VP_OFFSET_Y, 32'h4567_89AB, HTRANS_BUSY, 3'b010, 1'b1});
        bus_operations.push_back('{1'b1, REG_GB_X, 32'h5678_9ABC, HTRANS_NONSEQ, 3'b010, 1'b0});
        bus_sequence(waits);
        reg_expect(REG_VP_SCALE_X, 32'h1234_5678, "after a byte-sized write");
        reg_expect(REG_VP_SCALE_Y, 32'h2345_6789, "after a SEQ half-word write");
        reg_expect(REG_VP_OFFSET_X, shadow_model[REG_VP_OFFSET_X], "after an IDLE transfer");
        reg_expect(REG_VP_OFFSET_Y, shadow_model[REG_VP_OFFSET_Y], "after a BUSY transfer");
        reg_expect(REG_GB_X, shadow_model[REG_GB_X], "after an unselected transfer");

        // FLUSH with no frame is ignored
        note("--- FLUSH with no frame");
        writes_allowed = 1'b0;
        reg_write(REG_CTRL, CMD_FLUSH);
        settle_snapshot();
        reg_read(REG_STATUS, value);
        if (value[ST_ACTIVE] || value[ST_DONE]) error($sformatf("STATUS reads %08h after FLUSH with no frame", value));
        reg_expect(REG_IRQ_STATUS, 32'h0, "after FLUSH with no frame");

        // small frame with writes in the cycle after each command
        note("--- writes in the cycle after START, RESUME and FLUSH");
        load_case(small_case);
        reset_frame_state(options);
        vertices_sent = 0;
        prims_sent = 0;
        program_config();
        set_interrupt_mode(1'b0);
        reg_write(REG_IRQ_STATUS, 32'h7);
        commit_config();
        small_list_base = shadow_model[REG_LIST_BASE];
        writes_allowed = 1'b1;

        bus_operations.push_back(write_operation(REG_CTRL, CMD_START));
        bus_operations.push_back(write_operation(REG_LIST_BASE, small_list_base + 32'h0010_0000));
        bus_operations.push_back(write_operation(REG_GRID, 32'h0000_0101));
        bus_operations.push_back(write_operation(REG_BLOCK_ENTRIES, 32'h40));
        bus_sequence(waits);
        if (waits[1] == 0) error("a LIST_BASE write in the cycle after START did not wait");
        note($sformatf("write after START waited %0d cycles", waits[1]));
        wait_status(32'h3, 32'h1, 2000.0, "ACTIVE after START", status);

        // RESUME copies the limit before the write that follows it
        bus_operations.push_back(write_operation(REG_CTRL, CMD_RESUME));
        bus_operations.push_back(write_operation(REG_HEAP_LIMIT, 32'h0));
        bus_sequence(waits);
        if (waits[1] == 0) error("a HEAP_LIMIT write in the cycle after RESUME did not wait");
        note($sformatf("write after RESUME waited %0d cycles", waits[1]));

        // START and RESUME together carry out START only, which a running frame ignores
        reg_write(REG_CTRL, CMD_START | CMD_RESUME);
        reg_write(REG_CTRL, CMD_START);

        start_feeders(options);
        begin
            longint deadline = gpu_cycle + 20000;
            while ((vertex_feed_busy || prim_feed_busy) && gpu_cycle < deadline) @(posedge gpu_clk);
            if (vertex_feed_busy || prim_feed_busy) error("small frame not accepted after the register writes");
        end
        stop_feeders();
        wait_prim_count();
        reg_read(REG_STATUS, status);
        if (status[ST_HEAP_STOP]) error("HEAP_STOP raised: a write after RESUME, or an ignored command, changed HEAP_LIMIT");

        bus_operations.push_back(write_operation(REG_CTRL, CMD_FLUSH));
        bus_operations.push_back(write_operation(REG_LIST_BASE, small_list_base + 32'h0020_0000));
        bus_sequence(waits);
        if (waits[1] == 0) error("a LIST_BASE write in the cycle after FLUSH did not wait");
        note($sformatf("write after FLUSH waited %0d cycles", waits[1]));
        wait_done(20000.0);
        frame_check();
        reg_expect(REG_LIST_BASE, small_list_base + 32'h0020_0000, "after the frame");
        reg_expect(REG_GRID, 32'h0000_0101, "after the frame");

        // DONE in IRQ_STATUS and irq
        note("--- interrupt");
        reg_expect(REG_IRQ_STATUS, IRQ_DONE, "after DONE");
        if (irq) error("irq is high with IRQ_ENABLE zero");
        irq_must_be_low = 1'b0;
        reg_write(REG_IRQ_ENABLE, IRQ_DONE);
        repeat (3) @(posedge fab_clk);
        if (!irq) error("irq is low with DONE set and enabled");
        reg_write(REG_IRQ_STATUS, IRQ_HEAP_STOP | IRQ_CLIP_STOP);
        repeat (3) @(posedge fab_clk);
        if (!irq) error("irq fell after clearing other IRQ_STATUS bits");
        reg_expect(REG_IRQ_STATUS, IRQ_DONE, "after clearing other bits");
        reg_write(REG_IRQ_STATUS, IRQ_DONE);
        repeat (3) @(posedge fab_clk);
        if (irq) error("irq is high after IRQ_STATUS.DONE was cleared");
        reg_expect(REG_IRQ_STATUS, 32'h0, "after clearing DONE");
        reg_write(REG_IRQ_ENABLE, 32'h7);
        repeat (3) @(posedge fab_clk);
        if (irq) error("irq is high with IRQ_STATUS zero");
        reg_read(REG_STATUS, status);
        if (!status[ST_DONE]) error($sformatf("STATUS.DONE cleared with IRQ_STATUS: STATUS %08h", status));

        // FLUSH after DONE is ignored
        reg_write(REG_CTRL, CMD_FLUSH);
        settle_snapshot();
        reg_expect(REG_IRQ_STATUS, 32'h0, "after FLUSH with no frame");
        if (irq) error("irq rose after FLUSH with no frame");
        reg_read(REG_STATUS, status);
        if (!status[ST_DONE] || status[ST_ACTIVE]) error($sformatf("STATUS reads %08h after FLUSH with no frame", status));
        set_interrupt_mode(1'b0);

        // START, FLUSH and START back to back: the second START meets a flushing frame
        note("--- START, FLUSH, START");
        make_empty_case("empty_32x32", 32, 32, 8, 32'h0030_0000);
        reset_frame_state(options);
        program_config();
        commit_config();
        writes_allowed = 1'b1;
        bus_operations.push_back(write_operation(REG_CTRL, CMD_START));
        bus_operations.push_back(write_operation(REG_CTRL, CMD_FLUSH));
        bus_operations.push_back(write_operation(REG_CTRL, CMD_START));
        bus_sequence(waits);
        note($sformatf("FLUSH waited %0d and START %0d cycles", waits[1], waits[2]));
        wait_done(40000.0);
        frame_check();
        settle_snapshot();
        reg_read(REG_STATUS, status);
        if (status[ST_ACTIVE] || !status[ST_DONE]) error($sformatf("STATUS reads %08h after DONE: the START after FLUSH was not ignored", status));

        // START and FLUSH together carry out START only
        note("--- START and FLUSH together");
        load_case(small_case);
        reset_frame_state(options);
        vertices_sent = 0;
        prims_sent = 0;
        program_config();
        commit_config();
        writes_allowed = 1'b1;
        reg_write(REG_IRQ_STATUS, 32'h7);
        reg_write(REG_CTRL, CMD_START | CMD_FLUSH);
        wait_status(32'h3, 32'h1, 2000.0, "ACTIVE after START and FLUSH together", status);
        settle_snapshot();
        reg_read(REG_STATUS, status);
        if (status[ST_DONE] || !status[ST_ACTIVE]) error($sformatf("STATUS reads %08h: FLUSH was carried out with START", status));
        start_feeders(options);
        frame_service(options, frame_budget());
        stop_feeders();
        frame_check();
    endtask

    task automatic wait_prim_count();
        logic [31:0] value;
        real start = $realtime;
        forever begin
            reg_read(REG_PRIM_COUNT, value);
            if (value == prims_sent) return;
            if ($realtime - start > 4000.0) begin
                error($sformatf("PRIM_COUNT reads %0d, %0d primitives were sent", value, prims_sent));
                return;
            end
            repeat (8) @(posedge fab_clk);
        end
    endtask

    // Poll for DONE after a FLUSH that the caller wrote.
    task automatic wait_done(real timeout_ns);
        logic [31:0] status;
        wait_status(32'h1 << ST_DONE, 32'h1 << ST_DONE, timeout_ns, $sformatf("DONE of %s", case_name), status);
        if (status[ST_DONE]) begin
            if (block_credits != LW_CREDITS) error($sformatf("DONE while %0d credits are still out", LW_CREDITS - block_credits));
            frame_done = 1'b1;
            note($sformatf("frame %s DONE, %0d writes", case_name, write_count));
        end
        writes_allowed = 1'b0;
    endtask

    // Wait until list writes are flowing.
    task automatic wait_for_traffic(longint writes);
        while (write_count < writes && !frame_done && !frame_abort) @(posedge gpu_clk);
    endtask

    // Take the bus once no command handshake is in progress and the status copies are fresh.
    task automatic quiet_bus();
        bus_acquire();
        bus_write(REG_CULL, shadow_model.exists(REG_CULL) ? shadow_model[REG_CULL] : 32'h0);
        settle_snapshot();
    endtask

    task automatic check_after_gpu_reset();
        logic [31:0] status;
        wait_status(32'h1 << ST_GPU_RESET, 32'h0, 2000.0, "GPU_RESET to clear", status);
        settle_snapshot();
        reg_read(REG_STATUS, status);
        if (status[ST_ACTIVE] || status[ST_DONE])
            error($sformatf("STATUS reads %08h after gpu_rst_n, the frame must end without DONE", status));
        foreach (counter_names[index]) reg_expect(REG_PRIM_COUNT + 12'(4 * index), 32'h0, "after gpu_rst_n");
    endtask

    function automatic void reset_frame_state(frame_options_t options);
        clear_frame_state();
        last_stop_cycle = -1;
        frame_start_cycle = gpu_cycle;
        heap_stops = 0;
        clip_stops = 0;
        heap_limit_index = 0;
        clip_limit_index = 0;
        frame_abort = 1'b0;
        frame_done = 1'b0;
        credit_delay_max = options.credit_delay;
    endfunction

    // Start the loaded case while its vertex feed is already running, and run it to the end.
    task automatic run_case_with_running_feed(frame_options_t options);
        logic [31:0] status;

        note($sformatf("--- frame %s", case_name));
        reset_frame_state(options);
        program_config();
        set_interrupt_mode(1'b0);
        reg_write(REG_IRQ_STATUS, 32'h7);
        commit_config();
        writes_allowed = 1'b1;
        reg_write(REG_CTRL, CMD_START);
        wait_status(32'h3, 32'h1, 2000.0, "ACTIVE after START", status);
        prims_sent = 0;
        start_prim_feed(options);
        frame_service(options, frame_budget());
        stop_feeders();
        frame_check();
    endtask

    // Wait for the vertex offered at a release to be taken.
    task automatic check_first_vertex(longint released);
        while (vertices_sent == 0 && gpu_cycle - released < 400) @(posedge gpu_clk);
        if (vertices_sent == 0) error("the vertex offered in the first cycle after gpu_rst_n was not taken within 400 cycles");
        else note($sformatf("vertex offered at the release taken at edge %0d after it", first_vertex_cycle - released));
    endtask

    task automatic test_reset_gpu();
        frame_options_t options = plain_options();

        // reset in mid-traffic, then the next case's first vertex at the release
        note("--- gpu_rst_n in mid-traffic");
        load_case("random");
        frame_start(options);
        start_feeders(options);
        frame_service_start(options, frame_budget());
        wait_for_traffic(200);
        frame_abort = 1'b1;
        quiet_bus();
        note($sformatf("gpu_rst_n asserted with %0d writes seen, %0d primitives sent", write_count, prims_sent));
        feed_abort = 1'b1;
        load_case("four_tile");
        offer_vertex_at_release = 1'b1;
        gpu_reset_pulse(GPU_RESET_CYCLES, 0.41, 1'b1, 1'b1);
        bus_release();
        frame_service_wait();
        check_first_vertex(gpu_release_cycle);
        check_after_gpu_reset();
        run_case_with_running_feed(options);

        // a command written during gpu_rst_n is carried out when it rises
        note("--- START written during gpu_rst_n");
        load_case(small_case);
        reset_frame_state(options);
        vertices_sent = 0;
        prims_sent = 0;
        program_config();
        set_interrupt_mode(1'b0);
        reg_write(REG_IRQ_STATUS, 32'h7);
        commit_config();
        bus_acquire();
        gpu_reset_start(GPU_RESET_CYCLES + 8, 0.67, 1'b1, 1'b0);
        #(4 * gpu_period);
        bus_write(REG_CTRL, CMD_START);
        if (gpu_rst_n) error("the START write during gpu_rst_n did not complete before the release");
        gpu_reset_wait();
        writes_allowed = 1'b1;
        bus_release();
        begin
            logic [31:0] status;
            wait_status(32'h3, 32'h1, 2000.0, "ACTIVE from the START written during gpu_rst_n", status);
        end
        start_feeders(options);
        frame_service(options, frame_budget());
        stop_feeders();
        frame_check();
    endtask

    task automatic test_reset_fab();
        frame_options_t options = plain_options();
        logic [31:0] value;

        // reset in mid-traffic
        note("--- fab_rst_n in mid-traffic");
        load_case("heap");
        frame_start(options);
        start_feeders(options);
        frame_service_start(options, frame_budget());
        wait_for_traffic(60);
        quiet_bus();
        note($sformatf("fab_rst_n asserted with %0d writes seen, %0d primitives sent", write_count, prims_sent));
        fab_reset_pulse(FAB_RESET_CYCLES, 0.53, 1'b1, 1'b1, 1'b1);
        bus_release();
        frame_service_wait();
        stop_feeders();
        frame_check();

        // reset while the block waits in a stop
        note("--- fab_rst_n while HEAP_STOP holds");
        options.use_irq = 1'b0;
        load_case("heap");
        frame_start(options);
        start_feeders(options);
        begin
            logic [31:0] status;
            wait_status(32'h1 << ST_HEAP_STOP, 32'h1 << ST_HEAP_STOP, 20000.0, "HEAP_STOP", status);
        end
        bus_acquire();
        fab_reset_pulse(FAB_RESET_CYCLES, 0.17, 1'b1, 1'b0, 1'b0);
        bus_release();
        settle_snapshot();
        reg_read(REG_IRQ_STATUS, value);
        if (value !== IRQ_HEAP_STOP)
            error($sformatf("IRQ_STATUS reads %08h after fab_rst_n while HEAP_STOP holds, expected %08h", value, IRQ_HEAP_STOP));
        reg_write(REG_IRQ_STATUS, IRQ_HEAP_STOP);
        frame_service(options, frame_budget());
        stop_feeders();
        frame_check();

        // reset after DONE
        note("--- fab_rst_n after DONE");
        bus_acquire();
        fab_reset_pulse(FAB_RESET_CYCLES, 0.79, 1'b1, 1'b1, 1'b0);
        bus_release();
        settle_snapshot();
        reg_expect(REG_IRQ_STATUS, IRQ_DONE, "after fab_rst_n while DONE holds");
        reg_read(REG_STATUS, value);
        if (!value[ST_DONE]) error($sformatf("STATUS reads %08h after fab_rst_n, DONE lost", value));
        foreach (counter_names[index])
            reg_expect(REG_PRIM_COUNT + 12'(4 * index), expected_counter[counter_names[index]], "after fab_rst_n");

        // both resets in test mode
        note("--- resets with scan_mode high");
        test_mode_resets();

        run_case(small_case, plain_options());
    endtask

    // In test mode each reset pin acts on its domain directly. IRQ_ENABLE gets a bit whose
    // condition does not hold, so that the fabric reset must clear it without raising irq.
    task automatic test_mode_resets();
        bus_acquire();
        bus_write(REG_IRQ_ENABLE, IRQ_CLIP_STOP);
        @(posedge fab_clk);
        #(DRIVE_DELAY);
        scan_mode = 1'b1;
        fab_reset_pulse(FAB_RESET_CYCLES, 0.47, 1'b1, 1'b1, 1'b0);
        gpu_reset_pulse(GPU_RESET_CYCLES, 0.23, 1'b1, 1'b1);

        // leave test mode once both synchronizers have released
        repeat (4) @(posedge fab_clk);
        #(DRIVE_DELAY);
        scan_mode = 1'b0;
        bus_release();
        check_after_gpu_reset();
    endtask

    // Sweep one reset over every cycle of a START handshake, with an empty frame each time.
    task automatic handshake_sweep(bit gpu_side, int steps);
        logic [31:0] status;
        frame_options_t options = plain_options();
        int in_effect = 0;
        int not_in_effect = 0;

        for (int step = 0; step < steps; step++) begin
            reset_frame_state(options);
            writes_allowed = 1'b1;

            // write START, then fall k cycles after its data phase
            bus_acquire();
            bus_write(REG_CTRL, CMD_START);
            if (gpu_side) begin
                repeat (step) @(posedge gpu_clk);
                gpu_reset_pulse(GPU_RESET_CYCLES, 0.29, 1'b0, 1'b0);
                writes_allowed = 1'b1;
            end else begin
                repeat (step) @(posedge fab_clk);
                fab_reset_pulse(FAB_RESET_CYCLES, 0.31, 1'b0, 1'b0, 1'b0);
            end
            bus_release();

            // START may be in effect or not, and may have been carried out again after gpu_rst_n
            if (gpu_side) wait_status(32'h1 << ST_GPU_RESET, 32'h0, 2000.0, "GPU_RESET to clear", status);
            wait_status(32'h1 << ST_COMMAND_BUSY, 32'h0, 2000.0, "COMMAND_BUSY to clear", status);
            settle_snapshot();
            reg_read(REG_STATUS, status);
            if (status[ST_ACTIVE]) begin
                in_effect++;
            end else begin
                not_in_effect++;
                reg_write(REG_CTRL, CMD_START);
                wait_status(32'h3, 32'h1, 2000.0, "ACTIVE after START", status);
            end
            reg_write(REG_CTRL, CMD_FLUSH);
            wait_done(20000.0);
            frame_check();
            settle_snapshot();
            reg_read(REG_STATUS, status);
            if (status[ST_ACTIVE] || !status[ST_DONE])
                error($sformatf("STATUS reads %08h after DONE of sweep step %0d: a START was carried out late", status, step));
        end
        note($sformatf("%s sweep: %0d steps, START in effect after the reset %0d times, not in effect %0d times",
                       gpu_side ? "gpu_rst_n" : "fab_rst_n", steps, in_effect, not_in_effect));
    endtask

    task automatic test_reset_both();
        frame_options_t options;
        int waits [$];
        int steps;

        // both resets together from random traffic, then the next case's first vertex at the release
        note("--- both resets in random traffic");
        options.gap_percent = 30;
        options.gap_max = 5;
        options.credit_delay = 48;
        options.use_irq = 1'b1;
        options.isolated = 1'b0;
        load_case("random");
        frame_start(options);
        start_feeders(options);
        frame_service_start(options, frame_budget());
        wait_for_traffic(longint'($urandom_range(400, 50)));
        frame_abort = 1'b1;
        bus_acquire();
        note($sformatf("both resets asserted with %0d writes seen, %0d primitives sent", write_count, prims_sent));
        feed_abort = 1'b1;
        load_case(small_case);
        offer_vertex_at_release = 1'b1;
        software_irq_enable = 32'h0;

        // drop fab_rst_n at the same moment as gpu_rst_n
        gpu_reset_start(GPU_RESET_CYCLES, 0.37, 1'b1, 1'b0);
        @(posedge gpu_clk);
        #(0.37 * gpu_period);
        fab_rst_n = 1'b0;
        irq_must_be_low = 1'b0;
        #(GPU_RESET_CYCLES * gpu_period);
        fab_rst_n = 1'b1;
        after_fab_release(1'b0);
        gpu_reset_wait();
        bus_release();
        frame_service_wait();
        check_first_vertex(gpu_release_cycle);
        check_after_gpu_reset();
        run_case_with_running_feed(plain_options());

        // measure the START handshake by the wait of a write behind it
        make_empty_case("empty_4x2", 4, 2, 8, 32'h0010_0000);
        reset_frame_state(plain_options());
        program_config();
        set_interrupt_mode(1'b0);
        commit_config();
        writes_allowed = 1'b1;
        bus_operations.push_back(write_operation(REG_CTRL, CMD_START));
        bus_operations.push_back(write_operation(REG_CULL, 32'h0));
        bus_sequence(waits);
        steps = waits[1] + 4;
        if (steps < 12) steps = 12;
        note($sformatf("START handshake held the next write %0d fab_clk cycles, sweeping %0d fab_clk and %0d gpu_clk cycles",
                       waits[1], steps, 2 * steps));
        reg_write(REG_CTRL, CMD_FLUSH);
        wait_done(20000.0);
        frame_check();

        handshake_sweep(1'b0, steps);
        handshake_sweep(1'b1, 2 * steps);

        run_case(small_case, plain_options());
    endtask

    // ------------------------------------------------------------------
    // main

    // Each test runs in its own process to keep the generated code of each one small.
    int test_number = 0;
    bit test_finished = 1'b0;

    initial begin wait (test_number == 1); test_workload(); test_finished = 1'b1; end
    initial begin wait (test_number == 2); test_walk(); test_finished = 1'b1; end
    initial begin wait (test_number == 3); test_latency(); test_finished = 1'b1; end
    initial begin wait (test_number == 4); test_clip(); test_finished = 1'b1; end
    initial begin wait (test_number == 5); test_random(); test_finished = 1'b1; end
    initial begin wait (test_number == 6); test_limits(); test_finished = 1'b1; end
    initial begin wait (test_number == 7); test_registers(); test_finished = 1'b1; end
    initial begin wait (test_number == 8); test_reset_gpu(); test_finished = 1'b1; end
    initial begin wait (test_number == 9); test_reset_fab(); test_finished = 1'b1; end
    initial begin wait (test_number == 10); test_reset_both(); test_finished = 1'b1; end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("small=%s", small_case));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", gpu_period));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($urandom(seed));

        // Each run has its own odd phase between the clocks.
        case (test_name)
            "workload": fab_phase = 0.37;
            "walk": fab_phase = 0.91;
            "latency": fab_phase = 1.13;
            "clip": fab_phase = 0.29;
            "limits": fab_phase = 1.71;
            "registers": fab_phase = 0.53;
            "reset_gpu": fab_phase = 2.07;
            "reset_fab": fab_phase = 1.39;
            default: fab_phase = 0.113 + 0.0731 * (seed % 31);
        endcase
        void'($value$plusargs("fab_phase_ns=%f", fab_phase));
        note($sformatf("test %s, seed %0d, gpu_clk %0.3f ns, fab_clk %0.3f ns, phase %0.3f ns", test_name, seed, gpu_period, fab_period, fab_phase));

        // check the lane count
`ifdef TBN_RTL
        if (dut.LANES != lanes) fatal($sformatf("TBN_LANES is %0d, tbn_top has LANES = %0d", lanes, dut.LANES));
        else note($sformatf("LANES %0d, equal to the parameter of tbn_top", lanes));
`else
        note($sformatf("LANES %0d from TBN_LANES, not compared with the design", lanes));
`endif
        if (lanes != 2 && lanes != 4 && lanes != 8) fatal($sformatf("LANES %0d is not 2, 4 or 8", lanes));

        clocks_running = 1'b1;

        // power-up resets, released in different cycles
        #0.1;
        gpu_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        checks_enabled = 1'b1;
        #(4 * GPU_RESET_CYCLES * gpu_period);
        gpu_rst_n = 1'b1;
        @(posedge fab_clk);
        #(0.4 * fab_period);
        fab_rst_n = 1'b1;
        bus_acquire();
        after_fab_release(1'b0);
        bus_release();
        begin
            logic [31:0] status;
            wait_status(32'h1 << ST_GPU_RESET, 32'h0, 2000.0, "GPU_RESET to clear after power-up", status);
        end

        case (test_name)
            "workload": test_number = 1;
            "walk": test_number = 2;
            "latency": test_number = 3;
            "clip": test_number = 4;
            "random": test_number = 5;
            "limits": test_number = 6;
            "registers": test_number = 7;
            "reset_gpu": test_number = 8;
            "reset_fab": test_number = 9;
            "reset_both": test_number = 10;
            default: fatal($sformatf("unknown test '%s'", test_name));
        endcase
        wait (test_finished);

        note($sformatf("test %s finished at gpu cycle %0d with %0d errors", test_name, gpu_cycle, error_count));
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
