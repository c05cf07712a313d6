// Trainer as the tap banks see it

module proof_trainer (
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

    wire   [7:0] read_address;
    wire   [7:0] write_address;
    wire [127:0] write_data;

    dfe_trainer #(
        .FB_TAPS (72)
    ) u_trainer (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .run                   (run),
        .start                 (start),
        .seg_length            (seg_length),
        .train_step            (train_step),
        .slot_start            (slot_start),
        .symbol_index          (symbol_index),
        .symbol_group_start    (symbol_group_start),
        .group_index           (group_index),
        .group_count           (group_count),
        .in_group              (in_group),
        .group_broken          (group_broken),
        .symbol_address        (symbol_address),
        .symbol_position       (symbol_position),
        .pass_allow            (pass_allow),
        .step_busy             (step_busy),
        .replay_read           (replay_read),
        .replay_address        (replay_address),
        .buffer_data           (buffer_data),
        .trainer_table_read    (trainer_table_read),
        .trainer_table_address (trainer_table_address),
        .table_data            (table_data),
        .bank_read             (bank_read),
        .bank_read_address     (read_address),
        .bank_write            (bank_write),
        .bank_write_address    (write_address),
        .bank_write_data       (write_data),
        .bank_data             (bank_data),
        .estimate_done         (estimate_done),
        .estimate_set          (estimate_set),
        .estimate_start        (estimate_start),
        .estimate_first        (estimate_first),
        .estimate_group        (estimate_group),
        .estimate_count        (estimate_count),
        .sequences_trained     (sequences_trained),
        .sequences_lost        (sequences_lost)
    );

    // Show the bank address and data only with their request, because the tap banks take the
    // trainer's address and data only then and the trainer's outputs go nowhere else
    assign bank_read_address  = bank_read ? read_address : 8'd0;
    assign bank_write_address = bank_write ? write_address : 8'd0;
    assign bank_write_data    = bank_write ? write_data : 128'd0;

endmodule
