// Trainer lane
module dfe_trainer_lane (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               step_valid,
    input  wire               tap_valid,
    input  wire signed  [9:0] update_regressor,
    input  wire signed [10:0] update_error,
    input  wire         [3:0] step_shift,
    input  wire signed  [9:0] filter_regressor,
    input  wire        [15:0] tap_word,
    input  wire         [1:0] write_mode,
    input  wire        [15:0] load_value,
    output reg  signed [23:0] product,
    output reg         [15:0] write_word
);

    localparam MODE_UPDATE = 2'd1;
    localparam MODE_LOAD = 2'd2;
    localparam MODE_ROUND = 2'd3;

    // scale the update ahead of the tap
    reg signed [17:0] update_step;
    wire              step_clk;

    wire signed [20:0] update_product = update_error * update_regressor;
    wire signed [21:0] round_bias = $signed({1'b0, 21'd1} << (step_shift - 4'd1));
    wire signed [21:0] update_biased = {update_product[20], update_product} + round_bias;
    wire signed [17:0] update_shifted = 18'(update_biased >>> step_shift);

    dfe_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (step_valid),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always @(posedge step_clk) begin
        update_step <= update_shifted;
    end

    // update the tap and form the filter product
    wire signed [15:0] tap_signed = tap_word;
    wire signed [13:0] tap_integer = tap_signed[15:2];
    wire signed [18:0] update_sum = {{3{tap_signed[15]}}, tap_signed} - {update_step[17], update_step};
    wire        [15:0] update_saturated;

    assign update_saturated = (update_sum > 19'sd32767) ? 16'h7fff :
                              (update_sum < -19'sd32768) ? 16'h8000 :
                              update_sum[15:0];

    wire signed [14:0] round_shifted = $signed({tap_signed[15], tap_signed[15:2]}) + $signed({14'd0, tap_signed[1]});
    wire        [13:0] round_saturated;

    assign round_saturated = (round_shifted > 15'sd8191) ? 14'h1fff : round_shifted[13:0];

    wire tap_clk;

    dfe_clock_gate u_tap_gate (
        .clk       (clk),
        .enable    (tap_valid),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
    );

    always @(posedge tap_clk) begin
        product <= tap_integer * filter_regressor;
        case (write_mode)
            MODE_UPDATE: write_word <= update_saturated;
            MODE_LOAD: write_word <= load_value;
            MODE_ROUND: write_word <= {{2{round_saturated[13]}}, round_saturated};
            default: write_word <= tap_word;
        endcase
    end

endmodule
