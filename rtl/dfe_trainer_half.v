// Trainer half with its own regressor history
module dfe_trainer_half #(
    parameter HALF = 0,
    parameter FB_TAPS = 96,
    parameter DELAY = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               history_shift,
    input  wire         [9:0] history_sample,
    input  wire         [2:0] history_level,

    input  wire               issue_valid,
    input  wire         [4:0] issue_row,
    input  wire         [1:0] issue_mode,
    input  wire signed [10:0] update_error,
    input  wire         [3:0] step_shift,

    input  wire        [63:0] tap_words,
    output wire        [63:0] write_words,
    output reg  signed [25:0] product_sum
);

    localparam SAMPLES = 32 + DELAY;
    localparam LEVEL_LAST = (HALF == 0) ? ((FB_TAPS < 72) ? FB_TAPS : 72) : FB_TAPS;
    localparam LEVELS = LEVEL_LAST + DELAY;

    // shift the level history once per pass
    reg [2:0] level_history [1:LEVELS];
    wire      history_clk;
    integer   index;

    dfe_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (history_shift),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    always @(posedge history_clk) begin
        level_history[1] <= history_level;
        for (index = 2; index <= LEVELS; index = index + 1) begin
            level_history[index] <= level_history[index - 1];
        end
    end

    // delay the row to the tap capture
    reg       stage1_valid;
    reg       stage2_valid;
    reg       stage3_valid;
    reg       stage4_valid;
    reg [4:0] stage1_row;
    reg [4:0] stage2_row;
    reg [1:0] stage1_mode;
    reg [1:0] stage2_mode;
    reg [1:0] stage3_mode;
    reg       stage3_unity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= issue_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    wire pipe_clk;

    dfe_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (issue_valid | stage1_valid | stage2_valid),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    always @(posedge pipe_clk) begin
        stage1_row <= issue_row;
        stage2_row <= stage1_row;
        stage1_mode <= issue_mode;
        stage2_mode <= stage1_mode;
        stage3_mode <= stage2_mode;
        stage3_unity <= (stage2_row == 5'd2);
    end

    // keep the samples in the feedforward half only
    wire signed [9:0] sample_filter [0:3];
    wire signed [9:0] sample_update [0:3];

    generate
        if (HALF == 0) begin : samples
            reg [9:0] sample_history [0:SAMPLES - 1];
            reg signed [9:0] filter_select [0:3];
            reg signed [9:0] update_select [0:3];
            integer sample_index;
            integer sample_lane;
            integer sample_cycle;

            always @(posedge history_clk) begin
                sample_history[0] <= history_sample;
                for (sample_index = 1; sample_index < SAMPLES; sample_index = sample_index + 1) begin
                    sample_history[sample_index] <= sample_history[sample_index - 1];
                end
            end

            always @(*) begin
                for (sample_lane = 0; sample_lane < 4; sample_lane = sample_lane + 1) begin
                    filter_select[sample_lane] = 10'sd0;
                    update_select[sample_lane] = 10'sd0;
                    for (sample_cycle = 0; sample_cycle < 8; sample_cycle = sample_cycle + 1) begin
                        if ({27'd0, stage1_row} == sample_cycle) begin
                            filter_select[sample_lane] = sample_history[8 * sample_lane + sample_cycle];
                            update_select[sample_lane] = sample_history[8 * sample_lane + sample_cycle + DELAY];
                        end
                    end
                end
            end

            genvar sample_column;
            for (sample_column = 0; sample_column < 4; sample_column = sample_column + 1) begin : column
                assign sample_filter[sample_column] = filter_select[sample_column];
                assign sample_update[sample_column] = update_select[sample_column];
            end
        end else begin : no_samples
            /* verilator lint_off UNUSEDSIGNAL */
            wire [9:0] unused_sample = history_sample;
            /* verilator lint_on UNUSEDSIGNAL */
            genvar sample_column;
            for (sample_column = 0; sample_column < 4; sample_column = sample_column + 1) begin : column
                assign sample_filter[sample_column] = 10'sd0;
                assign sample_update[sample_column] = 10'sd0;
            end
        end
    endgenerate

    // select the regressors of each lane for the row
    reg signed [9:0] filter_next [0:3];
    reg signed [9:0] update_next [0:3];
    reg signed [9:0] filter_early [0:3];
    reg signed [9:0] filter_regressor [0:3];
    reg signed [9:0] update_regressor [0:3];
    integer lane;
    integer cycle;
    integer tap;

    function signed [9:0] level_value(input [2:0] level);
        level_value = $signed({2'b00, level, 5'b00000}) - 10'sd112;
    endfunction

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            filter_next[lane] = sample_filter[lane];
            update_next[lane] = sample_update[lane];
            for (cycle = 0; cycle < 18; cycle = cycle + 1) begin
                tap = (cycle < 9) ? 9 * (lane + 4 * HALF - 4) + cycle + 1 : 37 + 9 * (lane + 4 * HALF) + cycle - 9;
                if ((cycle >= 9 || HALF == 1) && tap <= FB_TAPS && {27'd0, stage1_row} == cycle) begin
                    filter_next[lane] = level_value(level_history[tap]);
                    update_next[lane] = level_value(level_history[tap + DELAY]);
                end
            end
        end
    end

    always @(posedge pipe_clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            filter_early[lane] <= filter_next[lane];
            filter_regressor[lane] <= filter_early[lane];
            update_regressor[lane] <= update_next[lane];
        end
    end

    // run the four lanes
    wire signed [23:0] product [0:3];

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : lane_unit
            dfe_trainer_lane u_lane (
                .clk              (clk),
                .scan_en          (scan_en),
                .step_valid       (stage2_valid),
                .tap_valid        (stage3_valid),
                .update_regressor (update_regressor[column]),
                .update_error     (update_error),
                .step_shift       (step_shift),
                .filter_regressor (filter_regressor[column]),
                .tap_word         (tap_words[16 * column +: 16]),
                .write_mode       (stage3_mode),
                .load_value       ((HALF == 0 && column == 2 && stage3_unity) ? 16'd8192 : 16'd0),
                .product          (product[column]),
                .write_word       (write_words[16 * column +: 16])
            );
        end
    endgenerate

    // sum the lane products
    wire sum_clk;

    dfe_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (stage4_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always @(posedge sum_clk) begin
        product_sum <= (26'(product[0]) + 26'(product[1])) + (26'(product[2]) + 26'(product[3]));
    end

endmodule
