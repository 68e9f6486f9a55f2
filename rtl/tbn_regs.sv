// Register file and AHB-Lite slave

module tbn_regs
    import tbn_pkg::*;
(
    input  logic             clk,
    input  logic             reset,
    input  logic             reset_pin_n,
    input  logic             scan_en,

    // AHB-Lite slave
    input  logic             ahb_hsel,
    input  logic [11:0]      ahb_haddr,
    input  logic [1:0]       ahb_htrans,
    input  logic             ahb_hwrite,
    input  logic [2:0]       ahb_hsize,
    input  logic [31:0]      ahb_hwdata,
    input  logic             ahb_hready,
    output logic [31:0]      ahb_hrdata,
    output logic             ahb_hreadyout,
    output logic             ahb_hresp,
    output logic             irq,

    // command handshake, to gpu_clk
    output logic             command_request,
    output logic [2:0]       command_code,
    output config_t          shadow,
    input  logic             command_acknowledge,

    // publish handshake, from gpu_clk
    input  logic             publish_request,
    output logic             publish_acknowledge,
    input  logic [4:0]       snapshot_status,
    input  logic [5:0]       snapshot_events,
    input  logic [7:0][31:0] snapshot_counters,
    input  logic [25:0]      snapshot_heap_next,

    // reset level of the gpu_clk domain
    input  logic             gpu_in_reset
);

    // word addresses
    localparam logic [9:0] ADDRESS_ID = 10'h00;
    localparam logic [9:0] ADDRESS_CTRL = 10'h01;
    localparam logic [9:0] ADDRESS_STATUS = 10'h02;
    localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h03;
    localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h04;
    localparam logic [9:0] ADDRESS_VP_SCALE_X = 10'h05;
    localparam logic [9:0] ADDRESS_GRID = 10'h0C;
    localparam logic [9:0] ADDRESS_CULL = 10'h0D;
    localparam logic [9:0] ADDRESS_BLOCK_ENTRIES = 10'h0E;
    localparam logic [9:0] ADDRESS_LIST_BASE = 10'h0F;
    localparam logic [9:0] ADDRESS_HEAP_LIMIT = 10'h10;
    localparam logic [9:0] ADDRESS_CLIP_BASE = 10'h11;
    localparam logic [9:0] ADDRESS_CLIP_LIMIT = 10'h12;
    localparam logic [9:0] ADDRESS_PRIM_COUNT = 10'h13;
    localparam logic [9:0] ADDRESS_HEAP_NEXT = 10'h1B;

    localparam logic [31:0] BLOCK_ID = 32'h5442_4E01;
    localparam int FLOATS = 7;
    localparam int COUNTERS = 8;

    // address phase, captured without reset so that a transfer in the
    // first cycles after fab_rst_n rises is kept
    logic       phase_valid;
    logic       phase_write;
    logic [9:0] phase_address;
    logic       phase_clk;

    tbn_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (ahb_hready),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        phase_valid <= ahb_hsel && ahb_htrans[1];
        phase_write <= ahb_hwrite;
        phase_address <= ahb_haddr[11:2];
    end

    // Sample the pin once, like the first stage of the reset synchronizer,
    // to tell a transfer after the release from one during the reset. A
    // transfer after the release waits until the reset ends. reset_before
    // keeps a stale sample from counting in the cycle in which the pin falls.
    logic pin_released;
    logic reset_before;
    logic releasing;

    always_ff @(posedge clk) begin
        pin_released <= reset_pin_n;
    end

    assign releasing = reset && reset_before && pin_released;

    // command channel state
    logic acknowledge_seen;
    logic command_busy;

    tbn_sync u_acknowledge_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (command_acknowledge),
        .sync_out (acknowledge_seen)
    );

    assign command_busy = command_request || acknowledge_seen;

    // data phase
    logic config_address;
    logic write_waits;
    logic write_enable;

    assign config_address = phase_address == ADDRESS_CTRL || (phase_address >= ADDRESS_VP_SCALE_X && phase_address <= ADDRESS_CLIP_LIMIT);
    assign write_waits = phase_valid && phase_write && config_address && command_busy;
    assign write_enable = !reset && phase_valid && phase_write && !write_waits;
    assign ahb_hreadyout = reset ? !(phase_valid && releasing) : !write_waits;
    assign ahb_hresp = 1'b0;

    // Clock the control registers through one gate that opens on reset, on a
    // transfer, on a handshake and when the interrupt output changes.
    logic       publish_seen;
    logic [2:0] copy_events;
    logic       irq_pending;
    logic       control_enable;
    logic       control_clk;

    assign control_enable = reset || reset_before || phase_valid || acknowledge_seen || publish_seen || copy_events != 3'b000
                         || irq_pending != irq;

    tbn_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        reset_before <= reset;
    end

    // command request
    logic command_write;

    assign command_write = write_enable && phase_address == ADDRESS_CTRL && ahb_hwdata[2:0] != 3'b000;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            command_request <= 1'b0;
        end else if (command_write) begin
            command_request <= 1'b1;
        end else if (acknowledge_seen) begin
            command_request <= 1'b0;
        end
    end

    // keep only the lowest command bit
    logic command_clk;

    tbn_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (command_write),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (ahb_hwdata[0]) begin
            command_code <= 3'b001;
        end else if (ahb_hwdata[1]) begin
            command_code <= 3'b010;
        end else begin
            command_code <= 3'b100;
        end
    end

    // shadow registers
    logic [FLOATS-1:0][31:0] float_shadow;
    logic [13:0]             grid_shadow;
    logic [1:0]              cull_shadow;
    logic [5:0]              block_shadow;
    logic [28:0]             list_base_shadow;
    logic [25:0]             heap_limit_shadow;
    logic [23:0]             clip_base_shadow;
    logic [23:0]             clip_limit_shadow;

    for (genvar index = 0; index < FLOATS; index++) begin : g_float
        tbn_regs_shadow #(.WIDTH(32)) u_shadow (
            .clk        (clk),
            .scan_en    (scan_en),
            .write      (write_enable && phase_address == ADDRESS_VP_SCALE_X + 10'(index)),
            .write_data (ahb_hwdata),
            .value      (float_shadow[index])
        );
    end

    tbn_regs_shadow #(.WIDTH(14)) u_grid (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (write_enable && phase_address == ADDRESS_GRID),
        .write_data ({ahb_hwdata[17:16], ahb_hwdata[13:8], ahb_hwdata[5:0]}),
        .value      (grid_shadow)
    );

    tbn_regs_shadow #(.WIDTH(29)) u_list_base (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (write_enable && phase_address == ADDRESS_LIST_BASE),
        .write_data (ahb_hwdata[31:3]),
        .value      (list_base_shadow)
    );

    tbn_regs_shadow #(.WIDTH(26)) u_heap_limit (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (write_enable && phase_address == ADDRESS_HEAP_LIMIT),
        .write_data (ahb_hwdata[25:0]),
        .value      (heap_limit_shadow)
    );

    tbn_regs_shadow #(.WIDTH(24)) u_clip_base (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (write_enable && phase_address == ADDRESS_CLIP_BASE),
        .write_data (ahb_hwdata[31:8]),
        .value      (clip_base_shadow)
    );

    tbn_regs_shadow #(.WIDTH(24)) u_clip_limit (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (write_enable && phase_address == ADDRESS_CLIP_LIMIT),
        .write_data (ahb_hwdata[23:0]),
        .value      (clip_limit_shadow)
    );

    tbn_regs_shadow #(.WIDTH(2)) u_cull (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (write_enable && phase_address == ADDRESS_CULL),
        .write_data (ahb_hwdata[1:0]),
        .value      (cull_shadow)
    );

    tbn_regs_shadow #(.WIDTH(6)) u_block_entries (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (write_enable && phase_address == ADDRESS_BLOCK_ENTRIES),
        .write_data (ahb_hwdata[6:1]),
        .value      (block_shadow)
    );

    assign shadow.vp_scale_x = float_shadow[0];
    assign shadow.vp_scale_y = float_shadow[1];
    assign shadow.vp_offset_x = float_shadow[2];
    assign shadow.vp_offset_y = float_shadow[3];
    assign shadow.gb_x = float_shadow[4];
    assign shadow.gb_y = float_shadow[5];
    assign shadow.near_w = float_shadow[6];
    assign shadow.grid_width_m1 = grid_shadow[5:0];
    assign shadow.grid_height_m1 = grid_shadow[11:6];
    assign shadow.tile_code = grid_shadow[13:12];
    assign shadow.cull = cull_shadow;
    assign shadow.block_entries = {block_shadow, 1'b0};
    assign shadow.list_base = {list_base_shadow, 3'b000};
    assign shadow.heap_limit = heap_limit_shadow;
    assign shadow.clip_base = {clip_base_shadow, 8'h00};
    assign shadow.clip_limit = clip_limit_shadow;

    // publish handshake, copy on the rising edge of the request
    logic gpu_reset_seen;
    logic snapshot_copy;

    tbn_sync u_publish_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (publish_request),
        .sync_out (publish_seen)
    );

    tbn_sync u_gpu_reset_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (gpu_in_reset),
        .sync_out (gpu_reset_seen)
    );

    assign snapshot_copy = !reset && publish_seen && !publish_acknowledge;

    always_ff @(posedge clk) begin
        if (reset) begin
            publish_acknowledge <= 1'b0;
        end else begin
            publish_acknowledge <= publish_seen;
        end
    end

    // Zero the readable copies in either reset and drop every copy that
    // arrives while the gpu reset is seen.
    logic                      copy_clear;
    logic                      copy_clk;
    logic [4:0]                status_copy;
    logic [5:0]                events_copy;
    logic [COUNTERS-1:0][31:0] counters_copy;
    logic [25:0]               heap_next_copy;

    assign copy_clear = reset || gpu_reset_seen;

    tbn_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (snapshot_copy || copy_clear),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        if (copy_clear) begin
            status_copy <= '0;
            events_copy <= '0;
            counters_copy <= '0;
            heap_next_copy <= '0;
        end else begin
            status_copy <= snapshot_status;
            events_copy <= snapshot_events;
            counters_copy <= snapshot_counters;
            heap_next_copy <= snapshot_heap_next;
        end
    end

    // Interrupt status, set by a changed event count or, at the first
    // snapshot after reset, by each condition that holds. The bits of a copy
    // are set one cycle after it and only if the gpu reset is not seen then.
    // A snapshot that a gpu reset can have changed is requested after the
    // reset rises, so its synchronizer shows the reset by that cycle.
    logic       first_snapshot;
    logic [2:0] irq_enable;
    logic [2:0] irq_status;
    logic [2:0] event_change;
    logic [2:0] irq_set;
    logic [2:0] irq_clear;

    assign event_change[0] = snapshot_events[1:0] != events_copy[1:0];
    assign event_change[1] = snapshot_events[3:2] != events_copy[3:2];
    assign event_change[2] = snapshot_events[5:4] != events_copy[5:4];
    assign irq_set = gpu_reset_seen ? 3'b000 : copy_events;
    assign irq_clear = (write_enable && phase_address == ADDRESS_IRQ_STATUS) ? ahb_hwdata[2:0] : 3'b000;
    assign irq_pending = (irq_status & irq_enable) != 3'b000;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            first_snapshot <= 1'b1;
            copy_events <= 3'b000;
            irq_enable <= 3'b000;
            irq_status <= 3'b000;
            irq <= 1'b0;
        end else begin
            if (snapshot_copy && !copy_clear) begin
                first_snapshot <= 1'b0;
                copy_events <= first_snapshot ? snapshot_status[3:1] : event_change;
            end else begin
                copy_events <= 3'b000;
            end
            if (write_enable && phase_address == ADDRESS_IRQ_ENABLE) begin
                irq_enable <= ahb_hwdata[2:0];
            end
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq <= irq_pending;
        end
    end

    // read data, zero during reset
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (phase_address >= ADDRESS_VP_SCALE_X && phase_address < ADDRESS_GRID) begin
            read_value = float_shadow[3'(phase_address - ADDRESS_VP_SCALE_X)];
        end
        if (phase_address >= ADDRESS_PRIM_COUNT && phase_address < ADDRESS_HEAP_NEXT && !gpu_reset_seen) begin
            read_value = counters_copy[3'(phase_address - ADDRESS_PRIM_COUNT)];
        end
        case (phase_address)
            ADDRESS_ID: read_value = BLOCK_ID;
            ADDRESS_STATUS: read_value = {25'd0, command_busy, gpu_reset_seen, gpu_reset_seen ? 5'd0 : status_copy};
            ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
            ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
            ADDRESS_GRID: read_value = {14'd0, grid_shadow[13:12], 2'd0, grid_shadow[11:6], 2'd0, grid_shadow[5:0]};
            ADDRESS_CULL: read_value = {30'd0, cull_shadow};
            ADDRESS_BLOCK_ENTRIES: read_value = {25'd0, block_shadow, 1'b0};
            ADDRESS_LIST_BASE: read_value = {list_base_shadow, 3'b000};
            ADDRESS_HEAP_LIMIT: read_value = {6'd0, heap_limit_shadow};
            ADDRESS_CLIP_BASE: read_value = {clip_base_shadow, 8'h00};
            ADDRESS_CLIP_LIMIT: read_value = {8'd0, clip_limit_shadow};
            ADDRESS_HEAP_NEXT: read_value = gpu_reset_seen ? 32'd0 : {6'd0, heap_next_copy};
            default: begin
            end
        endcase
    end

    assign ahb_hrdata = (!reset && phase_valid && !phase_write) ? read_value : 32'd0;

    // ahb_hsize is ignored because every access is a whole word
    logic unused_inputs;
    assign unused_inputs = ^{ahb_hsize, ahb_htrans[0], ahb_haddr[1:0]};

endmodule
