// Feedback lane
module dfe_fb_lane #(
    parameter TAP_COUNT = 9,
    parameter FIRST_LANE = 0
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   start,
    input  wire             [8:0] read_select,
    input  wire [TAP_COUNT - 1:0] write_select,
    input  wire                   write_enable,
    input  wire                   write_load,
    input  wire            [14:0] write_value,
    input  wire            [29:0] decisions,
    input  wire                   decision_pending,
    output reg  signed     [19:0] lane_sum,
    output wire            [13:0] head_tap
);

    wire signed [13:0] tap_integer;

    dfe_lane_taps #(
        .TAP_COUNT (TAP_COUNT),
        .UNIT_TAP  (9)
    ) u_taps (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .read_select  (read_select[TAP_COUNT - 1:0]),
        .write_select (write_select),
        .write_enable (write_enable),
        .write_load   (write_load),
        .write_value  (write_value),
        .tap_integer  (tap_integer)
    );

    // pass the first tap to the slicer, which adds it after the previous decision is known
    assign head_tap = FIRST_LANE ? tap_integer : 14'd0;

    // pick the decision beside the tap, one place nearer the head while the previous symbol is undecided
    reg [2:0] decision_selected;
    integer   index;

    always @(*) begin
        decision_selected = 3'd0;
        for (index = 0; index < 9; index = index + 1) begin
            if (read_select[index]) begin
                decision_selected = decision_pending ? decisions[3 * index +: 3] : decisions[3 * index + 3 +: 3];
            end
        end
    end

    // hold the decision and mark the cycles that carry a tap of the sum
    localparam [8:0] TAP_MASK = ((9'd1 << TAP_COUNT) - 9'd1) & (FIRST_LANE ? 9'h1fe : 9'h1ff);

    reg [2:0] decision_current;
    reg       use_current;
    reg       first_current;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_current <= 3'd0;
            use_current <= 1'b0;
            first_current <= 1'b0;
        end else begin
            decision_current <= decision_selected;
            use_current <= |(read_select & TAP_MASK);
            first_current <= read_select[0];
        end
    end

    // multiply by the level 2d-7 with shifts and adds
    wire               positive = decision_current[2];
    wire         [1:0] magnitude_index = positive ? decision_current[1:0] : ~decision_current[1:0];
    wire signed [16:0] tap_wide = {{3{tap_integer[13]}}, tap_integer};
    wire signed [16:0] magnitude = tap_wide
                                 + (magnitude_index[0] ? (tap_wide <<< 1) : 17'sd0)
                                 + (magnitude_index[1] ? (tap_wide <<< 2) : 17'sd0);

    reg signed [16:0] product;
    reg               first_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 17'sd0;
            first_product <= 1'b0;
        end else begin
            product <= !use_current ? 17'sd0 : positive ? magnitude : -magnitude;
            first_product <= first_current;
        end
    end

    // accumulate over the slot
    wire signed [19:0] sum_base = first_product ? 20'sd0 : lane_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_sum <= 20'sd0;
        end else begin
            lane_sum <= sum_base + {{3{product[16]}}, product};
        end
    end

endmodule
