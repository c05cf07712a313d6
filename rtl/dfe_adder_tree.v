// Equalizer adder tree
module dfe_adder_tree #(
    parameter FB_LANES = 11
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire       [4 * 27 - 1:0] ff_sums,
    input  wire [FB_LANES * 20 - 1:0] fb_sums,
    input  wire signed         [20:0] head_term,
    output reg  signed         [29:0] partial
);

    localparam GROUPS = (FB_LANES + 3) / 4;

    // add the feedforward lanes and the feedback lanes in groups of four
    reg signed [28:0] ff_total;
    reg signed [21:0] fb_group [0:GROUPS - 1];
    reg signed [28:0] ff_next;
    reg signed [21:0] group_next [0:GROUPS - 1];
    integer lane;
    integer group;

    always @(*) begin
        ff_next = 29'sd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            ff_next = ff_next + {{2{ff_sums[27 * lane + 26]}}, ff_sums[27 * lane +: 27]};
        end
        for (group = 0; group < GROUPS; group = group + 1) begin
            group_next[group] = 22'sd0;
            for (lane = 4 * group; lane < 4 * group + 4; lane = lane + 1) begin
                if (lane < FB_LANES) begin
                    group_next[group] = group_next[group] + {{2{fb_sums[20 * lane + 19]}}, fb_sums[20 * lane +: 20]};
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ff_total <= 29'sd0;
            for (group = 0; group < GROUPS; group = group + 1) begin
                fb_group[group] <= 22'sd0;
            end
        end else begin
            ff_total <= ff_next;
            for (group = 0; group < GROUPS; group = group + 1) begin
                fb_group[group] <= group_next[group];
            end
        end
    end

    // scale the feedback part by the level step of 16, add the first tap's term and the rounding half
    reg signed [29:0] partial_next;

    always @(*) begin
        partial_next = {ff_total[28], ff_total} + {{9{head_term[20]}}, head_term} + 30'sd1024;
        for (group = 0; group < GROUPS; group = group + 1) begin
            partial_next = partial_next + ({{8{fb_group[group][21]}}, fb_group[group]} <<< 4);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 30'sd0;
        end else begin
            partial <= partial_next;
        end
    end

endmodule
