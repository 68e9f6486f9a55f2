// FP32 arithmetic package

package tbn_fp_pkg;

    // cycles from in_valid to out_valid, and from start to done
    localparam int FP_MUL_LATENCY = 2;
    localparam int FP_FMA_LATENCY = 4;
    localparam int FP_RCP_LATENCY = 7;
    localparam int FP_TO_FIXED_LATENCY = 1;
    localparam int FP_DIV_LATENCY = 27;

    localparam logic [31:0] FP_CANONICAL_NAN = 32'h7FC0_0000;
    localparam logic [31:0] FP_POS_INF = 32'h7F80_0000;
    localparam logic [31:0] FP_ONE = 32'h3F80_0000;

    // rows left after each carry-save level of a 24-row array
    localparam int TREE_LEVELS = 7;
    function automatic int tree_rows(input int level);
        case (level)
            0: return 24;
            1: return 16;
            2: return 11;
            3: return 8;
            4: return 6;
            5: return 4;
            6: return 3;
            default: return 2;
        endcase
    endfunction

    // Reduce the 24x24 significand product to a sum and a carry word,
    // returned as {sum, carry}. Every row stays below the product, so no
    // carry is lost at bit 47 and the two words add to exactly the product.
    function automatic logic [95:0] fp_product_tree(input logic [23:0] x, input logic [23:0] y);
        logic [47:0] rows [24];
        logic [47:0] next [24];
        int groups;

        // partial products
        for (int i = 0; i < 24; i++) begin
            rows[i] = {24'b0, x & {24{y[i]}}} << i;
        end

        // three rows to two at every level
        for (int level = 0; level < TREE_LEVELS; level++) begin
            groups = tree_rows(level) / 3;
            for (int i = 0; i < 24; i++) begin
                next[i] = '0;
            end
            for (int g = 0; g < 8; g++) begin
                if (g < groups) begin
                    next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
                    next[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
                end
            end
            for (int r = 0; r < 2; r++) begin
                if (3 * groups + r < tree_rows(level)) begin
                    next[2 * groups + r] = rows[3 * groups + r];
                end
            end
            for (int i = 0; i < 24; i++) begin
                rows[i] = next[i];
            end
        end

        return {rows[0], rows[1]};
    endfunction

endpackage
