// Reset synchronizer

module dfe_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg meta;
    reg stable;

    // Assert at once and release after two clock edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end
    end

    // Hand the pin straight through in scan mode so the tester controls every reset
    assign rst_n_out = scan_mode ? rst_n_in : stable;

endmodule
