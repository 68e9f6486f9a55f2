// Clipper triangle queue

module tbn_clipper_queue #(
    parameter int WIDTH = 32,
    parameter int ENTRIES = 3,
    localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,
    input  logic                  pop,
    output logic                  head_valid,
    output logic [WIDTH-1:0]      head_data,
    output logic [COUNT_BITS-1:0] count
);

    logic [WIDTH-1:0]      stored [ENTRIES];
    logic [COUNT_BITS-1:0] remaining;

    // entries left after this cycle's pop
    assign remaining = count - COUNT_BITS'(pop);

    // The head is always entry 0, so a pop shifts every entry down by one
    // and a push lands behind the entries that remain.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic             shift;
        logic             write;
        logic             load;
        logic             gated_clk;
        logic [WIDTH-1:0] incoming;
        logic [WIDTH-1:0] value;

        assign write = push && remaining == COUNT_BITS'(entry);

        if (entry + 1 < ENTRIES) begin : g_shift
            assign shift = pop && count > COUNT_BITS'(entry + 1);
            assign incoming = write ? push_data : stored[entry + 1];
        end else begin : g_tail
            assign shift = 1'b0;
            assign incoming = push_data;
        end

        assign load = write || shift;

        tbn_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            value <= incoming;
        end

        assign stored[entry] = value;
    end

    // fill level
    logic count_clk;

    tbn_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (reset || push || pop),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (reset) begin
            count <= '0;
        end else begin
            count <= remaining + COUNT_BITS'(push);
        end
    end

    assign head_valid = count != '0;
    assign head_data = stored[0];

    // no pop from an empty queue, no push into a full one
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(pop && count == '0));
            assert (!(push && remaining == COUNT_BITS'(ENTRIES)));
        end
    end

endmodule
