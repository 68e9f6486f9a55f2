// ICG latch model

module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latched;

    // An unknown enable stays X in the latch, so GCLK is X while CLK is high
    always_latch begin
        if (!CLK) enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

    // report an unknown gated clock while the reset bench checks
    always @(GCLK) begin
        if (tbn_reset4_tb.checking && GCLK !== 1'b0 && GCLK !== 1'b1) tbn_reset4_tb.fail($sformatf("X on %m.GCLK"));
    end

endmodule
