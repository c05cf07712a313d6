// Burst trainer
module dfe_trainer #(
    parameter FB_TAPS = 96
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         run,
    input  wire         start,
    input  wire  [10:0] seg_length,
    input  wire   [3:0] train_step,

    input  wire         slot_start,
    input  wire  [23:0] symbol_index,
    input  wire         symbol_group_start,
    input  wire  [23:0] group_index,
    input  wire   [7:0] group_count,
    input  wire         in_group,
    input  wire         group_broken,
    input  wire  [11:0] symbol_address,
    input  wire   [2:0] symbol_position,

    input  wire         pass_allow,
    input  wire         step_busy,

    output wire         replay_read,
    output wire  [11:0] replay_address,
    input  wire  [63:0] buffer_data,

    output wire         trainer_table_read,
    output wire   [8:0] trainer_table_address,
    input  wire  [63:0] table_data,

    output wire         bank_read,
    output wire   [7:0] bank_read_address,
    output wire         bank_write,
    output wire   [7:0] bank_write_address,
    output wire [127:0] bank_write_data,
    input  wire [127:0] bank_data,

    output wire         estimate_done,
    output wire         estimate_set,
    output wire  [23:0] estimate_start,
    output wire  [23:0] estimate_first,
    output wire   [7:0] estimate_group,
    output wire  [13:0] estimate_count,

    output wire  [15:0] sequences_trained,
    output wire  [15:0] sequences_lost
);

    // in_group is implied by the header fetch, which only follows a group start
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_in_group = in_group;
    /* verilator lint_on UNUSEDSIGNAL */

    wire               pass_go;
    wire         [1:0] pass_mode;
    wire         [7:0] pass_target;
    wire               pass_parity;
    wire               pass_error;
    wire         [9:0] pass_sample;
    wire         [2:0] pass_level;
    wire         [2:0] pass_history_level;
    wire               round_done;

    // follow the table and schedule the passes
    dfe_trainer_control #(
        .FB_TAPS (FB_TAPS)
    ) u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .run                (run),
        .start              (start),
        .seg_length         (seg_length),
        .slot_start         (slot_start),
        .symbol_index       (symbol_index),
        .symbol_group_start (symbol_group_start),
        .group_index        (group_index),
        .group_count        (group_count),
        .group_broken       (group_broken),
        .symbol_address     (symbol_address),
        .symbol_position    (symbol_position),
        .pass_allow         (pass_allow),
        .step_busy          (step_busy),
        .replay_read        (replay_read),
        .replay_address     (replay_address),
        .buffer_data        (buffer_data),
        .table_read         (trainer_table_read),
        .table_address      (trainer_table_address),
        .table_data         (table_data),
        .pass_go            (pass_go),
        .pass_mode          (pass_mode),
        .pass_target        (pass_target),
        .pass_parity        (pass_parity),
        .pass_error         (pass_error),
        .pass_sample        (pass_sample),
        .pass_level         (pass_level),
        .pass_history_level (pass_history_level),
        .round_done         (round_done),
        .estimate_done      (estimate_done),
        .estimate_set       (estimate_set),
        .estimate_start     (estimate_start),
        .estimate_first     (estimate_first),
        .estimate_group     (estimate_group),
        .estimate_count     (estimate_count),
        .sequences_trained  (sequences_trained),
        .sequences_lost     (sequences_lost)
    );

    wire               history_shift;
    wire               issue_valid;
    wire         [4:0] issue_row;
    wire         [1:0] issue_mode;
    wire signed [10:0] update_error;
    wire signed [25:0] product_sum_low;
    wire signed [25:0] product_sum_high;

    // issue the rows and form the error
    dfe_trainer_pass u_pass (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (start),
        .slot_start         (slot_start),
        .pass_go            (pass_go),
        .pass_mode          (pass_mode),
        .pass_target        (pass_target),
        .pass_parity        (pass_parity),
        .pass_error         (pass_error),
        .pass_level         (pass_level),
        .history_shift      (history_shift),
        .issue_valid        (issue_valid),
        .issue_row          (issue_row),
        .issue_mode         (issue_mode),
        .update_error       (update_error),
        .bank_read          (bank_read),
        .bank_read_address  (bank_read_address),
        .bank_write         (bank_write),
        .bank_write_address (bank_write_address),
        .product_sum_low    (product_sum_low),
        .product_sum_high   (product_sum_high),
        .round_done         (round_done)
    );

    // run the feedforward half beside banks 0 and 1
    dfe_trainer_half #(
        .HALF    (0),
        .FB_TAPS (FB_TAPS)
    ) u_half_low (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .history_shift  (history_shift),
        .history_sample (pass_sample),
        .history_level  (pass_history_level),
        .issue_valid    (issue_valid),
        .issue_row      (issue_row),
        .issue_mode     (issue_mode),
        .update_error   (update_error),
        .step_shift     (train_step),
        .tap_words      (bank_data[63:0]),
        .write_words    (bank_write_data[63:0]),
        .product_sum    (product_sum_low)
    );

    // run the feedback half beside banks 2 and 3
    dfe_trainer_half #(
        .HALF    (1),
        .FB_TAPS (FB_TAPS)
    ) u_half_high (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .history_shift  (history_shift),
        .history_sample (pass_sample),
        .history_level  (pass_history_level),
        .issue_valid    (issue_valid),
        .issue_row      (issue_row),
        .issue_mode     (issue_mode),
        .update_error   (update_error),
        .step_shift     (train_step),
        .tap_words      (bank_data[127:64]),
        .write_words    (bank_write_data[127:64]),
        .product_sum    (product_sum_high)
    );

endmodule
