// FP32 divider

module tbn_fp_div
    import tbn_fp_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        start,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        busy,
    output logic        done,
    output logic [31:0] result
);

    // A start is taken whenever busy is low, including the cycle of done,
    // and ignored otherwise. The result holds until the next done.
    localparam int DIGITS = 25;

    typedef enum logic [1:0] {
        CLASS_NUMBER,
        CLASS_NAN,
        CLASS_INF,
        CLASS_ZERO
    } result_class_t;

    // classify the operands
    logic          zero_a;
    logic          zero_b;
    logic          inf_a;
    logic          inf_b;
    logic          nan_a;
    logic          nan_b;
    result_class_t operand_class;

    assign zero_a = a[30:23] == 8'd0;
    assign zero_b = b[30:23] == 8'd0;
    assign inf_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
    assign inf_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
    assign nan_a = a[30:23] == 8'hFF && a[22:0] != 23'd0;
    assign nan_b = b[30:23] == 8'hFF && b[22:0] != 23'd0;

    always_comb begin
        if (nan_a || nan_b || (inf_a && inf_b) || (zero_a && zero_b)) begin
            operand_class = CLASS_NAN;
        end else if (inf_a || zero_b) begin
            operand_class = CLASS_INF;
        end else if (zero_a || inf_b) begin
            operand_class = CLASS_ZERO;
        end else begin
            operand_class = CLASS_NUMBER;
        end
    end

    // The dividend is doubled when its significand is below the divisor's,
    // so the quotient lies in [1, 2) and its first digit is always 1.
    logic        dividend_small;
    logic [24:0] dividend;
    logic signed [9:0] quotient_exponent;

    assign dividend_small = a[22:0] < b[22:0];
    assign dividend = dividend_small ? {1'b1, a[22:0], 1'b0} : {1'b0, 1'b1, a[22:0]};
    assign quotient_exponent = $signed({2'b0, a[30:23]}) - $signed({2'b0, b[30:23]}) + (dividend_small ? 10'sd126 : 10'sd127);

    // operation state
    logic          accept;
    logic          last_digit;
    logic [4:0]    count;
    logic          rounding;
    logic [24:0]   remainder;
    logic [22:0]   divisor;
    logic [23:0]   quotient;
    logic          sign;
    logic signed [9:0] exponent;
    result_class_t result_class;

    assign accept = start && !busy;
    assign last_digit = count == 5'(DIGITS - 1);

    // gate the control bits
    logic control_clk;

    tbn_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (reset || start || busy || done),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (reset) begin
            busy <= 1'b0;
            rounding <= 1'b0;
            done <= 1'b0;
        end else begin
            busy <= accept || (busy && !rounding);
            rounding <= busy && !rounding && last_digit;
            done <= rounding;
        end
    end

    // One restoring digit per cycle. The divisor register holds the fraction
    // alone, and its leading one is added here.
    logic [25:0] difference;

    assign difference = {1'b0, remainder} - {3'b001, divisor};

    // load the operands on a start
    logic operand_clk;

    tbn_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        divisor <= b[22:0];
        sign <= a[31] ^ b[31];
        exponent <= quotient_exponent;
        result_class <= operand_class;
    end

    // step the digits
    logic step_enable;
    logic step_clk;

    assign step_enable = accept || (busy && !rounding);

    tbn_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (accept) begin
            count <= 5'd0;
            remainder <= dividend;
            quotient <= 24'd0;
        end else begin
            count <= count + 5'd1;
            quotient <= {quotient[22:0], !difference[25]};
            if (!difference[25]) begin
                remainder <= 25'({difference[24:0], 1'b0});
            end else begin
                remainder <= {remainder[23:0], 1'b0};
            end
        end
    end

    // round and pack
    logic        sticky;
    logic        round_up;
    logic        carry;
    logic [22:0] fraction;
    logic signed [9:0] rounded_exponent;
    logic [31:0] packed_result;

    assign sticky = remainder != 25'd0;
    assign round_up = quotient[0] && (sticky || quotient[1]);
    assign {carry, fraction} = {1'b0, quotient[23:1]} + {23'd0, round_up};
    assign rounded_exponent = exponent + $signed({9'd0, carry});

    always_comb begin
        case (result_class)
            CLASS_NAN: begin
                packed_result = FP_CANONICAL_NAN;
            end
            CLASS_INF: begin
                packed_result = {sign, FP_POS_INF[30:0]};
            end
            CLASS_ZERO: begin
                packed_result = {sign, 31'd0};
            end
            default: begin
                if (rounded_exponent < 10'sd1) begin
                    packed_result = {sign, 31'd0};
                end else if (rounded_exponent > 10'sd254) begin
                    packed_result = {sign, FP_POS_INF[30:0]};
                end else begin
                    packed_result = {sign, rounded_exponent[7:0], fraction};
                end
            end
        endcase
    end

    // load the result in the rounding cycle
    logic result_clk;

    tbn_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (rounding),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= packed_result;
    end

endmodule
