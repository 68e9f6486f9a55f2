// Triangle reorder buffer

module tbn_reorder
    import tbn_pkg::*;
(
    input  logic       clk,
    input  logic       reset,
    input  logic       scan_en,

    // slot reservation from the assembly
    output logic       slot_available,
    output logic [4:0] next_slot,
    input  logic       reserve,

    // setup events
    input  logic       event_valid,
    input  logic [4:0] event_slot,
    input  logic [2:0] event_position,
    input  logic       event_has_triangle,
    input  triangle_t  event_triangle,
    input  logic       event_done,

    // binner
    output logic       triangle_valid,
    output triangle_t  triangle,
    input  logic       triangle_ready,

    output logic       idle
);

    localparam int PLACES = 6;
    localparam int HIGH_BITS = $bits(triangle_t) - 128;

    // Entry address of the first half of a triangle, slot * 12 + position * 2
    function automatic logic [7:0] entry_address(input logic [4:0] slot, input logic [2:0] position);
        return {slot, 3'b000} + {1'b0, slot, 2'b00} + {4'b0000, position, 1'b0};
    endfunction

    function automatic logic [4:0] following_slot(input logic [4:0] slot);
        return (slot == 5'(ROB_SLOTS - 1)) ? 5'd0 : slot + 5'd1;
    endfunction

    // slot state
    logic [4:0]           head_slot;
    logic [4:0]           tail_slot;
    logic [4:0]           reserved_count;
    logic [ROB_SLOTS-1:0] slot_done;
    logic [PLACES-1:0]    place_full [ROB_SLOTS];
    logic [PLACES-1:0]    head_places;
    logic [2:0]           head_lowest;
    logic                 head_free;

    // output queue: the output register and a waiting register behind it
    logic                 waiting_valid;
    logic [127:0]         waiting_low;
    logic [HIGH_BITS-1:0] waiting_high;
    logic                 output_free;
    logic                 promote;

    // reader state
    logic       first_pending;
    logic       low_arrive;
    logic       high_arrive;
    logic [7:1] second_address;
    logic       read_first;
    logic       read_second;
    logic       reads_idle;

    // writer state
    logic                 bypass;
    logic                 event_store;
    logic                 stage_valid;
    logic [7:1]           stage_address;
    logic [HIGH_BITS-1:0] stage_data;
    logic                 write_now;

    // macro signals
    logic         macro_enable;
    logic [7:0]   macro_address;
    logic [127:0] macro_write_data;
    logic [127:0] macro_read_data;

    assign next_slot = tail_slot;
    assign slot_available = reserved_count != 5'(ROB_SLOTS);
    assign head_places = place_full[head_slot];

    // lowest place of the oldest slot that holds a triangle
    always_comb begin
        head_lowest = 3'd0;
        for (int place = PLACES - 1; place >= 0; place--) begin
            if (head_places[place]) begin
                head_lowest = 3'(place);
            end
        end
    end

    assign output_free = !triangle_valid || triangle_ready;
    assign promote = waiting_valid && output_free;
    assign reads_idle = !first_pending && !low_arrive && !high_arrive;

    // A triangle skips the macros when it is the next one in draw order: its
    // slot is the oldest and nothing of that slot is stored or being read. It
    // needs a free place in the output queue by the next edge.
    assign bypass = event_valid && event_has_triangle && event_slot == head_slot && head_places == '0 && reads_idle && !(waiting_valid && !output_free);
    assign event_store = event_valid && event_has_triangle && !bypass;
    assign write_now = event_store || stage_valid;

    // Writes win the single port. A read fills the waiting register, so its
    // first half is issued only when that register is free at the next edge.
    assign read_first = !first_pending && head_places != '0 && !write_now && (output_free || (!waiting_valid && !high_arrive));
    assign read_second = first_pending && !write_now;

    // Release the oldest slot once it is done and drained. The release may
    // come with the second read of its last triangle, since that address is
    // already held and the slot cannot be written again before the read.
    assign head_free = reserved_count != 5'd0 && slot_done[head_slot] && head_places == '0 && (!first_pending || read_second);

    // Clock the control registers through one gate that opens on reset, on an
    // input and while any slot is reserved. With no slot reserved the place
    // bitmap and the done flags are clear, so nothing else can change them.
    logic control_enable;
    logic control_clk;

    assign control_enable = reset || reserve || event_valid || reserved_count != 5'd0 || first_pending || low_arrive
                         || high_arrive || stage_valid || triangle_valid || waiting_valid;

    tbn_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // slot pointers
    always_ff @(posedge control_clk) begin
        if (reset) begin
            head_slot <= 5'd0;
            tail_slot <= 5'd0;
            reserved_count <= 5'd0;
        end else begin
            if (reserve) begin
                tail_slot <= following_slot(tail_slot);
            end
            if (head_free) begin
                head_slot <= following_slot(head_slot);
            end
            reserved_count <= reserved_count + 5'(reserve) - 5'(head_free);
        end
    end

    // done flags and place bitmap
    always_ff @(posedge control_clk) begin
        if (reset) begin
            slot_done <= '0;
            for (int slot = 0; slot < ROB_SLOTS; slot++) begin
                place_full[slot] <= '0;
            end
        end else begin
            if (head_free) begin
                slot_done[head_slot] <= 1'b0;
            end
            if (event_valid && event_done) begin
                slot_done[event_slot] <= 1'b1;
            end
            if (event_store) begin
                place_full[event_slot][event_position] <= 1'b1;
            end
            if (read_first) begin
                place_full[head_slot][head_lowest] <= 1'b0;
            end
        end
    end

    // reader sequence
    always_ff @(posedge control_clk) begin
        if (reset) begin
            first_pending <= 1'b0;
            low_arrive <= 1'b0;
            high_arrive <= 1'b0;
        end else begin
            first_pending <= read_first || (first_pending && !read_second);
            low_arrive <= read_first;
            high_arrive <= read_second;
        end
    end

    // A first half sits at an even address, so the second half's address is
    // kept without its bit 0, which is always one.
    logic [7:0] head_address;
    logic [7:0] event_address;

    assign head_address = entry_address(head_slot, head_lowest);
    assign event_address = entry_address(event_slot, event_position);

    // Keep the select of the second address: read_first comes through the
    // place bitmap mux, too late for a gate enable.
    always_ff @(posedge control_clk) begin
        if (read_first) begin
            second_address <= head_address[7:1];
        end
    end

    // staged second half of a stored triangle
    logic stage_clk;

    tbn_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (event_store),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_address <= event_address[7:1];
        stage_data <= event_triangle[$bits(triangle_t)-1:128];
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= event_store;
        end
    end

    // storage macros, one 128-bit entry across the pair
    always_comb begin
        if (event_store) begin
            macro_address = event_address;
        end else if (stage_valid) begin
            macro_address = {stage_address, 1'b1};
        end else if (read_second) begin
            macro_address = {second_address, 1'b1};
        end else begin
            macro_address = head_address;
        end
    end

    assign macro_enable = write_now || read_first || read_second;
    assign macro_write_data = event_store ? event_triangle[127:0] : {{(128 - HIGH_BITS){1'b0}}, stage_data};

    for (genvar half = 0; half < 2; half++) begin : g_macro
        tbn_sram_256x64 u_sram (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (macro_enable),
            .write      (write_now),
            .address    (macro_address),
            .write_data (macro_write_data[64*half +: 64]),
            .read_data  (macro_read_data[64*half +: 64])
        );
    end

    // output register, loaded from the waiting register, a read or an event
    triangle_t read_triangle;
    logic      output_load;
    logic      output_clk;

    assign read_triangle = {macro_read_data[HIGH_BITS-1:0], waiting_low};
    assign output_load = output_free && (waiting_valid || high_arrive || (bypass && !waiting_valid));

    tbn_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (waiting_valid) begin
            triangle <= {waiting_high, waiting_low};
        end else if (high_arrive) begin
            triangle <= read_triangle;
        end else begin
            triangle <= event_triangle;
        end
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            triangle_valid <= 1'b0;
        end else begin
            triangle_valid <= output_load || (triangle_valid && !triangle_ready);
        end
    end

    // waiting register, in two halves because a read fills it one half at a time
    logic waiting_event;
    logic waiting_read;
    logic low_clk;
    logic high_clk;

    assign waiting_event = bypass && (waiting_valid || !output_free);
    assign waiting_read = high_arrive && !output_free;

    tbn_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_arrive || waiting_event),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    tbn_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (waiting_read || waiting_event),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
        if (low_arrive) begin
            waiting_low <= macro_read_data;
        end else begin
            waiting_low <= event_triangle[127:0];
        end
    end

    always_ff @(posedge high_clk) begin
        if (waiting_read) begin
            waiting_high <= macro_read_data[HIGH_BITS-1:0];
        end else begin
            waiting_high <= event_triangle[$bits(triangle_t)-1:128];
        end
    end

    always_ff @(posedge control_clk) begin
        if (reset) begin
            waiting_valid <= 1'b0;
        end else begin
            waiting_valid <= waiting_event || waiting_read || (waiting_valid && !promote);
        end
    end

    assign idle = reserved_count == 5'd0 && !triangle_valid && !waiting_valid && !high_arrive;

endmodule
