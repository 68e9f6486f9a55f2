// Tile table macro wrapper

module tbn_regfile_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_window,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_mask,
    input  logic [63:0] write_data
);

    // Stop each port's clock while it is not used, because the macro's view
    // charges the access energy on every clock edge. The read clock runs in
    // a window that is known from registers early in the cycle, since the
    // read enable itself settles late.
    logic read_clk;
    logic write_clk;

    tbn_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_window),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    tbn_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wmask_in  (write_mask),
        .wdata_in  (write_data)
    );

endmodule
