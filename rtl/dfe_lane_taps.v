// Live taps of one lane
module dfe_lane_taps #(
    parameter TAP_COUNT = 9,
    parameter UNIT_TAP = 9
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   start,
    input  wire [TAP_COUNT - 1:0] read_select,
    input  wire [TAP_COUNT - 1:0] write_select,
    input  wire                   write_enable,
    input  wire                   write_load,
    input  wire            [14:0] write_value,
    output wire            [13:0] tap_integer
);

    localparam [17:0] UNIT_VALUE = 18'd2048 << 4;

    wire [17:0] tap [0:8];
    reg  [17:0] tap_selected;
    reg  [17:0] tap_current;
    integer     index;

    // read each tap one cycle ahead of its use
    // A tap is written only at the end of its own cycle, so the value read a cycle early is the one in use.
    always @(*) begin
        tap_selected = 18'd0;
        for (index = 0; index < TAP_COUNT; index = index + 1) begin
            tap_selected = tap_selected | ({18{read_select[index]}} & tap[index]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_current <= 18'd0;
        end else begin
            tap_current <= tap_selected;
        end
    end

    assign tap_integer = tap_current[17:4];

    // form the written value from the tap in use
    wire [17:0] load_value = {write_value[13:0], 4'd0};
    wire [17:0] step_value = {{3{write_value[14]}}, write_value};
    wire [17:0] written = write_load ? load_value : tap_current + step_value;

    // store each tap behind its own clock gate
    genvar slot;

    generate
        for (slot = 0; slot < 9; slot = slot + 1) begin : taps
            if (slot < TAP_COUNT) begin : live
                localparam [17:0] START_VALUE = (slot == UNIT_TAP) ? UNIT_VALUE : 18'd0;

                wire       tap_clk;
                reg [17:0] value;

                dfe_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (start | (write_enable & write_select[slot])),
                    .scan_en   (scan_en),
                    .gated_clk (tap_clk)
                );

                always @(posedge tap_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= START_VALUE;
                    end else begin
                        value <= start ? START_VALUE : written;
                    end
                end

                assign tap[slot] = value;
            end else begin : absent
                assign tap[slot] = 18'd0;
            end
        end
    endgenerate

endmodule
