// FP32 fused multiply-add

module tbn_fp_fma
    import tbn_fp_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [31:0] c,
    output logic        out_valid,
    output logic [31:0] result
);

    // unpack, with subnormal inputs taken as zero
    logic zero_a;
    logic zero_b;
    logic zero_c;
    logic inf_a;
    logic inf_b;
    logic inf_c;
    logic nan_a;
    logic nan_b;
    logic nan_c;
    logic sign_product;
    logic zero_product;
    logic inf_product;

    assign zero_a = a[30:23] == 8'd0;
    assign zero_b = b[30:23] == 8'd0;
    assign zero_c = c[30:23] == 8'd0;
    assign inf_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
    assign inf_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
    assign inf_c = c[30:23] == 8'hFF && c[22:0] == 23'd0;
    assign nan_a = a[30:23] == 8'hFF && a[22:0] != 23'd0;
    assign nan_b = b[30:23] == 8'hFF && b[22:0] != 23'd0;
    assign nan_c = c[30:23] == 8'hFF && c[22:0] != 23'd0;
    assign sign_product = a[31] ^ b[31];
    assign zero_product = zero_a || zero_b;
    assign inf_product = inf_a || inf_b;

    // special results that bypass the datapath
    logic        special;
    logic [31:0] special_result;

    always_comb begin
        special = 1'b1;
        if (nan_a || nan_b || nan_c || (inf_product && zero_product) || (inf_product && inf_c && sign_product != c[31])) begin
            special_result = FP_CANONICAL_NAN;
        end else if (inf_product) begin
            special_result = {sign_product, FP_POS_INF[30:0]};
        end else if (inf_c) begin
            special_result = c;
        end else if (zero_product && zero_c) begin
            special_result = {sign_product && c[31], 31'd0};
        end else if (zero_product) begin
            special_result = c;
        end else begin
            special = 1'b0;
            special_result = c;
        end
    end

    // Align the addend in a 74-bit window whose bit 0 is the product LSB
    // and whose top 24 bits hold the addend at shift 0. Shifts below 0 are
    // clamped there, because an addend 50 or more bits above the product
    // rounds the same at any larger distance.
    logic signed [10:0] product_exponent;
    logic signed [10:0] shift;
    logic [6:0]  shift_clamped;
    logic [97:0] addend_shifted;
    logic signed [9:0]  base_exponent;
    logic        subtract;

    assign product_exponent = $signed({3'b0, a[30:23]}) + $signed({3'b0, b[30:23]}) - 11'sd100;
    assign shift = product_exponent - $signed({3'b0, c[30:23]});
    assign shift_clamped = shift < 11'sd0 ? 7'd0 : (shift > 11'sd74 ? 7'd74 : shift[6:0]);
    assign addend_shifted = {zero_c ? 24'd0 : {1'b1, c[22:0]}, 74'd0} >> shift_clamped;
    assign subtract = !zero_c && (sign_product != c[31]);

    // The base exponent lies in [-100, 410], within 10 signed bits, so stages 1
    // and 2 keep no copy of its sign bit and stage 3 widens it again.
    assign base_exponent = 10'(shift < 11'sd0 && !zero_c ? $signed({3'b0, c[30:23]}) : product_exponent);

    // shift the valid bits
    logic s1_valid;
    logic s2_valid;
    logic s3_valid;
    logic valid_enable;
    logic valid_clk;

    assign valid_enable = reset || in_valid || s1_valid || s2_valid || s3_valid || out_valid;

    tbn_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (valid_enable),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            out_valid <= s3_valid;
        end
    end

    // stage 1: carry-save product, aligned addend
    logic [47:0] s1_sum;
    logic [47:0] s1_carry;
    logic [75:0] s1_addend;
    logic        s1_sticky;
    logic        s1_carry_in;
    logic        s1_sign;
    logic signed [9:0] s1_exponent;
    logic        s1_special;
    logic [31:0] s1_special_result;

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
        s1_addend <= subtract ? ~{2'b0, addend_shifted[97:24]} : {2'b0, addend_shifted[97:24]};
        s1_sticky <= addend_shifted[23:0] != 24'd0;
        s1_carry_in <= subtract && addend_shifted[23:0] == 24'd0;
        s1_sign <= sign_product;
        s1_exponent <= base_exponent;
        s1_special <= special;
        s1_special_result <= special_result;
    end

    // Add the product and the addend in 76 bits. On a subtraction the
    // addend comes inverted and the +1 is left out when bits were shifted out
    // below the window, which then act as the sticky bit. A negative total
    // only occurs with no bits shifted out, so the reversed difference,
    // computed beside it, is its exact magnitude.
    logic [75:0] product_sum;
    logic [75:0] product_carry;
    logic [75:0] csa_sum;
    logic [75:0] csa_carry;
    logic [74:0] total;
    logic [75:0] reverse_sum;
    logic [75:0] reverse_carry;
    logic [73:0] reverse_total;
    logic        negative;
    logic [73:0] magnitude;

    assign product_sum = {28'd0, s1_sum};
    assign product_carry = {28'd0, s1_carry};
    assign csa_sum = product_sum ^ product_carry ^ s1_addend;
    assign csa_carry = ((product_sum & product_carry) | (product_sum & s1_addend) | (product_carry & s1_addend)) << 1;
    assign total = 75'(csa_sum + csa_carry + {75'd0, s1_carry_in});

    // addend minus product, with the two +1 of the inverted words
    assign reverse_sum = ~product_sum ^ ~product_carry ^ ~s1_addend;
    assign reverse_carry = {((~product_sum[74:0] & ~product_carry[74:0]) | (~product_sum[74:0] & ~s1_addend[74:0]) | (~product_carry[74:0] & ~s1_addend[74:0])), 1'b1};
    assign reverse_total = 74'(reverse_sum + reverse_carry + 76'd1);

    assign negative = total[74];
    assign magnitude = negative ? reverse_total : total[73:0];

    // stage 2: sum magnitude
    logic [73:0] s2_magnitude;
    logic        s2_sticky;
    logic        s2_sign;
    logic signed [9:0] s2_exponent;
    logic        s2_special;
    logic [31:0] s2_special_result;

    logic s2_clk;

    tbn_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        s2_magnitude <= magnitude;
        s2_sticky <= s1_sticky;
        s2_sign <= negative ? !s1_sign : s1_sign;
        s2_exponent <= s1_exponent;
        s2_special <= s1_special;
        s2_special_result <= s1_special_result;
    end

    // count leading zeros
    logic [6:0]  leading_zeros;
    logic [73:0] normalized;

    always_comb begin
        leading_zeros = 7'd74;
        for (int i = 0; i < 74; i++) begin
            if (s2_magnitude[i]) begin
                leading_zeros = 7'(73 - i);
            end
        end
    end

    assign normalized = s2_magnitude << leading_zeros;

    // stage 3: normalized sum
    logic [72:0] s3_normalized;
    logic        s3_sticky;
    logic        s3_sign;
    logic        s3_zero;
    logic signed [10:0] s3_exponent;
    logic        s3_special;
    logic [31:0] s3_special_result;

    logic s3_clk;

    tbn_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_normalized <= normalized[72:0];
        s3_sticky <= s2_sticky;
        s3_sign <= s2_sign;
        s3_zero <= !normalized[73];
        s3_exponent <= 11'(s2_exponent) - $signed({4'd0, leading_zeros});
        s3_special <= s2_special;
        s3_special_result <= s2_special_result;
    end

    // round and pack
    logic [22:0] truncated;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic        carry;
    logic [22:0] fraction;
    logic signed [10:0] exponent;
    logic [31:0] packed_result;

    assign truncated = s3_normalized[72:50];
    assign guard = s3_normalized[49];
    assign sticky = s3_sticky || s3_normalized[48:0] != 49'd0;
    assign round_up = guard && (sticky || truncated[0]);
    assign {carry, fraction} = {1'b0, truncated} + {23'd0, round_up};
    assign exponent = s3_exponent + $signed({10'd0, carry});

    // An exact zero sum of nonzero terms is +0 in round to nearest.
    always_comb begin
        if (s3_special) begin
            packed_result = s3_special_result;
        end else if (s3_zero) begin
            packed_result = 32'd0;
        end else if (exponent < 11'sd1) begin
            packed_result = {s3_sign, 31'd0};
        end else if (exponent > 11'sd254) begin
            packed_result = {s3_sign, FP_POS_INF[30:0]};
        end else begin
            packed_result = {s3_sign, exponent[7:0], fraction};
        end
    end

    // stage 4: result
    logic result_clk;

    tbn_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= packed_result;
    end

endmodule
