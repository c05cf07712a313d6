// One lane of each kind with eco/power.patch, as dfe_equalizer drives it, in functional mode
// The lane's inputs are free but for the apply register, which is modelled as u_tracking holds it.
// The enables are formed as dfe_equalizer forms them; read_last is bit 8 of the equalizer's read select,
// which the feedforward lanes do not take.

module proof_gates_fb_lane1 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         run,
    input  wire         slot_accept,
    input  wire         entry_enable,
    input  wire         entry_sign,
    input  wire   [4:0] entry_shift,
    input  wire   [8:0] read_select,
    input  wire   [8:0] write_select,
    input  wire         write_enable,
    input  wire         write_load,
    input  wire  [14:0] write_value,
    input  wire  [35:0] decisions,
    input  wire         decision_pending,
    output wire  [19:0] lane_sum,
    output wire  [13:0] head_tap
);

    // the apply register as u_tracking holds it: loaded at each accepted slot, its enable cleared while stopped
    wire      apply_clk;
    reg       apply_enable;
    reg       apply_sign;
    reg [4:0] apply_shift;

    dfe_clock_gate u_apply_gate (
        .clk       (clk),
        .enable    (slot_accept | ~run),
        .scan_en   (1'b0),
        .gated_clk (apply_clk)
    );

    always @(posedge apply_clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_enable <= 1'b0;
            apply_sign <= 1'b0;
            apply_shift <= 5'd0;
        end else if (!run) begin
            apply_enable <= 1'b0;
        end else begin
            apply_enable <= entry_enable;
            apply_sign <= entry_sign;
            apply_shift <= entry_shift;
        end
    end

    // the lanes' enables as dfe_equalizer forms them
    reg lanes_read;
    reg lanes_product;
    reg lanes_apply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_read <= 1'b0;
            lanes_product <= 1'b0;
            lanes_apply <= 1'b0;
        end else begin
            lanes_read <= |read_select;
            lanes_product <= lanes_read;
            lanes_apply <= slot_accept | ~run;
        end
    end

    wire lanes_front = (|read_select) | lanes_read | lanes_apply;
    wire lanes_back = lanes_read | lanes_product;

    dfe_fb_lane #(
        .TAP_COUNT  (9),
        .FIRST_LANE (1)
    ) u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .front_enable     (lanes_front),
        .back_enable      (lanes_back),
        .start            (start),
        .read_select      (read_select),
        .write_select     (write_select),
        .write_enable     (write_enable),
        .write_load       (write_load),
        .write_value      (write_value),
        .apply_enable     (apply_enable),
        .apply_sign       (apply_sign),
        .apply_shift      (apply_shift),
        .decisions        (decisions),
        .decision_pending (decision_pending),
        .lane_sum         (lane_sum),
        .head_tap         (head_tap)
    );

endmodule

module proof_gates_fb_lane0 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         run,
    input  wire         slot_accept,
    input  wire         entry_enable,
    input  wire         entry_sign,
    input  wire   [4:0] entry_shift,
    input  wire   [8:0] read_select,
    input  wire   [8:0] write_select,
    input  wire         write_enable,
    input  wire         write_load,
    input  wire  [14:0] write_value,
    input  wire  [35:0] decisions,
    input  wire         decision_pending,
    output wire  [19:0] lane_sum,
    output wire  [13:0] head_tap
);

    // the apply register as u_tracking holds it: loaded at each accepted slot, its enable cleared while stopped
    wire      apply_clk;
    reg       apply_enable;
    reg       apply_sign;
    reg [4:0] apply_shift;

    dfe_clock_gate u_apply_gate (
        .clk       (clk),
        .enable    (slot_accept | ~run),
        .scan_en   (1'b0),
        .gated_clk (apply_clk)
    );

    always @(posedge apply_clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_enable <= 1'b0;
            apply_sign <= 1'b0;
            apply_shift <= 5'd0;
        end else if (!run) begin
            apply_enable <= 1'b0;
        end else begin
            apply_enable <= entry_enable;
            apply_sign <= entry_sign;
            apply_shift <= entry_shift;
        end
    end

    // the lanes' enables as dfe_equalizer forms them
    reg lanes_read;
    reg lanes_product;
    reg lanes_apply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_read <= 1'b0;
            lanes_product <= 1'b0;
            lanes_apply <= 1'b0;
        end else begin
            lanes_read <= |read_select;
            lanes_product <= lanes_read;
            lanes_apply <= slot_accept | ~run;
        end
    end

    wire lanes_front = (|read_select) | lanes_read | lanes_apply;
    wire lanes_back = lanes_read | lanes_product;

    dfe_fb_lane #(
        .TAP_COUNT  (9),
        .FIRST_LANE (0)
    ) u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .front_enable     (lanes_front),
        .back_enable      (lanes_back),
        .start            (start),
        .read_select      (read_select),
        .write_select     (write_select),
        .write_enable     (write_enable),
        .write_load       (write_load),
        .write_value      (write_value),
        .apply_enable     (apply_enable),
        .apply_sign       (apply_sign),
        .apply_shift      (apply_shift),
        .decisions        (decisions),
        .decision_pending (decision_pending),
        .lane_sum         (lane_sum),
        .head_tap         (head_tap)
    );

