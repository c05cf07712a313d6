// Feedforward lane
module dfe_ff_lane #(
    parameter UNIT_TAP = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               start,
    input  wire         [7:0] read_select,
    input  wire         [7:0] write_select,
    input  wire               write_enable,
    input  wire               write_load,
    input  wire        [14:0] write_value,
    input  wire        [79:0] samples,
    output reg  signed [26:0] lane_sum
);

    wire signed [13:0] tap_integer;

    dfe_lane_taps #(
        .TAP_COUNT (8),
        .UNIT_TAP  (UNIT_TAP)
    ) u_taps (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .read_select  (read_select),
        .write_select (write_select),
        .write_enable (write_enable),
        .write_load   (write_load),
        .write_value  (write_value),
        .tap_integer  (tap_integer)
    );

    // pick the sample beside the tap, zero outside the eight tap cycles
    reg [9:0] sample_selected;
    integer   index;

    always @(*) begin
        sample_selected = 10'd0;
        for (index = 0; index < 8; index = index + 1) begin
            sample_selected = sample_selected | ({10{read_select[index]}} & samples[10 * index +: 10]);
        end
    end

    reg [9:0] sample_current;
    reg       first_current;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_current <= 10'd0;
            first_current <= 1'b0;
        end else begin
            sample_current <= sample_selected;
            first_current <= read_select[0];
        end
    end

    // multiply by the low and high halves of the sample apart
    // A full 10 by 14 product misses the slow corner in one cycle, so the halves are added in the next.
    wire signed  [5:0] sample_low = {1'b0, sample_current[4:0]};
    wire signed  [4:0] sample_high = sample_current[9:5];
    reg  signed [18:0] product_low;
    reg  signed [18:0] product_high;
    reg                first_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low <= 19'sd0;
            product_high <= 19'sd0;
            first_product <= 1'b0;
        end else begin
            product_low <= tap_integer * sample_low;
            product_high <= tap_integer * sample_high;
            first_product <= first_current;
        end
    end

    // accumulate over the slot
    wire signed [26:0] sum_base = first_product ? 27'sd0 : lane_sum;
    wire signed [26:0] low_wide = {{8{product_low[18]}}, product_low};
    wire signed [26:0] high_wide = {{3{product_high[18]}}, product_high, 5'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_sum <= 27'sd0;
        end else begin
            lane_sum <= sum_base + low_wide + high_wide;
        end
    end

endmodule
