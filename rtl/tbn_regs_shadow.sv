// Shadow configuration register

module tbn_regs_shadow #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] value
);

    // The gate takes no reset term because shadows keep their value through reset
    logic shadow_clk;

    tbn_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        value <= write_data;
    end

endmodule