endmodule

module proof_gates_ff_lane8 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         run,
    input  wire         slot_accept,
    input  wire         entry_enable,
    input  wire         entry_sign,
    input  wire   [4:0] entry_shift,
    input  wire   [7:0] read_select,
    input  wire         read_last,
    input  wire   [7:0] write_select,
    input  wire         write_enable,
    input  wire         write_load,
    input  wire  [14:0] write_value,
    input  wire  [79:0] samples,
    input  wire  [79:0] regressors,
    output wire  [26:0] lane_sum
);

    // the apply register as u_tracking holds it: loaded at each accepted slot, its enable cleared while stopped
    wire      apply_clk;
    reg       apply_enable;
    reg       apply_sign;
    reg [4:0] apply_shift;

    dfe_clock_gate u_apply_gate (
        .clk       (clk),
        .enable    (slot_accept | ~run),
        .scan_en   (1'b0),
        .gated_clk (apply_clk)
    );

    always @(posedge apply_clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_enable <= 1'b0;
            apply_sign <= 1'b0;
            apply_shift <= 5'd0;
        end else if (!run) begin
            apply_enable <= 1'b0;
        end else begin
            apply_enable <= entry_enable;
            apply_sign <= entry_sign;
            apply_shift <= entry_shift;
        end
    end

    // the lanes' enables as dfe_equalizer forms them
    reg lanes_read;
    reg lanes_product;
    reg lanes_apply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_read <= 1'b0;
            lanes_product <= 1'b0;
            lanes_apply <= 1'b0;
        end else begin
            lanes_read <= (|read_select) | read_last;
            lanes_product <= lanes_read;
            lanes_apply <= slot_accept | ~run;
        end
    end

    wire lanes_front = (|read_select) | read_last | lanes_read | lanes_apply;
    wire lanes_back = lanes_read | lanes_product;

    dfe_ff_lane #(
        .UNIT_TAP (8)
    ) u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .front_enable (lanes_front),
        .back_enable  (lanes_back),
        .start        (start),
        .read_select  (read_select),
        .write_select (write_select),
        .write_enable (write_enable),
        .write_load   (write_load),
        .write_value  (write_value),
        .apply_enable (apply_enable),
        .apply_sign   (apply_sign),
        .apply_shift  (apply_shift),
        .samples      (samples),
        .regressors   (regressors),
        .lane_sum     (lane_sum)
    );

endmodule

module proof_gates_ff_lane2 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         run,
    input  wire         slot_accept,
    input  wire         entry_enable,
    input  wire         entry_sign,
    input  wire   [4:0] entry_shift,
    input  wire   [7:0] read_select,
    input  wire         read_last,
    input  wire   [7:0] write_select,
    input  wire         write_enable,
    input  wire         write_load,
    input  wire  [14:0] write_value,
    input  wire  [79:0] samples,
    input  wire  [79:0] regressors,
    output wire  [26:0] lane_sum
);

    // the apply register as u_tracking holds it: loaded at each accepted slot, its enable cleared while stopped
    wire      apply_clk;
    reg       apply_enable;
    reg       apply_sign;
    reg [4:0] apply_shift;

    dfe_clock_gate u_apply_gate (
        .clk       (clk),
        .enable    (slot_accept | ~run),
        .scan_en   (1'b0),
        .gated_clk (apply_clk)
    );

    always @(posedge apply_clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_enable <= 1'b0;
            apply_sign <= 1'b0;
            apply_shift <= 5'd0;
        end else if (!run) begin
            apply_enable <= 1'b0;
        end else begin
            apply_enable <= entry_enable;
            apply_sign <= entry_sign;
            apply_shift <= entry_shift;
        end
    end

    // the lanes' enables as dfe_equalizer forms them
    reg lanes_read;
    reg lanes_product;
    reg lanes_apply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_read <= 1'b0;
            lanes_product <= 1'b0;
            lanes_apply <= 1'b0;
        end else begin
            lanes_read <= (|read_select) | read_last;
            lanes_product <= lanes_read;
            lanes_apply <= slot_accept | ~run;
        end
    end

    wire lanes_front = (|read_select) | read_last | lanes_read | lanes_apply;
    wire lanes_back = lanes_read | lanes_product;

    dfe_ff_lane #(
        .UNIT_TAP (2)
    ) u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .front_enable (lanes_front),
        .back_enable  (lanes_back),
        .start        (start),
        .read_select  (read_select),
        .write_select (write_select),
        .write_enable (write_enable),
        .write_load   (write_load),
        .write_value  (write_value),
        .apply_enable (apply_enable),
        .apply_sign   (apply_sign),
        .apply_shift  (apply_shift),
        .samples      (samples),
        .regressors   (regressors),
        .lane_sum     (lane_sum)
    );

endmodule
