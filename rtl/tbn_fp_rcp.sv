// FP32 reciprocal

module tbn_fp_rcp
    import tbn_fp_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] a,
    output logic        out_valid,
    output logic [31:0] result
);

    // Radix-2 SRT division of 1/2 by d = m/2, with the partial remainder
    // in carry-save form and the quotient built by on-the-fly conversion.
    // The 25 digits give 1/m in (1/2, 1) to the guard bit. Every stage but
    // the last runs the number of digit rows listed here, and the last
    // stage resolves the remainder sign and rounds.
    localparam int STAGES = FP_RCP_LATENCY;
    function automatic int stage_rows(input int stage);
        return stage == 0 ? 5 : 4;
    endfunction

    typedef enum logic [1:0] {
        CLASS_NUMBER,
        CLASS_NAN,
        CLASS_INF,
        CLASS_ZERO
    } operand_class_t;

    // unpack, with a subnormal input taken as zero
    operand_class_t operand_class;

    always_comb begin
        if (a[30:23] == 8'hFF) begin
            if (a[22:0] != 23'd0) begin
                operand_class = CLASS_NAN;
            end else begin
                operand_class = CLASS_INF;
            end
        end else if (a[30:23] == 8'd0) begin
            operand_class = CLASS_ZERO;
        end else begin
            operand_class = CLASS_NUMBER;
        end
    end

    // Remainders have 3 integer bits and 24 fraction bits, two's complement.
    // Quotients count units of 2**-25 and drop the leading 1 at 2**-1.
    logic [STAGES-1:0] stage_valid;

    for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_stage
        logic [26:0]    stage_sum;
        logic [26:0]    stage_carry;
        logic [23:0]    stage_quotient;
        logic [23:0]    stage_quotient_minus;
        // The last stage's divisor is not read, and synthesis removes it
        /* verilator lint_off UNUSEDSIGNAL */
        logic [23:0]    stage_divisor;
        /* verilator lint_on UNUSEDSIGNAL */
        logic           stage_sign;
        logic [7:0]     stage_exponent;
        logic           stage_power_of_two;
        operand_class_t stage_class;
        logic [26:0] sum_in;
        logic [26:0] carry_in;
        logic [23:0] quotient_in;
        logic [23:0] quotient_minus_in;
        logic [23:0] divisor_in;
        logic        valid_in;
        logic [26:0] sum;
        logic [26:0] carry;
        logic [26:0] sum_doubled;
        logic [26:0] carry_doubled;
        logic [26:0] operand;
        logic [23:0] quotient;
        logic [23:0] quotient_minus;
        logic [3:0]  estimate;
        logic        digit_positive;
        logic        digit_negative;

        if (stage == 0) begin : g_first
            assign sum_in = 27'h080_0000;
            assign carry_in = 27'd0;
            assign quotient_in = 24'd0;
            assign quotient_minus_in = '1;
            assign divisor_in = {1'b1, a[22:0]};
            assign valid_in = in_valid;
        end else begin : g_next
            assign sum_in = g_stage[stage - 1].stage_sum;
            assign carry_in = g_stage[stage - 1].stage_carry;
            assign quotient_in = g_stage[stage - 1].stage_quotient;
            assign quotient_minus_in = g_stage[stage - 1].stage_quotient_minus;
            assign divisor_in = g_stage[stage - 1].stage_divisor;
            assign valid_in = stage_valid[stage - 1];
        end

        // Select each digit from the doubled remainder truncated to one
        // fraction bit: +1 from 0 up, 0 at -1/2, -1 from -1 down.
        always_comb begin
            sum = sum_in;
            carry = carry_in;
            quotient = quotient_in;
            quotient_minus = quotient_minus_in;
            sum_doubled = '0;
            carry_doubled = '0;
            operand = '0;
            estimate = '0;
            digit_positive = 1'b0;
            digit_negative = 1'b0;
            for (int row = 0; row < stage_rows(stage); row++) begin
                sum_doubled = {sum[25:0], 1'b0};
                carry_doubled = {carry[25:0], 1'b0};
                estimate = sum_doubled[26:23] + carry_doubled[26:23];
                digit_positive = !estimate[3];
                digit_negative = estimate[3] && estimate != 4'b1111;

                // subtract the digit times d, the +1 of -d going into the free carry bit
                if (digit_positive) begin
                    operand = ~{3'b000, divisor_in};
                end else if (digit_negative) begin
                    operand = {3'b000, divisor_in};
                end else begin
                    operand = 27'd0;
                end
                sum = sum_doubled ^ carry_doubled ^ operand;
                carry = {(sum_doubled[25:0] & carry_doubled[25:0]) | (sum_doubled[25:0] & operand[25:0]) | (carry_doubled[25:0] & operand[25:0]), digit_positive};

                // on-the-fly conversion, quotient_minus = quotient - 1
                if (digit_positive) begin
                    quotient_minus = {quotient[22:0], 1'b0};
                    quotient = {quotient[22:0], 1'b1};
                end else if (digit_negative) begin
                    quotient = {quotient_minus[22:0], 1'b1};
                    quotient_minus = {quotient_minus[22:0], 1'b0};
                end else begin
                    quotient = {quotient[22:0], 1'b0};
                    quotient_minus = {quotient_minus[22:0], 1'b1};
                end
            end
        end

        // load the stage behind a valid entry
        logic stage_clk;

        tbn_clock_gate u_gate (
            .clk         (clk),
            .enable      (valid_in),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            stage_sum <= sum;
            stage_carry <= carry;
            stage_quotient <= quotient;
            stage_quotient_minus <= quotient_minus;
            stage_divisor <= divisor_in;
        end

        if (stage == 0) begin : g_first_control
            always_ff @(posedge stage_clk) begin
                stage_sign <= a[31];
                stage_exponent <= a[30:23];
                stage_power_of_two <= a[22:0] == 23'd0;
                stage_class <= operand_class;
            end
        end else begin : g_next_control
            always_ff @(posedge stage_clk) begin
                stage_sign <= g_stage[stage - 1].stage_sign;
                stage_exponent <= g_stage[stage - 1].stage_exponent;
                stage_power_of_two <= g_stage[stage - 1].stage_power_of_two;
                stage_class <= g_stage[stage - 1].stage_class;
            end
        end
    end

    // shift the valid bits
    logic valid_clk;

    tbn_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (reset || in_valid || stage_valid != '0),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], in_valid};
        end
    end

    // Resolve the remainder sign. Only the sign bit of the sum is used.
    localparam int LAST = STAGES - 2;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] remainder;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        negative;
    logic [23:0] truncated;

    assign remainder = g_stage[LAST].stage_sum + g_stage[LAST].stage_carry;
    assign negative = remainder[26];
    assign truncated = negative ? g_stage[LAST].stage_quotient_minus : g_stage[LAST].stage_quotient;

    // For an m that is not a power of two, 1/m has no finite binary
    // expansion, so the remainder is never zero and no tie can occur. The
    // guard bit alone decides the rounding.
    logic [22:0] fraction;
    logic        carry_out;
    logic signed [9:0] exponent;
    logic [31:0] packed_result;

    assign {carry_out, fraction} = {1'b0, truncated[23:1]} + {23'd0, truncated[0]};

    // 1/a = 2**(126 - e) * 2/m, or 2**(127 - e) for a power of two
    assign exponent = 10'sd253 - $signed({2'b0, g_stage[LAST].stage_exponent}) + $signed({9'd0, g_stage[LAST].stage_power_of_two || carry_out});

    always_comb begin
        case (g_stage[LAST].stage_class)
            CLASS_NAN: begin
                packed_result = FP_CANONICAL_NAN;
            end
            CLASS_INF: begin
                packed_result = {g_stage[LAST].stage_sign, 31'd0};
            end
            CLASS_ZERO: begin
                packed_result = {g_stage[LAST].stage_sign, FP_POS_INF[30:0]};
            end
            default: begin
                if (exponent < 10'sd1) begin
                    packed_result = {g_stage[LAST].stage_sign, 31'd0};
                end else if (g_stage[LAST].stage_power_of_two || carry_out) begin
                    packed_result = {g_stage[LAST].stage_sign, exponent[7:0], 23'd0};
                end else begin
                    packed_result = {g_stage[LAST].stage_sign, exponent[7:0], fraction};
                end
            end
        endcase
    end

    logic result_clk;

    tbn_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (stage_valid[LAST]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= packed_result;
    end

    assign out_valid = stage_valid[STAGES - 1];

endmodule
