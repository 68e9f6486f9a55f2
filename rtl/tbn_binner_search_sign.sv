// Binner start search: sign of a sum of three

module tbn_binner_search_sign #(
    parameter int WIDTH = 37
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic             negative
);

    localparam int LEVELS = $clog2(WIDTH - 1);

    // add the three values as sum and carry rows
    logic [WIDTH-1:0] row_sum;
    logic [WIDTH-1:0] row_carry;

    assign row_sum = a ^ b ^ c;
    assign row_carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};

    // The carry into the sign bit comes from a prefix tree, and only the
    // nodes under the sign bit are formed. The tree is a module of its own,
    // so that synthesis maps it apart from the selects around it, which it
    // otherwise folded into ripple chains of twenty gates that the quadrant
    // tests on the level loop cannot afford.
    logic [LEVELS:0][WIDTH-2:0] carry_out;
    logic [LEVELS-1:0][WIDTH-2:0] carry_pass;

    assign carry_out[0] = row_sum[WIDTH-2:0] & row_carry[WIDTH-2:0];
    assign carry_pass[0] = row_sum[WIDTH-2:0] | row_carry[WIDTH-2:0];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;

        for (genvar index = 0; index < WIDTH - 1; index++) begin : g_bit
            if ((WIDTH - 2 - index) % (2 * SPAN) != 0) begin : g_unused
                assign carry_out[level+1][index] = 1'b0;
            end else if (index >= SPAN) begin : g_combine
                logic node_out;

                assign node_out = carry_out[level][index] | carry_pass[level][index] & carry_out[level][index-SPAN];
                assign carry_out[level+1][index] = node_out;
            end else begin : g_pass
                assign carry_out[level+1][index] = carry_out[level][index];
            end

            if (level + 1 < LEVELS) begin : g_group
                if ((WIDTH - 2 - index) % (2 * SPAN) != 0) begin : g_unused
                    assign carry_pass[level+1][index] = 1'b0;
                end else if (index >= SPAN) begin : g_combine
                    logic node_pass;

                    assign node_pass = carry_pass[level][index] & carry_pass[level][index-SPAN];
                    assign carry_pass[level+1][index] = node_pass;
                end else begin : g_pass
                    assign carry_pass[level+1][index] = carry_pass[level][index];
                end
            end
        end
    end

    assign negative = row_sum[WIDTH-1] ^ row_carry[WIDTH-1] ^ carry_out[LEVELS][WIDTH-2];

endmodule
