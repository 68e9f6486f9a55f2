// FP32 multiplier

module tbn_fp_mul
    import tbn_fp_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        out_valid,
    output logic [31:0] result
);

    // unpack, with subnormal inputs taken as zero
    logic zero_a;
    logic zero_b;
    logic inf_a;
    logic inf_b;
    logic nan_a;
    logic nan_b;

    assign zero_a = a[30:23] == 8'd0;
    assign zero_b = b[30:23] == 8'd0;
    assign inf_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
    assign inf_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
    assign nan_a = a[30:23] == 8'hFF && a[22:0] != 23'd0;
    assign nan_b = b[30:23] == 8'hFF && b[22:0] != 23'd0;

    // shift the valid bits
    logic s1_valid;
    logic valid_enable;
    logic valid_clk;

    assign valid_enable = reset || in_valid || s1_valid || out_valid;

    tbn_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (valid_enable),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            out_valid <= s1_valid;
        end
    end

    // stage 1: carry-save product, exponent sum, special cases
    logic [47:0] s1_sum;
    logic [47:0] s1_carry;
    logic [8:0]  s1_exponent;
    logic        s1_sign;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_zero;

    // load stage 1 behind a valid input
    logic s1_clk;

    tbn_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
        {s1_sum, s1_carry} <= fp_product_tree({1'b1, a[22:0]}, {1'b1, b[22:0]});
        s1_exponent <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
        s1_sign <= a[31] ^ b[31];
        s1_nan <= nan_a || nan_b || (inf_a && zero_b) || (zero_a && inf_b);
        s1_inf <= inf_a || inf_b;
        s1_zero <= zero_a || zero_b;
    end

    // stage 2: carry-propagate add, normalize, round, pack
    logic [47:0] product;
    logic        high;
    logic [22:0] truncated;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic        carry;
    logic [22:0] fraction;
    logic signed [10:0] exponent;
    logic [31:0] packed_result;

    assign product = s1_sum + s1_carry;
    assign high = product[47];
    assign truncated = high ? product[46:24] : product[45:23];
    assign guard = high ? product[23] : product[22];
    assign sticky = high ? (product[22:0] != 23'd0) : (product[21:0] != 22'd0);
    assign round_up = guard && (sticky || truncated[0]);
    assign {carry, fraction} = {1'b0, truncated} + {23'd0, round_up};
    assign exponent = $signed({2'b0, s1_exponent}) - 11'sd127 + $signed({10'd0, high}) + $signed({10'd0, carry});

    always_comb begin
        if (s1_nan) begin
            packed_result = FP_CANONICAL_NAN;
        end else if (s1_inf) begin
            packed_result = {s1_sign, FP_POS_INF[30:0]};
        end else if (s1_zero || exponent < 11'sd1) begin
            packed_result = {s1_sign, 31'd0};
        end else if (exponent > 11'sd254) begin
            packed_result = {s1_sign, FP_POS_INF[30:0]};
        end else begin
            packed_result = {s1_sign, exponent[7:0], fraction};
        end
    end

    // load the result behind stage 1
    logic result_clk;

    tbn_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= packed_result;
    end

endmodule
