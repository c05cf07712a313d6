// Output decision feedback equalizer
module dfe_equalizer #(
    parameter FB_TAPS = 96
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         run,

    input  wire         slot_valid,
    input  wire   [9:0] slot_sample,
    input  wire         slot_output,
    input  wire         slot_seg_sync,
    input  wire         slot_group_start,
    input  wire         slot_training,

    input  wire         update_valid,
    input  wire         update_half,
    input  wire         update_load,
    input  wire [119:0] update_values,

    output reg          out_valid,
    output wire   [9:0] out_soft,
    output wire   [2:0] out_decision,
    output reg          out_seg_sync,
    output reg          out_group_start,
    output reg          out_training
);

    localparam FB_LANES = (FB_TAPS + 8) / 9;
    localparam DECIDE_CYCLE = 13;

    // mark the cycles of each slot, abandoning the slot when run drops
    reg [DECIDE_CYCLE:1] slot_cycle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle <= {DECIDE_CYCLE{1'b0}};
        end else if (!run) begin
            slot_cycle <= {DECIDE_CYCLE{1'b0}};
        end else begin
            slot_cycle <= {slot_cycle[DECIDE_CYCLE - 1:1], slot_valid};
        end
    end

    // read tap t in cycle t, one cycle ahead of its use, and write it at the end of cycle t + 1
    wire [8:0] read_select = {slot_cycle[8:1], slot_valid};
    wire [8:0] write_select = slot_cycle[9:1];

    // carry the flags of the slot to the decision
    reg [3:0] flags_early;
    reg [3:0] flags_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags_early <= 4'd0;
            flags_late <= 4'd0;
        end else begin
            if (slot_valid) begin
                flags_early <= {slot_output, slot_seg_sync, slot_group_start, slot_training};
            end
            if (slot_cycle[8]) begin
                flags_late <= flags_early;
            end
        end
    end

    wire output_late = flags_late[3];
    wire decide = slot_cycle[DECIDE_CYCLE] & output_late;

    // The previous symbol is decided in cycle 13 of its slot, which can fall in this slot's reads.
    // Until then the decision history lacks it, so the feedback lanes read one place nearer the head.
    wire decision_pending = output_late & (|slot_cycle[DECIDE_CYCLE:9]);

    // shift the sample line at the end of cycle 0
    wire      sample_clk;
    reg [9:0] sample_line [0:31];
    integer   sample_index;

    dfe_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (slot_valid | start),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (sample_index = 0; sample_index < 32; sample_index = sample_index + 1) begin
                sample_line[sample_index] <= 10'd0;
            end
        end else if (start) begin
            for (sample_index = 0; sample_index < 32; sample_index = sample_index + 1) begin
                sample_line[sample_index] <= 10'd0;
            end
        end else begin
            sample_line[0] <= slot_sample;
            for (sample_index = 1; sample_index < 32; sample_index = sample_index + 1) begin
                sample_line[sample_index] <= sample_line[sample_index - 1];
            end
        end
    end

    // shift the decision history at each decision
    wire [2:0] newest_decision;
    wire       decision_clk;
    reg  [2:0] decision_line [1:FB_TAPS - 1];
    integer    decision_index;

    dfe_clock_gate u_decision_gate (
        .clk       (clk),
        .enable    (decide | start),
        .scan_en   (scan_en),
        .gated_clk (decision_clk)
    );

    always @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (decision_index = 1; decision_index < FB_TAPS; decision_index = decision_index + 1) begin
                decision_line[decision_index] <= 3'd0;
            end
        end else if (start) begin
            for (decision_index = 1; decision_index < FB_TAPS; decision_index = decision_index + 1) begin
                decision_line[decision_index] <= 3'd0;
            end
        end else begin
            decision_line[1] <= newest_decision;
            for (decision_index = 2; decision_index < FB_TAPS; decision_index = decision_index + 1) begin
                decision_line[decision_index] <= decision_line[decision_index - 1];
            end
        end
    end

    // flatten the decision history, newest first
    wire [3 * FB_TAPS - 1:0] decision_flat;
    genvar position;

    generate
        assign decision_flat[2:0] = newest_decision;
        for (position = 1; position < FB_TAPS; position = position + 1) begin : decision_wires
            assign decision_flat[3 * position +: 3] = decision_line[position];
        end
    endgenerate

    // feedforward lanes
    wire [4 * 27 - 1:0] ff_sums;
    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : ff
            wire [79:0] window;

            // take the sample of f_8l before the shift in cycle 0 and the others after it
            if (lane == 0) begin : newest
                assign window[9:0] = slot_sample;
            end else begin : older
                assign window[9:0] = sample_line[8 * lane - 1];
            end
            for (position = 1; position < 8; position = position + 1) begin : window_wires
                assign window[10 * position +: 10] = sample_line[8 * lane + position];
            end

            dfe_ff_lane #(
                .UNIT_TAP ((lane == 2) ? 2 : 8)
            ) u_lane (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .start        (start),
                .read_select  (read_select[7:0]),
                .write_select (write_select[7:0]),
                .write_enable (update_valid & ~update_half),
                .write_load   (update_load),
                .write_value  (update_values[15 * lane +: 15]),
                .samples      (window),
                .lane_sum     (ff_sums[27 * lane +: 27])
            );
        end
    endgenerate

    // feedback lanes
    wire [FB_LANES * 20 - 1:0] fb_sums;
    wire [14 * FB_LANES - 1:0] head_taps;
    reg  [13:0]                first_tap;
    integer                    head_index;

    generate
        for (lane = 0; lane < FB_LANES; lane = lane + 1) begin : fb
            localparam LANE = lane + 4;
            localparam TAP_COUNT = (FB_TAPS - 9 * lane < 9) ? FB_TAPS - 9 * lane : 9;

            wire [29:0] window;

            for (position = 0; position < 10; position = position + 1) begin : window_wires
                if (9 * lane - 1 + position >= 0 && 9 * lane - 1 + position < FB_TAPS) begin : used
                    assign window[3 * position +: 3] = decision_flat[3 * (9 * lane - 1 + position) +: 3];
                end else begin : unused
                    assign window[3 * position +: 3] = 3'd0;
                end
            end

            dfe_fb_lane #(
                .TAP_COUNT  (TAP_COUNT),
                .FIRST_LANE (lane == 0)
            ) u_lane (
                .clk              (clk),
                .rst_n            (rst_n),
                .scan_en          (scan_en),
                .start            (start),
                .read_select      (read_select),
                .write_select     (write_select[TAP_COUNT - 1:0]),
                .write_enable     (update_valid & (update_half == (LANE >= 8))),
                .write_load       (update_load),
                .write_value      (update_values[15 * (LANE % 8) +: 15]),
                .decisions        (window),
                .decision_pending (decision_pending),
                .lane_sum         (fb_sums[20 * lane +: 20]),
                .head_tap         (head_taps[14 * lane +: 14])
            );
        end
    endgenerate

    // only the first feedback lane drives its head tap
    always @(*) begin
        first_tap = 14'd0;
        for (head_index = 0; head_index < FB_LANES; head_index = head_index + 1) begin
            first_tap = first_tap | head_taps[14 * head_index +: 14];
        end
    end

    // sum the lanes
    wire signed [29:0] partial;
    wire signed [20:0] head_term;

    dfe_adder_tree #(
        .FB_LANES (FB_LANES)
    ) u_tree (
        .clk       (clk),
        .rst_n     (rst_n),
        .ff_sums   (ff_sums),
        .fb_sums   (fb_sums),
        .head_term (head_term),
        .partial   (partial)
    );

    // slice
    dfe_slicer u_slicer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .tap_capture  (slot_cycle[1]),
        .term_capture (slot_cycle[10]),
        .first_tap    (first_tap),
        .decide       (decide),
        .partial      (partial),
        .head_term    (head_term),
        .soft_value   (out_soft),
        .decision     (newest_decision)
    );

    assign out_decision = newest_decision;

    // register the output strobe and flags beside the result
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_seg_sync <= 1'b0;
            out_group_start <= 1'b0;
            out_training <= 1'b0;
        end else begin
            out_valid <= decide & run;
            if (decide) begin
                out_seg_sync <= flags_late[2];
                out_group_start <= flags_late[1];
                out_training <= flags_late[0];
            end
        end
    end

endmodule
