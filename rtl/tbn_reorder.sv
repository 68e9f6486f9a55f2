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
    logic                 head_free;

    // reader state
    logic       first_pending;
    logic       low_capture;
    logic       load_pending;
    logic [7:0] second_address;
    logic [2:0] head_lowest;
    logic       read_first;
    logic       read_second;

    // writer state
    logic                 bypass;
    logic                 event_store;
    logic                 stage_valid;
    logic [7:0]           stage_address;
    logic [HIGH_BITS-1:0] stage_data;
    logic                 write_now;

    // macro signals
    logic         macro_enable;
    logic [7:0]   macro_address;
    logic [127:0] macro_write_data;
    logic [127:0] macro_read_data;
    logic [127:0] low_half;
    logic         output_load;
    logic         output_free;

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

    // A triangle goes straight to the output when it is the next one in draw
    // order: its slot is the oldest, nothing of that slot is stored or being
    // read, and the output register is free by the next edge.
    assign output_free = !triangle_valid || triangle_ready;
    assign bypass = event_valid && event_has_triangle && event_slot == head_slot && head_places == '0 && !first_pending && !load_pending && output_free;
    assign event_store = event_valid && event_has_triangle && !bypass;
    assign write_now = event_store || stage_valid;

    // Writes win the single port. The second half of a read is issued only
    // when the output register will be free as its data arrives.
    assign read_first = !first_pending && head_places != '0 && !write_now;
    assign read_second = first_pending && !load_pending && !write_now && output_free;

    // slot release once done and drained
    assign head_free = reserved_count != 5'd0 && slot_done[head_slot] && head_places == '0 && !first_pending;

    // slot pointers
    always_ff @(posedge clk) begin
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
    always_ff @(posedge clk) begin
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
    always_ff @(posedge clk) begin
        if (reset) begin
            first_pending <= 1'b0;
            low_capture <= 1'b0;
            load_pending <= 1'b0;
        end else begin
            first_pending <= read_first || (first_pending && !read_second);
            low_capture <= read_first;
            load_pending <= read_second;
        end
    end

    always_ff @(posedge clk) begin
        if (read_first) begin
            second_address <= entry_address(head_slot, head_lowest) + 8'd1;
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
        stage_address <= entry_address(event_slot, event_position) + 8'd1;
        stage_data <= event_triangle[$bits(triangle_t)-1:128];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= event_store;
        end
    end

    // storage macros, one 128-bit entry across the pair
    always_comb begin
        if (event_store) begin
            macro_address = entry_address(event_slot, event_position);
        end else if (stage_valid) begin
            macro_address = stage_address;
        end else if (read_second) begin
            macro_address = second_address;
        end else begin
            macro_address = entry_address(head_slot, head_lowest);
        end
    end

    assign macro_enable = write_now || read_first || read_second;
    assign macro_write_data = event_store ? event_triangle[127:0] : {{(128 - HIGH_BITS){1'b0}}, stage_data};

    for (genvar half = 0; half < 2; half++) begin : g_macro
        tbn_sram_256x64 u_sram (
            .clk        (clk),
            .enable     (macro_enable),
            .write      (write_now),
            .address    (macro_address),
            .write_data (macro_write_data[64*half +: 64]),
            .read_data  (macro_read_data[64*half +: 64])
        );
    end

    // first half of a triangle read back
    logic low_clk;

    tbn_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_capture),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_half <= macro_read_data;
    end

    // output register
    logic output_clk;

    assign output_load = bypass || load_pending;

    tbn_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (load_pending) begin
            triangle <= {macro_read_data[HIGH_BITS-1:0], low_half};
        end else begin
            triangle <= event_triangle;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            triangle_valid <= 1'b0;
        end else begin
            triangle_valid <= output_load || (triangle_valid && !triangle_ready);
        end
    end

    assign idle = reserved_count == 5'd0 && !triangle_valid;

endmodule
