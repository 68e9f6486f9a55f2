// List entry queue of one bank

module tbn_list_queue
    import tbn_pkg::*;
#(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         push,
    input  entry_write_t push_entry,
    output logic [2:0]   free,

    output logic         head_valid,
    output entry_write_t head,
    output logic         second_valid,
    output entry_write_t second,
    input  logic         pop,
    input  logic         pop_second
);

    // DEPTH must be a power of two, so the pointers wrap by themselves.
    localparam int POINTER_WIDTH = $clog2(DEPTH);

    // A slot keeps the strobe as two bits, the entry without bits 25:24
    // (zero in triangle, fan and end entries) and the link index of a
    // full word.
    logic [24:0]              slot_index [DEPTH];
    logic [29:0]              slot_entry [DEPTH];
    logic [25:0]              slot_link [DEPTH];
    logic [DEPTH-1:0]         slot_high;
    logic [DEPTH-1:0]         slot_low;
    logic [29:0]              push_data;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [2:0]               count;
    logic [POINTER_WIDTH-1:0] second_pointer;
    logic [1:0]               pop_count;

    assign push_data = push_entry.strobe[0] ? {push_entry.data[31:26], push_entry.data[23:0]}
        : {push_entry.data[63:58], push_entry.data[55:32]};

    // store each slot under its own gate
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic        slot_clk;
        logic [24:0] stored_index;
        logic [29:0] stored_entry;
        logic [25:0] stored_link;
        logic        stored_high;
        logic        stored_low;

        tbn_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (push && write_pointer == POINTER_WIDTH'(slot)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            stored_index <= push_entry.word_index;
            stored_entry <= push_data;
            stored_link <= push_entry.data[57:32];
            stored_high <= push_entry.strobe[4];
            stored_low <= push_entry.strobe[0];
        end

        assign slot_index[slot] = stored_index;
        assign slot_entry[slot] = stored_entry;
        assign slot_link[slot] = stored_link;
        assign slot_high[slot] = stored_high;
        assign slot_low[slot] = stored_low;
    end

    // move the pointers
    assign pop_count = pop ? (pop_second ? 2'd2 : 2'd1) : 2'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + POINTER_WIDTH'(1);
            end
            read_pointer <= read_pointer + POINTER_WIDTH'(pop_count);
            count <= count + 3'(push) - 3'(pop_count);
        end
    end

    assign free = 3'(DEPTH) - count;

    // read the head and the entry behind it
    assign second_pointer = read_pointer + POINTER_WIDTH'(1);
    assign head_valid = count != 3'd0;
    assign second_valid = count > 3'd1;
    function automatic logic [63:0] slot_word(input logic [29:0] kept, input logic [25:0] link,
                                              input logic high, input logic low);
        logic [31:0] full_entry;
        logic [31:0] high_word;
        full_entry = {kept[29:24], 2'b00, kept[23:0]};
        if (high && low) begin
            high_word = {6'b110000, link};
        end else if (high) begin
            high_word = full_entry;
        end else begin
            high_word = 32'd0;
        end
        return {high_word, low ? full_entry : 32'd0};
    endfunction

    assign head.word_index = slot_index[read_pointer];
    assign head.data = slot_word(slot_entry[read_pointer], slot_link[read_pointer], slot_high[read_pointer],
                                 slot_low[read_pointer]);
    assign head.strobe = {{4{slot_high[read_pointer]}}, {4{slot_low[read_pointer]}}};
    assign second.word_index = slot_index[second_pointer];
    assign second.data = slot_word(slot_entry[second_pointer], slot_link[second_pointer], slot_high[second_pointer],
                                   slot_low[second_pointer]);
    assign second.strobe = {{4{slot_high[second_pointer]}}, {4{slot_low[second_pointer]}}};

    // check for overflow
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(push && count == 3'(DEPTH)));
            assert (!(pop && !head_valid));
            assert (!(pop_second && !second_valid));
        end
    end

endmodule
