// Simulation model of the 128x64 two-port register file with write mask

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wmask_in,
    input  logic [63:0] wdata_in
);

    logic [63:0] mem [0:127];

    // Write only the bits that the mask selects
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Return unknown data when the word being read is written in the same cycle
    always_ff @(posedge rclk) begin
        if (ren_in && wen_in && raddr_in == waddr_in) begin
            rdata_out <= 'x;
        end else if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
