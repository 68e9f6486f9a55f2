// Viewport projection

module tbn_project
    import tbn_pkg::*;
    import tbn_fp_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the viewport fields are used here
    input  config_t     configuration,

    // assembly vertices, z is not projected
    input  logic        vertex_valid,
    input  vertex_t     vertex,
    input  vertex_tag_t vertex_tag,

    // clipper vertices, z is not projected
    input  logic        emit_valid,
    input  vertex_t     emit_vertex,
    input  vertex_tag_t emit_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    // setup
    output logic        projected_valid,
    output logic [23:0] screen_x,
    output logic [23:0] screen_y,
    output logic        saturated,
    output vertex_tag_t projected_tag,

    output logic        idle
);

    localparam int LATENCY = FP_RCP_LATENCY + FP_MUL_LATENCY + FP_FMA_LATENCY + FP_TO_FIXED_LATENCY;

    // select the input, the two sources never overlap
    logic        in_valid;
    logic [31:0] in_x;
    logic [31:0] in_y;
    logic [31:0] in_w;
    vertex_tag_t in_tag;

    assign in_valid = vertex_valid || emit_valid;
    assign in_x = emit_valid ? emit_vertex.x : vertex.x;
    assign in_y = emit_valid ? emit_vertex.y : vertex.y;
    assign in_w = emit_valid ? emit_vertex.w : vertex.w;
    assign in_tag = emit_valid ? emit_tag : vertex_tag;

    // take the reciprocal of w
    logic        reciprocal_valid;
    logic [31:0] reciprocal;

    tbn_fp_rcp u_reciprocal (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .a         (in_w),
        .out_valid (reciprocal_valid),
        .result    (reciprocal)
    );

    // hold x and y beside the reciprocal
    logic        held_valid;
    logic        held_occupied;
    logic [63:0] held_xy;

    tbn_project_delay #(
        .WIDTH (64),
        .DEPTH (FP_RCP_LATENCY)
    ) u_delay_xy (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_data   ({in_y, in_x}),
        .out_valid (held_valid),
        .out_data  (held_xy),
        .occupied  (held_occupied)
    );

    // multiply x and y by it
    logic        normal_valid;
    logic        normal_y_valid;
    logic [31:0] normal_x;
    logic [31:0] normal_y;

    tbn_fp_mul u_normal_x (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (reciprocal_valid),
        .a         (held_xy[31:0]),
        .b         (reciprocal),
        .out_valid (normal_valid),
        .result    (normal_x)
    );

    tbn_fp_mul u_normal_y (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (reciprocal_valid),
        .a         (held_xy[63:32]),
        .b         (reciprocal),
        .out_valid (normal_y_valid),
        .result    (normal_y)
    );

    // apply the viewport
    logic        window_valid;
    logic        window_y_valid;
    logic [31:0] window_x;
    logic [31:0] window_y;

    tbn_fp_fma u_window_x (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (normal_valid),
        .a         (normal_x),
        .b         (configuration.vp_scale_x),
        .c         (configuration.vp_offset_x),
        .out_valid (window_valid),
        .result    (window_x)
    );

    tbn_fp_fma u_window_y (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (normal_valid),
        .a         (normal_y),
        .b         (configuration.vp_scale_y),
        .c         (configuration.vp_offset_y),
        .out_valid (window_y_valid),
        .result    (window_y)
    );

    // convert to 16.8 fixed point
    logic fixed_y_valid;
    logic saturated_x;
    logic saturated_y;

    tbn_fp_to_fixed u_fixed_x (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (window_valid),
        .a         (window_x),
        .out_valid (projected_valid),
        .fixed     (screen_x),
        .saturated (saturated_x)
    );

    tbn_fp_to_fixed u_fixed_y (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (window_valid),
        .a         (window_y),
        .out_valid (fixed_y_valid),
        .fixed     (screen_y),
        .saturated (saturated_y)
    );

    assign saturated = saturated_x || saturated_y;

    // carry the tag beside the whole pipeline
    logic tag_valid;
    logic tag_occupied;

    tbn_project_delay #(
        .WIDTH ($bits(vertex_tag_t)),
        .DEPTH (LATENCY)
    ) u_delay_tag (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_data   (in_tag),
        .out_valid (tag_valid),
        .out_data  (projected_tag),
        .occupied  (tag_occupied)
    );

    assign idle = !in_valid && !held_occupied && !tag_occupied;

    // check the pipeline alignment
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(vertex_valid && emit_valid));
            assert (held_valid == reciprocal_valid);
            assert (normal_y_valid == normal_valid);
            assert (window_y_valid == window_valid);
            assert (fixed_y_valid == projected_valid);
            assert (tag_valid == projected_valid);
        end
    end

endmodule
