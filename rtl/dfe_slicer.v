// Decision slicer
module dfe_slicer (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               start,
    input  wire               tap_capture,
    input  wire               term_capture,
    input  wire        [13:0] first_tap,
    input  wire               decide,
    input  wire signed [29:0] partial,
    output reg  signed [20:0] head_term,
    output reg          [9:0] soft_value,
    output reg          [2:0] decision
);

    // hold the first feedback tap of the slot
    wire              tap_clk;
    reg signed [13:0] tap_hold;

    dfe_clock_gate u_tap_gate (
        .clk       (clk),
        .enable    (tap_capture),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
    );

    always @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_hold <= 14'sd0;
        end else begin
            tap_hold <= first_tap;
        end
    end

    // weight the previous decision by the first tap
    // The previous symbol is decided by cycle 4 of this slot at the latest, and the term is taken in
    // cycle 10, so the decision reaches the next sum without a path of one cycle around the loop.
    wire               positive = decision[2];
    wire         [1:0] magnitude_index = positive ? decision[1:0] : ~decision[1:0];
    wire signed [16:0] tap_wide = {{3{tap_hold[13]}}, tap_hold};
    wire signed [16:0] magnitude = tap_wide
                                 + (magnitude_index[0] ? (tap_wide <<< 1) : 17'sd0)
                                 + (magnitude_index[1] ? (tap_wide <<< 2) : 17'sd0);
    wire signed [16:0] weighted = positive ? magnitude : -magnitude;
    wire               term_clk;

    dfe_clock_gate u_term_gate (
        .clk       (clk),
        .enable    (term_capture),
        .scan_en   (scan_en),
        .gated_clk (term_clk)
    );

    always @(posedge term_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_term <= 21'sd0;
        end else begin
            head_term <= {weighted, 4'd0};
        end
    end

    // saturate the soft value and slice to the nearest level
    wire signed [29:0] rounded = partial >>> 11;
    wire signed [29:0] level_index = (partial >>> 16) + 30'sd4;
    wire         [9:0] soft_next;
    wire         [2:0] decision_next;

    assign soft_next = (rounded > 30'sd511) ? 10'h1ff :
                       (rounded < -30'sd512) ? 10'h200 :
                       rounded[9:0];

    assign decision_next = level_index[29] ? 3'd0 :
                           (level_index > 30'sd7) ? 3'd7 :
                           level_index[2:0];

    // register the result, which is also the newest entry of the decision history
    wire decide_clk;

    dfe_clock_gate u_decide_gate (
        .clk       (clk),
        .enable    (decide | start),
        .scan_en   (scan_en),
        .gated_clk (decide_clk)
    );

    always @(posedge decide_clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_value <= 10'd0;
            decision <= 3'd0;
        end else if (start) begin
            soft_value <= 10'd0;
            decision <= 3'd0;
        end else begin
            soft_value <= soft_next;
            decision <= decision_next;
        end
    end

endmodule
