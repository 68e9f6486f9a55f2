// Reset synchronizer, asynchronous assert and synchronous release

module tbn_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_mode,
    output logic reset
);

    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // Bypass the synchronizer in test mode so the pin controls reset directly
    assign reset = scan_mode ? !reset_n : !stage2_n;

endmodule
