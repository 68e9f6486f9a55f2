// FP32 to 16.8 fixed point

module tbn_fp_to_fixed
    import tbn_fp_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] a,
    output logic        out_valid,
    output logic [23:0] fixed,
    output logic        saturated
);

    localparam logic [23:0] FIXED_MAX = 24'h7F_FFFF;
    localparam logic [23:0] FIXED_MIN = 24'h80_0000;

    // The integer part of a * 256 starts at exponent 142. Anything from
    // there up is out of range, except exactly -2**23. Shifts are clamped
    // at 31, where the guard bit is already 0.
    logic        sign;
    logic [7:0]  exponent;
    logic        nan;
    logic        inf;
    logic        zero;
    logic        out_of_range;
    logic [7:0]  distance;
    logic [4:0]  shift;
    logic [49:0] shifted;
    logic [23:0] magnitude;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [23:0] signed_value;
    logic        overflow;

    assign sign = a[31];
    assign exponent = a[30:23];
    assign nan = exponent == 8'hFF && a[22:0] != 23'd0;
    assign inf = exponent == 8'hFF && a[22:0] == 23'd0;
    assign zero = exponent == 8'd0;
    assign out_of_range = exponent >= 8'd142;
    assign distance = 8'd142 - exponent;
    assign shift = distance > 8'd31 ? 5'd31 : distance[4:0];
    assign shifted = {1'b1, a[22:0], 26'd0} >> shift;
    assign magnitude = shifted[49:26];
    assign guard = shifted[25];
    assign sticky = shifted[24:0] != 25'd0;
    assign round_up = guard && (sticky || magnitude[0]);

    // negate and round with one increment: -(x + r) = ~x + !r
    assign signed_value = (magnitude ^ {24{sign}}) + {23'd0, sign ^ round_up};
    assign overflow = !sign && magnitude == 24'h7F_FFFF && round_up;

    // gate the valid bit
    logic valid_clk;

    tbn_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (reset || in_valid || out_valid),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // load the result behind a valid input
    logic result_clk;

    tbn_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (nan) begin
            fixed <= 24'd0;
            saturated <= 1'b1;
        end else if (inf || out_of_range || overflow) begin
            fixed <= sign ? FIXED_MIN : FIXED_MAX;
            saturated <= !(sign && exponent == 8'd142 && a[22:0] == 23'd0);
        end else if (zero) begin
            fixed <= 24'd0;
            saturated <= 1'b0;
        end else begin
            fixed <= signed_value;
            saturated <= 1'b0;
        end
    end

endmodule
