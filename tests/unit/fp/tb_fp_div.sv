// FP32 divider testbench

module tb_fp_div;
    import tbn_fp_pkg::*;

    localparam int REPORT_EVERY = 5000;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        start = 1'b0;
    logic [31:0] a = '0;
    logic [31:0] b = '0;
    logic        busy;
    logic        done;
    logic [31:0] result;

    always #1 clk = !clk;

    tbn_fp_div dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .start(start),
        .a(a),
        .b(b),
        .busy(busy),
        .done(done),
        .result(result)
    );

    // vectors
    logic [31:0] operand_a [$];
    logic [31:0] operand_b [$];
    logic [31:0] expected [$];

    task automatic read_vectors(input string path);
        int          handle;
        string       line;
        logic [31:0] word [3];

        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%h %h %h", word[0], word[1], word[2]) != 3) begin
                $fatal(1, "bad line in %s: %s", path, line);
            end
            operand_a.push_back(word[0]);
            operand_b.push_back(word[1]);
            expected.push_back(word[2]);
        end
        $fclose(handle);
    endtask

    int passed = 0;
    int failed = 0;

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

    // Start one division and wait for done. A second start while busy
    // carries other operands and must be ignored. When chained is set the
    // next start is given in the cycle of done.
    task automatic divide(input int index, input bit chained);
        int cycles;
        int disturb;

        if (!chained) begin
            while (busy) begin
                @(negedge clk);
            end
        end
        start = 1'b1;
        a = operand_a[index];
        b = operand_b[index];
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        disturb = $urandom_range(FP_DIV_LATENCY + 3);
        while (!done && cycles < FP_DIV_LATENCY + 5) begin
            if (cycles == disturb && busy) begin
                start = 1'b1;
                a = $urandom;
                b = $urandom;
            end
            @(negedge clk);
            start = 1'b0;
            cycles++;
        end
        record(done && result == expected[index] && cycles == FP_DIV_LATENCY,
               $sformatf("div #%0d: a %08x b %08x: got %08x done %0d after %0d cycles, expected %08x after %0d",
                         index, operand_a[index], operand_b[index], result, done, cycles, expected[index], FP_DIV_LATENCY));
        if (done && busy) begin
            record(1'b0, $sformatf("div #%0d: busy in the cycle of done", index));
        end
    endtask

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
        $display("div: %0d vectors from %s, latency %0d", expected.size(), path, FP_DIV_LATENCY);
        if (expected.size() == 0) begin
            $fatal(1, "no vectors in %s", path);
        end

        repeat (4) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;

        for (int index = 0; index < expected.size(); index++) begin
            divide(index, index > 0 && $urandom_range(1) == 1);
            if ((index + 1) % REPORT_EVERY == 0) begin
                $display("div: %0d results checked", index + 1);
            end
        end

        // a reset in mid-operation leaves the divider idle
        $display("div: reset check");
        while (busy) begin
            @(negedge clk);
        end
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (5) @(negedge clk);
        reset = 1'b1;
        @(negedge clk);
        reset = 1'b0;
        repeat (FP_DIV_LATENCY + 2) begin
            record(!busy && !done, "busy or done after a reset");
            @(negedge clk);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
