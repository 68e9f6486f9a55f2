// List word queue of one bank

module tbn_list_queue
    import tbn_pkg::*;
#(
    parameter int DEPTH = LIST_DEPTH
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       scan_en,

    input  logic       push,
    input  list_word_t push_word,
    output logic [FREE_WIDTH-1:0] free,

    output logic       head_valid,
    output list_word_t head,
    input  logic       pop
);

    // DEPTH must be a power of two, so the pointers wrap by themselves.
    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [FREE_WIDTH-1:0]    count;
    list_word_t               slot_word [DEPTH];

    // store each slot under its own gate
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic       slot_clk;
        list_word_t stored;

        tbn_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (push && write_pointer == POINTER_WIDTH'(slot)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            stored <= push_word;
        end

        assign slot_word[slot] = stored;
    end

    // move the pointers, which change only while the queue offers a word
    logic pointer_clk;

    tbn_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (reset || head_valid),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        if (reset) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + POINTER_WIDTH'(1);
            end
            if (pop) begin
                read_pointer <= read_pointer + POINTER_WIDTH'(1);
            end
            count <= count + FREE_WIDTH'(push) - FREE_WIDTH'(pop);
        end
    end

    // An empty queue offers the word being pushed, so a word can leave in
    // the cycle in which it arrives.
    assign free = FREE_WIDTH'(DEPTH) - count;
    assign head_valid = count != '0 || push;
    assign head = count != '0 ? slot_word[read_pointer] : push_word;

    // check for overflow
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(push && count == FREE_WIDTH'(DEPTH)));
            assert (!(pop && !head_valid));
        end
    end

endmodule
