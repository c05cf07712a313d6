// Trainer pass sequencer and error
module dfe_trainer_pass (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               start,

    input  wire               slot_start,
    input  wire               pass_go,
    input  wire         [1:0] pass_mode,
    input  wire         [7:0] pass_target,
    input  wire               pass_parity,
    input  wire               pass_error,
    input  wire         [2:0] pass_level,

    output wire               history_shift,
    output wire               issue_valid,
    output wire         [4:0] issue_row,
    output wire         [1:0] issue_mode,
    output reg  signed [10:0] update_error,

    output wire               bank_read,
    output wire         [7:0] bank_read_address,
    output reg                bank_write,
    output reg          [7:0] bank_write_address,

    input  wire signed [25:0] product_sum_low,
    input  wire signed [25:0] product_sum_high,

    output reg                round_done
);

    localparam [7:0] WORK_BASE = 8'd0;
    localparam [1:0] MODE_ROUND = 2'd3;

    // issue rows 0 to 8 and 9 to 17 from cycle 0 of two slots
    reg       burst_active;
    reg       second_pending;
    reg [4:0] burst_row;
    wire      burst_start = slot_start & (pass_go | second_pending);
    wire      issue_last;

    assign issue_valid = burst_start | burst_active;
    assign issue_row = burst_start ? (second_pending ? 5'd9 : 5'd0) : burst_row;
    assign issue_last = issue_valid & (issue_row == 5'd17);
    assign history_shift = slot_start & pass_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_active <= 1'b0;
            second_pending <= 1'b0;
            burst_row <= 5'd0;
        end else if (start) begin
            burst_active <= 1'b0;
            second_pending <= 1'b0;
            burst_row <= 5'd0;
        end else begin
            if (slot_start) begin
                second_pending <= pass_go;
            end
            if (issue_valid) begin
                burst_active <= (issue_row != 5'd8) & (issue_row != 5'd17);
                burst_row <= issue_row + 5'd1;
            end
        end
    end

    assign bank_read = issue_valid;
    assign bank_read_address = WORK_BASE + {3'd0, issue_row};

    // hold the pass settings
    reg [1:0] active_mode;
    reg [7:0] active_target;
    reg       active_parity;
    reg       active_error;
    reg [2:0] active_level;
    wire      settings_clk;

    dfe_clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (history_shift),
        .scan_en   (scan_en),
        .gated_clk (settings_clk)
    );

    always @(posedge settings_clk) begin
        active_mode <= pass_mode;
        active_target <= pass_target;
        active_parity <= pass_parity;
        active_error <= pass_error;
        active_level <= pass_level;
    end

    assign issue_mode = history_shift ? pass_mode : active_mode;

    // delay the row to the write and to the sum
    reg [4:0] delay_valid;
    reg [4:0] delay_first;
    reg [4:0] delay_last;
    reg [4:0] delay_row [1:3];
    reg [7:0] write_target;
    reg       write_round;
    reg       write_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 5'd0;
            delay_first <= 5'd0;
            delay_last <= 5'd0;
            bank_write <= 1'b0;
            write_last <= 1'b0;
            round_done <= 1'b0;
        end else if (start) begin
            delay_valid <= 5'd0;
            delay_first <= 5'd0;
            delay_last <= 5'd0;
            bank_write <= 1'b0;
            write_last <= 1'b0;
            round_done <= 1'b0;
        end else begin
            delay_valid <= {delay_valid[3:0], issue_valid};
            delay_first <= {delay_first[3:0], issue_valid & (issue_row == 5'd0)};
            delay_last <= {delay_last[3:0], issue_last};
            bank_write <= delay_valid[2];
            write_last <= delay_last[2];
            round_done <= write_last & write_round;
        end
    end

    wire delay_clk;

    dfe_clock_gate u_delay_gate (
        .clk       (clk),
        .enable    (issue_valid | (|delay_valid[2:0])),
        .scan_en   (scan_en),
        .gated_clk (delay_clk)
    );

    always @(posedge delay_clk) begin
        delay_row[1] <= issue_row;
        delay_row[2] <= delay_row[1];
        delay_row[3] <= delay_row[2];
        bank_write_address <= write_target + {3'd0, delay_row[3]};
    end

    // take the write target once the previous pass has drained
    always @(posedge clk) begin
        if (delay_first[1]) begin
            write_target <= active_target;
        end
    end

    // load the error of two passes back
    reg signed [10:0] error_store [0:1];

    always @(posedge clk) begin
        if (delay_first[0]) begin
            update_error <= error_store[active_parity];
        end
    end

    // accumulate the filter output over the pass
    reg signed [29:0] accumulator;
    reg               accumulator_done;
    reg               error_parity;
    reg               error_enable;
    reg         [2:0] error_level;

    always @(posedge clk) begin
        if (delay_valid[4]) begin
            accumulator <= (delay_first[4] ? 30'sd0 : accumulator) + 30'(product_sum_low) + 30'(product_sum_high);
        end
        if (issue_last) begin
            error_level <= active_level;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_round <= 1'b0;
            error_parity <= 1'b0;
            error_enable <= 1'b0;
        end else if (issue_last) begin
            write_round <= active_mode == MODE_ROUND;
            error_parity <= active_parity;
            error_enable <= active_error;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_done <= 1'b0;
        end else begin
            accumulator_done <= delay_last[4];
        end
    end

    // slice the output and form the error
    wire signed [18:0] output_rounded = 19'((accumulator + 30'sd1024) >>> 11);
    wire signed [9:0]  output_soft = (output_rounded > 19'sd511) ? 10'sd511 :
                                     (output_rounded < -19'sd512) ? -10'sd512 :
                                     output_rounded[9:0];
    wire signed [10:0] reference = $signed({3'b000, error_level, 5'b00000}) - 11'sd112;
    wire signed [10:0] error_next = {output_soft[9], output_soft} - reference;

    always @(posedge clk) begin
        if (accumulator_done && error_enable) begin
            error_store[error_parity] <= error_next;
        end
    end

`ifndef SYNTHESIS
    // check the pass spacing of eighteen cycles
    pass_spacing: assert property (@(posedge clk) !(slot_start === 1'b1 && pass_go === 1'b1 && (second_pending === 1'b1 || burst_active === 1'b1)))
        else $error("trainer pass started while the previous pass still issues rows");
`endif

endmodule
