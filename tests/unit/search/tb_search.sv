// Start search unit bench

module tb_search;

    localparam int MAX_VECTORS = 8192;
    localparam int MAX_ERRORS = 20;
    localparam int TIMEOUT = 40;

    logic clk = 1'b0;

    always #5 clk = !clk;

    // unit under test
    logic             restart;
    logic             request;
    logic             start;
    logic [2:0]       levels;
    logic [2:0][40:0] value_origin;
    logic [2:0][40:0] far_x;
    logic [2:0][40:0] far_y;
    logic [4:0]       box_last_qx;
    logic [4:0]       box_last_qy;
    logic             box_row_odd;
    logic [2:0][27:0] step_x;
    logic [2:0][27:0] step_y;
    logic             busy;
    logic             done;
    logic             found;
    logic [4:0]       start_qx;
    logic [4:0]       start_qy;
    logic [2:0][40:0] value_start;
    logic             upper_untouched;
    logic             take;

    tbn_binner_search u_search (
        .clk             (clk),
        .restart         (restart),
        .scan_en         (1'b0),
        .request         (request),
        .start           (start),
        .levels          (levels),
        .value_origin    (value_origin),
        .far_x           (far_x),
        .far_y           (far_y),
        .box_last_qx     (box_last_qx),
        .box_last_qy     (box_last_qy),
        .box_row_odd     (box_row_odd),
        .step_x          (step_x),
        .step_y          (step_y),
        .busy            (busy),
        .done            (done),
        .found           (found),
        .start_qx        (start_qx),
        .start_qy        (start_qy),
        .value_start     (value_start),
        .upper_untouched (upper_untouched),
        .take            (take)
    );

    // vectors
    int               count;
    logic [2:0]       v_levels [MAX_VECTORS];
    logic [4:0]       v_last_qx [MAX_VECTORS];
    logic [4:0]       v_last_qy [MAX_VECTORS];
    logic             v_row_odd [MAX_VECTORS];
    int               v_gap [MAX_VECTORS];
    int               v_delay [MAX_VECTORS];
    logic             v_chained [MAX_VECTORS];
    logic [2:0][40:0] v_origin [MAX_VECTORS];
    logic [2:0][40:0] v_far_x [MAX_VECTORS];
    logic [2:0][40:0] v_far_y [MAX_VECTORS];
    logic [2:0][27:0] v_step_x [MAX_VECTORS];
    logic [2:0][27:0] v_step_y [MAX_VECTORS];
    logic             v_found [MAX_VECTORS];
    logic [4:0]       v_qx [MAX_VECTORS];
    logic [4:0]       v_qy [MAX_VECTORS];
    logic             v_upper [MAX_VECTORS];
    logic [2:0][40:0] v_start [MAX_VECTORS];

    int errors = 0;

    initial field_differs = '{default: 0};
    int compared = 0;
    int found_count = 0;
    int latency_errors = 0;
    int result_errors = 0;
    int protocol_errors = 0;

    bit differs [MAX_VECTORS];
    int differing = 0;
    int field_differs [4];

    task automatic report(input string kind, input string text);
        errors++;
        if (kind == "latency") latency_errors++;
        else if (kind == "result") result_errors++;
        else protocol_errors++;
        if (errors <= MAX_ERRORS) $display("ERROR %s: %s", kind, text);
    endtask

    task automatic read_vectors(input string path);
        int file;
        int fields;
        logic [40:0] word [0:28];
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR cannot open %s", path);
            $finish;
        end
        fields = $fscanf(file, "%h\n", count);
        if (fields != 1 || count < 1 || count > MAX_VECTORS) begin
            $display("ERROR %s: bad count line", path);
            $finish;
        end
        for (int i = 0; i < count; i++) begin
            fields = 0;
            for (int f = 0; f < 29; f++) begin
                fields += $fscanf(file, "%h", word[f]);
            end
            if (fields != 29) begin
                $display("ERROR %s: vector %0d has %0d of 29 fields", path, i, fields);
                $finish;
            end
            v_levels[i] = word[0][2:0];
            v_last_qx[i] = word[1][4:0];
            v_last_qy[i] = word[2][4:0];
            v_row_odd[i] = word[3][0];
            v_gap[i] = int'(word[4]);
            v_delay[i] = int'(word[5]);
            v_chained[i] = word[6][0];
            for (int e = 0; e < 3; e++) begin
                v_origin[i][e] = word[7 + e];
                v_far_x[i][e] = word[10 + e];
                v_far_y[i][e] = word[13 + e];
                v_step_x[i][e] = word[16 + e][27:0];
                v_step_y[i][e] = word[19 + e][27:0];
                v_start[i][e] = word[26 + e];
            end
            v_found[i] = word[22][0];
            v_qx[i] = word[23][4:0];
            v_qy[i] = word[24][4:0];
            v_upper[i] = word[25][0];
        end
        $fclose(file);
    endtask

    // Inputs outside their valid cycles carry noise. The binner drives the
    // steps and the box from registers that load in the start cycle, so in
    // that cycle they still hold the triangle before's.
    task automatic noise_start_inputs();
        levels = 3'($urandom);
        for (int e = 0; e < 3; e++) begin
            value_origin[e] = {9'($urandom), 32'($urandom)};
            far_x[e] = {9'($urandom), 32'($urandom)};
            far_y[e] = {9'($urandom), 32'($urandom)};
        end
    endtask

    task automatic noise_held_inputs();
        box_last_qx = 5'($urandom);
        box_last_qy = 5'($urandom);
        box_row_odd = 1'($urandom);
        for (int e = 0; e < 3; e++) begin
            step_x[e] = 28'($urandom);
            step_y[e] = 28'($urandom);
        end
    endtask

    task automatic drive_start(input int i);
        levels = v_levels[i];
        value_origin = v_origin[i];
        far_x = v_far_x[i];
        far_y = v_far_y[i];
    endtask

    task automatic drive_held(input int i);
        box_last_qx = v_last_qx[i];
        box_last_qy = v_last_qy[i];
        box_row_odd = v_row_odd[i];
        step_x = v_step_x[i];
        step_y = v_step_y[i];
    endtask

    task automatic check_result(input int i, input string when);
        int earlier;
        earlier = result_errors;
        if (found !== v_found[i]) begin
            report("result", $sformatf("vector %0d %s: found %b, model %b", i, when, found, v_found[i]));
            if (!differs[i]) field_differs[0]++;
        end else if (v_found[i]) begin
            if (start_qx !== v_qx[i] || start_qy !== v_qy[i]) begin
                report("result", $sformatf("vector %0d %s: start quad (%0d, %0d), model (%0d, %0d)", i, when,
                                           start_qx, start_qy, v_qx[i], v_qy[i]));
                if (!differs[i]) field_differs[1]++;
            end
            if (upper_untouched !== v_upper[i]) begin
                report("result", $sformatf("vector %0d %s: upper_untouched %b, model %b", i, when,
                                           upper_untouched, v_upper[i]));
                if (!differs[i]) field_differs[2]++;
            end
            if (value_start !== v_start[i]) begin
                for (int e = 0; e < 3; e++) begin
                    if (value_start[e] !== v_start[i][e])
                        report("result", $sformatf("vector %0d %s: value_start[%0d] %h, model %h", i, when, e,
                                                   value_start[e], v_start[i][e]));
                end
                if (!differs[i]) field_differs[3]++;
            end
        end
        if (result_errors != earlier && !differs[i]) begin
            differs[i] = 1'b1;
            differing++;
        end
    endtask

    // one cycle: step past the edge and settle
    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    initial begin
        string path;
        logic  chained;
        int    cycles;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("ERROR no +vectors= argument");
            $finish;
        end
        read_vectors(path);
        $display("bench: %0d vectors from %s", count, path);

        restart = 1'b1;
        request = 1'b0;
        start = 1'b0;
        take = 1'b0;
        noise_start_inputs();
        noise_held_inputs();
        repeat (4) tick();
        restart = 1'b0;
        tick();

        chained = 1'b0;
        for (int i = 0; i < count; i++) begin
            // wait with the unit idle
            if (!chained) begin
                for (int g = 0; g < v_gap[i]; g++) begin
                    noise_start_inputs();
                    tick();
                    if (busy !== 1'b0 || done !== 1'b0)
                        report("protocol", $sformatf("vector %0d: busy %b, done %b while idle", i, busy, done));
                end
                if (busy !== 1'b0)
                    report("protocol", $sformatf("vector %0d: busy %b before start", i, busy));
            end

            // start, in the take cycle of the triangle before when chained
            drive_start(i);
            request = 1'b1;
            start = 1'b1;
            take = chained;
            tick();
            request = 1'b0;
            start = 1'b0;
            take = 1'b0;
            noise_start_inputs();
            drive_held(i);

            // wait for done, L + 2 cycles after the start cycle
            cycles = 1;
            while (done !== 1'b1 && cycles < TIMEOUT) begin
                if (busy !== 1'b1)
                    report("protocol", $sformatf("vector %0d: busy %b %0d cycles after start", i, busy, cycles));
                tick();
                cycles++;
            end
            if (done !== 1'b1) begin
                report("latency", $sformatf("vector %0d: no done within %0d cycles", i, TIMEOUT));
                continue;
            end
            if (cycles != int'(v_levels[i]) + 2)
                report("latency", $sformatf("vector %0d: done %0d cycles after start, %0d levels", i, cycles,
                                            v_levels[i]));
            compared++;
            found_count += v_found[i];
            check_result(i, "at done");

            // hold the result until take, the next triangle waiting with request high
            chained = v_chained[i] && i + 1 < count;
            for (int d = 0; d < v_delay[i]; d++) begin
                noise_start_inputs();
                request = chained;
                tick();
                if (done !== 1'b1 || busy !== 1'b1)
                    report("protocol", $sformatf("vector %0d: done %b, busy %b before take", i, done, busy));
                check_result(i, "before take");
            end
            if (!chained) begin
                take = 1'b1;
                tick();
                take = 1'b0;
                if (busy !== 1'b0 || done !== 1'b0)
                    report("protocol", $sformatf("vector %0d: busy %b, done %b after take", i, busy, done));
            end
        end

        $display("bench: %0d triangles compared, %0d found, %0d differ from the model", compared, found_count,
                 differing);
        $display("bench: triangles that differ in found %0d, start quad %0d, upper_untouched %0d, value_start %0d",
                 field_differs[0], field_differs[1], field_differs[2], field_differs[3]);
        $display("bench: %0d latency, %0d result and %0d protocol errors", latency_errors, result_errors,
                 protocol_errors);
        $display("bench finished with %0d errors", errors);
        $finish;
    end

endmodule
