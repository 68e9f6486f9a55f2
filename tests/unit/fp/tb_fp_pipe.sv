// Pipelined FP unit testbench

module tb_fp_pipe #(
    parameter string OPERATION = "mul"
);
    import tbn_fp_pkg::*;

    localparam int LATENCY = OPERATION == "mul" ? FP_MUL_LATENCY :
                             OPERATION == "fma" ? FP_FMA_LATENCY :
                             OPERATION == "rcp" ? FP_RCP_LATENCY : FP_TO_FIXED_LATENCY;
    localparam int ARITY = OPERATION == "fma" ? 3 : (OPERATION == "mul" ? 2 : 1);
    localparam int REPORT_EVERY = 5000;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        in_valid = 1'b0;
    logic [31:0] a = '0;
    logic [31:0] b = '0;
    logic [31:0] c = '0;
    logic        out_valid;
    logic [31:0] out_value;

    always #1 clk = !clk;

    // unit under test
    if (OPERATION == "mul") begin : g_mul
        tbn_fp_mul dut (
            .clk(clk),
            .reset(reset),
            .scan_en(1'b0),
            .in_valid(in_valid),
            .a(a),
            .b(b),
            .out_valid(out_valid),
            .result(out_value)
        );
    end else if (OPERATION == "fma") begin : g_fma
        tbn_fp_fma dut (
            .clk(clk),
            .reset(reset),
            .scan_en(1'b0),
            .in_valid(in_valid),
            .a(a),
            .b(b),
            .c(c),
            .out_valid(out_valid),
            .result(out_value)
        );
    end else if (OPERATION == "rcp") begin : g_rcp
        tbn_fp_rcp dut (
            .clk(clk),
            .reset(reset),
            .scan_en(1'b0),
            .in_valid(in_valid),
            .a(a),
            .out_valid(out_valid),
            .result(out_value)
        );
    end else begin : g_to_fixed
        logic [23:0] fixed;
        logic        saturated;

        tbn_fp_to_fixed dut (
            .clk(clk),
            .reset(reset),
            .scan_en(1'b0),
            .in_valid(in_valid),
            .a(a),
            .out_valid(out_valid),
            .fixed(fixed),
            .saturated(saturated)
        );

        assign out_value = {7'd0, saturated, fixed};
    end

    // vectors
    logic [31:0] operand_a [$];
    logic [31:0] operand_b [$];
    logic [31:0] operand_c [$];
    logic [31:0] expected [$];

    task automatic read_vectors(input string path);
        int          handle;
        int          fields;
        string       line;
        logic [31:0] word [4];

        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end
            word = '{default: '0};
            if (ARITY == 3) begin
                fields = $sscanf(line, "%h %h %h %h", word[0], word[1], word[2], word[3]);
            end else if (ARITY == 2 || OPERATION == "to_fixed") begin
                fields = $sscanf(line, "%h %h %h", word[0], word[1], word[2]);
            end else begin
                fields = $sscanf(line, "%h %h", word[0], word[1]);
            end
            if (OPERATION == "to_fixed") begin
                if (fields != 3) begin
                    $fatal(1, "bad line in %s (%0d fields): %s", path, fields, line);
                end
                operand_a.push_back(word[0]);
                operand_b.push_back('0);
                operand_c.push_back('0);
                expected.push_back({7'd0, word[2][0], word[1][23:0]});
            end else begin
                if (fields != ARITY + 1) begin
                    $fatal(1, "bad line in %s (%0d fields): %s", path, fields, line);
                end
                operand_a.push_back(word[0]);
                operand_b.push_back(ARITY > 1 ? word[1] : '0);
                operand_c.push_back(ARITY > 2 ? word[2] : '0);
                expected.push_back(word[ARITY]);
            end
        end
        $fclose(handle);
    endtask

    // results in issue order
    int          issued_index [$];
    int          issued_cycle [$];
    int          cycle = 0;
    int          passed = 0;
    int          failed = 0;
    int          checked = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic record(input bit ok, input string message);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 10) begin
                $display("FAIL %s", message);
            end
        end
    endtask

    // check outputs just before each rising edge
    always @(negedge clk) begin
        if (out_valid) begin
            if (issued_index.size() == 0) begin
                record(1'b0, $sformatf("cycle %0d: out_valid with nothing issued", cycle));
            end else begin
                int index;
                int issue;

                index = issued_index.pop_front();
                issue = issued_cycle.pop_front();
                record(out_value == expected[index] && cycle - issue == LATENCY,
                       $sformatf("%s #%0d: a %08x b %08x c %08x: got %08x after %0d cycles, expected %08x after %0d",
                                 OPERATION, index, operand_a[index], operand_b[index], operand_c[index],
                                 out_value, cycle - issue, expected[index], LATENCY));
                checked++;
                if (checked % REPORT_EVERY == 0) begin
                    $display("%s: %0d results checked", OPERATION, checked);
                end
            end
        end else if (issued_cycle.size() != 0 && cycle - issued_cycle[0] >= LATENCY) begin
            record(1'b0, $sformatf("cycle %0d: out_valid missing for vector %0d", cycle, issued_index[0]));
            void'(issued_index.pop_front());
            void'(issued_cycle.pop_front());
        end
    end

    // stimulus, with random idle cycles
    initial begin
        string path;
        int    seed;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE given");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        read_vectors(path);
        $display("%s: %0d vectors from %s, latency %0d", OPERATION, expected.size(), path, LATENCY);
        if (expected.size() == 0) begin
            $fatal(1, "no vectors in %s", path);
        end

        repeat (4) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;

        for (int index = 0; index < expected.size(); ) begin
            if ($urandom_range(9) == 0) begin
                in_valid = 1'b0;
            end else begin
                in_valid = 1'b1;
                a = operand_a[index];
                b = operand_b[index];
                c = operand_c[index];
                issued_index.push_back(index);
                issued_cycle.push_back(cycle);
                index++;
            end
            @(negedge clk);
        end
        in_valid = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);

        // valid issued under reset must not come out
        $display("%s: reset check", OPERATION);
        reset = 1'b1;
        in_valid = 1'b1;
        repeat (LATENCY + 2) @(negedge clk);
        in_valid = 1'b0;
        reset = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);
        record(issued_index.size() == 0, "results left over at the end");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
