// Part-select positions of the framer and the trainer control

module proof_positions (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [9:0]  in_symbol,
    input  wire        in_seg_sync,
    input  wire        in_group_start,
    input  wire        run,
    input  wire        start,
    input  wire [10:0] seg_length,

    input  wire        control_run,
    input  wire        control_start,
    input  wire [10:0] control_seg_length,
    input  wire        slot_start,
    input  wire [23:0] symbol_index,
    input  wire        symbol_group_start,
    input  wire [23:0] group_index,
    input  wire [7:0]  group_count,
    input  wire        group_broken,
    input  wire [11:0] symbol_address,
    input  wire        pass_allow,
    input  wire        step_busy,
    input  wire [63:0] buffer_data,
    input  wire [63:0] table_data,
    input  wire        round_done,

    output wire        bad_ahead,
    output wire        bad_replay,
    output wire        bad_level
);

    // Last legal position of each select
    // A 10-bit sample from a 64-bit word ends at bit 59 from position 5, and a 3-bit level from the
    // 63-bit level word ends at bit 62 from position 20.
    localparam [2:0] SAMPLE_LAST = (64 - 10) / 10;
    localparam [4:0] LEVEL_LAST  = (63 - 3) / 3;

    // Assert the reset until the first clock edge
    // The prover starts every register without an initial value at any value. After the first edge
    // rst_n is free, so a reset can also come back in mid-traffic.
    reg  released = 1'b0;
    wire unit_rst_n = rst_n & released;

    always @(posedge clk) begin
        released <= 1'b1;
    end

    // Framer, with scan shift off
    wire [2:0] symbol_position;
    wire [2:0] ahead_position;

    dfe_framer u_framer (
        .clk                 (clk),
        .rst_n               (unit_rst_n),
        .scan_en             (1'b0),
        .in_valid            (in_valid),
        .in_symbol           (in_symbol),
        .in_seg_sync         (in_seg_sync),
        .in_group_start      (in_group_start),
        .run                 (run),
        .start               (start),
        .seg_length          (seg_length),
        .slot_start          (),
        .symbol_sample       (),
        .symbol_index        (),
        .symbol_seg_start    (),
        .symbol_group_start  (),
        .group_index         (),
        .group_count         (),
        .in_group            (),
        .group_broken        (),
        .symbol_address      (),
        .symbol_position     (symbol_position),
        .write_enable        (),
        .write_address       (),
        .write_data          (),
        .ahead_read          (),
        .ahead_address       (),
        .ahead_position      (ahead_position),
        .decide_valid        (),
        .decide_index        (),
        .filled              (),
        .sync_error_event    (),
        .spacing_error_event ()
    );

    // Trainer control, fed by the framer's symbol_position alone
    // Its loads of replay_position copy symbol_position, so that input is the framer's register.
    // Every other input stays free, which allows more than the core can do.
    dfe_trainer_control #(
        .FB_TAPS (72)
    ) u_control (
        .clk                (clk),
        .rst_n              (unit_rst_n),
        .scan_en            (1'b0),
        .run                (control_run),
        .start              (control_start),
        .seg_length         (control_seg_length),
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
        .replay_read        (),
        .replay_address     (),
        .buffer_data        (buffer_data),
        .table_read         (),
        .table_address      (),
        .table_data         (table_data),
        .pass_go            (),
        .pass_mode          (),
        .pass_target        (),
        .pass_parity        (),
        .pass_error         (),
        .pass_sample        (),
        .pass_level         (),
        .pass_history_level (),
        .round_done         (round_done),
        .estimate_done      (),
        .estimate_set       (),
        .estimate_start     (),
        .estimate_first     (),
        .estimate_group     (),
        .estimate_count     (),
        .sequences_trained  (),
        .sequences_lost     ()
    );

    // Flag a position past the end of its word
    // The core wires the framer's ahead_position straight to the interpolator's select.
    assign bad_ahead  = ahead_position > SAMPLE_LAST;
    assign bad_replay = u_control.replay_position > SAMPLE_LAST;
    assign bad_level  = u_control.level_position > LEVEL_LAST;

endmodule
