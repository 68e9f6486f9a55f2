// Scan shift testbench

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 16384;
    localparam logic [31:0] MARKER = 32'hF0C3_A518;
    localparam int MARKER_BITS = 32;

    // A detected length needs at least this many matching bits after it.
    localparam int MIN_COMPARED = 64;

    // ports of the design
    logic ahb_hready = 1'b1;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic ahb_hsel = 1'b0;
    logic ahb_hwrite = 1'b0;
    logic fab_clk = 1'b0;
    logic fab_rst_n = 1'b1;
    logic gpu_clk = 1'b0;
    logic gpu_rst_n = 1'b1;
    logic irq;
    logic lw_credit = 1'b0;
    logic lw_valid;
    logic prim_last = 1'b0;
    logic prim_ready;
    logic prim_valid = 1'b0;
    logic scan_en = 1'b1;
    logic scan_mode = 1'b1;
    logic vtx_last = 1'b0;
    logic vtx_ready;
    logic vtx_valid = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [31:0] ahb_hrdata;
    logic [2:0] ahb_hsize = '0;
    logic [1:0] ahb_htrans = '0;
    logic [31:0] ahb_hwdata = '0;
    logic [31:0] lw_addr;
    logic [63:0] lw_data;
    logic [7:0] lw_strb;
    logic [23:0] prim_id = '0;
    logic [7:0] prim_slot0 = '0;
    logic [7:0] prim_slot1 = '0;
    logic [7:0] prim_slot2 = '0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic [127:0] vtx_pos = '0;
    logic [7:0] vtx_slot = '0;

    tbn_top dut (.*);

    // both clocks at the 10 ns shift period, rising at 5 ns
    always #5 gpu_clk = ~gpu_clk;
    always #5 fab_clk = ~fab_clk;

    int expected_length [CHAINS];
    bit expected_inverted [CHAINS];
    bit sent [CHAINS][MAX_CYCLES];
    bit received [CHAINS][MAX_CYCLES];
    int cycles;

    // Step a 32-bit xorshift generator
    function automatic logic [31:0] next_random(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Count the bits of a chain that differ from the sent pattern at one delay and inversion
    function automatic int mismatches(int chain, int delay, bit inverted, output int first);
        int count = 0;
        first = -1;
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (received[chain][cycle] != (sent[chain][cycle - delay] ^ inverted)) begin
                if (first < 0) first = cycle;
                count++;
            end
        end
        return count;
    endfunction

    // Check whether a chain returns the sent pattern at one delay and inversion
    function automatic bit returns_pattern(int chain, int delay, bit inverted);
        for (int cycle = delay; cycle < cycles; cycle++)
            if (received[chain][cycle] != (sent[chain][cycle - delay] ^ inverted)) return 0;
        return 1;
    endfunction

    initial begin
        int longest = 0;
        int passed = 0;
        string failed = "";

        // read the traced lengths and inversions
        for (int chain = 0; chain < CHAINS; chain++) begin
            int inverted;
            automatic string length_option = $sformatf("length%0d=%%d", chain);
            automatic string inverted_option = $sformatf("inverted%0d=%%d", chain);
            if (!$value$plusargs(length_option, expected_length[chain]) ||
                    !$value$plusargs(inverted_option, inverted)) begin
                $display("scan_shift: FAIL, no +length%0d or +inverted%0d given", chain, chain);
                $finish;
            end
            expected_inverted[chain] = inverted[0];
            if (expected_length[chain] > longest) longest = expected_length[chain];
        end
        if (longest < 1024) longest = 1024;
        cycles = MARKER_BITS + 2 * longest + MIN_COMPARED;
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift: FAIL, %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // build the patterns, a marker and then a different random stream per chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic logic [31:0] state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
            for (int cycle = 0; cycle < cycles; cycle++) begin
                if (cycle < MARKER_BITS) begin
                    sent[chain][cycle] = MARKER[MARKER_BITS - 1 - cycle];
                end else begin
                    state = next_random(state);
                    sent[chain][cycle] = state[31];
                end
            end
        end

        // shift, sampling scan_out and driving scan_in in the low phase before each rising edge
        $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);
        #2;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
                scan_in[chain] = sent[chain][cycle];
            end
            #10;
        end

        // compare each chain at its traced length, then look for the length it shows
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int first;
            automatic int errors = -1;
            automatic int found_length = -1;
            automatic bit found_inverted = 0;

            if (expected_length[chain] >= 0)
                errors = mismatches(chain, expected_length[chain], expected_inverted[chain], first);
            for (int delay = 0; delay <= cycles - MIN_COMPARED && found_length < 0; delay++) begin
                for (int inverted = 0; inverted < 2 && found_length < 0; inverted++) begin
                    if (returns_pattern(chain, delay, inverted[0])) begin
                        found_length = delay;
                        found_inverted = inverted[0];
                    end
                end
            end

            if (errors == 0 && found_length == expected_length[chain] && found_inverted == expected_inverted[chain]) begin
                passed++;
                $display("chain %2d  length %4d  pass  %s", chain, found_length,
                         found_inverted ? "inverted" : "not inverted");
                continue;
            end
            failed = {failed, $sformatf(" %0d", chain)};
            if (expected_length[chain] < 0)
                $display("chain %2d  FAIL, broken in the netlist", chain);
            else
                $display("chain %2d  FAIL, %0d mismatches at length %0d %s, first at cycle %0d", chain,
                         errors, expected_length[chain], expected_inverted[chain] ? "inverted" : "not inverted", first);
            if (found_length >= 0)
                $display("chain %2d  response matches length %0d %s", chain, found_length,
                         found_inverted ? "inverted" : "not inverted");
            else
                $display("chain %2d  response matches no length from 0 to %0d", chain, cycles - MIN_COMPARED);
        end

        if (passed == CHAINS) $display("scan_shift: %0d of %0d chains pass", passed, CHAINS);
        else $display("scan_shift: FAIL, chains%s fail", failed);
        $finish;
    end

endmodule
