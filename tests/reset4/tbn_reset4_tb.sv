// Four-state reset bench

`timescale 1ns / 1ps

module tbn_reset4_tb;

    localparam int GPU_RESET_CYCLES = 16;
    localparam int FAB_RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 300;
    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS = 12'h008;
    localparam logic [11:0] ADDRESS_PRIM_COUNT = 12'h04C;

    // ports
    logic         vtx_valid;
    logic         vtx_ready;
    logic [7:0]   vtx_slot;
    logic [127:0] vtx_pos;
    logic         vtx_last;
    logic         prim_valid;
    logic         prim_ready;
    logic [23:0]  prim_id;
    logic [7:0]   prim_slot0;
    logic [7:0]   prim_slot1;
    logic [7:0]   prim_slot2;
    logic         prim_last;
    logic         lw_credit;
    logic         lw_valid;
    logic [31:0]  lw_addr;
    logic [63:0]  lw_data;
    logic [7:0]   lw_strb;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic         irq;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;
    logic         gpu_clk;
    logic         gpu_rst_n;
    logic         fab_clk;
    logic         fab_rst_n;

    tbn_top dut (.*);

    // clocks, fab_clk offset by a non-integer phase
    initial begin
        gpu_clk = 1'b0;
        forever #0.625 gpu_clk = !gpu_clk;
    end

    initial begin
        fab_clk = 1'b0;
        #0.37;
        forever #1.25 fab_clk = !fab_clk;
    end

    // failure bookkeeping
    int    failures = 0;
    string first_failure = "";

    task automatic fail(input string message);
        if (failures < 10) $display("reset4: error at %0.3f ns: %s", $realtime, message);
        if (failures == 0) first_failure = message;
        failures++;
    endtask

    // Control outputs checked: vtx_ready, prim_ready, lw_valid (gpu_clk),
    // ahb_hreadyout, ahb_hresp, irq (fab_clk). ahb_hrdata is checked on reads
    // only, and scan_out is left out.
    logic checking = 1'b0;
    logic gpu_held = 1'b0;

    always @(negedge gpu_clk) begin
        if (checking) begin
            if ((^{vtx_ready, prim_ready, lw_valid}) === 1'bx)
                fail($sformatf("vtx_ready %b prim_ready %b lw_valid %b", vtx_ready, prim_ready, lw_valid));
            else if (gpu_held && {vtx_ready, prim_ready, lw_valid} != 3'b000)
                fail($sformatf("stream outputs %b while gpu_rst_n is low", {vtx_ready, prim_ready, lw_valid}));
        end
    end

    always @(negedge fab_clk) begin
        if (checking && (^{ahb_hreadyout, ahb_hresp, irq}) === 1'bx)
            fail($sformatf("ahb_hreadyout %b ahb_hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
    end

    // Pull gpu_rst_n low off the clock edge and check the stream outputs
    // before the next edge, because the synchronizer asserts asynchronously.
    task automatic hold_gpu_reset();
        @(negedge gpu_clk);
        #0.2;
        gpu_rst_n = 1'b0;
        gpu_held = 1'b1;
        #0.1;
        if ({vtx_ready, prim_ready, lw_valid} !== 3'b000)
            fail($sformatf("stream outputs %b right after gpu_rst_n fell", {vtx_ready, prim_ready, lw_valid}));
    endtask

    task automatic release_gpu_reset();
        repeat (GPU_RESET_CYCLES) @(posedge gpu_clk);
        #0.3;
        gpu_rst_n = 1'b1;
        gpu_held = 1'b0;
        $display("reset4: gpu_rst_n released at %0.3f ns", $realtime);
    endtask

    task automatic release_fab_reset();
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        #0.4;
        fab_rst_n = 1'b1;
        $display("reset4: fab_rst_n released at %0.3f ns", $realtime);
    endtask

    // one AHB read, address phase then data phase
    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge fab_clk);
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        while (ahb_hreadyout !== 1'b1) @(negedge fab_clk);
        data = ahb_hrdata;
    endtask

    // Read ID, then STATUS, IRQ_ENABLE, IRQ_STATUS, the counters and
    // HEAP_NEXT. Only the shadow registers may hold X after a reset.
    task automatic read_status(input string phase);
        logic [31:0] data;
        logic [11:0] address;

        ahb_read(ADDRESS_ID, data);
        if (data !== 32'h5442_4E01) fail($sformatf("%s: ID read %h", phase, data));
        for (int index = 0; index < 12; index++) begin
            address = index < 3 ? ADDRESS_STATUS + 12'(4 * index) : ADDRESS_PRIM_COUNT + 12'(4 * (index - 3));
            ahb_read(address, data);
            if ((^data) === 1'bx) fail($sformatf("%s: read of 0x%h gave %h", phase, address, data));
            if (address == ADDRESS_STATUS) $display("reset4: %s: STATUS %h", phase, data);
        end
    endtask

    task automatic watch(input string phase);
        repeat (CHECK_CYCLES) @(posedge gpu_clk);
        $display("reset4: %s: %0d gpu_clk cycles checked, %0d errors so far", phase, CHECK_CYCLES, failures);
    endtask

    initial begin
        logic [31:0] data;

        // idle inputs, both resets low from time 0
        gpu_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        vtx_valid = 1'b0;
        vtx_slot = '0;
        vtx_pos = '0;
        vtx_last = 1'b0;
        prim_valid = 1'b0;
        prim_id = '0;
        prim_slot0 = '0;
        prim_slot1 = '0;
        prim_slot2 = '0;
        prim_last = 1'b0;
        lw_credit = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = '0;
        ahb_hready = 1'b1;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        gpu_held = 1'b1;

        // power-up reset, checked once both synchronizers have seen an edge
        $display("reset4: power-up reset");
        fork
            release_gpu_reset();
            release_fab_reset();
            begin
                repeat (2) @(posedge fab_clk);
                checking = 1'b1;
            end
        join
        watch("power-up");
        read_status("power-up");

        // gpu_rst_n alone, with STATUS.GPU_RESET read during it
        $display("reset4: gpu_rst_n alone");
        hold_gpu_reset();
        fork
            release_gpu_reset();
            begin
                repeat (4) @(posedge gpu_clk);
                ahb_read(ADDRESS_STATUS, data);
                if (data[5] !== 1'b1) fail($sformatf("STATUS %h during gpu_rst_n, GPU_RESET not set", data));
                $display("reset4: gpu reset: STATUS %h while gpu_rst_n is low", data);
            end
        join
        watch("gpu reset");
        read_status("gpu reset");

        // fab_rst_n alone
        $display("reset4: fab_rst_n alone");
        @(negedge fab_clk);
        #0.3;
        fab_rst_n = 1'b0;
        release_fab_reset();
        watch("fab reset");
        read_status("fab reset");

        if (failures == 0) $display("reset4: PASS");
        else $display("reset4: FAIL %0d errors, first: %s", failures, first_failure);
        $finish;
    end

    // stop a hung run
    initial begin
        #20000;
        $display("reset4: FAIL simulation time limit reached");
        $finish;
    end

endmodule
