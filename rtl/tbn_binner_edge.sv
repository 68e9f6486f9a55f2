// Binner edge walk

module tbn_binner_edge #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             scan_en,

    // values of a new triangle from setup
    input  logic             load,
    input  logic [40:0]      value_start,
    input  logic [40:0]      value_origin,
    input  logic [27:0]      step_x_in,
    input  logic [27:0]      step_y_in,

    // walk, with walk_enable high in every cycle that loads or steps
    input  logic             walk_enable,
    input  logic             to_origin,
    input  logic             step_column,
    input  logic             step_double,
    input  logic             step_row,
    input  logic             wide_x,
    input  logic             wide_y,
    input  logic             second,
    output logic [LANES-1:0] lane_inside
);

    localparam int VALUE_WIDTH = 41;
    localparam int STEP_WIDTH = 28;

    logic gradient_clk;
    logic value_clk;
    logic row_clk;

    tbn_clock_gate u_gradient_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gradient_clk)
    );

    // The value clocks run for the whole walk. The load and step selects
    // settle late in the cycle, and a clock gate, which sits early in the
    // clock tree, would have to see them 150 ps sooner than a register does.
    tbn_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (walk_enable),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    tbn_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (walk_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    // keep the tile steps
    logic [STEP_WIDTH-1:0] step_x;
    logic [STEP_WIDTH-1:0] step_y;
    logic [STEP_WIDTH:0]   step_xy;

    always_ff @(posedge gradient_clk) begin
        step_x <= step_x_in;
        step_y <= step_y_in;
        step_xy <= {step_x_in[STEP_WIDTH-1], step_x_in} + {step_y_in[STEP_WIDTH-1], step_y_in};
    end

    // step the value and the row value
    logic [VALUE_WIDTH-1:0] value;
    logic [VALUE_WIDTH-1:0] row_value;
    logic [VALUE_WIDTH-1:0] column_step;
    logic [VALUE_WIDTH-1:0] next_column_value;
    logic [VALUE_WIDTH-1:0] next_row_value;

    // A step is one quad wide and tall, or two quads in the wide direction
    // with eight lanes.
    logic [VALUE_WIDTH-1:0] unit_x;
    logic [VALUE_WIDTH-1:0] unit_y;
    logic [VALUE_WIDTH-1:0] row_step;

    assign unit_x = {{(VALUE_WIDTH - STEP_WIDTH){step_x[STEP_WIDTH-1]}}, step_x};
    assign unit_y = {{(VALUE_WIDTH - STEP_WIDTH){step_y[STEP_WIDTH-1]}}, step_y};
    assign column_step = unit_x << (1 + int'(step_double) + int'(LANES == 8 && wide_x));
    assign row_step = unit_y << (1 + int'(LANES == 8 && wide_y));
    assign next_column_value = value + column_step;
    assign next_row_value = row_value + row_step;

    // A two-point triangle keeps the box origin in the row value while
    // the start quad is tested.
    always_ff @(posedge value_clk) begin
        if (load) begin
            value <= value_start;
        end else if (to_origin) begin
            value <= row_value;
        end else if (step_row) begin
            value <= next_row_value;
        end else if (step_column) begin
            value <= next_column_value;
        end
    end

    always_ff @(posedge row_clk) begin
        if (load) begin
            row_value <= value_origin;
        end else if (step_row) begin
            row_value <= next_row_value;
        end
    end

    // test each lane, in the order (0, 0), (1, 0), (0, 1), (1, 1)
    logic [VALUE_WIDTH-1:0] offset_x;
    logic [VALUE_WIDTH-1:0] offset_y;
    logic [VALUE_WIDTH-1:0] offset_xy;
    logic [VALUE_WIDTH-1:0] lane_offset [LANES];
    logic [VALUE_WIDTH-1:0] lane_value [LANES];

    assign offset_x = {{(VALUE_WIDTH - STEP_WIDTH){step_x[STEP_WIDTH-1]}}, step_x};
    assign offset_y = {{(VALUE_WIDTH - STEP_WIDTH){step_y[STEP_WIDTH-1]}}, step_y};
    assign offset_xy = {{(VALUE_WIDTH - STEP_WIDTH - 1){step_xy[STEP_WIDTH]}}, step_xy};

    // Two lanes test the upper pair of the quad and then the lower one.
    // Lanes 4 to 7 test the second quad, east of the first or below it.
    logic [VALUE_WIDTH-1:0] quad_offset;

    assign quad_offset = wide_y ? unit_y << 1 : unit_x << 1;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (LANES == 2) begin
                if (lane == 1) begin
                    lane_offset[lane] = second ? offset_xy : offset_x;
                end else begin
                    lane_offset[lane] = second ? offset_y : '0;
                end
            end else begin
                case (lane % 4)
                    1: lane_offset[lane] = offset_x;
                    2: lane_offset[lane] = offset_y;
                    3: lane_offset[lane] = offset_xy;
                    default: lane_offset[lane] = '0;
                endcase
                if (lane >= 4) begin
                    lane_offset[lane] = lane_offset[lane] + quad_offset;
                end
            end
            lane_value[lane] = value + lane_offset[lane];
            lane_inside[lane] = !lane_value[lane][VALUE_WIDTH-1];
        end
    end

    // Only some lane counts read the step's shape and the second step.
    logic unused_shape;

    assign unused_shape = ^{wide_x, wide_y, second};

endmodule
