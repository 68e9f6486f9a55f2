// Valid-qualified delay line

module tbn_project_delay #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    output logic             occupied
);

    // shift the valid bits
    logic [DEPTH-1:0] valid;
    logic             valid_clk;

    tbn_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (reset || in_valid || occupied),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= DEPTH'({valid, in_valid});
        end
    end

    assign out_valid = valid[DEPTH-1];
    assign occupied = |valid;

    // Each stage loads only behind a valid entry, through its own gate.
    for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
        logic [WIDTH-1:0] data;
        logic [WIDTH-1:0] source;
        logic             source_valid;
        logic             stage_clk;

        if (stage == 0) begin : g_input
            assign source = in_data;
            assign source_valid = in_valid;
        end else begin : g_chain
            assign source = g_stage[stage-1].data;
            assign source_valid = valid[stage-1];
        end

        tbn_clock_gate u_gate (
            .clk         (clk),
            .enable      (source_valid),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            data <= source;
        end
    end

    assign out_data = g_stage[DEPTH-1].data;

endmodule
