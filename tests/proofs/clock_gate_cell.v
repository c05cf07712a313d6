// Test-enabled clock gate for the open-source proofs

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg open;

    // Hold the enable while the clock is high, so the gated clock never glitches
    always @(*) begin
        if (!CLK)
            open = GATE | SCE;
    end

    assign GCLK = CLK & open;

endmodule
